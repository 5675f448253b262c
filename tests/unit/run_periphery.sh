#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."

build=build/unit_periphery
wrappers=${WRAPPER_DIR:-rtl}
jobs=${JOBS:-3}

mkdir -p "$build"

# SOURCES
declare -A sources
sources[jd_input_stream]="rtl/jd_input_stream.sv"
sources[jd_output_formatter]="rtl/jd_output_formatter.sv"
sources[jd_register_port]="rtl/jd_register_port.sv $wrappers/jd_sync.sv $wrappers/jd_reset_sync.sv"

# RUNS
declare -A runs
runs[jd_input_stream]="+seed=1|+seed=2|+seed=3"
runs[jd_output_formatter]="+seed=1|+seed=2|+seed=3"
runs[jd_register_port]="+seed=1 +phase_ps=0|+seed=2 +phase_ps=3700|+seed=3 +phase_ps=9100|+seed=4 +phase_ps=14300|+seed=5 +phase_ps=6100 +clk_ps=50000"

failures=0
total=0

for unit in jd_input_stream jd_output_formatter jd_register_port; do
  bench=${unit}_tb
  out=$build/$unit
  rm -rf "$out"
  mkdir -p "$out"

  for file in ${sources[$unit]}; do
    if [ ! -f "$file" ]; then
      echo "FAIL $unit: missing $file"
      failures=$((failures + 1))
      total=$((total + 1))
      continue 2
    fi
  done

  # BUILD
  # Registers start from random values, so a lost reset shows.
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j "$jobs" \
      --x-assign unique --x-initial unique \
      --top-module "$bench" -Mdir "$out/obj" -o "$bench" \
      ${sources[$unit]} "tests/unit/$bench.sv" > "$out/build.log" 2>&1; then
    echo "FAIL $unit: build, see $out/build.log"
    failures=$((failures + 1))
    total=$((total + 1))
    continue
  fi

  # RUN
  IFS='|' read -r -a plusargs <<< "${runs[$unit]}"
  for arguments in "${plusargs[@]}"; do
    name=$(echo "$arguments" | tr -d '+' | tr ' =' ',-')
    log=$out/$name.log
    total=$((total + 1))
    status=0
    # shellcheck disable=SC2086
    timeout 600 "$out/obj/$bench" $arguments +verilator+rand+reset+2 +verilator+seed+$total +verilator+quiet > "$log" 2> "$out/$name.err" || status=$?
    # A pass needs exit status 0 and a clean summary as the last line.
    last=$(tail -n 1 "$log")
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
    if [ "$status" -eq 0 ] && [[ "$last" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
      echo "PASS $unit $arguments: $last"
    else
      echo "FAIL $unit $arguments: exit $status, ${summary:-no summary}, see $log"
      failures=$((failures + 1))
    fi
  done
done

echo "$((total - failures)) passed, $failures failed"
[ "$failures" -eq 0 ]
