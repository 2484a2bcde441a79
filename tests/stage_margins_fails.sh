#!/usr/bin/env bash
# Stage margin check against a scaled final SPEF
set -uo pipefail

# Write a SPEF from the global routes at the slow corner, and a copy whose
# units make every resistance and capacitance twice as large.
root=$(cd "$(dirname "$0")/.." && pwd)
stages=${1:-$root/build/flow}
work=$root/build/tests/stage_margins
mkdir -p "$work"
echo "test: writing a SPEF from the global routes of $stages/5_global_route.odb"
if ! PLATFORM_DIR=$root/build/platform/sky130hd SPEF_CORNER=ss_100C_1v60 IN_DB=$stages/5_global_route.odb \
    OUT_SPEF=$work/estimate.spef openroad -no_init -no_splash -exit -threads 1 "$root/tests/cases/write_test_spef.tcl" > "$work/spef.log" 2>&1; then
    echo "test: FAIL, the SPEF was not written (see $work/spef.log)"
    exit 1
fi
sed -e 's/^\*R_UNIT 1 KOHM$/*R_UNIT 2 KOHM/' -e 's/^\*C_UNIT 1 PF$/*C_UNIT 2 PF/' "$work/estimate.spef" > "$work/doubled.spef"
if [ "$(grep -c -E '^\*(R_UNIT 2 KOHM|C_UNIT 2 PF)$' "$work/doubled.spef")" -ne 2 ]; then
    echo "test: FAIL, the SPEF units were not scaled"
    exit 1
fi

# Run the check with the global-routed database and the doubled SPEF as the
# final. Every stage is then more optimistic than that final.
echo "test: running the stage margin check against the doubled parasitics"
PLATFORM_DIR=$root/build/platform/sky130hd STAGE_PLACE_DB=$stages/3_place.odb STAGE_CTS_DB=$stages/4_cts_repair.odb \
    STAGE_GRT_DB=$stages/5_global_route.odb STAGE_FINAL_DB=$stages/5_global_route.odb STAGE_SPEF=$work/doubled.spef \
    STAGE_CSV=$work/stage_margins.csv STAGE_OUT=$work/sessions \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/stage_margins.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^stage_margins: ' "$work/check.log" | grep -Ev 'started|finished|loading|parasitics from'
if [ $status -eq 0 ] || ! grep -q '^stage_margins: FAIL .*more optimistic than the final' "$work/check.log"; then
    echo "test: FAIL, the check passed stages more optimistic than the final"
    exit 1
fi
echo "test: PASS, the check failed on stages more optimistic than the final"
