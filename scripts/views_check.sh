#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

step=${1:-all}
build=build/flow
damaged=$build/views_damaged
status=0

# A log without its count of failures is a check that did not finish
results() {
    grep -E "^(pass|FAIL)" "$1"
    grep -qE "^[0-9]+ failed$" "$1" || { echo "FAIL  $1: the check did not finish"; tail -5 "$1"; status=1; }
}

# READ-BACK
# Each model is read alone at its corner, and each hand-off SDC in a fresh session on the netlist,
# the Liberty files and the parasitics of its corner.
if [ "$step" = all ] || [ "$step" = check ]; then
    VIEW=check $OPENROAD flow/views.tcl > $build/views_check.log 2>&1 || status=1
    results $build/views_check.log

    VIEW_LEF=$VIEWS/$DESIGN.lef $OPENROAD scripts/views_lef.tcl > $build/views_lef.log 2>&1 || status=1
    results $build/views_lef.log

    for corner in $VIEW_CORNERS; do
        VIEW_CORNER=$corner VIEW_MODEL=$VIEWS/${DESIGN}_$corner.lib $OPENROAD scripts/views_liberty.tcl \
            > $build/views_liberty_$corner.log 2>&1 || status=1
        results $build/views_liberty_$corner.log
    done

    for mode in $VIEW_MODES; do
        for corner in $VIEW_CORNERS; do
            log=$build/views_sdc_${mode}_$corner.log
            VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_SDC_FILE=$VIEWS/${DESIGN}_${mode}_$corner.sdc \
                VIEW_SLACKS=$build/views_readback_${mode}_$corner.slacks $OPENROAD scripts/views_sdc.tcl > $log 2>&1 || status=1
            results $log
        done
    done
fi

# PORT BUDGETS
# The models at the slow and fast corners against the hand-off budgets, beside the block's own
# timing from the read-back. The tables go into the integration notes.
if [ "$step" = all ] || [ "$step" = table ]; then
    for corner in slow fast; do
        rm -f $VIEWS/port_budgets_$corner.rst
        VIEW_CORNER=$corner $OPENROAD scripts/views_ports.tcl > $build/views_ports_$corner.log 2>&1 \
            || { tail -5 $build/views_ports_$corner.log; status=1; }
        cat $VIEWS/port_budgets_$corner.rst || status=1
    done
fi

# DAMAGED COPIES
# Each read-back must fail on a copy with a known fault: a port name that matches nothing in the
# functional SDC, an unknown pg_type in the slow model, and the abstract as write_abstract_lef left
# it (obstructions over the pins) with a TopMetal2 obstruction and cfg_ack moved to the east edge.
if [ "$step" = all ] || [ "$step" = negative ]; then
    mkdir -p $damaged
    rm -f $damaged/*

    sed 's/get_ports {s_axis_tdata\[\*\] s_axis_tvalid s_axis_tlast}/get_ports {s_axis_tdata[*] s_axis_valid s_axis_tlast}/' \
        $VIEWS/${DESIGN}_func_slow.sdc > $damaged/${DESIGN}_func_slow.sdc
    sed '0,/pg_type : primary_power;/s//pg_type : primary_supply;/' $VIEWS/${DESIGN}_slow.lib > $damaged/${DESIGN}_slow.lib
    sed -e 's/^  OBS$/&\n    LAYER TopMetal2 ;\n     RECT 0 0 100 100 ;/' \
        -e '/^  PIN cfg_ack$/,/^  END cfg_ack$/s/RECT .*/RECT 3071.76 1219.58 3072.48 1219.78 ;/' \
        $build/views_abstract_raw.lef > $damaged/$DESIGN.lef
    for file in ${DESIGN}_func_slow.sdc ${DESIGN}_slow.lib; do
        if cmp -s $VIEWS/$file $damaged/$file; then
            echo "FAIL  negative/$file: the damage did not apply"
            status=1
        fi
    done

    VIEW_MODE=func VIEW_CORNER=slow VIEW_SDC_FILE=$damaged/${DESIGN}_func_slow.sdc VIEW_SLACKS=$damaged/sdc.slacks \
        $OPENROAD scripts/views_sdc.tcl > $damaged/sdc.log 2>&1
    VIEW_CORNER=slow VIEW_MODEL=$damaged/${DESIGN}_slow.lib $OPENROAD scripts/views_liberty.tcl > $damaged/liberty.log 2>&1
    VIEW_LEF=$damaged/$DESIGN.lef $OPENROAD scripts/views_lef.tcl > $damaged/lef.log 2>&1

    # A damaged copy counts as caught only where the expected item fails
    for item in sdc/func/slow/matches liberty/read liberty/pg_pin/VDD lef/obstruction/Metal3 lef/obstruction/TopMetal1 \
        lef/topmetal2 lef/edge/west lef/pins; do
        found=$(grep -h -m1 "^FAIL  $item:" $damaged/*.log)
        if [ -n "$found" ]; then
            echo "pass  negative/$item: the damaged copy fails with '${found#FAIL  $item: }'"
        else
            echo "FAIL  negative/$item: the damaged copy did not fail here"
            status=1
        fi
    done
fi

exit $status
