#!/usr/bin/env bash
# The reset-domain check must refuse a small netlist with a clk flop cleared by rst_cfg_n.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/faults/reset_domain
mkdir -p $out
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TMPDIR=/tmp yosys -q -p "read_liberty -lib $liberty; read_verilog -sv tests/faults/reset_domain_fault.sv; synth -top reset_domain_fault -flatten; \
    dfflibmap -liberty $liberty; abc -liberty $liberty; opt_clean; write_json $out/netlist.json" > $out/synth.log 2>&1

if python3 scripts/check_reset_domains.py $out/netlist.json > $out/check.log 2>&1; then
    cat $out/check.log
    echo "FAIL  the reset-domain check passed a netlist with a clk flop cleared by rst_cfg_n"
    exit 1
fi
if ! grep -q "^FAIL  reset/rst_cfg_n_to_clk" $out/check.log; then
    cat $out/check.log
    echo "FAIL  the reset-domain check stopped without naming the planted crossing"
    exit 1
fi
echo "pass  the reset-domain check refuses the planted crossing"
