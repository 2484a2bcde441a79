#!/usr/bin/env bash
# Whole sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

flow=build/flow
signoff_out=build/signoff/bukhara_tre
mkdir -p $flow/reports build/own_checks
passed=0
failed=0
failures=()

# run sign-off and pass only on its SIGNOFF PASS line
signoff_pass() {
    signoff "$@"
    local status=$?
    [ $status -eq 0 ]
}

# run one own check and count it
check() {
    local name=$1
    shift
    echo "signoff: own check $name: $*"
    local start=$SECONDS
    if "$@" > "build/own_checks/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: own check $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: own check $name FAILED in $((SECONDS - start)) s"
    fi
    grep -E '^[a-z_]+: (PASS|FAIL)' "build/own_checks/$name.log" | tail -n 5
    return 0
}

# Check that the committed feed points are the final grid's.
echo "signoff: feed points from the final grid"
make --no-print-directory power_sources_check || { echo "signoff: FAIL, signoff/power_sources.toml is stale"; exit 1; }

# The own checks that need no sign-off SPEF of the final layout run
# beside the sign-off run, with their counts in a file of their own.
rm -f build/own_checks/beside.result
(
    check floorplan make --no-print-directory check_floorplan CHECK_DB=$flow/final.odb
    check rc_correlation make --no-print-directory rc_correlation
    check latency make --no-print-directory latency
    check scan_shift make --no-print-directory scan_sim SCAN_DB=$flow/final.odb

    # each own check once more, on a bad input that it must fail
    check floorplan_check_fails bash tests/check_floorplan_fails.sh $flow/final.odb
    check clock_tree_fails bash tests/check_clock_tree_fails.sh $flow/4_cts_repair.odb
    check rc_correlation_fails bash tests/rc_correlation_fails.sh $flow/5_global_route.odb
    check stage_margins_fails bash tests/stage_margins_fails.sh $flow
    check latency_fails bash tests/latency_fails.sh
    check reset_check_fails bash tests/reset_check_fails.sh
    check scan_shift_fails bash tests/scan_sim_fails.sh
    check fit_layer_rc_fails bash tests/fit_layer_rc_fails.sh
    echo "$passed $failed ${failures[*]:-}" > build/own_checks/beside.result
) > build/own_checks/beside.log 2>&1 &
beside=$!

# Build ECO 1 on the base's final database beside the base's sign-off run.
rm -f build/own_checks/eco1_build.result
(
    make --no-print-directory eco1 > build/own_checks/eco1_build.log 2>&1
    echo $? > build/own_checks/eco1_build.result
) &
eco1_build=$!

# Run every sign-off check and record its figures in runs/signoff.csv.
echo "signoff: signoff run $(date -u +%H:%M)"
signoff run signoff/bukhara_tre.toml -j "${SIGNOFF_CORES:-8}" --record > $flow/reports/signoff.log 2>&1
signoff_status=$?
tail -n 40 $flow/reports/signoff.log
echo "signoff: signoff run ended $(date -u +%H:%M) with status $signoff_status"

# The hand-off views and their Liberty check run beside the own checks on
# the sign-off SPEFs of the final layout, with their counts in a file of
# their own.
rm -f build/own_checks/handoff.result
(
    passed=0
    failed=0
    failures=()
    check handoff make --no-print-directory -j 4 handoff HANDOFF_THREADS=2
    check liberty make --no-print-directory check_liberty
    check liberty_fails bash tests/check_liberty_fails.sh $flow/final.odb $signoff_out/parasitics
    echo "$passed $failed ${failures[*]:-}" > build/own_checks/handoff.result
) > build/own_checks/handoff.log 2>&1 &
handoff=$!
check clock_tree make --no-print-directory check_clock_tree CLOCK_DB=$flow/final.odb CLOCK_SPEF_DIR=$signoff_out/parasitics
check stage_margins make --no-print-directory stage_margins FINAL_DB=$flow/final.odb FINAL_SPEF_DIR=$signoff_out/parasitics
check scan_settle make --no-print-directory scan_settle SETTLE_DB=$flow/final.odb \
    SETTLE_SPEF=$signoff_out/parasitics/ss_100C_1v60.spef
