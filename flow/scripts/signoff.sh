#!/bin/bash
# ----------------------------------------------------------------------------
# signoff.sh  Both levels to GDS, sign-off runs and own checks
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/own/signoff
rm -rf $out
mkdir -p $out
failed=0
open=0

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
# A failing own check whose key stands in signoff/pending is open. A row
# under a check that passes must be removed, so it fails the check.
pending() {
    [ -f signoff/pending ] && grep -qE "^$1([[:space:]]|$)" signoff/pending
}

verdict() {
    local name=$1 status=$2 detail=$3
    if pending $name; then
        case $status in
            FAIL) status=OPEN ;;
            PASS) status=FAIL; detail="$detail; its row in signoff/pending must be removed" ;;
        esac
    fi
    case $status in
        FAIL) failed=1 ;;
        OPEN) open=1 ;;
    esac
    printf '%-4s  %-20s  %s\n' "$status" "$name" "$detail" | tee -a $out/verdicts.txt
}

# A check's closing verdict line without its verdict, else its first
# failing item, else its last line
last_line() {
    local line
    line=$(grep -E '^(PASS|FAIL) [^ :]+( [^ :]+)?: ' "$1" | tail -n 1 | sed -E 's/^(PASS|FAIL) [^:]*: //')
    [ -n "$line" ] || line=$(grep -E '^FAIL ' "$1" | head -n 1)
    [ -n "$line" ] || line=$(grep -v '^[[:space:]]*$' "$1" | tail -n 1)
    echo "${line:-no output}"
}

# Runs a check into its log and judges it by its exit code
step() {
    local name=$1
    shift
    local status=PASS
    "$@" > $out/$name.log 2>&1 || status=FAIL
    verdict $name $status "$(last_line $out/$name.log)"
}

# signoff's own verdict: PASS, OPEN for rows of its own in signoff/pending,
# anything else fails
signoff_step() {
    local name=$1 config=$2 folder=$3
    signoff run $config --out $folder -j 8 > $out/$name.log 2>&1
    local line
    line=$(grep -E '^SIGNOFF ' $out/$name.log | tail -n 1)
    case "$line" in
        "SIGNOFF PASS"*) verdict $name PASS "$line" ;;
        "SIGNOFF OPEN"*) verdict $name OPEN "$line" ;;
        "")              verdict $name FAIL "no verdict, see $out/$name.log" ;;
        *)               verdict $name FAIL "$line" ;;
    esac
}

finish() {
    if [ $failed -ne 0 ]; then
        echo "signoff: FAIL, see $out"
        exit 1
    fi
    if [ $open -ne 0 ]; then
        echo "signoff: OPEN, every failure stands in signoff/pending"
        exit 0
    fi
    echo "signoff: PASS"
    exit 0
}

checks="signoff_tg_channel signoff_sika_tg flat_timing ir_sum floorplan_tg_channel floorplan_sika_tg
        channel_width scan_tg_channel scan_sika_tg fourstate view_clock port_reference power_breakdown
        antenna_gds_tg_channel antenna_gds_sika_tg"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Stages whose inputs are unchanged are kept, as their stamps show. A failed
# build leaves older results in build/, so nothing is judged after it, and
# no pending row makes a check that was not run open.
step build ${MAKE:-make} --no-print-directory tg_channel.final tg_channel.abstract sika_tg.final THREADS=8
if [ $failed -ne 0 ]; then
    for name in $checks; do
        printf '%-4s  %-20s  %s\n' FAIL "$name" "not run, the build failed" | tee -a $out/verdicts.txt
    done
    finish
fi

# ----------------------------------------------------------------------------
# Sign-off runs, with the own checks that read the layout alone beside them
# ----------------------------------------------------------------------------
# Flat timing runs its four sessions, and the GDS antenna check of each
# level its one thread (26 minutes on the top), beside the sign-off runs
tests/flat/flat_run.py --out $out/flat > $out/flat_timing.log 2>&1 &
flat_job=$!
${MAKE:-make} --no-print-directory antenna-gds-tg_channel ANTENNA_OUT=$out/antenna_gds \
    > $out/antenna_gds_tg_channel.log 2>&1 &
antenna_channel_job=$!
${MAKE:-make} --no-print-directory antenna-gds-sika_tg ANTENNA_OUT=$out/antenna_gds \
    > $out/antenna_gds_sika_tg.log 2>&1 &
antenna_top_job=$!

# The partition first, since the top's levels check reads its report from
# build/signoff
signoff_step signoff_tg_channel signoff/tg_channel.toml build/signoff/tg_channel
signoff_step signoff_sika_tg signoff/sika_tg.toml build/signoff/sika_tg

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

step ir_sum flow/scripts/ir_sum.py build/signoff/tg_channel/report.json build/signoff/sika_tg/report.json
step floorplan_tg_channel flow/scripts/check_floorplan.tcl tg_channel build/tg_channel/7_final.odb

# The channel widths are judged apart from the rest of the top's floorplan
flow/scripts/check_floorplan.tcl sika_tg build/sika_tg/7_final.odb > $out/floorplan_sika_tg.log 2>&1
others=$(grep -E '^FAIL ' $out/floorplan_sika_tg.log | grep -vE '^FAIL +channel_width ')
if ! grep -qE '^check_floorplan: sika_tg (passed|FAILED)' $out/floorplan_sika_tg.log; then
    verdict floorplan_sika_tg FAIL "$(last_line $out/floorplan_sika_tg.log)"
elif [ -n "$others" ]; then
    verdict floorplan_sika_tg FAIL "$(echo "$others" | head -n 1)"
else
    verdict floorplan_sika_tg PASS "$(tail -n 1 $out/floorplan_sika_tg.log)"
fi
width=$(grep -E '^(PASS|FAIL) +channel_width ' $out/floorplan_sika_tg.log)
detail=$(echo "$width" | sed -E 's/^(PASS|FAIL) +channel_width +//')
case "$width" in
    PASS*) verdict channel_width PASS "$detail" ;;
    FAIL*) verdict channel_width FAIL "$detail" ;;
    *)     verdict channel_width FAIL "no channel_width item, see $out/floorplan_sika_tg.log" ;;
esac

step scan_tg_channel ${MAKE:-make} --no-print-directory scan-tg_channel SCAN_SOURCE=7_final
step scan_sika_tg ${MAKE:-make} --no-print-directory scan-sika_tg SCAN_SOURCE=7_final
step fourstate ${MAKE:-make} --no-print-directory fourstate
step view_clock ${MAKE:-make} --no-print-directory view-clock
step port_reference flow/scripts/port_reference.py --out $out/port_reference
step power_breakdown ${MAKE:-make} --no-print-directory power POWER_OUT=$out/power

status=PASS
wait $flat_job || status=FAIL
verdict flat_timing $status "$(last_line $out/flat_timing.log)"
status=PASS
wait $antenna_channel_job || status=FAIL
verdict antenna_gds_tg_channel $status "$(last_line $out/antenna_gds_tg_channel.log)"
status=PASS
wait $antenna_top_job || status=FAIL
verdict antenna_gds_sika_tg $status "$(last_line $out/antenna_gds_sika_tg.log)"

finish

