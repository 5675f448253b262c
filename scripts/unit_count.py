"""Generates the table of logic cells and flops by unit in runs/unit_count.rst.

The flat netlist of flow/synth.tcl is the reference, and its rows must add up to the flow's own
count. Beside it stand the figures of scripts/unit_count.tcl, which keeps every unit as a module.
"""

import argparse
import collections
import json
import re
import sys

ASIDE = re.compile(r"sg13g2_(buf_\d+|tiehi|tielo)$")


def is_flop(kind):
    return "dfr" in kind


def is_counted(kind):
    return not ASIDE.match(kind) and not kind.startswith("RM_")


def base_module(kind):
    return kind.split("$")[0]


def read_total(path):
    figures = {}
    lines = open(path).read().split("\n")
    figures["cells"] = int(lines[0])
    for line in lines[1:]:
        match = re.match(r"flops (\d+)$", line)
        if match:
            figures["flops"] = int(match[1])
    if "flops" not in figures:
        raise SystemExit(f"unit_count: no flop count in {path}")
    return figures


# UNITS OF THE TOP

def read_design(path):
    modules = {name: module for name, module in json.load(open(path))["modules"].items()
               if not module.get("attributes", {}).get("blackbox")}
    top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))

    def below(name):
        found = {base_module(name)}
        for cell in modules[name]["cells"].values():
            if cell["type"] in modules:
                found |= below(cell["type"])
        return found

    units, modules_of, ports = {top: top}, {top: {top}}, {}
    for name, cell in modules[top]["cells"].items():
        if cell["type"] in modules:
            units[name] = base_module(cell["type"])
            modules_of[name] = below(cell["type"])
            ports[name] = {port: (cell["port_directions"][port], bits) for port, bits in cell["connections"].items()}
    if len(units) == 1:
        raise SystemExit(f"unit_count: no units below {top} in {path}")

    # DRIVERS OF THE TOP'S NETS
    driver, alias = {}, {}
    for name, cell in modules[top]["cells"].items():
        if name in ports:
            for direction, bits in ports[name].values():
                for bit in bits:
                    if direction == "output" and isinstance(bit, int):
                        driver[bit] = name
        elif cell["type"] == "$buf":
            for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                alias[sink] = source
    nets = {name: (net.get("offset", 0), net.get("upto", 0), net["bits"]) for name, net in modules[top]["netnames"].items()}
    return top, units, modules_of, ports, driver, alias, nets


# FLAT NETLIST

def flat_count(path, design):
    top, units, modules_of, ports, driver, alias, nets = design
    cells = json.load(open(path))["modules"][top]["cells"]
    prefixes = sorted((unit for unit in units if unit != top), key=len, reverse=True)

    def unit_of_name(name):
        for prefix in prefixes:
            if name.startswith(prefix + "."):
                return prefix
        return None

    def unit_of_bit(bit):
        while bit in alias:
            bit = alias[bit]
        return driver.get(bit, top)

    # A flop takes the name of a net that it drives. That net can be a net of the top or the input
    # of another unit, and then the unit that drives the net holds the flop.
    def unit_of_flop(name):
        match = re.match(r"(.+?)(?:\[(\d+)\])?\$_", name)
        if not match:
            return unit_of_name(name) or top
        wire, index = match[1], int(match[2] or 0)
        unit = unit_of_name(wire)
        if unit is None:
            if wire not in nets:
                return top
            offset, upto, bits = nets[wire]
            index -= offset
            return unit_of_bit(bits[len(bits) - 1 - index if upto else index])
        direction, bits = ports[unit].get(wire[len(unit) + 1:], ("internal", []))
        if direction != "input":
            return unit
        if index >= len(bits):
            raise SystemExit(f"unit_count: {name} is outside its port")
        return unit_of_bit(bits[index])

    # CONNECTIVITY
    # Clock, reset and test pins are left out, so that only data paths decide the unit.
    control = {"CLK", "GCLK", "RESET_B", "SCE", "A_CLK"}
    drivers, loads, clock_loads = {}, collections.defaultdict(list), collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = name
                elif port in control:
                    clock_loads[bit].append(name)
                else:
                    loads[bit].append(name)
    fanin, fanout = collections.defaultdict(list), collections.defaultdict(list)
    for bit, source in drivers.items():
        for load in loads[bit]:
            fanin[load].append(source)
            fanout[source].append(load)

    def is_sink(kind):
        return is_flop(kind) or "lgcp" in kind or kind.startswith("RM_")

    # FLOPS AND MACROS
    # A flop whose source file belongs to another unit than the net that it drives was merged with
    # an equal flop of that unit.
    owner, merged, unchecked = {}, [], 0
    for name, cell in cells.items():
        if cell["type"].startswith("RM_"):
            owner[name] = unit_of_name(name) or top
        elif is_flop(cell["type"]):
            owner[name] = unit_of_flop(name)
            source = re.match(r"(?:.*/)?(\w+)\.sv:", cell.get("attributes", {}).get("src", ""))
            if not source:
                unchecked += 1
            elif source[1] not in modules_of[owner[name]]:
                merged.append(f"{name} of {source[1]} in {owner[name]}")

    # CLOCK GATES
    # A gate goes with the flops that it clocks, through any buffers on the gated clock.
    for name, cell in cells.items():
        if "lgcp" not in cell["type"]:
            continue
        unit = unit_of_name(name)
        if unit is None:
            votes = collections.Counter()
            frontier = [cell["connections"]["GCLK"][0]]
            while frontier:
                bit = frontier.pop()
                for load in clock_loads[bit] + loads[bit]:
                    if cells[load]["type"].startswith("sg13g2_buf_"):
                        frontier.append(cells[load]["connections"]["X"][0])
                    elif load in owner:
                        votes[owner[load]] += 1
            unit = min(votes, key=lambda unit: (-votes[unit], unit)) if votes else top
        owner[name] = unit

    # LOGIC
    # Every other cell takes the unit of the nearest flops, macros or gates that it feeds (the most
    # common one at that distance), and failing that the unit of the nearest ones that feed it.
    for graph, stop_at_sinks in ((fanin, True), (fanout, False)):
        frontier = [name for name in cells if name in owner]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for current in frontier:
                for neighbour in graph[current]:
                    if neighbour in owner or (stop_at_sinks and is_sink(cells[neighbour]["type"])):
                        continue
                    votes[neighbour][owner[current]] += 1
            for neighbour, counter in votes.items():
                owner[neighbour] = min(counter, key=lambda unit: (-counter[unit], unit))
            frontier = sorted(votes)
    for name in cells:
        owner.setdefault(name, top)

    table = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        if is_counted(cell["type"]):
            table[owner[name]]["cells"] += 1
            table[owner[name]]["flops"] += is_flop(cell["type"])
    return table, merged, unchecked


