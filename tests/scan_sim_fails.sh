#!/usr/bin/env bash
# Scan shift simulation on a mutated database
set -uo pipefail

# mutate a copy of the stitched database
root=$(cd "$(dirname "$0")/.." && pwd)
source_db=${1:-$root/build/flow/3_stitch.odb}
work=$root/build/tests/scan_sim
mkdir -p "$work"
echo "test: mutating a copy of $source_db"
if ! IN_DB=$source_db OUT_DB=$work/mutated.odb openroad -no_init -no_splash -exit "$root/tests/cases/scan_enable_open.tcl" > "$work/mutation.log" 2>&1; then
    echo "test: FAIL, the mutation did not run (see $work/mutation.log)"
    exit 1
fi
grep '^mutation:' "$work/mutation.log"

# run the simulation, which must fail on chain 3 alone
echo "test: running the scan shift simulation on the mutated copy"
"$root/scripts/scan_shift_sim.sh" "$work/mutated.odb" "$work/sim" > "$work/scan_sim.log" 2>&1
status=$?
grep -E '^scan_sim: (chain [0-9] length|shift)|^SCAN' "$work/scan_sim.log"
if [ $status -eq 0 ] || ! grep -q '^SCAN FAIL' "$work/scan_sim.log"; then
    echo "test: FAIL, the simulation passed a chain with an open scan enable"
    exit 1
fi
if ! grep -Eq '^scan_sim: chain 3 length .* [1-9][0-9]* failed' "$work/scan_sim.log"; then
    echo "test: FAIL, the simulation did not blame chain 3"
    exit 1
fi
if grep -E '^scan_sim: chain [0-24-7] length' "$work/scan_sim.log" | grep -vq ' 0 failed'; then
    echo "test: FAIL, the simulation blamed a chain that was not mutated"
    exit 1
fi
echo "test: PASS, the simulation failed on the open scan enable of chain 3"
