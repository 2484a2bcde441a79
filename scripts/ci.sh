#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# check a sign-off verdict line
signoff_step() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# The model, function and proof steps run beside the layout flow, with
# their counts in a file of their own, so that CI stays near 20 minutes.
rm -f build/ci/beside.result
(
    step model make check-model
    step signoff_function signoff_step build/ci/signoff_function.txt run signoff/bukhara_tre.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff_ci_function -j 6
    step xcheck make xcheck
    step latency make latency
    step latency_fails bash tests/latency_fails.sh
    step reset_check_fails bash tests/reset_check_fails.sh
    step formal make formal
    step fit_layer_rc_fails bash tests/fit_layer_rc_fails.sh

    # ECO 1: the patched copy, its function sign-off, model, four-state
    # check and mutants of the new logic
    step eco1_source make eco1_source
    step eco1_function signoff_step build/ci/eco1_function.txt run signoff/bukhara_tre_eco1.toml \
        --only lock,design,bench --out build/signoff_ci_eco1 -j 4
    step eco1_model python3 build/eco1/src/model/test_model.py
    step eco1_xcheck sh -c 'cd build/eco1/src && sh tb/xcheck.sh ../xcheck'
    step eco1_mutants bash build/eco1/src/tests/eco1_mutants.sh
    echo "$passed $failed ${failures[*]:-}" > build/ci/beside.result
) > build/ci/beside.log 2>&1 &
beside=$!

# layout flow through global placement, then the early sign-off and the floorplan targets
step flow make flow_ci
step signoff_early signoff_step build/ci/signoff_early.txt run signoff/bukhara_tre.toml \
    --early build/flow/3_spares.odb --out build/signoff_ci_early -j 8
step floorplan_check_fails bash tests/check_floorplan_fails.sh build/flow/3_spares.odb
step repair_guard_fails bash tests/repair_guard_fails.sh build/flow/3_spares.odb
step scan_shift make scan_sim SCAN_DB=build/flow/3_spares.odb
step scan_shift_fails bash tests/scan_sim_fails.sh
step scan_settle_fails bash tests/scan_settle_fails.sh build/flow/3_spares.odb
step eco_cones_fails bash tests/eco_cones_fails.sh build/flow/1_synth.v

# add the counts of the steps that ran beside the flow
wait $beside
cat build/ci/beside.log
if [ -f build/ci/beside.result ]; then
    read -r beside_passed beside_failed beside_failures < build/ci/beside.result
    passed=$((passed + beside_passed))
    failed=$((failed + beside_failed))
    [ -n "${beside_failures:-}" ] && failures+=($beside_failures)
else
    failed=$((failed + 1))
    failures+=(beside_run)
fi

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
