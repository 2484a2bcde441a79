# Bukhara-TRE mend step: the last picoseconds on the ECO's routed database
#
# A second, small round after the ECO stage, as the sign-off notes for
# sky130hd describe an ECO: time the ECO's routed database on sign-off's
# extraction of it at ss and ff, remove the fill, open an incremental global
# route, size cells for setup at ss and repair hold at ff, legalize only the
# resized and new cells, and drop the wires of the nets that touch them
# alone, so that the route which follows (flow/eco_route.tcl) changes
# little else. The ECO's whole-block route moves single endpoints by up to
# 0.116 ns; this step mends what that route left.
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
    set file [file join $::env(REPORTS_DIR) mend_violators_$check.txt]
    report_check_types -$check -violators > $file
    set count [regexp -all {\(VIOLATED\)} [read [set channel [open $file]]]]
    close $channel
    return $count
}

# Write the worst slacks and the electrical violators under a step name.
proc report_step {step} {
    global reports
    set line [format "mend: %-8s setup ss %7.3f ns, tns ss %8.3f ns, hold ff %7.3f ns, slew violators %d, cap violators %d" \
        $step [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [violator_count max_slew] [violator_count max_capacitance]]
    puts $line
    set channel [open $reports/mend_summary.txt a]
    puts $channel $line
    close $channel
}
# Count the signal and clock nets without wires.
proc unwired_count {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
set unwired_before [unwired_count]
file delete $reports/mend_summary.txt
report_step routed
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/mend_endpoints_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/mend_electrical_before.txt

# A later round (MEND_ONLY_BELOW, in ns) mends only a database that still
# misses: setup at ss under that slack, a hold miss at ff, or a slew or
# capacitance violator. Otherwise it changes nothing and ends with exit
# status 4, which the flow reads as "pass the database on unchanged".
if {[info exists ::env(MEND_ONLY_BELOW)] && $::env(MEND_ONLY_BELOW) ne ""} {
    set below $::env(MEND_ONLY_BELOW)
    if {![string is double -strict $below]} {
        error "mend: MEND_ONLY_BELOW is not a number: $below"
    }
    set setup_now [sta::worst_slack -max -corner slow]
    set hold_now [sta::worst_slack -min -corner fast]
    set electrical [expr {[violator_count max_slew] + [violator_count max_capacitance]}]
    if {$setup_now >= $below && $hold_now >= 0 && $electrical == 0} {
        puts [format "mend: nothing to mend, setup ss %.3f ns (round runs below %.3f ns), hold ff %.3f ns, no slew or capacitance violator" \
            $setup_now $below $hold_now]
        exit 4
    }
    puts [format "mend: mending, setup ss %.3f ns (round runs below %.3f ns), hold ff %.3f ns, %d slew or capacitance violators" \
        $setup_now $below $hold_now $electrical]
}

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

# find the ring_clk pin buffer, which must stay within 50 um of its pin
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_x [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}]
set ring_y [expr {max([$ring_box yMax], [[$block getCoreArea] yMin])}]
set ring_buffer [$block findInst clock_ring_pin]
if {$ring_buffer eq "NULL"} {
    error "mend: the ring_clk pin buffer clock_ring_pin is missing"
}

# Repair slew and capacitance with a 10% margin, then setup at ss by
# sizing and pin swaps alone, which keep every net's extracted parasitics,
# then hold at ff.
repair_design -slew_margin 10 -cap_margin 10
# The margin stands for the nets routed again here, which are few.
set mend_setup_margin 0.05
repair_timing -setup -setup_margin $mend_setup_margin -sequence "sizeup,swap" -repair_tns 100 -max_passes 100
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
puts [format "mend: clock_ring_pin legalized %.0f um from the ring_clk pin" $ring_distance]
if {$ring_distance > 50.0} {
    error "mend: legalization left clock_ring_pin [format %.0f $ring_distance] um from the ring_clk pin"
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
puts "mend: $new_count new, $resized_count resized, $moved_count moved and $removed removed cells; [dict size $reroute] nets changed"

# Drop the wires of the changed nets alone and keep every guide. No clock
# net may change here: the repairs skip clock nets. The incremental global
# route has already dropped the wires of some changed nets.
set dropped 0
dict for {name net} $reroute {
    if {[$net getSigType] eq "CLOCK"} {
        error "mend: clock net $name changed"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "mend: wires of $dropped changed nets dropped here, guides kept"

# Drop the wires of the clock nets under the double-width rule as well.
# An incremental route of the changed nets alone left 19 of these trunk and
# spine nets open on the ECO's routed database (17 on the second pass),
# although no pin of theirs changed; routed afresh from their guides, as in
# the ECO's whole-block route, they close.
set rule_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rule_nets
        }
    }
}
puts "mend: wires of $rule_nets nets under a non-default rule dropped, guides kept"
set channel [open $reports/eco_changed_cells.txt w]
foreach inst $changed_insts {
    set name [$inst getName]
    puts $channel "$name [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}] [[$inst getMaster] getName]"
}
close $channel

# close the incremental route, on the same layers as the first
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "mend: [expr {[unwired_count] - $unwired_before}] more nets without wires than before go to the router"

# save the repaired database with its guides for the route session
write_db $::env(OUT_DB)
puts "mend: wrote $::env(OUT_DB)"
