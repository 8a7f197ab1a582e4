#!/usr/bin/env bash
set -u

rtl_dir=""
netlist=""
work=""
while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_dir=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "usage: scripts/four_state_sim.sh [--rtl DIR | --netlist FILE] [--work DIR]"; exit 2 ;;
    esac
done
[ -n "$rtl_dir" ] && rtl_dir=$(realpath -m "$rtl_dir")
[ -n "$netlist" ] && netlist=$(realpath -m "$netlist")
[ -n "$work" ] && work=$(realpath -m "$work")
cd "$(dirname "$0")/.."
rtl_dir=${rtl_dir:-rtl}
work=${work:-build/four_state}

fail() {
    echo "four_state_sim: FAIL: $*"
    exit 1
}

for tool in python3 iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool is not on PATH"
done

# SOURCES
rm -rf "$work"
mkdir -p "$work"
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    # The clock tree stage resizes clock gates, so every gate size in the netlist gets the own model
    gates=$(grep -oE "^[[:space:]]+ICG[A-Za-z0-9_]+" "$netlist" | sed "s/^[[:space:]]*//" | sort -u | tr '\n' ' ')
    python3 scripts/cell_models.py "$work/cells.v" --gates ${gates:-ICGx1_ASAP7_75t_L} >"$work/cell_models.log" 2>&1 \
        || fail "$(tail -1 "$work/cell_models.log")"
    sources=("$work/cells.v" "$netlist")
else
    # design.json names the RTL under rtl/, which --rtl replaces by another folder
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
        || fail "cannot read the file list of design.json"
    sources=(tests/clock_gate_model.v)
    for file in $files; do
        path=$rtl_dir/${file#rtl/}
        [ -f "$path" ] || fail "no RTL file $path"
        sources+=("$path")
    done
fi

# COMPILE
# Icarus reads the RTL as written. Its notes on constant selects in always_comb only widen the
# sensitivity lists, so they stay in the log.
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "${sources[@]}" tb/macros/*.sv tests/four_state_tb.sv \
    >"$work/compile.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$work/compile.log" | tail -8; fail "iverilog (see $work/compile.log)"; }

# RUNS
# The resets end in each order, at three phases of cfg_clk. One run holds req_ready and res_ready low.
scenarios=(
    "cfg_first +cfg_phase=0.37 +cfg_start=0 +ready=1"
    "core_first +cfg_phase=1.61 +cfg_start=48 +ready=0"
    "together +cfg_phase=2.83 +cfg_start=32 +ready=1"
)
control_misses=()
data_misses=()
for scenario in "${scenarios[@]}"; do
    read -r name plusargs <<<"$scenario"
    log=$work/$name.log
    timeout 300 vvp -n "$work/four_state.vvp" $plusargs >"$log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "run $name timed out after 300 s"
    grep -q "^four_state_tb: done" "$log" || fail "run $name ended early (see $log)"

    echo "$name: $(grep -m1 "released at" "$log")"
    while read -r output cycle; do
        control_misses+=("$output unknown at cycle $cycle ($name)")
    done < <(sed -n 's/^unknown control output \(\S*\) at cycle \([0-9]*\)$/\1 \2/p' "$log")
    while read -r output cycle; do
        data_misses+=("$output unknown while valid at cycle $cycle ($name)")
    done < <(sed -n 's/^unknown data output \(\S*\) while valid at cycle \([0-9]*\)$/\1 \2/p' "$log")
    if grep -q "^ID read as" "$log"; then
        data_misses+=("$(grep -m1 "^ID read as" "$log") ($name)")
    fi
    sed -n 's/^note: /  note: /p' "$log"
done

# RESULT
# Cycles count core_clk periods from the end of the later reset
if [ ${#control_misses[@]} -eq 0 ]; then
    echo "control outputs: PASS (list_ready, req_valid, res_valid, csr_ack, scan_out)"
else
    echo "control outputs: FAIL"
    printf '  %s\n' "${control_misses[@]}"
fi
if [ ${#data_misses[@]} -eq 0 ]; then
    echo "data outputs: PASS (req_data, res_data, csr_rdata known whenever their valid or csr_ack is 1)"
else
    echo "data outputs: FAIL"
    printf '  %s\n' "${data_misses[@]}"
fi
if [ ${#control_misses[@]} -ne 0 ] || [ ${#data_misses[@]} -ne 0 ]; then
    summary=$(printf '%s, ' "${control_misses[@]}" "${data_misses[@]}")
    fail "${summary%, }"
fi
echo "four_state_sim: PASS"
