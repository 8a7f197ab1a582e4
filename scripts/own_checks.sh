#!/usr/bin/env bash
# Runs the project's own checks on the final layout. A check that misses passes the run only while
# its key stands in signoff/pending, as signoff treats its own items.
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/flow}
work=$build/own_checks
mkdir -p "$work"
platform=$FLOW_HOME/platforms/asap7
failures=0

pending() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

# check KEY... -- COMMAND: every key is judged by the command's exit status
check() {
    local keys=()
    while [ "$1" != "--" ]; do keys+=("$1"); shift; done
    shift
    local name=${keys[0]}
    if "$@" >"$work/$name.log" 2>&1; then
        echo "PASS  ${keys[*]}"
        return
    fi
    for key in "${keys[@]}"; do
        if pending "$key"; then
            echo "OPEN  $key (pending)"
        else
            echo "FAIL  $key (see $work/$name.log)"
            failures=$((failures + 1))
        fi
    done
}

# CLOCK TREE AT EACH CORNER
for corner in ss ff; do
    tag=$(echo $corner | tr a-z A-Z)
    libs="$(ls $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib* $platform/lib/NLDM/asap7sc7p5t_*_RVT_${tag}_nldm_2*.lib* \
        $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib* | tr '\n' ' ')"
    libs+=" $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib"
    CLOCK_DB=$build/6_final.odb CLOCK_SDC=constraints/func.sdc CLOCK_CORNER=$corner CLOCK_LIBS="$libs" \
        CLOCK_SPEF=$build/6_final.spef CLOCK_TSV=$work/clock_$corner.tsv \
        openroad -exit -no_init -no_splash scripts/clock_tree.tcl >"$work/clock_tree_$corner.log" 2>&1 \
        || { echo "FAIL  clock tree dump at $corner (see $work/clock_tree_$corner.log)"; failures=$((failures + 1)); continue; }
    check clock_skew clock_insertion macro_clock_report -- python3 scripts/clock_report.py --macro-pins 24 "$work/clock_$corner.tsv"
    mv "$work/clock_skew.log" "$work/clock_report_$corner.log"
    grep -E "^FIGURE" "$work/clock_report_$corner.log" | sed "s/^FIGURE \([a-z_]*\)/FIGURE \1_$corner/"
done

# CELL MIX
check hold_buffer_area slvt_share -- openroad -python -no_init -no_splash -exit scripts/cell_mix.py "$build/6_final.odb"
grep -E "^FIGURE" "$work/hold_buffer_area.log"

# SCAN SHIFT AND FOUR-STATE RESET
check scan_shift_sim -- python3 scripts/scan_shift_sim.py "$build/6_final.v" --work "$work/scan_shift"
check four_state_sim -- scripts/four_state_sim.sh --work "$work/four_state"
check four_state_netlist -- scripts/four_state_sim.sh --netlist "$build/6_final.v" --work "$work/four_state_netlist"

if [ $failures -ne 0 ]; then
    echo "own checks: $failures failed"
    exit 1
fi
echo "own checks: every miss is pending"
