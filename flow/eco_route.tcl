# Bukhara-TRE ECO detailed route
#
# The second session of a post-route ECO round: route in detail the nets
# whose wires flow/eco.tcl dropped, repair antennas, fill and connect the
# supplies.
#
# Environment: IN_DB, OUT_DB, ECO_ATTEMPT, REPORTS_DIR and those of
# flow/load.tcl.

source [file join [file dirname [info script]] load.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# stop unless the repair session left its guides
if {![grt::have_routes]} {
    error "eco: the repaired database has no global routes"
}
set_routing_layers -signal met1-met4 -clock met3-met4

# read the changed cells and the fill that stood before the ECO
set changed_names {}
set channel [open $reports/changed_cells.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    dict set changed_names [lindex [split $line] 0] 1
}
close $channel
set filler_boxes {}
set channel [open $reports/fillers.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    lappend filler_boxes $line
}
close $channel

# Report what lies around a pin that the router found no access point on:
# its shapes and the gcell lines that cross them, the cells within 5 um
# with their state, and the fill that stood there before the ECO.
proc report_stopped_pin {inst_name pin_name} {
    global block reports changed_names filler_boxes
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
            [$other getPlacementStatus] [expr {[dict exists $changed_names [$other getName]] ? "changed by the ECO" : "unchanged"}] \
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

# Route in detail. On the second pass the router stopped with DRT-1231 (a
# pin without an access point) on RESET_B of a register whose net the ECO
# had not touched. The stop is reported here, and the next attempt, in a
# new session from the repaired database, draws the whole block afresh
# from its guides: a second route in the session that stopped left 17 tree
# nets open.
set route_arguments [list -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
proc route_in_detail {step} {
    global route_arguments block reports
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_arguments} message]
    set output [utl::teeStringEnd]
    puts "eco: $step detailed route took [expr {[clock seconds] - $start}] s"
    if {!$failed} {
        return
    }
    if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
        error "eco: detailed route failed: $message"
    }
    set net [report_stopped_pin $inst_name $pin_name]
    set channel [open $reports/eco_drop_nets.txt a]
    puts $channel [$net getName]
    close $channel
    puts "eco: the next attempt draws the whole block afresh from its guides"
    exit 3
}

# After a stop, drop every signal and clock wire and keep the guides, so
# that the router draws the whole block afresh, as the sign-off notes offer.
set dropped 0
if {[file exists $reports/eco_drop_nets.txt]} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr dropped
            }
        }
    }
}
puts "eco: attempt $::env(ECO_ATTEMPT), wires of $dropped more nets dropped after earlier stops"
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