wait $handoff
cat build/own_checks/handoff.log
if [ -f build/own_checks/handoff.result ]; then
    read -r handoff_passed handoff_failed handoff_failures < build/own_checks/handoff.result
    passed=$((passed + handoff_passed))
    failed=$((failed + handoff_failed))
    [ -n "${handoff_failures:-}" ] && failures+=($handoff_failures)
else
    failed=$((failed + 1))
    failures+=(handoff_run)
fi

# add the counts of the checks that ran beside the sign-off run
wait $beside
cat build/own_checks/beside.log
if [ -f build/own_checks/beside.result ]; then
    read -r beside_passed beside_failed beside_failures < build/own_checks/beside.result
    passed=$((passed + beside_passed))
    failed=$((failed + beside_failed))
    [ -n "${beside_failures:-}" ] && failures+=($beside_failures)
else
    failed=$((failed + 1))
    failures+=(beside_run)
fi

# ECO 1: its sign-off run on the patched design, then its own checks
wait $eco1_build
eco1=build/eco1
eco1_out=build/signoff/bukhara_tre_eco1
tail -n 12 build/own_checks/eco1_build.log
eco1_status=1
if [ "$(cat build/own_checks/eco1_build.result 2>/dev/null)" = 0 ]; then
    echo "signoff: ECO 1 sign-off run $(date -u +%H:%M)"
    signoff run signoff/bukhara_tre_eco1.toml -j "${SIGNOFF_CORES:-8}" --record > $eco1/reports/signoff.log 2>&1
    eco1_status=$?
    tail -n 40 $eco1/reports/signoff.log
    echo "signoff: ECO 1 sign-off run ended $(date -u +%H:%M) with status $eco1_status"
    check eco1_floorplan make --no-print-directory check_floorplan CHECK_DB=$eco1/final.odb
    check eco1_scan_shift make --no-print-directory scan_sim SCAN_DB=$eco1/final.odb
    check eco1_clock_tree make --no-print-directory check_clock_tree CLOCK_DB=$eco1/final.odb CLOCK_SPEF_DIR=$eco1_out/parasitics
    check eco1_spares make --no-print-directory spare_report SPARE_DB=$eco1/final.odb
    check eco1_base_bench signoff_pass run signoff/bukhara_tre.toml --only gatesim -D layout=../eco1/final \
        --out build/signoff_eco1_base_bench -j "${SIGNOFF_CORES:-8}"
    check eco1_cones_fails bash tests/eco_cones_fails.sh $flow/1_synth.v $eco1/1_synth.v
    check eco1_mutants bash $eco1/src/tests/eco1_mutants.sh
    check eco1_model python3 $eco1/src/model/test_model.py
    check eco1_xcheck sh -c "cd $eco1/src && sh tb/xcheck.sh ../xcheck"
    check eco1_handoff make --no-print-directory -j 4 handoff HANDOFF_THREADS=2 HANDOFF_DIR=$eco1/handoff \
        HANDOFF_DB=$eco1/final.odb HANDOFF_GDS=$eco1/final.gds HANDOFF_SPEF_DIR=$eco1_out/parasitics
    check eco1_liberty make --no-print-directory check_liberty HANDOFF_DIR=$eco1/handoff HANDOFF_DB=$eco1/final.odb \
        HANDOFF_SPEF_DIR=$eco1_out/parasitics HANDOFF_CHECK_OUT=$eco1/checks/liberty
else
    echo "signoff: FAIL, the ECO 1 build failed (build/own_checks/eco1_build.log)"
    failed=$((failed + 1))
    failures+=(eco1_build)
fi

# give the verdicts
echo "signoff: own checks failed: ${failures[*]:-none}"
echo "signoff: own checks $passed passed, $failed failed"
echo "signoff: bukhara_tre $(tail -n 1 $flow/reports/signoff.log)"
echo "signoff: bukhara_tre_eco1 $(tail -n 1 $eco1/reports/signoff.log 2>/dev/null || echo 'no sign-off run')"
[ "$signoff_status" -eq 0 ] && [ "$eco1_status" -eq 0 ] && [ "$failed" -eq 0 ]
