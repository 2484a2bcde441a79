#!/bin/sh
# Four-state check of the control outputs with Icarus
set -e
out=${1:-build/bench/xcheck}
shift || true
mkdir -p "$out"

# take the clock-gate cell from the kit's own models
kit="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
if [ ! -f "$kit/sky130_fd_sc_hd.v" ]; then
    echo "XCHECK FAIL: kit cell models not found under $kit"
    exit 1
fi

# compile the testbench first, so that its timescale covers the design files
echo "xcheck: compiling with Icarus"
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY= -o "$out/xcheck.vvp" -s xcheck_tb tb/xcheck_tb.v rtl/*.v \
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
    -l "$kit/primitives.v" -l "$kit/sky130_fd_sc_hd.v"

# run it and keep the log
echo "xcheck: running"
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"

# pass only on the verdict line
grep -v '\$finish called' "$out/xcheck.log" | tail -n 1 | grep -q '^XCHECK PASS$'
