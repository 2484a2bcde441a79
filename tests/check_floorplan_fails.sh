#!/usr/bin/env bash
# Floorplan check on a mutated database
set -uo pipefail

# mutate a copy of the placed database
root=$(cd "$(dirname "$0")/.." && pwd)
source_db=${1:-$root/build/flow/3_spares.odb}
work=$root/build/tests/check_floorplan
mkdir -p "$work"
echo "test: mutating a copy of $source_db"
if ! IN_DB=$source_db OUT_DB=$work/mutated.odb openroad -no_init -no_splash -exit "$root/tests/cases/floorplan_mutation.tcl" > "$work/mutation.log" 2>&1; then
    echo "test: FAIL, the mutation did not run (see $work/mutation.log)"
    exit 1
fi
grep '^mutation:' "$work/mutation.log"

# run the check, which must fail on both faults
echo "test: running the floorplan check on the mutated copy"
PLATFORM_DIR=$root/build/platform/sky130hd IN_DB=$work/mutated.odb \
    openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" > "$work/check.log" 2>&1
status=$?
grep -E 'FAIL' "$work/check.log"
if [ $status -eq 0 ]; then
    echo "test: FAIL, the check passed a mutated floorplan"
    exit 1
fi
for expected in "south row orientations" "pins on their sides" "grid on met1 rails"; do
    if ! grep -q "FAIL  $expected" "$work/check.log"; then
        echo "test: FAIL, the check missed: $expected"
        exit 1
    fi
done
if grep -q '^mutation: spare_g01_nand2_1_0 removed' "$work/mutation.log"; then
    for expected in "spare count of each type" "every spare group inside its" "dont_touch on spare gates"; do
        if ! grep -q "FAIL  $expected" "$work/check.log"; then
            echo "test: FAIL, the check missed: $expected"
            exit 1
        fi
    done
    echo "test: the check failed on the three planted spare faults"
fi
if grep -q '^mutation: clock_ring_pin moved' "$work/mutation.log"; then
    if ! grep -q "FAIL  ring_clk pin buffer" "$work/check.log"; then
        echo "test: FAIL, the check missed: ring_clk pin buffer"
        exit 1
    fi
    echo "test: PASS, the check failed on all four planted faults"
else
    echo "test: PASS, the check failed on all three planted faults (no clock tree to move in this database)"
fi
