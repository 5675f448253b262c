"""Reset-domain check of the synthesized netlist.

A reset is asserted asynchronously, so a flop of the other clock must never see it change a data,
enable or reset input except through the first stage of a jd_sync. Otherwise the flop can capture a
mix of old and new bits inside its setup window, which zero-delay simulation never shows.

Usage: python3 scripts/check_reset_domains.py [build/flow/synth.json]
"""

import json
import re
import sys
from collections import deque

# RESET AND THE CLOCK IT MUST NOT REACH ASYNCHRONOUSLY
PAIRS = [("rst_cfg_n", "clk"), ("rst_n", "clk_cfg")]

FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
FIRST_STAGE = re.compile(r"\.sync_stage1\b")

ASYNCHRONOUS_PINS = {"RESET_B", "SET_B"}
FLOP_OUTPUTS = {"Q", "Q_N"}


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/synth.json"
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"netlist {path} cannot be read ({error})")

    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules, expected one")
    top = netlist["modules"][tops[0]]
    cells = top["cells"]
    ports = top["ports"]

    # CONNECTIVITY
    loads = {}
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no pin directions")
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    driver[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    port_of_bit = {}
    for name, port in ports.items():
        for bit in port["bits"]:
            if not isinstance(bit, str) and port["direction"] == "input":
                port_of_bit[bit] = name

    # CLOCK DOMAINS
    # A flop's clock is the port behind its buffers and clock gates.
    def clock_port(bit):
        for _ in range(100):
            if bit in port_of_bit:
                return port_of_bit[bit]
            if bit not in driver:
                return ""
            name, _pin = driver[bit]
            cell = cells[name]
            if CLOCK_GATE.match(cell["type"]):
                bit = cell["connections"]["CLK"][0]
            elif CLOCK_BUFFER.match(cell["type"]):
                bit = cell["connections"]["A"][0]
            else:
                return ""
        return ""

    flops = [name for name, cell in cells.items() if FLOP.match(cell["type"])]
    domain = {name: clock_port(cells[name]["connections"]["CLK"][0]) for name in flops}
    for wanted in ("clk", "clk_cfg"):
        count = sum(1 for name in flops if domain[name] == wanted)
        if count == 0:
            fail(f"no flop clocked from {wanted}")

    failures = 0
    for reset, clock in PAIRS:
        if reset not in ports:
            fail(f"no port {reset}")

        # ASYNCHRONOUS FAN-OUT
        # Through logic, latches and the reset arcs of flops, never through a flop's clocked arc.
        reached = {}
        seen = set(port for port in ports[reset]["bits"] if not isinstance(port, str))
        queue = deque(seen)
        while queue:
            bit = queue.popleft()
            for name, pin in loads.get(bit, []):
                cell = cells[name]
                kind = cell["type"]
                outputs = []
                if FLOP.match(kind):
                    reached.setdefault(name, set()).add(pin)
                    if pin in ASYNCHRONOUS_PINS:
                        outputs = [out for out in FLOP_OUTPUTS if out in cell["connections"]]
                elif CLOCK_GATE.match(kind) or kind.startswith("RM_IHPSG13"):
                    reached.setdefault(name, set()).add(pin)
                else:
                    outputs = [out for out, direction in cell["port_directions"].items() if direction == "output"]
                for out in outputs:
                    for next_bit in cell["connections"][out]:
                        if not isinstance(next_bit, str) and next_bit not in seen:
                            seen.add(next_bit)
                            queue.append(next_bit)

        # JUDGEMENT
        crossings = []
        faults = []
        for name, pins in sorted(reached.items()):
            if not FLOP.match(cells[name]["type"]) or domain[name] != clock:
                continue
            if pins == {"D"} and FIRST_STAGE.search(name):
                crossings.append(name)
            else:
                faults.append(f"{name} ({', '.join(sorted(pins))})")
        gates = [name for name, pins in reached.items()
                 if CLOCK_GATE.match(cells[name]["type"]) and clock_port(cells[name]["connections"]["CLK"][0]) == clock]
        faults += [f"{name} (clock gate enable)" for name in sorted(gates)]

        item = f"reset/{reset}_to_{clock}"
        if faults:
            failures += 1
            print(f"FAIL  {item}: {len(faults)} {clock} flops or gates with an input that {reset} "
                  f"changes asynchronously, {len(crossings)} synchroniser first stages")
            for line in faults[:40]:
                print(f"      {line}")
            if len(faults) > 40:
                print(f"      and {len(faults) - 40} more")
        else:
            print(f"pass  {item}: {reset} reaches {clock} only at the D input of {len(crossings)} "
                  f"synchroniser first stages")
            for line in crossings:
                print(f"      {line}")

    print(f"\n{failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
