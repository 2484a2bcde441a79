# Bukhara-TRE timing and slew ECO on the routed database
#
# One round, as the sign-off notes for sky130hd describe it: time the
# routed database on sign-off's extraction of it at ss and ff, remove the
# fill, open an incremental global route, repair slew, setup and hold,
# legalize only the new and resized cells, close the incremental route
# and drop every signal and clock wire. The
# detailed route, antennas and fill follow in flow/eco_route.tcl, in a
# session of its own. In the clock tree, only the lockup latches' and the
# SRAMs' clock edges are mended (flow/clock_eco.tcl); the repairs skip
# clock nets, and the tree's other cells are FIRM.
#
# Environment: IN_DB, OUT_DB, ECO_SPEF_SLOW, ECO_SPEF_FAST, REPORTS_DIR and
# those of flow/load.tcl.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fitted_rc.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# time the built tree, port budgets from its mean arrival, on the extraction
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The sign-off SPEFs name '|' as the divider, since the flat names hold '/'.
sta::set_path_divider |
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
sta::set_path_divider /

# Count the pins or nets that break one electrical limit.
proc violator_count {check} {
    set file [file join $::env(REPORTS_DIR) eco_violators_$check.txt]
    report_check_types -$check -violators > $file
    set count [regexp -all {\(VIOLATED\)} [read [set channel [open $file]]]]
    close $channel
    return $count
}

# Write the worst slacks and the electrical violators under a step name.
proc report_step {step} {
    global reports
    set line [format "eco: %-8s setup ss %7.3f ns, tns ss %8.3f ns, hold ff %7.3f ns, slew violators %d, cap violators %d" \
        $step [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [violator_count max_slew] [violator_count max_capacitance]]
    puts $line
    set channel [open $reports/eco_summary.txt a]
    puts $channel $line
    close $channel
}
file delete $reports/eco_summary.txt
report_step routed
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/eco_endpoints_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/eco_electrical_before.txt

# Record every instance's master and place, and every signal net's pins,
# so that the nets to route again can be found after the repairs.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set masters {}
set places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# keep a site clear beside each tie cell before every legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# open the incremental route with the fill taken out, keeping its
# outlines for the report on any pin that the router cannot reach
set filler_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        set box [$inst getBBox]
        lappend filler_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set channel [open $reports/eco_fillers.txt w]
foreach filler $filler_boxes {
    puts $channel $filler
}
close $channel
remove_fillers
global_route -start_incremental

# Bring the ring_clk pin buffer back beside its pin. The tree stage placed
# it there, but legalization in the pocket by the southwest SRAM moved it
# 970 um away on the second pass, and the port net then reached 1.38 ns of
# slew at ss. It is placed here at the pin and legalized with the new and
# resized cells, and both its nets are routed again.
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]
set ring_y [expr {max([$ring_box yMax], [[$block getCoreArea] yMin])}]
set ring_buffer [$block findInst clock_ring_pin]
if {$ring_buffer eq "NULL"} {
    error "eco: the ring_clk pin buffer clock_ring_pin is missing"
}
lassign [$ring_buffer getLocation] buffer_x buffer_y
set ring_distance [expr {(abs($buffer_x - $ring_x) + abs($buffer_y - $ring_y)) / double([$block getDbUnitsPerMicron])}]
if {$ring_distance > 50.0} {
    $ring_buffer setPlacementStatus PLACED
    $ring_buffer setLocation $ring_x $ring_y
    dict set places clock_ring_pin moved
    puts [format "eco: clock_ring_pin stood %.0f um from the ring_clk pin; placed at the pin" $ring_distance]
}

# Bring the lockup latches' and the SRAMs' clock edges inside the range of
# the flip-flops' rising edges. The tree stage sizes its leaves on rising
# edges at placement, and on the second pass latches behind small leaf
# inverters opened up to 0.10 ns after the latest flip-flop, while one
# SRAM launched read data 0.055 ns before the earliest, for 0.656 ns of
# skew at ss.
source [file join [file dirname [info script]] clock_eco.tcl]
mend_clock_edges clk

# Repair slew and capacitance with a 10% margin, then setup at ss by
# sizing and pin swaps alone, then hold at ff. Sizing keeps every net's
# pins, so each net keeps its extracted parasitics and the repair times on
# sign-off's extraction; a new buffer's net has none and would time as a
# bare pin. Without repair_design, or with no margin, repair_timing
# stopped on a global route that it could not build into a tree
# (RSZ-0074) on the second pass.
repair_design -slew_margin 10 -cap_margin 10
# The setup margin stands for the new detailed route that follows: on the
# ECO of the third pass's routed database, the 500 worst endpoints at ss
# moved by -0.098 to +0.197 ns (mean +0.005, standard deviation 0.033)
# between sign-off's extraction before and after it, with the clocks
# unchanged and the loss spread over the data path's wires (lane 0's
# correlator and derotator). With a margin of 0.03 ns, an endpoint at
# +0.058 ns, left alone, ended at -0.026 ns.
set eco_setup_margin 0.10
repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap" -repair_tns 100 -max_passes 100
# Buffers only where sizing leaves a negative slack: the pass with buffers
# stopped with RSZ-0074 on a derotator net on the third pass and left the
# repair 0.077 ns worse than the sizing before it, so a stop there is
# reported and what it did is kept.
set sized_wns [sta::worst_slack -max -corner slow]
puts [format "eco: setup ss %.3f ns after sizing" $sized_wns]
if {$sized_wns < 0.0} {
    if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 20} message]} {
        puts "eco: the setup repair with buffers stopped ($message)"
    }
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2
report_step repaired

# Legalize only new and resized cells: lock the others in place for the
# legalizer, then free them again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $places $name] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
lassign [$ring_buffer getLocation] buffer_x buffer_y
set ring_distance [expr {(abs($buffer_x - $ring_x) + abs($buffer_y - $ring_y)) / double([$block getDbUnitsPerMicron])}]
puts [format "eco: clock_ring_pin legalized %.0f um from the ring_clk pin" $ring_distance]
if {$ring_distance > 50.0} {
    error "eco: legalization left clock_ring_pin [format %.0f $ring_distance] um from the ring_clk pin"
}

# Route again every net whose pins changed, or whose cells are new,
# resized or moved.
set changed_insts {}
set new_count 0
set resized_count 0
set moved_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr new_count
        lappend changed_insts $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized_count
        lappend changed_insts $inst
    } elseif {[dict get $places $name] ne [$inst getLocation]} {
        incr moved_count
        lappend changed_insts $inst
    }
}
set reroute {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set reroute $name $net
    }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - $new_count)}]
puts "eco: $new_count new, $resized_count resized, $moved_count moved and $removed removed cells; [dict size $reroute] nets changed"

# Drop every signal and clock wire and keep the guides, so that the router
# routes the whole block afresh, as the sign-off notes offer. On the second
# pass an incremental route of the changed nets alone left 17 trunk and
# spine nets open, and still one with their double-width rule taken off.
set dropped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
}
puts "eco: wires of $dropped nets dropped, guides kept"
set channel [open $reports/eco_changed_cells.txt w]
foreach inst $changed_insts {
    set name [$inst getName]
    puts $channel "$name [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}] [[$inst getMaster] getName]"
}
close $channel

# close the incremental route, on the same layers as the first
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# save the repaired database with its guides for the route session
write_db $::env(OUT_DB)
puts "eco: wrote $::env(OUT_DB)"
