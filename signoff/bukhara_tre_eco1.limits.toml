# Bukhara-TRE re-estimator slice, ECO 1 (estimate hold): the specification's
# sign-off limits, the same as the released block's

kind = "block"
kit = "sky130hd"

# The first estimate was about 38,000 cells, and this ceiling is twice that,
# because synthesis settings alone move the count by half. Trial synthesis
# at four lanes gave 65,589 cells, which is now the planned size.
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static IR drop assumes 4 mW for each active SRAM, and every SRAM is taken as active
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0

# corners: setup at ss 1.60 V 100 C, hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# clocks in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# scan shift at 25 MHz, every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

# channelizer sample link, west edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# turbo-decoder posterior input and soft-symbol output, east edge
[[timing.port]]
name = ["llr_*", "sym_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# estimate word, east edge
[[timing.port]]
name = ["est_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# register ring on ring_clk, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# every other port in functional mode (clocks, resets, scan and test pins),
# and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# throughput: one iteration on a full 1,024-symbol burst with four lanes
[[goal]]
figure = "bench_iteration_cycles"
max = 4300

# outline fixed at RTL freeze: die 2,900.88 x 1,933.92 um (1.5:1) from the
# 46% starting utilization; one row or one site column more or less falls
# outside these bounds
[[goal]]
figure = "die_area_um2"
min = 5609500
max = 5610600
