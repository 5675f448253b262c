#!/bin/sh
# Every run of the testbench with the internal checkers of tb/checkers bound into the units.
set -eu
cd "$(dirname "$0")/.."

jobs=${JOBS:-3}
work=build/checkers
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Kit models for the macros and cells that the RTL instantiates
models=""
for macro in $(cat $rtl | grep -o 'RM_IHPSG13_1P_[0-9x]*_c2_bm_bist' | sort -u); do
    models="$models $sram/$macro.v"
done
models="$models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

rm -rf "$work"
mkdir -p "$work"
verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --top-module jd_solver_tb -Itb -Irtl --Mdir "$work/obj" --build-jobs "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -o bench \
    $models $rtl tb/checkers/*_checker.sv tb/checkers/jd_checker_binds.sv tb/jd_solver_tb.sv \
    > "$work/build.log" 2>&1 || {
    echo "FAIL  checkers: build failed, see $work/build.log"
    grep '%Error' "$work/build.log" | head -5
    exit 1
}

# The bound checkers must be in the build, or nothing is checked
if [ "$(grep -c 'u_checker' "$work"/obj/*.h | awk -F: '{sum += $2} END {print sum}')" = 0 ]; then
    echo "FAIL  checkers: no checker instance in the build"
    exit 1
fi

failed=0
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > "$work/runs.txt"
index=0
while read -r plusargs; do
    index=$((index + 1))
    log=$work/run_$index.log
    "$work/obj/bench" $plusargs +period_ns=10 > "$log" 2>&1 || true
    verdict=$(grep -v '^- \|^FIGURE \|^$' "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
        echo "pass  checkers: $plusargs"
    else
        echo "FAIL  checkers: $plusargs, see $log"
        grep -m5 'Assertion failed\|%Error\|^FAIL' "$log" || true
        failed=1
    fi
done < "$work/runs.txt"

if [ "$failed" != 0 ]; then
    exit 1
fi
echo "checkers: PASS"
