#!/bin/bash
# ----------------------------------------------------------------------------
# check.sh  Continuous-integration checks of both levels
# ----------------------------------------------------------------------------
set -uo pipefail
out=build/ci
mkdir -p $out
failed=0

step() {
    local name=$1
    shift
    echo "check: $name"
    if "$@" > $out/$name.log 2>&1; then
        echo "check: $name passed"
    else
        echo "check: $name FAILED, last lines of $out/$name.log:"
        tail -n 25 $out/$name.log
        failed=1
        return 1
    fi
}

# signoff's verdict line: FAIL and ERROR exit non-zero, OPEN and PARTIAL pass
signoff_step() {
    local name=$1
    shift
    local status=0
    step $name signoff run "$@" --out $out/$name || status=1
    grep -h "^SIGNOFF" $out/$name.log || { echo "check: $name printed no verdict"; status=1; failed=1; }
    return $status
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage, beside the flow
# ----------------------------------------------------------------------------
signoff_step function signoff/sika_tg.toml --only lock,design,bench,mutants,coverage -j 6 &
function_job=$!

# The bench's bad case: a sweep whose commit edge is wrong must fail
echo "check: bench_sweep_bad"
signoff run tests/cases/bench_bad.toml --only bench -j 2 --out $out/bench_sweep_bad \
    > $out/bench_sweep_bad.log 2>&1
if ! grep -q "^SIGNOFF FAIL" $out/bench_sweep_bad.log; then
    echo "check: bench_sweep_bad FAILED, the bench passed the bad case"
    failed=1
elif ! grep -E "^ +fail run/test=" $out/bench_sweep_bad.log | grep -qF "expected a+3"; then
    echo "check: bench_sweep_bad FAILED, the bench failed for another reason"
    grep -E "^ +(fail|error) " $out/bench_sweep_bad.log | head -n 5
    failed=1
else
    echo "check: bench_sweep_bad passed (the bench rejects it)"
fi

# ----------------------------------------------------------------------------
# Hand mutants of RANGE_LOW, clock-gate activity and edge outputs at reset
# ----------------------------------------------------------------------------
step range_low_mutants tests/mutants/range_low_mutants.py -j 3 &
range_low_job=$!
step gate_activity tests/mutants/gate_activity.py -j 2
step reset_edges tests/mutants/reset_edges.py
step tbase_landings tests/mutants/tbase_landings.py

step fourstate make fourstate
step mutant_proofs make mutant-proofs

# ----------------------------------------------------------------------------
# Flow procedures on small cases
# ----------------------------------------------------------------------------
step drv_list openroad -no_init -no_splash -threads 1 -exit tests/drv/drv_list.tcl
step antenna_pins openroad -no_init -no_splash -threads 1 -exit tests/antenna/antenna_pins.tcl

# The GDS antenna check on its two cases: a diode that joins the met3 run
# only on met4 must leave that run failing, one that joins on met1 must pass
antenna_tlef=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
antenna_case() {
    local variant=$1
    klayout -b -r tests/cases/antenna_gds_case.py -rd variant=$variant \
        -rd output=$out/antenna_gds_$variant.gds || return 1
    klayout -b -r flow/scripts/antenna_gds.drc -rd input=$out/antenna_gds_$variant.gds \
        -rd topcell=antenna_case -rd tlef=$antenna_tlef -rd report=$out/antenna_gds_$variant.txt
}
step antenna_gds_early antenna_case early
echo "check: antenna_gds_late"
if antenna_case late > $out/antenna_gds_late.log 2>&1; then
    echo "check: antenna_gds_late FAILED, the met3 run joined on met4 alone was passed"
    failed=1
elif ! grep -qE "^FAIL met3 +ratio +1784\.0 +limit +400\.0 " $out/antenna_gds_late.txt 2>/dev/null; then
    echo "check: antenna_gds_late FAILED, the check stopped without the met3 fault"
    tail -n 5 $out/antenna_gds_late.log
    failed=1
else
    echo "check: antenna_gds_late passed (the check rejects the met3 run)"
fi

# ----------------------------------------------------------------------------
# Partition through placement, its scan chains, top synthesis
# ----------------------------------------------------------------------------
step tg_channel_place make tg_channel.place THREADS=4
step scan_tg_channel make scan-tg_channel &
scan_job=$!
step sika_tg_synth make sika_tg.synth

# ----------------------------------------------------------------------------
# Early sign-off on each level
# ----------------------------------------------------------------------------
signoff_step tg_channel_early signoff/tg_channel.toml --early build/tg_channel/4_place.odb -j 4
signoff_step sika_tg_early signoff/sika_tg.toml --early build/sika_tg/1_synth.v -j 4

# ----------------------------------------------------------------------------
# Floorplan and scan targets, and the check's own bad case
# ----------------------------------------------------------------------------
step floorplan flow/scripts/check_floorplan.tcl tg_channel build/tg_channel/4_place.odb
echo "check: floorplan_bad_case"
if flow/scripts/check_floorplan.tcl tg_channel build/tg_channel/4_place.odb \
       tests/cases/floorplan_pin_side.def > $out/floorplan_bad_case.log 2>&1; then
    echo "check: floorplan_bad_case FAILED, the misplaced pin was not found"
    failed=1
else
    echo "check: floorplan_bad_case passed (the check rejects the misplaced pin)"
fi

echo "check: spare_reach_bad_case"
if flow/scripts/check_floorplan.tcl tg_channel build/tg_channel/4_place.odb \
       tests/cases/floorplan_spare_gap.def > $out/spare_reach_bad_case.log 2>&1; then
    echo "check: spare_reach_bad_case FAILED, the registers out of reach were not found"
    failed=1
elif ! grep -q "^FAIL  *spare_reach" $out/spare_reach_bad_case.log; then
    echo "check: spare_reach_bad_case FAILED, the check stopped without a spare_reach verdict"
    failed=1
elif ! grep -q "^FAIL  *spare_drive" $out/spare_reach_bad_case.log; then
    echo "check: spare_reach_bad_case FAILED, the group beyond its drivers' reach was not found"
    failed=1
else
    echo "check: spare_reach_bad_case passed (the check rejects the moved groups)"
fi

echo "check: spare_driver_bad_case"
if flow/scripts/check_floorplan.tcl tg_channel build/tg_channel/4_place.odb \
       tests/cases/floorplan_spare_driver.def > $out/spare_driver_bad_case.log 2>&1; then
    echo "check: spare_driver_bad_case FAILED, the group without its drivers was passed"
    failed=1
elif ! grep -qE "^FAIL  *spare_groups .*(buf_8|inv_4)" $out/spare_driver_bad_case.log; then
    echo "check: spare_driver_bad_case FAILED, the check stopped without a spare_groups verdict on the driver"
    failed=1
else
    echo "check: spare_driver_bad_case passed (the check rejects the group without its drivers)"
fi

echo "check: scan_plain_flop_bad_case"
if tests/scan/scan_run.py tg_channel 4 --netlist tests/cases/scan_plain_flop.v \
       > $out/scan_plain_flop_bad_case.log 2>&1; then
    echo "check: scan_plain_flop_bad_case FAILED, the plain flop was passed"
    failed=1
elif ! grep -q "plain flops outside the spares" $out/scan_plain_flop_bad_case.log; then
    echo "check: scan_plain_flop_bad_case FAILED, the check stopped for another reason"
    failed=1
else
    echo "check: scan_plain_flop_bad_case passed (the check rejects the plain flop)"
fi

wait $function_job || failed=1
wait $range_low_job || failed=1
wait $scan_job || failed=1
for name in function tg_channel_early sika_tg_early; do
    grep -q "^SIGNOFF \(FAIL\|ERROR\)" $out/$name.log && failed=1
done

exit $failed
