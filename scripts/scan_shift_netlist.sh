#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
folder=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$folder"
rm -f "$folder/netlist.v" "$folder/cells.v" "$folder/models.f"

if [ ! -r "$database" ]; then
    echo "cannot read $database"
    exit 1
fi

# NETLIST
cat > "$folder/netlist.tcl" <<EOF
read_db $database
write_verilog $folder/netlist.v
EOF
openroad -no_init -no_splash -exit -threads 1 "$folder/netlist.tcl" > "$folder/netlist.log" 2>&1 || {
    tail -5 "$folder/netlist.log"
    exit 1
}

# CELL MODELS
# Every cell's function comes from the kit's Liberty, without delays. Liberty gives the clock gate
# no function, so its model is our own.
TMPDIR=/tmp yosys -q -l "$folder/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $folder/cells.v" \
    > /dev/null 2>&1 || {
    tail -5 "$folder/cells.log"
    exit 1
}

# MODEL LIST
# Standard cells, the clock gate and the kit's functional model of each SRAM that the netlist holds
used=$(grep -o '^ *[A-Za-z][A-Za-z0-9_]* ' "$folder/netlist.v" | awk '{print $1}' \
    | grep -v '^\(module\|input\|output\|inout\|wire\|assign\|endmodule\)$' | sort -u)
modelled=$( (grep -o '^module [A-Za-z0-9_]*' "$folder/cells.v" | cut -d' ' -f2; echo sg13g2_slgcp_1) | sort -u)
models=("$folder/cells.v" tb/sg13g2_slgcp_1_model.sv)
missing=""
for cell in $(comm -23 <(echo "$used") <(echo "$modelled")); do
    if [ -f "$kit/sg13g2_sram/verilog/$cell.v" ]; then
        models+=("$kit/sg13g2_sram/verilog/$cell.v")
    else
        missing="$missing $cell"
    fi
done
if [ -n "$missing" ]; then
    echo "no model for$missing"
    exit 1
fi
if [ ${#models[@]} -gt 2 ]; then
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi
printf '%s\n' "${models[@]}" > "$folder/models.f"
echo "netlist $folder/netlist.v from $database, $(grep -c '^ *sg13g2_\|^ *RM_' "$folder/netlist.v") cells"
