#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vjd_solver_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// WINDOWS
// +window=FILE,FROM_NS,TO_NS writes the switching activity of the netlist between the two times to
// the SAIF file FILE. Windows are given in time order and do not overlap.
struct Window {
    std::string file;
    double from_ns;
    double to_ns;
};

static std::vector<Window> windows_from(int argc, char** argv) {
    std::vector<Window> windows;
    for (int index = 1; index < argc; index++) {
        const std::string argument = argv[index];
        if (argument.rfind("+window=", 0) != 0) continue;
        const std::string value = argument.substr(8);
        const size_t first = value.find(',');
        const size_t second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            fprintf(stderr, "power_ratio_main: cannot read %s\n", argument.c_str());
            exit(2);
        }
        windows.push_back({value.substr(0, first), atof(value.substr(first + 1, second - first - 1).c_str()),
                           atof(value.substr(second + 1).c_str())});
    }
    return windows;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vjd_solver_tb>(context.get(), "jd_solver_tb");

    // One trace for each window, since a SAIF trace cannot be opened twice
    const std::vector<Window> windows = windows_from(argc, argv);
    std::vector<std::unique_ptr<VerilatedSaifC>> traces;
    for (size_t index = 0; index < windows.size(); index++) {
        traces.push_back(std::make_unique<VerilatedSaifC>());
        top->trace(traces.back().get(), 99);
    }

    const double steps_per_ns = std::pow(10.0, -9 - context->timeprecision());
    size_t current = 0;
    bool open = false;
    double opened_ns = 0.0;
    while (!context->gotFinish()) {
        top->eval();

        // From the first instant at or after the window's start to the first at or after its end
        const double now_ns = context->time() / steps_per_ns;
        if (current < windows.size() && !open && now_ns >= windows[current].from_ns) {
            traces[current]->open(windows[current].file.c_str());
            open = true;
            opened_ns = now_ns;
        }
        if (open) traces[current]->dump(context->time());
        if (open && now_ns >= windows[current].to_ns) {
            traces[current]->close();
            open = false;
            printf("power_ratio_main: window %s from %.3f ns to %.3f ns\n", windows[current].file.c_str(), opened_ns,
                   now_ns);
            current++;
        }

        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (open) traces[current]->close();
    top->final();
    if (current != windows.size()) {
        printf("power_ratio_main: the run ended at %.3f ns before window %zu was complete\n",
               context->time() / steps_per_ns, current);
        return 3;
    }
    return 0;
}
