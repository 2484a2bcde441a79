#!/usr/bin/env bash
# Parasitic correlation check on a scaled SPEF
set -uo pipefail

# Write a SPEF from the global routes at the slow corner, and a copy whose
# units make every resistance and capacitance twice as large.
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/5_global_route.odb}
work=$root/build/tests/rc_correlation
mkdir -p "$work"
echo "test: writing a SPEF from the global routes of $database"
if ! PLATFORM_DIR=$root/build/platform/sky130hd SPEF_CORNER=ss_100C_1v60 IN_DB=$database OUT_SPEF=$work/estimate.spef \
    openroad -no_init -no_splash -exit -threads 1 "$root/tests/cases/write_test_spef.tcl" > "$work/spef.log" 2>&1; then
    echo "test: FAIL, the SPEF was not written (see $work/spef.log)"
    exit 1
fi
sed -e 's/^\*R_UNIT 1 KOHM$/*R_UNIT 2 KOHM/' -e 's/^\*C_UNIT 1 PF$/*C_UNIT 2 PF/' "$work/estimate.spef" > "$work/doubled.spef"
if [ "$(grep -c -E '^\*(R_UNIT 2 KOHM|C_UNIT 2 PF)$' "$work/doubled.spef")" -ne 2 ]; then
    echo "test: FAIL, the SPEF units were not scaled"
    exit 1
fi

# run the check, which must fail on the scaled copy
echo "test: running the correlation check against the doubled parasitics"
PLATFORM_DIR=$root/build/platform/sky130hd RC_GRT_DB=$database RC_FINAL_DB=$database RC_SPEF=$work/doubled.spef \
    RC_CSV=$work/rc_correlation.csv RC_OUT=$work/sessions \
    openroad -no_init -no_splash -exit -threads 1 "$root/scripts/rc_correlation.tcl" > "$work/check.log" 2>&1
status=$?
grep -E '^rc_correlation: (FAIL|PASS|Largest|Mean)' "$work/check.log"
if [ $status -eq 0 ] || ! grep -q '^rc_correlation: FAIL .*differ by more than 0.300 ns' "$work/check.log"; then
    echo "test: FAIL, the check passed parasitics twice the global-route estimate"
    exit 1
fi
echo "test: PASS, the check failed on doubled parasitics"
