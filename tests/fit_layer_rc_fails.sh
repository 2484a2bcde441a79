#!/usr/bin/env bash
# Layer RC fit on tables that cannot give a value for every layer
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/checks/fit_layer_rc_fails
mkdir -p "$out"

# The case holds 400 nets on met1 to met3 and none on met4, so the fit must
# refuse met4 and write nothing.
case=$out/no_met4.csv
python3 tests/cases/fit_layer_rc_no_met4.py "$case" || { echo "test: FAIL, the case could not be written"; exit 1; }
rm -f "$out/layer_rc.tcl"
echo "test: fitting a table with no net on met4"
python3 scripts/fit_layer_rc.py "$out/layer_rc.tcl" "a test case" slow=$case typical=$case fast=$case > "$out/no_met4.log" 2>&1
status=$?
cat "$out/no_met4.log"
if [ $status -eq 0 ] || [ -e "$out/layer_rc.tcl" ] || ! grep -q 'FAIL.*met4' "$out/no_met4.log"; then
    echo "test: FAIL, the fit passed a table with no net on met4"
    exit 1
fi

# A line that does not parse must stop the fit too.
broken="$out/broken.csv"
{ head -n 50 "$case"; echo "n_bad,1,0.0,x,1.0,1e-15,0,0,0.0,2,1.0,2,0.0,2,0.0,0,0.0,0,0.0,5.0"; } > "$broken"
echo "test: fitting a table with a line that does not parse"
python3 scripts/fit_layer_rc.py "$out/layer_rc.tcl" "a test case" slow=$broken typical=$case fast=$case > "$out/broken.log" 2>&1
status=$?
cat "$out/broken.log"
if [ $status -eq 0 ] || [ -e "$out/layer_rc.tcl" ] || ! grep -q 'does not parse' "$out/broken.log"; then
    echo "test: FAIL, the fit passed a table with a broken line"
    exit 1
fi
echo "test: PASS, the fit refused both tables"
