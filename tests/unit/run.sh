#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
tests=$root/tests/unit
build=$root/build/unit
jobs=${UNIT_JOBS:-3}
python=${PYTHON:-python3}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

passed=0
failed=0
failures=()

# BUILD AND RUN

compile() {
  local name=$1
  shift
  mkdir -p "$build/$name"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs "$jobs" -j "$jobs" --top "${name}_tb" -Mdir "$build/$name/obj" \
    -I"$tests" "$tests/${name}_tb.sv" "$@" > "$build/$name/build.log" 2>&1
}

record() {
  local label=$1
  local outcome=$2
  if [ "$outcome" = pass ]; then
    passed=$((passed + 1))
    echo "pass $label"
  else
    failed=$((failed + 1))
    failures+=("$label")
    echo "FAIL $label (see $build/${label%% *}/)"
  fi
}

# a run passes when the bench exits 0 and prints its PASS line
expect_pass() {
  local name=$1
  local log=$2
  shift 2
  if (cd "$build/$name" && "./obj/V${name}_tb" "$@") > "$build/$name/$log" 2>&1 \
    && grep -q "^PASS" "$build/$name/$log"; then
    record "$name $log" pass
  else
    record "$name $log" fail
  fi
}

# a run that must fail and print the given message
expect_failure() {
  local name=$1
  local log=$2
  local message=$3
  shift 3
  if (cd "$build/$name" && "./obj/V${name}_tb" "$@") > "$build/$name/$log" 2>&1; then
    record "$name $log" fail
  elif grep -q "$message" "$build/$name/$log"; then
    record "$name $log" pass
  else
    record "$name $log" fail
  fi
}

unit() {
  local name=$1
  case $name in
    jd_mac_lane)
      mkdir -p "$build/$name"
      if "$python" "$tests/gen_jd_mac_lane.py" "$build/$name/vectors.hex" > "$build/$name/gen.log" 2>&1 \
        && compile "$name" "$root/rtl/jd_mac_lane.sv"; then
        expect_pass "$name" run.log +vectors=vectors.hex
      else
        record "$name build" fail
      fi
      ;;
    jd_pivot_reciprocal)
      mkdir -p "$build/$name"
      if "$python" "$tests/gen_jd_pivot_reciprocal.py" "$build/$name/vectors.hex" > "$build/$name/gen.log" 2>&1 \
        && compile "$name" "$root/rtl/jd_pivot_reciprocal.sv"; then
        expect_pass "$name" run.log +vectors=vectors.hex
      else
        record "$name build" fail
      fi
      ;;
    jd_sram_1024x64 | jd_sram_512x64 | jd_sram_256x64)
      local macro=RM_IHPSG13_1P_${name#jd_sram_}_c2_bm_bist
      if compile "$name" +define+FUNCTIONAL "$root/rtl/$name.sv" "$srams/$macro.v" \
        "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; then
        expect_pass "$name" run.log
        if [ "$name" = jd_sram_1024x64 ]; then
          expect_failure "$name" overflow.log "above the last word" +overflow
        fi
      else
        record "$name build" fail
      fi
      ;;
    jd_clock_gate)
      if compile "$name" "$root/rtl/jd_clock_gate.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; then
        expect_pass "$name" run.log
      else
        record "$name build" fail
      fi
      ;;
    jd_sync | jd_reset_sync)
      if compile "$name" "$root/rtl/$name.sv"; then
        expect_pass "$name" run.log
      else
        record "$name build" fail
      fi
      ;;
    *)
      record "$name unknown" fail
      ;;
  esac
}

# TESTS

modules=("$@")
if [ ${#modules[@]} -eq 0 ]; then
  modules=(jd_mac_lane jd_pivot_reciprocal jd_sram_1024x64 jd_sram_512x64 jd_sram_256x64 jd_clock_gate jd_sync jd_reset_sync)
fi
for module in "${modules[@]}"; do
  unit "$module"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
