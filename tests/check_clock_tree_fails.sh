#!/usr/bin/env bash
# Clock tree check on tightened limits and late sinks
set -uo pipefail

# Run one corner in both modes with a 2.0 ns insertion limit, constraints
# that limit clock-path slew to 50 ps, and 2 ns more on the clock net of
# one SRAM clk0 (func) and of one lockup latch (shift).
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/4_cts_repair.odb}
platform=${PLATFORM_DIR:-$root/build/platform/sky130hd}
work=${CLOCK_TEST_OUT:-$root/build/tests/check_clock_tree}
mkdir -p "$work"
echo "test: running the clock tree check on $database with a 2.0 ns insertion limit, a 50 ps clock-path slew limit and two late sinks"
PLATFORM_DIR=$platform SDC_FILE=$root/tests/cases/clock_tree_late_sinks.sdc CHECK_JOBS=2 \
    CLOCK_DB=$database CLOCK_OUT=$work CLOCK_CORNERS=ss_100C_1v60 CLOCK_MODES="func shift" CLOCK_INSERTION_LIMIT=2.0 \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/check_clock_tree.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^check_clock_tree: (FAIL|PASS|ss_100C)' "$work/check.log"

# check the verdict
if [ $status -eq 0 ] || ! grep -q '^check_clock_tree: FAIL' "$work/check.log"; then
    echo "test: FAIL, the check passed a tree over a 2.0 ns insertion limit"
    exit 1
fi

# check the insertion and slew reasons
for expected in "insertion [0-9.]+ ns over 2.000 ns" "clock-path slew [0-9.]+ ns over 0.050 ns"; do
    if ! grep -Eq "^check_clock_tree: ss_100C_1v60\.func clk: $expected" "$work/check.log"; then
        echo "test: FAIL, the check missed: $expected"
        exit 1
    fi
done

# Check that the skew failure names the delayed pin, which the case's
# constraints print in each session's log.
for mode in func shift; do
    late=$(sed -n 's/^clock_tree_late_sinks: 2 ns more at //p' "$work/ss_100C_1v60.$mode.log")
    if [ -z "$late" ]; then
        echo "test: FAIL, the $mode session did not delay a pin"
        exit 1
    fi
    if ! grep -F "check_clock_tree: ss_100C_1v60.$mode clk: skew " "$work/check.log" | grep -F " over 0.600 ns, " \
            | grep -Fq " to $late ("; then
        echo "test: FAIL, the check missed the late pin $late in $mode mode"
        exit 1
    fi
    echo "test: $mode mode names the late pin $late"
done
echo "test: PASS, the check failed on the insertion limit, the clock-path slew limit, a late SRAM clock pin and a late lockup latch"
