# Bukhara-TRE global routing

source [file join [file dirname [info script]] load.tcl]

# Estimate global routes with the layer RC fitted to extraction. The
# platform's pattern values read the total wire capacitance of the first
# full pass 38% high, and global-route slack 0.62 ns low on average.
source [file join [file dirname [info script]] fitted_rc.tcl]
source [file join [file dirname [info script]] margins.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the pins or nets that break one electrical limit.
proc violator_count {check} {
    set file [file join $::env(REPORTS_DIR) violators_$check.txt]
    report_check_types -$check -violators > $file
    set count [regexp -all {\(VIOLATED\)} [read [set channel [open $file]]]]
    close $channel
    return $count
}

# time the built tree, port budgets from its mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# Route signals and the clock on met1 to met4. The grid owns met5, and
# its met4 straps already take part of met4.
set_routing_layers -signal met1-met4 -clock met3-met4

# Leave room on the lower layers for pin access, as a flat block with
# SRAMs needed on this kit. The placer never reads these values here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# keep a site clear beside each tie cell
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Measure how full the placer left each channel between two SRAMs of a
# row, from the cell area inside it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set channels {}
foreach left $macros {
    foreach right $macros {
        set gap [expr {[$right xMin] - [$left xMax]}]
        set low [expr {max([$left yMin], [$right yMin])}]
        set high [expr {min([$left yMax], [$right yMax])}]
        if {$gap > 0 && $gap < 100 * $dbu && $high > $low} {
            lappend channels [list [$left xMax] $low [$right xMin] $high]
        }
    }
}
set cell_area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set index 0} {$index < [llength $channels]} {incr index} {
        lassign [lindex $channels $index] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict incr cell_area $index [expr {[$box getDX] * [$box getDY]}]
        }
    }
}
set filled {}
for {set index 0} {$index < [llength $channels]} {incr index} {
    lassign [lindex $channels $index] x0 y0 x1 y1
    set area [expr {[dict exists $cell_area $index] ? [dict get $cell_area $index] : 0}]
    set density [expr {double($area) / (($x1 - $x0) * double($y1 - $y0))}]
    puts [format "route: channel x %.0f to %.0f, y %.0f to %.0f um, cells fill %.0f%%" \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] [expr {100 * $density}]]
    if {$density > 0.3} {
        lappend filled [lindex $channels $index]
    }
}

# Put a soft blockage over each filled channel. It keeps later buffers and
# diodes out, but moves no placed cell: only global placement can empty a
# channel.
foreach channel $filled {
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setSoft
}
puts "route: [llength $channels] channels, [llength $filled] filled past 30%, soft blockages over those"

# route with a congestion report
set start [clock seconds]
file delete $reports/congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
puts "route: global route took [expr {[clock seconds] - $start}] s"

# The router writes its report only while congestion is left, so write an
# empty one otherwise, for the picture.
if {![file exists $reports/congestion.rpt]} {
    close [open $reports/congestion.rpt w]
    puts "route: no congestion left, empty congestion report"
}

# Repair antennas before timing repair, so that the repairs see the diodes'
# load. The SRAM inputs carry antenna gate areas in the run-time copy of
# their LEFs, so their nets are judged too. A repair after the incremental
# routes of timing repair left the parasitics unusable (EST-0104).
set start [clock seconds]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
puts "route: antenna repair took [expr {[clock seconds] - $start}] s"

# Estimate from placement once, since only that clears the nets that the
# diodes invalidated; a global-route estimate alone leaves them, and
# repair_design then stops with EST-0104. The steps below estimate from
# the global routes again.
estimate_parasitics -placement

# Write the worst slacks and the electrical violators under a step name.
proc report_step {step} {
    global reports setup_margin_global_route
    estimate_parasitics -global_routing
    estimate_local_nets
    set setup [expr {[sta::worst_slack -max -corner slow] - $setup_margin_global_route}]
    set tns [sta::total_negative_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    set hold_tns [sta::total_negative_slack -min -corner fast]
    set line [format "route: %-8s setup ss %7.3f ns, tns ss %9.3f ns, hold ff %7.3f ns, hold tns ff %8.3f ns, slew violators %d, cap violators %d" \
        $step $setup $tns $hold $hold_tns [violator_count max_slew] [violator_count max_capacitance]]
    puts $line
    set channel [open $reports/global_route_summary.txt a]
    puts $channel $line
    close $channel
}
file delete $reports/global_route_summary.txt
puts [format "route: setup figures below have the stage margin of %.3f ns applied" $setup_margin_global_route]

# time the routes as the router left them
report_step routed
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/global_route_endpoints_before.txt

# Legalize the cells that a repair adds, and route the nets that moved.
proc legalize_and_reroute {} {
    global reports
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
}

# Repair slew and capacitance on global-route parasitics, diodes included.
repair_design -slew_margin 20 -cap_margin 20
legalize_and_reroute
report_step design

# Repair setup without new buffers, since buffers that repair strings on
# global-route parasitics came as chains at the tree stage, then hold.
repair_timing -setup -setup_margin $setup_margin_global_route -sequence "unbuffer,sizeup,swap" -repair_tns 100 -max_passes 20
# With -repair_tns 100 the resizer works through every violating endpoint,
# and moves that help lesser endpoints can slow the worst one, as at the
# clock-tree stage. Repair the worst endpoint alone after it. The clock-tree
# stage's guard (flow/repair_guard.tcl) is not used here: in a trial, an
# undo inside the incremental global route was followed by GRT-0116 at the
# next incremental route, so this pass is kept as it ends and the stage's
# lines below report its result.
estimate_parasitics -global_routing
estimate_local_nets
repair_timing -setup -setup_margin $setup_margin_global_route -sequence "unbuffer,sizeup,swap" -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
legalize_and_reroute
report_step timing

# Count the antenna violations that the repairs' new wires leave, for the
# detailed-route stage to repair.
check_antennas -report_file $reports/antennas_after_repair.txt
report_step final
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/global_route_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/global_route_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/global_route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/global_route_electrical.txt
report_design_area

# save the database and the macro outlines for the congestion picture
set outline [open $reports/macros.txt w]
foreach box $macros {
    puts $outline [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outline
write_db $::env(OUT_DB)
puts "route: wrote $::env(OUT_DB)"
