#!/usr/bin/env bash
# Scan settle check on a database whose scan_en reaches no flip-flop, and on
# a missing parasitics file
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
source_db=${1:-$root/build/flow/3_stitch.odb}
parasitics=${2:-placement}
work=$root/build/tests/scan_settle
mkdir -p "$work"
if [ ! -s "$source_db" ]; then
    echo "test: FAIL, no database at $source_db"
    exit 1
fi
failed=0

# Run the check and give its status; the report must not be left behind.
settle() {
    local name=$1 db=$2 spef=$3
    rm -f "$work/$name.rpt"
    SDC_FILE=$root/constraints/bukhara_tre.sdc SETTLE_DB=$db SETTLE_SPEF=$spef SETTLE_OUT=$work/$name.rpt \
        openroad -no_init -no_splash -exit -threads 1 "$root/scripts/scan_settle.tcl" > "$work/$name.log" 2>&1
}

# expect a failure line that matches a pattern, and no report
source "$root/tests/judge_failure.sh"
expect_failure() {
    judge_failure scan_settle "$1" "$2" "$work/$1.log" "$3" "$work/$1.rpt"
}

# the database itself must pass
echo "test: scan settle on $source_db with $parasitics"
settle good "$source_db" "$parasitics"
status=$?
grep -E '^scan_settle: (scan_en|test_mode) ' "$work/good.log"
if [ $status -ne 0 ] || [ ! -s "$work/good.rpt" ]; then
    echo "test: FAIL, the check fails on the database itself (exit $status, see $work/good.log)"
    tail -n 3 "$work/good.log"
    exit 1
fi

# scan_en moved to a net with no loads
echo "test: mutating a copy of $source_db"
if ! IN_DB=$source_db OUT_DB=$work/unloaded.odb openroad -no_init -no_splash -exit \
        "$root/tests/cases/scan_en_unloaded.tcl" > "$work/mutation.log" 2>&1; then
    echo "test: FAIL, the mutation did not run (see $work/mutation.log)"
    exit 1
fi
grep '^mutation:' "$work/mutation.log"
settle unloaded "$work/unloaded.odb" "$parasitics"
expect_failure unloaded $? "scan_en reaches no flip-flop"

# a parasitics file that does not exist
settle no_spef "$source_db" "$work/missing.spef"
expect_failure no_spef $? ".*missing.spef"

[ $failed -eq 0 ] || exit 1
echo "test: PASS, the scan settle check failed on both bad inputs"
