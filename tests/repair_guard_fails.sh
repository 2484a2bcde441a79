#!/usr/bin/env bash
# Repair guard's undo check on a swap that its journal did not record
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
source_db=${1:-$root/build/flow/3_stitch.odb}
work=$root/build/tests/repair_guard
mkdir -p "$work"
if [ ! -s "$source_db" ]; then
    echo "test: FAIL, no database at $source_db"
    exit 1
fi
echo "test: repair guard cases on $source_db"
IN_DB=$source_db openroad -no_init -no_splash -exit "$root/tests/cases/repair_guard_undo.tcl" > "$work/cases.log" 2>&1
status=$?
grep '^guard_test:' "$work/cases.log"
if [ $status -ne 0 ] || [ "$(grep -c '^guard_test: case [12] passed' "$work/cases.log")" -ne 2 ]; then
    echo "test: FAIL, status $status (see $work/cases.log)"
    exit 1
fi
echo "test: PASS, the undo check passed a full undo and stopped on a partial one"
