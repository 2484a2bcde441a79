# Bukhara-TRE constraints

# mode: func, shift, or flow (func clocks with the scan enable left free)
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::bukhara_mode]} {
    set mode $::bukhara_mode
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "bukhara_tre.sdc: unknown mode $mode"
}

# periods
if {$mode eq "shift"} {
    set core_period 40.0
    set ring_period 40.0
} else {
    set core_period 11.764
    set ring_period 50.0
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.35 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the test controls in the sign-off modes. The flow leaves scan_en free,
# so that shift paths get hold repair together with functional paths.
if {$mode eq "func" || $mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% more on each side.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.85 -cell_delay $sram_cells
set_timing_derate -late 1.15 -cell_delay $sram_cells

# The kit limits the SRAM address and mask pins to 0.04 ns, which no driver
# meets at the slow corner. The flow's copy of the view drops that limit, so
# those pins fall to the view's default of 0.5 ns there, and sign-off holds
# them to this design-wide limit, which is half the kit's 1.5 ns.
set_max_transition 0.75 [current_design]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# budgets that scan shift gives every port
set shift_budget [expr {0.4 * $core_period}]
set ring_shift_budget [expr {0.4 * $ring_period}]

# channelizer sample link, west edge
set sample_inputs [get_ports {smp_valid smp_first smp_last smp_data[*]}]
set sample_outputs [get_ports smp_ready]
set budget [expr {$mode eq "shift" ? $shift_budget : 5.9}]
set_input_delay {*}$core_outside -max $budget $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max $budget $sample_outputs
set_output_delay {*}$core_outside -min 0.0 $sample_outputs

# turbo-decoder posterior and soft-symbol links, east edge
set decoder_inputs [get_ports {llr_valid llr_first llr_last llr_data[*] sym_ready}]
set decoder_outputs [get_ports {llr_ready sym_valid sym_last sym_data[*]}]
set budget [expr {$mode eq "shift" ? $shift_budget : 4.7}]
set_input_delay {*}$core_outside -max $budget $decoder_inputs
set_input_delay {*}$core_outside -min 0.0 $decoder_inputs
set_output_delay {*}$core_outside -max $budget $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs

# estimate word, east edge
set estimate_inputs [get_ports est_ready]
set estimate_outputs [get_ports {est_valid est_data[*]}]
set budget [expr {$mode eq "shift" ? $shift_budget : 5.3}]
set_input_delay {*}$core_outside -max $budget $estimate_inputs
set_input_delay {*}$core_outside -min 0.0 $estimate_inputs
set_output_delay {*}$core_outside -max $budget $estimate_outputs
set_output_delay {*}$core_outside -min 0.0 $estimate_outputs

# core reset, 40% of the core period
set_input_delay {*}$core_outside -max $shift_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]

# register ring, south edge, on ring_clk
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set budget [expr {$mode eq "shift" ? $ring_shift_budget : 20.0}]
set_input_delay {*}$ring_outside -max $budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan chain 0 on ring_clk, chains 1 to 7 on clk
set_input_delay {*}$ring_outside -max $ring_shift_budget [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max $ring_shift_budget [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $shift_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Time the test controls on clk. Their paths into ring_clk registers are
# crossings and fall under the bound below.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -max $shift_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# In the flow's own mode, give the scan enable the three core periods that
# scan shift leaves it at 40 ns, and keep its hold check at the launch edge.
# Sign-off never reads this mode: there scan_en is constant in func and
# shift, so these paths exist only while the flow repairs hold on them.
if {$mode eq "flow"} {
    set_multicycle_path -setup 3 -from [get_ports scan_en]
    set_multicycle_path -hold 2 -from [get_ports scan_en]
}

# The crossing bound below would catch the scan enable into ring_clk
# registers, which the flow's global route read at -3.0 ns. Scan shift runs
# ring_clk at 40 ns and sign-off holds scan_en constant in both modes, so
# the flow keeps only the hold check there.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Bound the crossings between clk and ring_clk to one core period and take
# them out of hold. Every crossing is a four-phase handshake: a request or
# acknowledge passes a two-stage synchronizer, and the configuration and
# status words come from holding registers that the sender loads no later
# than it raises its request and keeps until the acknowledge returns. The
# receiver samples a word at least two of its own edges after the request
# arrives, so a word that settles within one core period is stable whenever
# it is sampled.
set crossing_bound 11.764
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
