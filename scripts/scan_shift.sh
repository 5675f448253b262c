#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

default=build/flow/place.odb
if [ -f build/flow/final.odb ]; then
    default=build/flow/final.odb
fi
database=${CHECKS_ODB:-$default}
chains=${SCAN_CHAIN_REPORT:-build/flow/reports/scan_chains.txt}
chain_count=${SCAN_CHAINS:-8}
work=${SCAN_SHIFT_WORK:-build/h3/scan_shift}
report=${SCAN_SHIFT_REPORT:-$work/scan_shift.txt}
mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"

fail() {
    echo "FAIL  scan shift: $*" | tee -a "$report"
    exit 1
}

echo "scan shift on $database with the chains of $chains" | tee "$report"

# EXPECTED LENGTHS
# A chain shifts once for each flop. Its lockup latches are open in the low phase of the clock
# and add no cycle.
[ -r "$chains" ] || fail "cannot read $chains"
declare -A expected
declare -A lockups
total=0
while read -r line; do
    if [[ $line =~ ^chain\ ([0-9]+)\ scan_in\[([0-9]+)\]\ -\>\ scan_out\[([0-9]+)\]\ flops\ ([0-9]+)\ lockups\ ([0-9]+)\ first\ .+\ last\ .+$ ]]; then
        index=${BASH_REMATCH[1]}
        if [ "${BASH_REMATCH[2]}" != "$index" ] || [ "${BASH_REMATCH[3]}" != "$index" ] || [ -n "${expected[$index]:-}" ]; then
            fail "chain $index of $chains does not run from scan_in[$index] to scan_out[$index] once"
        fi
        expected[$index]=${BASH_REMATCH[4]}
        lockups[$index]=${BASH_REMATCH[5]}
        total=$((total + BASH_REMATCH[4]))
    else
        fail "unread line in $chains: $line"
    fi
done < "$chains"
for ((index = 0; index < chain_count; index++)); do
    [ -n "${expected[$index]:-}" ] || fail "no chain $index in $chains"
done
[ ${#expected[@]} -eq "$chain_count" ] || fail "${#expected[@]} chains in $chains, not $chain_count"

# NETLIST
bash scripts/scan_shift_netlist.sh "$database" "$work" | tee -a "$report" || fail "no netlist from $database"
flops=$(grep -c '^ *sg13g2_sdf[a-z0-9_]* ' "$work/netlist.v" || true)
[ "$flops" -eq "$total" ] || fail "the netlist holds $flops scan flops and the chains $total"

# BUILD
start=$SECONDS
models=$(cat "$work/models.f")
rm -rf "$work/obj"
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --x-assign unique --x-initial unique --top scan_shift_tb -Mdir "$work/obj" --build-jobs 2 -j 2 \
    $models "$work/netlist.v" tb/scan_shift_tb.sv > "$work/build.log" 2>&1 \
    || { grep -m 10 '%Error' "$work/build.log"; fail "the testbench did not build, see $work/build.log"; }

# SHIFT
# Every flop starts from a random value, so the flush ahead of the pattern is seen to work.
lengths=""
for ((index = 0; index < chain_count; index++)); do
    lengths="$lengths +length$index=${expected[$index]}"
done
timeout 600 "$work/obj/Vscan_shift_tb" $lengths +verilator+rand+reset+2 +verilator+seed+${SCAN_SHIFT_SEED:-5} \
    > "$work/run.log" 2>&1 || true
echo "built and run in $((SECONDS - start)) s" | tee -a "$report"

printf '%-6s %-7s %-8s %-9s %-9s %-11s %s\n' chain flops lockups expected measured mismatches result | tee -a "$report"
failures=0
for ((index = 0; index < chain_count; index++)); do
    line=$(grep "^chain $index expected " "$work/run.log" || true)
    if [[ $line =~ ^chain\ $index\ expected\ ([0-9]+)\ measured\ (-?[0-9]+)\ mismatches\ ([0-9]+)\ (pass|FAIL)$ ]]; then
        result=${BASH_REMATCH[4]}
        printf '%-6s %-7s %-8s %-9s %-9s %-11s %s\n' "$index" "${expected[$index]}" "${lockups[$index]}" \
            "${BASH_REMATCH[1]}" "${BASH_REMATCH[2]}" "${BASH_REMATCH[3]}" "$result" | tee -a "$report"
    else
        printf '%-6s %-7s %-8s %-9s %-9s %-11s %s\n' "$index" "${expected[$index]}" "${lockups[$index]}" - - - "FAIL (no result)" \
            | tee -a "$report"
        result=FAIL
    fi
    [ "$result" = pass ] || failures=$((failures + 1))
done
grep -q '^SCAN SHIFT PASS$' "$work/run.log" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
    fail "$failures misses, see $work/run.log"
fi
echo "pass  scan shift: $chain_count chains, $total flops" | tee -a "$report"
