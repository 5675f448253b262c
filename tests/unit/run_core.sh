#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_core
jobs=${CORE_JOBS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lanes_list=${LANES_LIST:-"4 3 5"}

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=($(sed 's/ .*//' "$root/tests/cases/index.txt"))
fi

extra_runs=()
if [ $# -eq 0 ]; then
  extra_runs=("+case=k16_a +repeat=2 +stall" "+case=k16_b +reset +repeat=2" "+case=k13 +short +repeat=2"
    "+case=k5 +then=k16_c" "+case=k16_sat +then=k2 +stall")
fi

sources=("$root/rtl/jd_core_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/jd_core_pkg.sv" ] || sources+=("$file")
done

passed=0
failed=0

# The synthesis front end must elaborate the top as well.
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
{
  echo "read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  for macro in 1024x64 512x64 256x64; do
    echo "read_liberty -lib $libs/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
  done
  echo "read_slang --top jd_solver ${sources[*]}"
  echo "hierarchy -top jd_solver"
} > "$build/elaborate.ys"
if TMPDIR=/tmp yosys -q -l "$build/elaborate.log" -s "$build/elaborate.ys" > /dev/null 2>&1; then
  echo "pass read_slang elaboration"
  passed=$((passed + 1))
else
  echo "FAIL read_slang elaboration (see $build/elaborate.log)"
  failed=$((failed + 1))
fi

# BUILD AND RUN
for lanes in $lanes_list; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      +define+FUNCTIONAL --build-jobs "$jobs" -j "$jobs" --top-module core_top_tb -GLANES="$lanes" -Mdir "$dir/obj" \
      "${sources[@]}" "$srams/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/tests/unit/core_top_tb.sv" > "$dir/build.log" 2>&1; then
    echo "FAIL build LANES $lanes (see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  # several timeslots, backpressure, a dropped packet, rst_n in a timeslot, a change of K
  if [ ${#extra_runs[@]} -gt 0 ]; then
    for run in "${extra_runs[@]}"; do
      label=$(echo "$run" | tr -d '+' | tr ' =' '_-')
      log=$dir/$label.log
      (cd "$root" && timeout 900 "$dir/obj/Vcore_top_tb" $run) > "$log" 2>&1
      if grep -q "^CORE PASS" "$log" && ! grep -qE "^ERROR|Assertion failed|%Error" "$log"; then
        echo "pass $run LANES $lanes"
        passed=$((passed + 1))
      else
        echo "FAIL $run LANES $lanes (see $log)"
        failed=$((failed + 1))
      fi
    done
  fi

  for name in "${cases[@]}"; do
    log=$dir/$name.log
    (cd "$root" && timeout 600 "$dir/obj/Vcore_top_tb" +case="$name") > "$log" 2>&1
    # the cycle model must give the same phase starts and total
    model=$(cd "$root" && python3 model/cycle_model.py --case "$name" --lanes "$lanes" | grep -o "PHASES.*")
    bench=$(grep -o "^PHASES.*" "$log")
    if grep -q "^CORE PASS" "$log" && ! grep -qE "^ERROR|Assertion failed|%Error" "$log" && [ "$model" = "$bench" ]; then
      echo "pass $name LANES $lanes $(grep FIGURE "$log"), phases as the cycle model"
      passed=$((passed + 1))
    else
      echo "FAIL $name LANES $lanes (see $log; bench $bench, model $model)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