# HIERARCHICAL NETLIST

def hierarchical_count(path, top):
    modules = {name: module for name, module in json.load(open(path))["modules"].items()
               if not module.get("attributes", {}).get("blackbox")}
    own = {}
    for name, module in modules.items():
        row = collections.Counter()
        for cell in module["cells"].values():
            if cell["type"] in modules or not is_counted(cell["type"]):
                continue
            row["cells"] += 1
            row["flops"] += is_flop(cell["type"])
        own[name] = row
    table = {top: own[top]}
    for name, cell in modules[top]["cells"].items():
        if cell["type"] in modules:
            if any(kind in modules for kind in (inner["type"] for inner in modules[cell["type"]]["cells"].values())):
                raise SystemExit(f"unit_count: unit {name} was not flattened")
            table[name] = own[cell["type"]]
    return table


# REPORT

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1]), rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", help="netlist of flow/synth.tcl (synth.json)")
    parser.add_argument("total", help="the flow's own count (CELLCOUNT.txt)")
    parser.add_argument("elaborated", help="modules before synthesis, from scripts/unit_count.tcl")
    parser.add_argument("hierarchical", help="netlist of scripts/unit_count.tcl")
    parser.add_argument("report", help="RST table by unit")
    parser.add_argument("--instances", help="text table by instance")
    arguments = parser.parse_args()

    design = read_design(arguments.elaborated)
    top, units = design[0], design[1]
    flat, merged, unchecked = flat_count(arguments.flat, design)
    kept = hierarchical_count(arguments.hierarchical, top)
    total = read_total(arguments.total)

    # CHECKS
    failed = []
    for figure in ("cells", "flops"):
        counted = sum(row[figure] for row in flat.values())
        if counted != total[figure]:
            failed.append(f"flat {figure} by unit add up to {counted}, the flow counted {total[figure]}")
    missing = set(units) - set(kept)
    if missing:
        failed.append(f"units missing from the hierarchical netlist: {' '.join(sorted(missing))}")
    for message in failed:
        print(f"FAIL {message}")
    if failed:
        return 1

    # BY UNIT
    groups = collections.defaultdict(collections.Counter)
    for instance, module in units.items():
        group = groups[module]
        group["instances"] += 1
        for figure in ("cells", "flops"):
            group[figure] += flat[instance][figure]
            group["kept_" + figure] += kept[instance][figure]
    order = sorted(groups, key=lambda module: (-groups[module]["cells"], module))
    header = ["unit", "instances", "logic cells", "flops", "cells, units kept", "flops, units kept"]
    rows = []
    for module in order:
        group = groups[module]
        name = f"{module} (top level)" if module == top else module
        rows.append([name, group["instances"], f"{group['cells']:,}", f"{group['flops']:,}",
                     f"{group['kept_cells']:,}", f"{group['kept_flops']:,}"])
    sums = {figure: sum(group[figure] for group in groups.values())
            for figure in ("instances", "cells", "flops", "kept_cells", "kept_flops")}
    rows.append(["total", sums["instances"], f"{sums['cells']:,}", f"{sums['flops']:,}",
                 f"{sums['kept_cells']:,}", f"{sums['kept_flops']:,}"])
    with open(arguments.report, "w") as report:
        report.write(".. generated by scripts/unit_count.py\n\n")
        report.write(rst_table(header, rows) + "\n")

    if arguments.instances:
        with open(arguments.instances, "w") as listing:
            listing.write("# generated by scripts/unit_count.py\n")
            listing.write(f"{'instance':28s} {'module':20s} {'cells':>7s} {'flops':>6s} {'kept_cells':>10s} {'kept_flops':>10s}\n")
            for instance in sorted(units, key=lambda instance: -flat[instance]["cells"]):
                listing.write(f"{instance:28s} {units[instance]:20s} {flat[instance]['cells']:7d} {flat[instance]['flops']:6d} "
                              f"{kept[instance]['cells']:10d} {kept[instance]['flops']:10d}\n")

    print(f"pass flat cells {sums['cells']} and flops {sums['flops']} by unit match the flow's count")
    print(f"flops merged across units: {len(merged)}, flops without a source file: {unchecked}")
    for line in merged:
        print(f"  {line}")
    print(f"units kept: cells {sums['kept_cells']}, flops {sums['kept_flops']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
