#!/bin/sh
set -eu
cd "$(dirname "$0")/.."

work=build/tb/xprop
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rm -rf "$work"
mkdir -p "$work"

# RTL in the order that design.json gives, else packages first
if [ -f design.json ]; then
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
    rtl=$(ls rtl/*_pkg.sv 2>/dev/null; ls rtl/*.sv | grep -v '_pkg\.sv$')
fi

# kit macros and cells that the RTL instantiates
macros=$(cat $rtl | grep -o 'RM_IHPSG13_1P_[0-9x]*_c2_bm_bist' | sort -u)
used=$(cat $rtl | grep -o 'sg13g2_[a-z0-9]*_[0-9]' | sort -u)
models=""
boxes=""
for macro in $macros; do
    models="$models $sram/$macro.v"
    boxes="$boxes --blackboxed-module $macro"
done
if [ -n "$macros" ]; then
    models="$models $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fi

# Icarus cannot read the kit's timing checks, so the cells are taken without
# them, each input in place of its delayed copy
printf '`timescale 1ns / 1ps\n' > "$work/cells.v"
for cell in $used; do
    awk -v name="$cell" '$1 == "module" && ($2 == name || index($2, name "(") == 1) {keep = 1}
        keep {print} keep && /^endmodule/ {keep = 0}' "$cells/sg13g2_stdcell.v"
done | sed '/specify/,/endspecify/d; /^[[:space:]]*wire delayed_/d; s/delayed_//g' >> "$work/cells.v"
for cell in $used; do
    boxes="$boxes --blackboxed-module $cell"
done
models="$models $cells/sg13g2_udp.v $work/cells.v"

# Yosys elaborates the RTL into plain Verilog that Icarus reads, with the
# macros and cells kept as instances of their kit models
cat > "$work/elaborate.ys" <<EOF
read_slang -D FUNCTIONAL --top jd_solver --udp-handling blackboxes $boxes $models $rtl
hierarchy -top jd_solver
proc
bwmuxmap
demuxmap
opt_clean
write_verilog -noattr $work/jd_solver_elaborated.v
EOF
TMPDIR=/tmp timeout 900 yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" > /dev/null 2>&1 || {
    echo "xprop_reset: elaboration failed, see $work/elaborate.log"
    grep -i 'error' "$work/elaborate.log" | head -10
    exit 1
}

timeout 600 iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" \
    $models "$work/jd_solver_elaborated.v" tb/xprop_tb.sv > "$work/build.log" 2>&1 || {
    echo "xprop_reset: build failed, see $work/build.log"
    grep -v '^[[:space:]]*$' "$work/build.log" | head -20
    exit 1
}

# XPROP_PLUSARGS=+skip_reset shows the check failing
timeout 600 vvp -n "$work/xprop.vvp" ${XPROP_PLUSARGS:-} > "$work/run.log" 2>&1 || true
grep -v '^VCD\|^$' "$work/run.log" | tail -12
assertions=$(grep -c '^ERROR: .*jd_solver_elaborated' "$work/run.log" || true)
if [ "$assertions" != 0 ]; then
    echo "xprop_reset: $assertions RTL assertion failures in the four-state run (not part of this check)"
fi
if [ "$(grep -c '^XPROP PASS$' "$work/run.log")" = 1 ]; then
    echo "xprop_reset: PASS"
    exit 0
fi
echo "xprop_reset: FAIL, see $work/run.log"
exit 1
