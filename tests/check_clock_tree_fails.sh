#!/usr/bin/env bash
# Clock tree check on a tightened limit and a clock-path slew limit
set -uo pipefail

# Run one corner and mode of the check with a 2.0 ns insertion limit and
# constraints that limit clock-path slew to 50 ps.
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/4_cts_repair.odb}
work=$root/build/tests/check_clock_tree
mkdir -p "$work"
echo "test: running the clock tree check on $database with a 2.0 ns insertion limit and a 50 ps clock-path slew limit"
PLATFORM_DIR=$root/build/platform/sky130hd SDC_FILE=$root/tests/cases/clock_slew_limit.sdc \
    CLOCK_DB=$database CLOCK_OUT=$work CLOCK_CORNERS=ss_100C_1v60 CLOCK_MODES=func CLOCK_INSERTION_LIMIT=2.0 \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/check_clock_tree.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^check_clock_tree: (FAIL|PASS|ss_100C)' "$work/check.log"

# check the verdict and both reasons
if [ $status -eq 0 ] || ! grep -q '^check_clock_tree: FAIL' "$work/check.log"; then
    echo "test: FAIL, the check passed a tree over a 2.0 ns insertion limit"
    exit 1
fi
for expected in "insertion [0-9.]* ns over 2.000 ns" "clock-path slew [0-9.]* ns over 0.050 ns"; do
    if ! grep -Eq "^check_clock_tree: ss_100C_1v60.func clk: $expected" "$work/check.log"; then
        echo "test: FAIL, the check missed: $expected"
        exit 1
    fi
done
echo "test: PASS, the check failed on the insertion limit and on the clock-path slew limit"
