#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

default=build/flow/place.odb
if [ -f build/flow/final.odb ]; then
    default=build/flow/final.odb
fi
database=${CHECKS_ODB:-$default}
work=${POWER_RATIO_WORK:-build/h3/power_ratio}
report=${POWER_RATIO_REPORT:-$work/power_ratio.txt}
mkdir -p "$work" "$(dirname "$report")"
rm -f "$report" "$work"/*.saif "$work"/*.table

fail() {
    echo "FAIL  power ratio: $*" | tee -a "$report"
    exit 1
}

echo "idle to full-load power on $database" | tee "$report"
start=$SECONDS

# NETLIST
bash scripts/scan_shift_netlist.sh "$database" "$work" | tee -a "$report" || fail "no netlist from $database"

# BUILD
# The testbench runs on the netlist with the cells' functions and no delays. Only the block's own
# nets are traced, so that each step of the trace stays short.
cat > "$work/trace.vlt" <<EOF
\`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "*/sg13g2_slgcp_1_model.sv"
tracing_off -file "*/RM_IHPSG13_*"
EOF
rm -rf "$work/obj"
timeout 1800 verilator --cc --exe --build --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --timescale 1ns/1ps --top jd_solver_tb -Mdir "$work/obj" --build-jobs 2 -j 2 -Itb \
    "$work/trace.vlt" $(cat "$work/models.f") "$work/netlist.v" tb/jd_solver_tb.sv "$PWD/scripts/power_ratio_main.cpp" \
    > "$work/build.log" 2>&1 || { grep -m 10 '%Error' "$work/build.log"; fail "the testbench did not build, see $work/build.log"; }
echo "built in $((SECONDS - start)) s" | tee -a "$report"

# WINDOWS
# The workload run prints its windows at its end, so a first run finds them and a second one
# traces them. Both must pass and print the same windows.
figure() {
    local value
    value=$(grep "^FIGURE $1 " "$2" | awk '{print $3}')
    [ -n "$value" ] || fail "no FIGURE $1 in $2"
    echo "$value"
}
timeout 600 "$work/obj/Vjd_solver_tb" +test=workload +period_ns=10 > "$work/run.log" 2>&1 || true
[ "$(tail -n 2 "$work/run.log" | grep -c '^BENCH PASS$')" = 1 ] || fail "the workload run fails on the netlist, see $work/run.log"
full_start=$(figure full_start_ns "$work/run.log")
full_end=$(figure full_end_ns "$work/run.log")
idle_start=$(figure idle_start_ns "$work/run.log")
idle_end=$(figure idle_end_ns "$work/run.log")

timeout 1800 "$work/obj/Vjd_solver_tb" +test=workload +period_ns=10 \
    "+window=$work/full.saif,$full_start,$full_end" "+window=$work/idle.saif,$idle_start,$idle_end" \
    > "$work/trace.log" 2>&1 || fail "the traced run ended early, see $work/trace.log"
grep -q '^BENCH PASS$' "$work/trace.log" || fail "the traced run fails, see $work/trace.log"
for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
    [ "$(figure $name "$work/run.log")" = "$(figure $name "$work/trace.log")" ] || fail "$name differs between the runs"
done
echo "full load $full_start to $full_end ns, idle $idle_start to $idle_end ns, simulated in $((SECONDS - start)) s" \
    | tee -a "$report"

python3 scripts/power_ratio_saif.py "$work/full.saif" "$work/full.table" "$(awk "BEGIN {print $full_end - $full_start}")" \
    | tee -a "$report" || fail "cannot read $work/full.saif"
python3 scripts/power_ratio_saif.py "$work/idle.saif" "$work/idle.table" "$(awk "BEGIN {print $idle_end - $idle_start}")" \
    | tee -a "$report" || fail "cannot read $work/idle.saif"

# POWER
status=0
rm -f "$work/power.txt"
POWER_RATIO_ODB=$database POWER_RATIO_WINDOWS="full $work/full.table idle $work/idle.table" \
    POWER_RATIO_TABLE=$work/power.txt FUNC_SDC=${FUNC_SDC:-flow/constraints/jd_solver_func.sdc} \
    timeout 1800 openroad -no_init -no_splash -exit -threads 2 scripts/power_ratio.tcl > "$work/power.log" 2>&1 || status=$?
if [ -f "$work/power.txt" ]; then
    cat "$work/power.txt" >> "$report"
    cat "$work/power.txt"
fi
echo "done in $((SECONDS - start)) s" | tee -a "$report"
[ "$status" -eq 0 ] || fail "see $work/power.log"
