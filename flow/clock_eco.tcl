# Clock edge ECO

# Return a sink's clock edges that the specification counts: a flip-flop's
# rising edge, a lockup latch's and an SRAM's rising and falling edges.
proc counted_edges {pin} {
    set name [get_name $pin]
    if {$name eq "CLK"} {
        return rise
    }
    if {$name in {GATE_N clk0}} {
        return {rise fall}
    }
    return {}
}

# Return the late latency of a sink at one edge. The timer's late arrival is
# taken over every corner, so at the slow corner when both are loaded, and
# the constraints' 5% late derate is divided out so that the figure is the
# midway latency that the clock tree check reports.
proc edge_latency {pin edge times {derate 1.05}} {
    lassign $times rise_time fall_time
    set time [expr {$edge eq "rise" ? $rise_time : $fall_time}]
    return [expr {([get_property $pin arrival_max_$edge] - $time) / $derate}]
}

# return the database instance that drives a terminal's net
proc driving_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# return a tree cell's clock input
proc tree_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

# Return the next master of a tree cell toward a stronger or weaker drive,
# or nothing at the end of the range.
proc next_size {inst step} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__clk(?:inv|buf))_(\d+)$} $master -> kind size]} {
        return ""
    }
    set sizes {1 2 4 8 16}
    set index [expr {[lsearch -exact $sizes $size] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return ""
    }
    return ${kind}_[lindex $sizes $index]
}

# Measure the counted edges of one clock: the flip-flops' range, and each
# latch and macro edge with its pin.
proc clock_edges {clock times} {
    set flop_early 1e9
    set flop_late -1e9
    set others {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        foreach edge [counted_edges $pin] {
            set latency [edge_latency $pin $edge $times]
            if {[get_name $pin] eq "CLK"} {
                set flop_early [expr {min($flop_early, $latency)}]
                set flop_late [expr {max($flop_late, $latency)}]
            } else {
                lappend others [list $pin $edge $latency]
            }
        }
    }
    return [list $flop_early $flop_late $others]
}

# Return the clock nets of the tree's leaves (register leaves and gate
# copies) with their driver, load count and the latest counted latency of
# their sinks.
proc leaf_nets {times} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[string match clock_leaf_* [$inst getName]] && [string match *clkbuf* $master]} {
            set output [$inst findITerm X]
        } else {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set early 1e9
        set late -1e9
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            foreach edge {rise fall} {
                set latency [edge_latency $pin $edge $times]
                set early [expr {min($early, $latency)}]
                set late [expr {max($late, $latency)}]
            }
            incr loads
        }
        if {$loads} {
            lappend found [list $net $inst $loads $early $late]
        }
    }
    return $found
}

