#!/usr/bin/env bash
# Changed-cone check on netlists that miss the plan
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
base=${1:-$root/build/flow/1_synth.v}
patched=${2:-}
work=$root/build/tests/eco_cones
mkdir -p "$work"

# the base against itself: no planned cone is there
echo "test: the base's synthesized netlist against itself"
python3 "$root/scripts/eco_cones.py" "$base" "$base" "$work/same.txt" "$root/eco/eco1_cones.txt" > "$work/same.log" 2>&1
status=$?
grep '^eco_cones' "$work/same.log" | head -n 4
if [ $status -eq 0 ] || ! grep -q 'FAIL new u_register_file/hold_estimates: 0 found' "$work/same.log"; then
    echo "test: FAIL, the check passed the unchanged netlist"
    exit 1
fi

# the patched netlist against a plan without the last-slot cone
if [ -z "$patched" ]; then
    echo "test: PASS on the unchanged netlist; no patched netlist given, so the short plan was not run"
    exit 0
fi
echo "test: the patched netlist against a plan without the last-slot cone"
grep -v last_slot "$root/eco/eco1_cones.txt" > "$work/short_plan.txt"
python3 "$root/scripts/eco_cones.py" "$base" "$patched" "$work/short.txt" "$work/short_plan.txt" > "$work/short.log" 2>&1
status=$?
grep '^eco_cones' "$work/short.log" | head -n 3
if [ $status -eq 0 ] || ! grep -q 'last_slot.*not planned' "$work/short.log"; then
    echo "test: FAIL, the check passed a plan that leaves out the last slot"
    exit 1
fi
echo "test: PASS, the check failed on both"
