import re
import sys

# NETS OF THE BLOCK
# The SAIF of a window holds the nets of the instance dut, one line each. Bits of a port bus come
# with escaped brackets (cfg_addr\[0\]), while a net whose own name holds brackets comes without
# escapes. The timer names the first cfg_addr[0] and the second active_k\[0\].
# A trace opened late counts T0 from time zero, so the share of time high is taken over the window.
source, target, window_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)")

duration = None
scope = []
rows = {}
with open(source) as saif:
    for line in saif:
        indent = len(line) - len(line.lstrip())
        if duration is None and line.lstrip().startswith("(DURATION"):
            duration = int(re.search(r"\(DURATION (\d+)\)", line).group(1))
        instance = re.match(r"^\s*\(INSTANCE (\S+)", line)
        if instance:
            scope = [(depth, name) for depth, name in scope if depth < indent] + [(indent, instance.group(1))]
            continue
        found = entry.match(line)
        if not found:
            continue
        inside = [name for depth, name in scope if depth < indent]
        if inside[-2:] != ["jd_solver_tb", "dut"]:
            continue
        name, low, high, floating, unknown, toggles = found.groups()
        if "\\[" in name:
            name = name.replace("\\[", "[").replace("\\]", "]")
        else:
            name = name.replace("[", "\\[").replace("]", "\\]")
        rows[name] = (int(toggles), min(1.0, int(high) / (window_ns * 1000.0)), int(floating) + int(unknown))

if duration is None or not rows:
    sys.exit(f"power_ratio_saif: no duration or no nets of dut in {source}")
with open(target, "w") as table:
    table.write(f"window_ns {window_ns}\n")
    for name, (toggles, duty, unknown) in sorted(rows.items()):
        table.write(f"{name} {toggles} {duty:.6f}\n")
unknown = sum(1 for row in rows.values() if row[2])
print(f"power_ratio_saif: {len(rows)} nets in {window_ns:.1f} ns from {source}, {unknown} with unknown or floating time")
