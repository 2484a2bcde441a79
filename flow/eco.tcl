# Bukhara-TRE post-route ECO round
#
# Time the routed database on sign-off's extraction of it at ss and ff,
# remove the fill, open an incremental global route, repair slew, setup and
# hold, legalize only the new and changed cells, drop the wires of the
# changed nets and of the tree's double-width nets, and close the
# incremental route. The detailed route, antennas and fill follow in
# flow/eco_route.tcl, in a session of its own. In the clock tree, only the
# lockup latches' and the SRAMs' clock edges are changed (flow/clock_eco.tcl);
# the repairs skip clock nets, and the tree's other cells are FIRM.
#
# Environment: IN_DB, OUT_DB, ECO_SPEF_SLOW, ECO_SPEF_FAST,
# ECO_SIGNOFF_TIMING, ECO_FIGURES, REPORTS_DIR and those of flow/load.tcl;
# ECO_MEASURE_ONLY as below.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] fitted_rc.tcl]
set reports $::env(REPORTS_DIR)
file mkdir $reports
set block [ord::get_db_block]

# Read sign-off's extraction at ss and ff. Its SPEFs name '|' as the
# divider, since the flat names hold '/'.
proc read_extraction {} {
    sta::set_path_divider |
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    sta::set_path_divider /
}

# Time the built tree, port budgets from its mean arrival, on the
# extraction. The SDC picks the register nearest the mean arrival when it
# is read, so the SPEFs are read first, as in sign-off's sessions. With
# the SPEFs read only after the SDC, the pick fell on a register whose
# clock arrived 48 ps after the mean at ff, and the port paths read hold
# at ff 30 ps above sign-off's figure on the release 1.1 build. The second
# read gives the port loads their nets.
set ::clock_tree_built 1
read_extraction
read_sdc $::env(SDC_FILE)
read_extraction

# Count the pins or nets that break one electrical limit.
proc violator_count {check} {
    set file [file join $::env(REPORTS_DIR) violators_$check.txt]
    report_check_types -$check -violators > $file
    set count [regexp -all {\(VIOLATED\)} [read [set channel [open $file]]]]
    close $channel
    return $count
}

# Return the worst slacks and the electrical violator counts.
proc measure {} {
    return [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [violator_count max_slew] [violator_count max_capacitance]]
}

# Write figures under a step name, to the log and the round's summary.
proc report_step {step figures} {
    lassign $figures setup tns hold slew cap
    set line [format "eco: %-8s setup ss %7.3f ns, tns ss %8.3f ns, hold ff %7.3f ns, slew violators %d, cap violators %d" \
        $step $setup $tns $hold $slew $cap]
    puts $line
    set channel [open $::env(REPORTS_DIR)/summary.txt a]
    puts $channel $line
    close $channel
}

# measure the routed database and keep its figures for the stage
file delete $reports/summary.txt
set routed [measure]
report_step routed $routed

# Hold this reading of hold at ff to sign-off's timing of the same
# extraction, in both modes, since the stopping test below rests on it.
set signoff_hold {}
foreach mode {func shift} {
    set table $::env(ECO_SIGNOFF_TIMING)/$mode/ff_n40C_1v95/sta.tsv
    if {[catch {exec grep -m 1 -P {^worst\tmin\t} $table} line] || ![string is double -strict [lindex $line 2]]} {
        error "eco: no worst hold slack in $table"
    }
    lappend signoff_hold [lindex $line 2]
}
set signoff_hold [tcl::mathfunc::min {*}$signoff_hold]
set hold_gap [expr {[lindex $routed 2] - $signoff_hold}]
puts [format "eco: hold ff %.4f ns here, %.4f ns in sign-off's timing, %+.4f ns apart" [lindex $routed 2] $signoff_hold $hold_gap]

# Stop and compare on sign-off's hold figure, so that a gap between the two
# sessions cannot make the stopping test optimistic.
if {abs($hold_gap) > 0.005} {
    puts [format "eco: warning, hold at ff reads %+.4f ns from sign-off's figure, more than 0.005 ns" $hold_gap]
}
lset routed 2 $signoff_hold
set channel [open $::env(ECO_FIGURES) w]
puts $channel $routed
close $channel
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/endpoints_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical_before.txt

# End with exit status 4 on a database that meets setup at ss, hold at ff
# and the electrical limits. The stage ranks the rounds' figures itself.
lassign $routed setup tns hold slew cap
if {$setup >= 0.0 && $hold >= 0.0 && $slew + $cap == 0} {
    puts "eco: nothing to repair"
    exit 4
}
if {[info exists ::env(ECO_MEASURE_ONLY)] && $::env(ECO_MEASURE_ONLY) eq "1"} {
    puts "eco: measured only, the rounds are used up"
    exit 0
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
set channel [open $reports/fillers.txt w]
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
align_clock_edges clk

# Repair slew and capacitance with a 10% margin, then setup at ss by
# sizing and pin swaps alone, then hold at ff. Sizing keeps every net's
# pins, so each net keeps its extracted parasitics and the repair times on
# sign-off's extraction; a new buffer's net has none and would time as a
# bare pin. Without repair_design, or with no margin, repair_timing
# stopped on a global route that it could not build into a tree
# (RSZ-0074) on the second pass.
repair_design -slew_margin 10 -cap_margin 10
# The setup margin stands for what the incremental route of the changed
# nets and the tree's double-width nets moves. On the fifth full pass's
# routed database, sign-off's extraction before and after ECO round 1 put
# the 500 worst endpoints at ss -0.047 to +0.105 ns apart (mean +0.001,
# standard deviation 0.012; scripts/slack_shift.py), and before and after
# round 2 -0.005 to +0.114 ns. The largest loss, 0.047 ns, sets the
# margin. It fell on lane 3's correlator, behind a flip-flop that round 1
# had sized up and timed on its old nets' parasitics. The earlier
# whole-block route moved the endpoints by -0.116 to +0.254 ns and took
# 0.10 ns.
set eco_setup_margin 0.05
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
report_step repaired [measure]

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

# Find every net whose pins changed, or whose cells are new, resized or
# moved.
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
set channel [open $reports/changed_cells.txt w]
foreach inst $changed_insts {
    set name [$inst getName]
    puts $channel "$name [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}] [[$inst getMaster] getName]"
}
close $channel

# Drop the wires of the changed nets and keep every guide. The incremental
# global route has already dropped the wires of some of them.
set dropped 0
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "eco: wires of $dropped changed nets dropped here, guides kept"

# Drop the wires of the clock nets under the double-width rule as well.
# An incremental route of the changed nets alone left 19 of these trunk and
# spine nets open on the third pass (17 on the second), although no pin of
# theirs changed; routed afresh from their guides, they close.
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
puts "eco: wires of $rule_nets nets under a non-default rule dropped, guides kept"

# close the incremental route, on the same layers as the first
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set reroute_count [expr {[unwired_count] - $unwired_before}]
puts "eco: $reroute_count nets without wires go to the router"
set channel [open $reports/changes.txt w]
puts $channel "[expr {[llength $changed_insts] + $removed}] $reroute_count"
close $channel

# save the repaired database with its guides for the route session
write_db $::env(OUT_DB)
puts "eco: wrote $::env(OUT_DB)"
