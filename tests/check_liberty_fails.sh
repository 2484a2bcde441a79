#!/usr/bin/env bash
# Liberty check on a model written with the port driver
set -uo pipefail

# Write the slow model from the constraints with set_driving_cell kept, as
# the hand-off must not, and compare it with flat timing at ss.
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/final.odb}
spef_dir=${2:-$root/build/signoff/bukhara_tre/parasitics}
work=${LIBERTY_TEST_OUT:-$root/build/tests/check_liberty}
platform=${PLATFORM_DIR:-$root/build/platform/sky130hd}
corner=ss_100C_1v60
mkdir -p "$work/models"
cd "$root"
echo "test: writing the $corner model of $database with the port driver kept"
PLATFORM_DIR=$platform HANDOFF_CORNER=$corner HANDOFF_MODE=func HANDOFF_DB=$database \
    HANDOFF_SPEF=$spef_dir/$corner.spef HANDOFF_LIBERTY=$work/models/bukhara_tre_$corner.lib HANDOFF_PORT_DRIVER=keep \
    openroad -no_init -no_splash -exit -threads 2 scripts/handoff_liberty.tcl > "$work/model.log" 2>&1
status=$?
grep -E '^handoff_liberty: (wrote|the model.s constraints)' "$work/model.log"
if [ $status -ne 0 ]; then
    echo "test: FAIL, the model could not be written (see $work/model.log)"
    exit 1
fi

# run the check on that model
echo "test: running the Liberty check on it"
PLATFORM_DIR=$platform LIBERTY_DB=$database LIBERTY_SPEF_DIR=$spef_dir LIBERTY_MODEL_DIR=$work/models \
    LIBERTY_CORNERS=$corner LIBERTY_OUT=$work/check CHECK_JOBS=2 \
    openroad -no_init -no_splash -exit -threads 1 scripts/check_liberty.tcl > "$work/check.log" 2>&1
status=$?
grep -E "^check_liberty: ($corner|FAIL|PASS)" "$work/check.log"

# check the verdict and its reason
if [ $status -eq 0 ] || ! grep -q '^check_liberty: FAIL' "$work/check.log"; then
    echo "test: FAIL, the check passed a model that counts the port driver into its arcs"
    exit 1
fi
if ! grep -Eq "^check_liberty: $corner\.ideal: \S+ clock-to-output (rise|fall) differs by [+-][0-9.]+ ns" "$work/check.log"; then
    echo "test: FAIL, the check did not name a clock-to-output arc"
    exit 1
fi
echo "test: PASS, the check failed on the clock-to-output arcs of a model with the port driver"
