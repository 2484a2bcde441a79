#!/usr/bin/env bash
# Latency check against a bound one edge too tight
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# build the latency testbench
make --no-print-directory build/bench/latency/obj_dir/latency > /dev/null || { echo "test: FAIL, the latency testbench did not build"; exit 1; }

# run it with a bound of 11 edges, which every symbol's 12 must break
echo "test: running the latency check with a bound of 11 edges"
log=build/bench/latency/bound_11.log
build/bench/latency/obj_dir/latency +case=edges +latency_bound=11 > "$log" 2>&1
grep -E '^(latency|LATENCY)' "$log" | tail -n 3
if grep -v '^- ' "$log" | tail -n 1 | grep -q '^LATENCY FAIL'; then
    echo "test: PASS, the check failed on the tightened bound"
else
    echo "test: FAIL, the check passed a bound of 11 edges"
    exit 1
fi
