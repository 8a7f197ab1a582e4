#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

work=build/selftest
rm -rf "$work"
mkdir -p "$work"
failures=0

if ! command -v openroad >/dev/null || [ ! -d "${FLOW_HOME:-}/platforms/asap7" ]; then
    echo "selftest: openroad and FLOW_HOME with the asap7 platform are needed"
    exit 1
fi
platform=$FLOW_HOME/platforms/asap7

# expect_pass|expect_fail NAME PATTERN COMMAND...: the run must end as expected and its output hold PATTERN
run_case() {
    local want=$1 name=$2 pattern=$3
    shift 3
    "$@" >"$work/$name.log" 2>&1
    local status=$?
    local result=ok
    if [ "$want" = pass ] && [ $status -ne 0 ]; then result="exit $status, expected 0"; fi
    if [ "$want" = fail ] && [ $status -eq 0 ]; then result="exit 0, expected a failure"; fi
    if [ "$result" = ok ] && ! grep -q -- "$pattern" "$work/$name.log"; then result="no '$pattern' in the output"; fi
    if [ "$result" = ok ]; then
        echo "ok    $name"
    else
        echo "WRONG $name: $result (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}
expect_pass() { run_case pass "$@"; }
expect_fail() { run_case fail "$@"; }

# GENERATED LAYOUTS
python3 tests/cases/generate_defs.py "$work" || exit 1
cat >"$work/def_to_odb.tcl" <<EOF
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeregfile_64x64.lef} {
  read_lef $platform/lef/\$lef
}
read_def \$::env(CASE_DEF)
write_db \$::env(CASE_ODB)
EOF
for case in clock_good clock_bad mix_good mix_bad; do
    CASE_DEF=$work/$case.def CASE_ODB=$work/$case.odb \
        openroad -exit -no_init -no_splash "$work/def_to_odb.tcl" >"$work/$case.def.log" 2>&1 \
        || { echo "selftest: cannot convert $case.def (see $work/$case.def.log)"; exit 1; }
done

# CLOCK REPORT
expect_pass clock_report_good "clock_report: PASS" \
    python3 scripts/clock_report.py --macro-pins 3 tests/cases/clock_good.tsv
expect_fail clock_report_bad "FAIL: macro pin bitmap/wclk, skew" \
    python3 scripts/clock_report.py tests/cases/clock_bad.tsv
expect_fail clock_report_pin_count "3 macro clock pins, expected 24" \
    python3 scripts/clock_report.py --macro-pins 24 tests/cases/clock_good.tsv
head -n -1 tests/cases/clock_good.tsv >"$work/clock_cut.tsv"
expect_fail clock_report_cut "no 'end' record" \
    python3 scripts/clock_report.py "$work/clock_cut.tsv"

# CLOCK TREE DUMP
libs="$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* | tr '\n' ' ')"
libs+=" $platform/lib/NLDM/fakeregfile_64x64.lib"
clock_tree() {
    CLOCK_DB=$work/$1.odb CLOCK_SDC=tests/cases/clock_case.sdc CLOCK_CORNER=slow CLOCK_LIBS="$libs" \
        CLOCK_TSV=$work/$1.tsv openroad -exit -no_init -no_splash scripts/clock_tree.tcl
}
expect_pass clock_tree_good "8 register and 2 macro clock pins" clock_tree clock_good
expect_fail clock_tree_bad "bitmap/wclk is not reached by core_clk" clock_tree clock_bad
expect_pass clock_tree_report "clock_report: PASS" \
    python3 scripts/clock_report.py --macro-pins 2 "$work/clock_good.tsv"

# CELL MIX
expect_pass cell_mix_good "cell_mix: PASS" \
    openroad -python -no_init -no_splash -exit scripts/cell_mix.py --util-max 52 "$work/mix_good.odb"
expect_fail cell_mix_bad "cell_mix: FAIL: hold buffers, SLVT" \
    openroad -python -no_init -no_splash -exit scripts/cell_mix.py --util-max 52 "$work/mix_bad.odb"

# SCAN SHIFT SIMULATION
expect_pass scan_shift_good "scan_shift_sim: PASS (3 chains, 11 flops)" \
    python3 scripts/scan_shift_sim.py --chains 3 --work "$work/scan_good" tests/cases/scan_small.v
expect_fail scan_shift_count "expected 12 each" \
    python3 scripts/scan_shift_sim.py --work "$work/scan_count" tests/cases/scan_small.v
for fault in swap cut enable gate; do
    python3 tests/cases/scan_fault.py --fault $fault tests/cases/scan_small.v "$work/scan_$fault.v" >/dev/null || exit 1
done
expect_fail scan_shift_swap "chain 0 ends at scan_out" \
    python3 scripts/scan_shift_sim.py --chains 3 --work "$work/scan_swap" "$work/scan_swap.v"
expect_fail scan_shift_cut "scan flops on no chain: 1" \
    python3 scripts/scan_shift_sim.py --chains 3 --work "$work/scan_cut" "$work/scan_cut.v"
expect_fail scan_shift_enable "FAIL: chain 1 shifted wrong data" \
    python3 scripts/scan_shift_sim.py --chains 3 --work "$work/scan_enable" "$work/scan_enable.v"
expect_fail scan_shift_gate "FAIL: chain 1 shifted wrong data" \
    python3 scripts/scan_shift_sim.py --chains 3 --work "$work/scan_gate" "$work/scan_gate.v"

# FOUR-STATE RESET SIMULATION
expect_pass four_state_good "four_state_sim: PASS" scripts/four_state_sim.sh --work "$work/four_state_good"
tests/cases/four_state_fault.sh "$work/rtl_no_reset" >/dev/null || exit 1
expect_fail four_state_no_reset "FAIL: res_valid unknown at cycle" \
    scripts/four_state_sim.sh --rtl "$work/rtl_no_reset" --work "$work/four_state_no_reset"

if [ $failures -ne 0 ]; then
    echo "selftest: $failures case(s) ended wrongly"
    exit 1
fi
echo "selftest: every script passed its good case and failed its bad case"
