# Bukhara-TRE timing and slew ECO on the routed database
#
# One round, as the sign-off notes for sky130hd describe it: time the
# routed database on sign-off's extraction of it at ss and ff, remove the
# fill, open an incremental global route, repair slew, setup and hold,
# legalize only the new and resized cells, drop the wires of every net
# whose pins changed or moved, close the incremental route, route in
# detail, repair antennas, fill and connect the supplies. The clock tree is
# left as it is: the repairs skip clock nets, and the tree's cells are FIRM.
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

# Repair setup at ss without new buffers first, since a new net has no
# extracted parasitics and times as a bare pin, then with buffers for what
# is left, then hold at ff, after slew and capacitance with a 10% margin.
# Without repair_design, or with no margin, repair_timing stopped on a
# global route that it could not build into a tree (RSZ-0074) on the
# second pass; the three buffers that it adds with the margin avoid that.
repair_design -slew_margin 10 -cap_margin 10
# A margin of 0.03 ns stands for the new wires of the changed nets: with
# none, the second pass's repair stopped at exactly 0.000 ns.
repair_timing -setup -setup_margin 0.03 -sequence "unbuffer,sizeup,swap" -repair_tns 100 -max_passes 50
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_passes 20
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
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $new_count new, $resized_count resized, $moved_count moved and $removed removed cells; [dict size $reroute] nets to route again"
set channel [open $reports/eco_changed_cells.txt w]
foreach inst $changed_insts {
    set name [$inst getName]
    puts $channel "$name [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}] [[$inst getMaster] getName]"
}
close $channel

# close the incremental route, on the same layers as the first
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Report what lies around a pin that the router found no access point on:
# its shapes and the gcell lines that cross them, the cells within 5 um
# with their state, and the fill that stood there before the ECO.
proc report_stopped_pin {inst_name pin_name} {
    global block reports changed_insts filler_boxes
    set units [$block getDbUnitsPerMicron]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: the router stopped on $inst_name/$pin_name, which the database does not hold"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set channel [open $reports/eco_stopped_pins.txt a]
    set lines [list "pin $inst_name/$pin_name of [[$inst getMaster] getName] [$inst getOrient], net [$net getName] ([llength [$net getITerms]] pins)"]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set origin [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set xs [list [$shape xMin] [$shape xMax]]
            set ys [list [$shape yMin] [$shape yMax]]
            if {$orient in {MY R180}} {
                set xs [list [expr {$width - [$shape xMax]}] [expr {$width - [$shape xMin]}]]
            }
            if {$orient in {MX R180}} {
                set ys [list [expr {$height - [$shape yMax]}] [expr {$height - [$shape yMin]}]]
            }
            set rect [list [expr {[$origin xMin] + [lindex $xs 0]}] [expr {[$origin yMin] + [lindex $ys 0]}] \
                [expr {[$origin xMin] + [lindex $xs 1]}] [expr {[$origin yMin] + [lindex $ys 1]}]]
            set crossings {}
            set index 0
            lassign $rect rx0 ry0 rx1 ry1
            foreach line $grid_x {
                if {$line > $rx0 && $line < $rx1} {
                    lappend crossings "x [format %.3f [expr {$line / double($units)}]] (gcell line $index)"
                }
                incr index
            }
            set index 0
            foreach line $grid_y {
                if {$line > $ry0 && $line < $ry1} {
                    lappend crossings "y [format %.3f [expr {$line / double($units)}]] (gcell line $index)"
                }
                incr index
            }
            lappend lines [format "  shape %-5s %.3f %.3f %.3f %.3f crossed by %s" [[$shape getTechLayer] getName] \
                [expr {$rx0 / double($units)}] [expr {$ry0 / double($units)}] \
                [expr {$rx1 / double($units)}] [expr {$ry1 / double($units)}] \
                [expr {$crossings eq {} ? "no gcell line" : [join $crossings ", "]}]]
        }
    }
    set box [$inst getBBox]
    set reach [expr {5 * $units}]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
        }
        lappend lines [format "  cell %-48s %-30s %-7s %s %.3f %.3f" [$other getName] [[$other getMaster] getName] \
            [$other getPlacementStatus] [expr {$other in $changed_insts ? "changed by the ECO" : "unchanged"}] \
            [expr {[$other_box xMin] / double($units)}] [expr {[$other_box yMin] / double($units)}]]
    }
    foreach filler $filler_boxes {
        lassign $filler name fx0 fy0 fx1 fy1
        if {$fx1 >= $x0 && $fx0 <= $x1 && $fy1 >= $y0 && $fy0 <= $y1} {
            lappend lines [format "  fill %-48s before the ECO, removed %.3f %.3f" $name [expr {$fx0 / double($units)}] [expr {$fy0 / double($units)}]]
        }
    }
    foreach line $lines {
        puts "eco: $line"
        puts $channel $line
    }
    close $channel
    return $net
}

# Route in detail. The router stopped with DRT-1231 (a pin without an
# access point) on RESET_B of an untouched register on the second pass, in
# every round; as the sign-off notes advise, that net's wires are dropped,
# its guides kept, and the route run again.
set route_arguments [list -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
file delete $reports/eco_stopped_pins.txt
proc route_in_detail {step} {
    global route_arguments
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        set start [clock seconds]
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_arguments} message]
        set output [utl::teeStringEnd]
        puts "eco: $step detailed route, attempt $attempt, took [expr {[clock seconds] - $start}] s"
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
            error "eco: detailed route failed: $message"
        }
        set net [report_stopped_pin $inst_name $pin_name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: dropped the wires of [$net getName] and kept its guides"
    }
    error "eco: detailed route still stopped after [incr attempt -1] attempts"
}
route_in_detail first

# repair antennas, at most three rounds
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/eco_antennas_$round.txt]
    puts "eco: round $round, $violations antenna violations"
    if {$violations == 0} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
    route_in_detail "antenna round $round"
}
puts "eco: [check_antennas -report_file $reports/eco_antennas.txt] antenna violations left"
set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set channel [open $reports/eco_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "eco: $markers router markers left"

# Fill, check the placement and connect the supplies. The tie cells'
# padding is for legalization only: fill may abut them, and the placement
# check would read the padding as a failure.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
report_design_area

# save the database and the DEF
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
puts "eco: wrote $::env(OUT_DB)"
