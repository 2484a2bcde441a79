# ECO 1 antenna repair with spare diodes

source [file join [file dirname [info script]] .. flow load.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met4 -clock met3-met4
set cells_before [llength [$block getInsts]]

# Return {net instance pin} for each gate pin that breaks an antenna rule,
# from a report of check_antennas.
proc violating_pins {report} {
    set found {}
    set net ""
    set pin ""
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst term]} {
            set pin [list $inst $term]
        } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
            if {[lsearch -exact $found [list $net {*}$pin]] < 0} {
                lappend found [list $net {*}$pin]
            }
        }
    }
    close $channel
    return $found
}

# Return the free spare diode nearest a point, or NULL.
proc nearest_diode {x y} {
    global block
    set best NULL
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match spare_g*_diode_2_* [$inst getName]] || [[$inst findITerm DIODE] getNet] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# repair in rounds: a spare diode on each violating pin's net, then a route
set bound {}
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/eco1_antennas_$round.txt]
    puts "eco1: antenna round $round, $violations violations"
    if {$violations == 0} {
        break
    }
    global_route -start_incremental
    set nets {}
    foreach entry [violating_pins $reports/eco1_antennas_$round.txt] {
        lassign $entry net_name inst_name term
        set net [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "eco1: the antenna report names $net_name or $inst_name, which the database does not hold"
        }
        set box [$inst getBBox]
        lassign [nearest_diode [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] diode distance
        if {$diode eq "NULL"} {
            error "eco1: no free spare diode for $net_name"
        }
        $diode setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $diode setDoNotTouch 1
        lappend bound [format "%s on %s at %s/%s, %.1f um away" [$diode getName] $net_name $inst_name $term [expr {$distance / double($dbu)}]]
        puts "eco1: [lindex $bound end]"
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set start [clock seconds]
    detailed_route -output_drc $reports/eco1_antenna_drc_$round.rpt -verbose 1
    puts "eco1: detailed route after antenna round $round took [expr {[clock seconds] - $start}] s"
}
set left [check_antennas -report_file $reports/eco1_antennas.txt]
puts "eco1: $left antenna violations left, [llength $bound] spare diodes bound"
set channel [open $reports/diodes_used.txt w]
foreach line $bound {
    puts $channel $line
}
close $channel
if {[llength [$block getInsts]] != $cells_before} {
    error "eco1: the repair changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# save the database and the DEF
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
puts "eco1: wrote $::env(OUT_DB)"
