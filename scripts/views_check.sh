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

# PORT SLACKS
# Each model in a wrapper under the hand-off SDC of its corner, port by port against the block's own
# slacks from the read-back, with the model's instance left underated and without uncertainty at its
# checks. The reading with the SDC applied to the model again is shown for information. The tables
# go into the integration notes.
if [ "$step" = all ] || [ "$step" = table ]; then
    for corner in $VIEW_CORNERS; do
        log=$build/views_ports_$corner.log
        rm -f $VIEWS/port_budgets_$corner.rst
        VIEW_CORNER=$corner VIEW_MODEL=$VIEWS/${DESIGN}_$corner.lib VIEW_TABLE=$VIEWS/port_budgets_$corner.rst \
            $OPENROAD scripts/views_ports.tcl > $log 2>&1 || status=1
        results $log
        grep -E "^info" $log
        cat $VIEWS/port_budgets_$corner.rst || status=1
    done
fi

# DAMAGED COPIES
# Each check must fail on a copy with a known fault: a port name that matches nothing in the
# functional SDC, an unknown pg_type in the slow model, the abstract as write_abstract_lef left it
# (obstructions over the pins) with a TopMetal2 obstruction and cfg_ack moved to the east edge, the
# slow model as write_timing_model wrote it (no derates or uncertainty, one clock-to-output delay),
# the slow model with the setup arc of s_axis_tdata[0] made 10 ps shorter, and the slow model with
# every setup arc less the setup uncertainty of its clock.
if [ "$step" = all ] || [ "$step" = negative ]; then
    mkdir -p $damaged
    rm -f $damaged/*

    sed 's/get_ports {s_axis_tdata\[\*\] s_axis_tvalid s_axis_tlast}/get_ports {s_axis_tdata[*] s_axis_valid s_axis_tlast}/' \
        $VIEWS/${DESIGN}_func_slow.sdc > $damaged/${DESIGN}_func_slow.sdc
    sed '0,/pg_type : primary_power;/s//pg_type : primary_supply;/' $VIEWS/${DESIGN}_slow.lib > $damaged/${DESIGN}_slow.lib
    sed -e 's/^  OBS$/&\n    LAYER TopMetal2 ;\n     RECT 0 0 100 100 ;/' \
        -e '/^  PIN cfg_ack$/,/^  END cfg_ack$/s/RECT .*/RECT 3071.76 1219.58 3072.48 1219.78 ;/' \
        $build/views_abstract_raw.lef > $damaged/$DESIGN.lef
    awk '/^    pin\("s_axis_tdata\[0\]"\) \{$/ { port = 1 }
        port && /timing_type : setup_rising;/ { setup = 1 }
        setup && /values\("/ { match($0, /"[-0-9.]+"/); value = substr($0, RSTART + 1, RLENGTH - 2)
            sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", value - 0.010)) }
        setup && /^      }$/ { setup = 0 }
        port && /^    }$/ { port = 0 }
        { print }' $VIEWS/${DESIGN}_slow.lib > $damaged/${DESIGN}_slow_shorter.lib
    uncertainties=$(sed -nE 's/^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks (\S+)\]$/\2=\1/p' $VIEWS/${DESIGN}_func_slow.sdc)
    awk -v uncertainties="$uncertainties" '
        BEGIN { count = split(uncertainties, pairs, "\n")
            for (i = 1; i <= count; i++) { split(pairs[i], pair, "="); setup[pair[1]] = pair[2] } }
        /related_pin : "/ { match($0, /"[^"]+"/); clock = substr($0, RSTART + 1, RLENGTH - 2) }
        /timing_type : setup_rising;/ && (clock in setup) { inside = 1 }
        inside && /values\("/ { match($0, /"[-0-9.]+"/); value = substr($0, RSTART + 1, RLENGTH - 2)
            sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", value - setup[clock])) }
        inside && /^      }$/ { inside = 0 }
        { print }' $VIEWS/${DESIGN}_slow.lib > $damaged/${DESIGN}_slow_uncertainty.lib
    for pair in ${DESIGN}_func_slow.sdc:${DESIGN}_func_slow.sdc ${DESIGN}_slow.lib:${DESIGN}_slow.lib \
        ${DESIGN}_slow.lib:${DESIGN}_slow_shorter.lib ${DESIGN}_slow.lib:${DESIGN}_slow_uncertainty.lib; do
        if cmp -s $VIEWS/${pair%%:*} $damaged/${pair#*:}; then
            echo "FAIL  negative/${pair#*:}: the damage did not apply"
            status=1
        fi
    done

    VIEW_MODE=func VIEW_CORNER=slow VIEW_SDC_FILE=$damaged/${DESIGN}_func_slow.sdc VIEW_SLACKS=$damaged/sdc.slacks \
        $OPENROAD scripts/views_sdc.tcl > $damaged/sdc.log 2>&1
    VIEW_CORNER=slow VIEW_MODEL=$damaged/${DESIGN}_slow.lib $OPENROAD scripts/views_liberty.tcl > $damaged/liberty.log 2>&1
    VIEW_LEF=$damaged/$DESIGN.lef $OPENROAD scripts/views_lef.tcl > $damaged/lef.log 2>&1
    VIEW_CORNER=slow VIEW_MODEL=$build/views_slow_raw.lib VIEW_TABLE=$damaged/ports_raw.rst $OPENROAD scripts/views_ports.tcl \
        > $damaged/ports_raw.log 2>&1
    VIEW_CORNER=slow VIEW_MODEL=$damaged/${DESIGN}_slow_shorter.lib VIEW_TABLE=$damaged/ports_shorter.rst \
        $OPENROAD scripts/views_ports.tcl > $damaged/ports_shorter.log 2>&1
    VIEW_CORNER=slow VIEW_MODEL=$damaged/${DESIGN}_slow_uncertainty.lib VIEW_TABLE=$damaged/ports_uncertainty.rst \
        $OPENROAD scripts/views_ports.tcl > $damaged/ports_uncertainty.log 2>&1

    # A damaged copy counts as caught only where the expected item fails in its own log
    for check in sdc:sdc/func/slow/matches liberty:liberty/read liberty:liberty/pg_pin/VDD lef:lef/obstruction/Metal3 \
        lef:lef/obstruction/TopMetal1 lef:lef/topmetal2 lef:lef/edge/west lef:lef/pins "ports_raw:ports/slow/s_axis_*/setup" \
        "ports_raw:ports/slow/m_axis_*/hold" "ports_shorter:ports/slow/s_axis_*/setup" \
        "ports_uncertainty:ports/slow/s_axis_*/setup" "ports_uncertainty:ports/slow/cfg_*/setup"; do
        log=$damaged/${check%%:*}.log
        item=${check#*:}
        found=$(grep -F -m1 "FAIL  $item:" $log)
        if [ -n "$found" ]; then
            echo "pass  negative/$item: the damaged copy (${check%%:*}) fails with '${found#"FAIL  $item: "}'"
        else
            echo "FAIL  negative/$item: the damaged copy (${check%%:*}) did not fail here"
            status=1
        fi
    done
fi

exit $status
