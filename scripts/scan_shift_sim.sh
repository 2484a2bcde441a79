#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/flow/3_stitch.odb}
work=${2:-$root/build/scan/$(basename "$database" .odb)}
seed=${SCAN_SEED:-1}
pattern=${SCAN_PATTERN:-256}
time_limit=${SCAN_TIME_LIMIT:-900}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
failures=0

# Stop with the verdict. A check that cannot run is a failure.
give_up() {
    echo "scan_sim: $1"
    echo "SCAN FAIL"
    exit 1
}

# check the tools and inputs
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || give_up "missing tool $tool"
done
for file in "$database" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$root/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"; do
    [ -f "$file" ] || give_up "missing $file"
done
mkdir -p "$work"
echo "scan_sim: database $database, work folder $work"

# write the netlist and trace the chains
echo "scan_sim: writing the netlist and tracing the chains"
if ! IN_DB=$database OUT_DIR=$work openroad -no_init -no_splash -exit -threads 1 \
    "$root/scripts/write_scan_netlist.tcl" > "$work/netlist.log" 2>&1; then
    give_up "netlist writer failed (see $work/netlist.log)"
fi
grep '^scan_netlist: chain' "$work/netlist.log"
[ -s "$work/chains.txt" ] || give_up "no chain list in $work/chains.txt"

# check where each chain ends
synchronizer_ends=0
while read -r _ chain _ flops _ lockups _ reaches _ synchronizer _ last; do
    if [ "$flops" -eq 0 ] || [ "$reaches" -ne 1 ]; then
        echo "scan_sim: FAIL chain $chain does not reach scan_out[$chain] ($flops flops)"
        failures=$((failures + 1))
    fi
    if [ "$synchronizer" -ne 0 ]; then
        echo "scan_sim: FAIL chain $chain ends on a synchronizer's first stage ($last)"
        synchronizer_ends=$((synchronizer_ends + 1))
        failures=$((failures + 1))
    fi
done < <(grep '^chain' "$work/chains.txt")
loose=$(awk '/^loose/ {print $2}' "$work/chains.txt")
if [ "${loose:-1}" -ne 0 ]; then
    echo "scan_sim: FAIL $loose scan flops are off every chain"
    failures=$((failures + 1))
fi
[ "$synchronizer_ends" -eq 0 ] && echo "scan_sim: no chain ends on a synchronizer's first stage"

# check the balance of the core chains
balance=$(awk '/^chain/ && $2 > 0 {n++; sum += $4; if (low == "" || $4 < low) low = $4; if ($4 > high) high = $4}
    END {printf "%.1f", n && sum ? 100 * (high - low) / (sum / n) : 999}' "$work/chains.txt")
echo "scan_sim: chains 1 to 7 differ by $balance% of their mean length"
if awk -v spread="$balance" 'BEGIN {exit !(spread > 10)}'; then
    echo "scan_sim: FAIL chains 1 to 7 are not balanced within 10%"
    failures=$((failures + 1))
fi

# compile the netlist with the kit's cell models
echo "scan_sim: compiling with Icarus ($(iverilog -V 2>&1 | head -n 1))"
if ! iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY= -s scan_shift_sim -o "$work/scan_shift_sim.vvp" \
    "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$root/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v" \
    "$work/netlist.v" "$root/scripts/scan_shift_sim.v" > "$work/compile.log" 2>&1; then
    tail -n 20 "$work/compile.log"
    give_up "compilation failed (see $work/compile.log)"
fi

# shift with the traced lengths
lengths=$(awk '/^chain/ {printf "+length%s=%s ", $2, $4}' "$work/chains.txt")
echo "scan_sim: simulating, at most $time_limit s"
start=$(date +%s)
timeout "$time_limit" vvp -n "$work/scan_shift_sim.vvp" $lengths +seed=$seed +pattern=$pattern 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
echo "scan_sim: simulation took $(( $(date +%s) - start )) s"
if [ "$status" -eq 124 ]; then
    give_up "simulation timed out after $time_limit s"
fi
if [ "$status" -ne 0 ] || ! grep -q '^scan_sim: shift PASS' "$work/sim.log"; then
    failures=$((failures + 1))
fi

# give the verdict
if [ "$failures" -ne 0 ]; then
    echo "SCAN FAIL"
    exit 1
fi
echo "SCAN PASS"