# return the centre of an instance in um
proc inst_centre {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Bring each lockup latch and SRAM clock edge inside the flip-flops' range
# of one clock, less a margin at each end.
#
# A late latch edge comes behind a small leaf inverter, whose falling output
# is slow. The latch's GATE_N moves to the nearest leaf net within reach
# whose sinks sit inside the range at both edges with room for the added
# load, and a gate copy left without loads is removed. Any clock of the tree
# serves a lockup latch, because every gate is open in scan shift. Where no
# such net lies within reach, the latch is reported and left. Stepping up
# the leaf inverter above it instead moves its flip-flops earlier, and on
# the third pass that moved the capture clock of a correlator path 0.156 ns
# earlier.
#
# An early SRAM edge comes through its strong, lightly loaded feed: the
# buffer halfway along the feed steps down one size.
#
# Changed cells are placed again so that legalization may move them. A moved
# pin has no extracted wire until the net is routed and extracted again.
# Return the changes, one list for each.
proc align_clock_edges {{clock clk} {margin 0.02} {reach 50.0} {room 0.03}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign [[get_clocks $clock] waveform] rise_time fall_time
    set times [list [sta::time_sta_ui $rise_time] [sta::time_sta_ui $fall_time]]

    # measure the edges before any change
    lassign [clock_edges $clock $times] flop_early flop_late others
    set limit_early [expr {$flop_early + $margin}]
    set limit_late [expr {$flop_late - $margin}]
    puts [format "clock_eco: %s flip-flops %.3f to %.3f ns, latch and SRAM edges kept within %.3f to %.3f ns" \
        $clock $flop_early $flop_late $limit_early $limit_late]

    # find the leaf nets that can take a latch
    set targets {}
    foreach item [leaf_nets $times] {
        lassign $item net inst loads early late
        if {$loads < 16 && $early >= $limit_early && $late <= $limit_late - $room} {
            lappend targets $item
        }
    }

    set changes {}
    foreach item $others {
        lassign $item pin edge latency
        set kind [get_name $pin]
        set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$sink findITerm $kind]
        set leaf [driving_inst $iterm]
        if {$leaf eq "NULL"} {
            continue
        }
        set above [driving_inst [tree_input $leaf]]
        set reason [format "%s %s at %.3f ns" [get_full_name $pin] $edge $latency]

        # move a late latch to the nearest leaf net in range
        if {$kind eq "GATE_N" && $latency > $limit_late} {
            lassign [inst_centre $sink] x y
            set best {}
            set best_distance $reach
            foreach target $targets {
                lassign $target net inst loads early late
                lassign [inst_centre $inst] target_x target_y
                set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
                if {$distance <= $best_distance && $net ne [$iterm getNet]} {
                    set best $target
                    set best_distance $distance
                }
            }
            if {[llength $best]} {
                lassign $best net inst loads early late
                set old_net [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                $sink setPlacementStatus PLACED
                lappend changes [list move [$sink getName] [$old_net getName] [$net getName]]
                puts [format "clock_eco: moved %s/GATE_N from %s to %s, %.0f um away, whose sinks sit at %.3f to %.3f ns, for %s" \
                    [$sink getName] [$old_net getName] [$net getName] $best_distance $early $late $reason]
                set loads_left 0
                foreach other [$old_net getITerms] {
                    if {![$other isOutputSignal]} {
                        incr loads_left
                    }
                }
                if {!$loads_left && [$leaf findITerm GCLK] ne "NULL"} {
                    lappend changes [list remove [$leaf getName] [[$leaf getMaster] getName]]
                    puts "clock_eco: removed [$leaf getName], a gate copy left without loads"
                    odb::dbInst_destroy $leaf
                    odb::dbNet_destroy $old_net
                }
                continue
            }
        }

        # report a late latch with no leaf net in reach
        if {$kind eq "GATE_N" && $latency > $limit_late} {
            puts "clock_eco: left [$sink getName], no leaf net in range within [format %.0f $reach] um, for $reason"
            continue
        }

        # step down the buffer halfway along an early SRAM feed
        if {$above eq "NULL"} {
            continue
        }
        if {$kind eq "clk0" && $latency < $limit_early} {
            set step -1
        } else {
            continue
        }
        set master [next_size $above $step]
        if {$master eq "" || [lsearch -index 1 $changes [$above getName]] >= 0} {
            continue
        }
        set old [[$above getMaster] getName]
        $above swapMaster [$db findMaster $master]
        $above setPlacementStatus PLACED
        lappend changes [list resize [$above getName] $old $master]
        puts "clock_eco: resized [$above getName] from $old to $master for $reason"
    }

    # report the edges after the changes
    lassign [clock_edges $clock $times] flop_early flop_late others
    set early $flop_early
    set late $flop_late
    foreach item $others {
        set early [expr {min($early, [lindex $item 2])}]
        set late [expr {max($late, [lindex $item 2])}]
    }
    puts [format "clock_eco: %s %d changes; flip-flops %.3f to %.3f ns, all counted edges %.3f to %.3f ns, skew %.3f ns" \
        $clock [llength $changes] $flop_early $flop_late $early $late [expr {$late - $early}]]
    return $changes
}
