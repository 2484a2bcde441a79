# Clock tree insertion delay and skew

source [file join [file dirname [info script]] corner_session.tcl]
set check check_clock_tree
set script [file normalize [info script]]

# Measure one corner and mode in a session of its own. The driver below
# starts this part with CLOCK_CORNER set.
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
    set mode $::env(CLOCK_MODE)
    set result [open $::env(CLOCK_RESULT) w]

    # Load the corner with the tree's propagated clocks. Without a SPEF,
    # estimate from the global routes where the database has them.
    set parasitics [session_env $check CLOCK_PARASITICS]
    corner_session $check $corner $::env(CLOCK_DB) $mode $parasitics 1
    puts $result "parasitics $::session_parasitics"

    # find the edges that a clock pin uses
    # Tell whether a cell is a spare flop that no ECO has used: its clock pin
# is still on its group's tie net, so no clock reaches it.
proc unused_spare {inst} {
    if {![string match spare_g* [$inst getName]]} {
        return 0
    }
    set clock [[$inst findITerm CLK] getNet]
    return [expr {$clock ne "NULL" && [string match spare_g* [$clock getName]]}]
}

proc pin_edges {libcell pin_name} {
        set edges {}
        foreach arcs [$libcell timing_arc_sets] {
            if {[$arcs from] eq "NULL" || [[$arcs from] bus_name] ne $pin_name} {
                continue
            }
            set role [$arcs role]
            if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
                set use launch
            } elseif {$role in {setup hold recovery removal}} {
                set use capture
            } else {
                continue
            }
            foreach arc [$arcs timing_arcs] {
                dict set edges [$arc from_edge_name] $use 1
                if {$role eq "Latch En to Q"} {
                    dict set edges latch 1
                }
            }
        }
        return $edges
    }

    # read each clock's edge times
    set edge_times {}
    foreach clock [all_clocks] {
        lassign [$clock waveform] rise_time fall_time
        dict set edge_times [get_name $clock] [list [sta::time_sta_ui $rise_time] [sta::time_sta_ui $fall_time] \
            [get_property $clock period]]
    }

    # Give a pin's latency at each edge that it uses, midway between early
    # and late arrival, so that the derates cancel. The clock's sense at the
    # pin is the one that leaves its rise and fall latencies closest, and
    # is unknown if they are still a quarter period apart.
    proc pin_latencies {pin edges times} {
        lassign $times rise_time fall_time period
        foreach transition {rise fall} {
            set late [get_property $pin arrival_max_$transition]
            set early [get_property $pin arrival_min_$transition]
            foreach value [list $late $early] {
                if {$value < -1e9 || $value > 1e9} {
                    return unclocked
                }
            }
            set middle($transition) [expr {($late + $early) / 2.0}]
        }
        set upright [expr {($middle(rise) - $rise_time) - ($middle(fall) - $fall_time)}]
        set inverted [expr {($middle(rise) - $fall_time) - ($middle(fall) - $rise_time)}]
        if {min(abs($upright), abs($inverted)) > $period / 4.0} {
            return unknown_sense
        }
        if {abs($upright) <= abs($inverted)} {
            set latency(rise) [expr {$middle(rise) - $rise_time}]
            set latency(fall) [expr {$middle(fall) - $fall_time}]
        } else {
            set latency(rise) [expr {$middle(rise) - $fall_time}]
            set latency(fall) [expr {$middle(fall) - $rise_time}]
        }
        set found {}
        foreach edge {rise fall} {
            if {[dict exists $edges $edge]} {
                lappend found $edge $latency($edge)
            }
        }
        return $found
    }

    # Measure every register and macro clock pin. A macro clock pin that no
    # clock reaches (the SRAMs' tied-off clk1) is left out and listed.
    set arc_cache {}
    set problems {unclocked {} clocks {} unknown_sense {} no_edges {}}
    set macros {}
    set extremes {}
    set counts {}
    foreach pin [all_registers -clock_pins] {
        set instance [get_cells -of_objects $pin]
        set libcell [get_lib_cells -of_objects $instance]
        set name [get_full_name $pin]
        set macro [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
        if {$macro && ![dict exists $macros [get_full_name $instance]]} {
            dict set macros [get_full_name $instance] 0
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0} {
            if {$macro} {
                puts $result [list left_out $name]
            } elseif {[unused_spare [sta::sta_to_db_inst $instance]]} {
                puts $result [list unused_spare $name]
            } else {
                dict lappend problems unclocked $name
            }
            continue
        }
        if {[llength $clocks] > 1} {
            dict lappend problems clocks $name
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        set key "[get_name $libcell]/[get_name $pin]"
        if {![dict exists $arc_cache $key]} {
            dict set arc_cache $key [pin_edges $libcell [get_name $pin]]
        }
        set edges [dict get $arc_cache $key]
        if {![dict exists $edges rise] && ![dict exists $edges fall]} {
            dict lappend problems no_edges $name
            continue
        }
        set kind [expr {$macro ? "macro" : ([dict exists $edges latch] ? "latch" : "flop")}]
        set latencies [pin_latencies $pin $edges [dict get $edge_times $clock]]
        if {$latencies in {unclocked unknown_sense}} {
            dict lappend problems $latencies $name
            continue
        }
        if {$macro} {
            dict set macros [get_full_name $instance] 1
        }
        dict incr counts "$clock $kind"

        # keep the earliest and latest edge of each clock and kind
        foreach {edge latency} $latencies {
            foreach group [list "$clock all" "$clock $kind"] {
                if {![dict exists $extremes $group]} {
                    dict set extremes $group [list $latency $name $edge $latency $name $edge]
                    continue
                }
                lassign [dict get $extremes $group] earliest earliest_pin earliest_edge latest latest_pin latest_edge
                if {$latency < $earliest} {
                    dict set extremes $group [list $latency $name $edge $latest $latest_pin $latest_edge]
                } elseif {$latency > $latest} {
                    dict set extremes $group [list $earliest $earliest_pin $earliest_edge $latency $name $edge]
                }
            }
        }
    }

    # write the counts, problems and extremes
    puts $result [list macros [dict size $macros] clocked [llength [lsearch -all [dict values $macros] 1]]]
    dict for {problem pins} $problems {
        puts $result [list problem $problem [llength $pins] [lindex $pins 0]]
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set row [list pins $clock]
        foreach kind {flop latch macro} {
            lappend row [expr {[dict exists $counts "$clock $kind"] ? [dict get $counts "$clock $kind"] : 0}]
        }
        puts $result $row
        foreach kind {all flop latch macro} {
            if {[dict exists $extremes "$clock $kind"]} {
                puts $result [list extreme $clock $kind {*}[dict get $extremes "$clock $kind"]]
            }
        }
    }

    # Write the constraints as read, for any clock-path slew limit.
    set written [file rootname $::env(CLOCK_RESULT)].sdc
    write_sdc $written
    set channel [open $written]
    set constraints [read $channel]
    close $channel

    # read any clock-path slew limits
    set limits {}
    foreach {line edge value clock} [regexp -all -inline -line \
            {^set_max_transition -clock_path (-rise |-fall |)(\S+) \[get_clocks \{(\S+)\}\]} $constraints] {
        foreach transition [expr {$edge eq "" ? {rise fall} : [string range [string trim $edge] 1 end]}] {
            dict set limits $clock $transition $value
        }
    }

    # Read the slew at every pin of the clock network (buffers, gates,
    # clock pins) against its clock's limit.
    if {![dict size $limits]} {
        puts $result "slew none"
    } else {
        set worst {}
        set over {}
        foreach pin [get_pins *] {
            if {![sta::is_clock $pin]} {
                continue
            }
            foreach clock [get_property $pin clocks] {
                set name [get_name $clock]
                foreach transition {rise fall} {
                    if {![dict exists $limits $name $transition]} {
                        continue
                    }
                    set limit [dict get $limits $name $transition]
                    set slew [get_property $pin slew_max_$transition]
                    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
                        dict set worst $name [list $slew $limit [get_full_name $pin]]
                    }
                    if {$slew > $limit} {
                        dict incr over $name
                    }
                }
            }
        }
        dict for {name limit} $limits {
            if {![dict exists $worst $name]} {
                puts $result "slew clock $name reached none"
                continue
            }
            lassign [dict get $worst $name] slew limit pin
            set count [expr {[dict exists $over $name] ? [dict get $over $name] : 0}]
            puts $result [format "slew clock %s limit %.6f worst %.6f over %d pin %s" $name $limit $slew $count [list $pin]]
        }
    }
    puts $result "end"
    close $result
    exit 0
}

# read the inputs
set database [file normalize [session_env $check CLOCK_DB]]
if {![file isfile $database]} {
    session_fail $check "missing input $database"
}
set spef_dir [session_env $check CLOCK_SPEF_DIR ""]
set insertion_limit [session_env $check CLOCK_INSERTION_LIMIT 3.5]
set skew_limit [session_env $check CLOCK_SKEW_LIMIT 0.6]
set all_corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set all_modes {func shift}
set corners [session_env $check CLOCK_CORNERS $all_corners]
set modes [session_env $check CLOCK_MODES $all_modes]
set output [file normalize [session_env $check CLOCK_OUT build/checks/clock_tree]]
file mkdir $output
puts "$check: $database, corners $corners, modes $modes"

# Pick the parasitics: the corner's SPEF, else the routes' or the
# placement's estimate.
set sessions {}
foreach corner $corners {
    if {$spef_dir ne ""} {
        set parasitics [file normalize [file join $spef_dir $corner.spef]]
        if {![file isfile $parasitics]} {
            session_fail $check "missing input $parasitics"
        }
    } else {
        set parasitics estimate
    }
    foreach mode $modes {
        set name $corner.$mode
        lappend sessions [dict create name $name log $output/$name.log env [dict create \
            CLOCK_CORNER $corner CLOCK_MODE $mode CLOCK_DB $database CLOCK_PARASITICS $parasitics \
            CLOCK_RESULT $output/$name.txt]]
        file delete $output/$name.txt
    }
}
puts "$check: parasitics from [expr {$spef_dir eq "" ? "the estimate, global routes where the database has them" : $spef_dir}]"

# run the sessions
set jobs [session_env $check CHECK_JOBS 2]
set status [run_sessions $check $script $sessions $jobs [session_env $check CHECK_TIMEOUT 3600]]

# Read one session's result. Every line must parse.
proc read_result {file} {
    set rows {}
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines end] ne "end"} {
        return [list error "the result $file is incomplete"]
    }
    foreach line [lrange $lines 0 end-1] {
        if {[regexp {^slew clock (\S+) limit (\S+) worst (\S+) over (\d+) pin (.+)$} $line -> clock limit worst over pin]} {
            dict lappend rows slews [list $clock $limit $worst $over [lindex $pin 0]]
            continue
        } elseif {[regexp {^slew clock (\S+) reached none$} $line -> clock]} {
            dict lappend rows slews [list $clock 0 0 0 none]
            continue
        } elseif {$line eq "slew none"} {
            dict set rows slew_limits none
            continue
        }
        if {![string is list $line]} {
            return [list error "unparsed line in $file: $line"]
        }
        set words [lassign $line key]
        set count [llength $words]
        if {$key eq "parasitics" && $count == 1} {
            dict set rows parasitics [lindex $words 0]
        } elseif {$key eq "left_out" && $count == 1} {
            dict lappend rows left_out [lindex $words 0]
        } elseif {$key eq "unused_spare" && $count == 1} {
            dict lappend rows unused_spare [lindex $words 0]
        } elseif {$key eq "macros" && $count == 3 && [lindex $words 1] eq "clocked"} {
            dict set rows macros [list [lindex $words 0] [lindex $words 2]]
        } elseif {$key eq "problem" && $count == 3} {
            dict set rows problems [lindex $words 0] [lrange $words 1 2]
        } elseif {$key eq "pins" && $count == 4} {
            dict set rows pins [lindex $words 0] [lrange $words 1 3]
        } elseif {$key eq "extreme" && $count == 8} {
            dict set rows extremes [lindex $words 0] [lindex $words 1] [lrange $words 2 7]
        } else {
            return [list error "unparsed line in $file: $line"]
        }
    }
    foreach key {parasitics macros problems pins} {
        if {![dict exists $rows $key]} {
            return [list error "the result $file has no $key line"]
        }
    }
    return [list ok $rows]
}

# name a pin with its edge
proc pin_edge {pin edge} {
    return "$pin ($edge)"
}

# judge each corner, mode and clock
set failures {}
set table {}
set kind_table {}
set slew_lines {}
set slew_judged 0
set worst_insertion -1e30
set worst_skew -1e30
set left_out_note "none"
set clock_names {}
set problem_text {
    unclocked "register clock pins have no arrival"
    clocks "clock pins are reached by more than one clock"
    unknown_sense "clock pins have rise and fall arrivals more than a quarter period apart"
    no_edges "clock pins have no launching or capturing arc"
}
foreach session $sessions {
    set name [dict get $session name]
    lassign [split $name .] corner mode
    set file [dict get $session env CLOCK_RESULT]
    if {[dict get $status $name] != 0 || ![file isfile $file]} {
        lappend failures "$name session failed (exit [dict get $status $name], see $output/$name.log)"
        continue
    }
    lassign [read_result $file] kind rows
    if {$kind ne "ok"} {
        lappend failures $rows
        continue
    }

    # check that every macro and register pin was measured
    lassign [dict get $rows macros] macros clocked
    if {$macros == 0 || $clocked != $macros} {
        lappend failures "$name: $clocked of $macros macros have a clocked clock pin"
    }
    dict for {problem found} [dict get $rows problems] {
        lassign $found count first
        if {$count > 0} {
            lappend failures "$name: $count [dict get $problem_text $problem], first $first"
        }
    }
    set left_out [expr {[dict exists $rows left_out] ? [dict get $rows left_out] : {}}]
    set left_out_note "[llength $left_out] unclocked macro clock pins left out[expr {[llength $left_out] ? ", such as [lindex $left_out 0]" : ""}]"
    set spares [expr {[dict exists $rows unused_spare] ? [llength [dict get $rows unused_spare]] : 0}]
    append left_out_note ", and $spares clock pins of unused spare flops, tied low"

    # judge each clock's latest latency and its spread
    dict for {clock counts} [dict get $rows pins] {
        lassign $counts flops latches macro_pins
        if {$clock ni $clock_names} {
            lappend clock_names $clock
        }
        if {![dict exists $rows extremes $clock all]} {
            lappend failures "$name $clock: no clock pins"
            continue
        }
        lassign [dict get $rows extremes $clock all] earliest earliest_pin earliest_edge latest latest_pin latest_edge
        set skew [expr {$latest - $earliest}]
        set verdict pass
        if {$latest <= 0.0} {
            set verdict FAIL
            lappend failures "$name $clock: no insertion delay, the clock is not propagated"
        }
        if {$latest > $insertion_limit} {
            set verdict FAIL
            lappend failures [format "%s %s: insertion %.3f ns over %.3f ns at %s" $name $clock $latest $insertion_limit \
                [pin_edge $latest_pin $latest_edge]]
        }
        if {$skew > $skew_limit} {
            set verdict FAIL
            lappend failures [format "%s %s: skew %.3f ns over %.3f ns, from %s to %s" $name $clock $skew $skew_limit \
                [pin_edge $earliest_pin $earliest_edge] [pin_edge $latest_pin $latest_edge]]
        }
        set worst_insertion [expr {max($worst_insertion, $latest)}]
        set worst_skew [expr {max($worst_skew, $skew)}]
        lappend table [format "%-13s %-6s %-9s %6d %7d %6d %9.3f %9.3f %7.3f  %s" $corner $mode $clock $flops $latches \
            $macro_pins $earliest $latest $skew $verdict]
        lappend table "    earliest [pin_edge $earliest_pin $earliest_edge]"
        lappend table "    latest   [pin_edge $latest_pin $latest_edge]"

        # list the extremes of each kind of pin
        foreach kind {flop latch macro} label {flops latches macros} {
            if {![dict exists $rows extremes $clock $kind]} {
                continue
            }
            lassign [dict get $rows extremes $clock $kind] earliest earliest_pin earliest_edge latest latest_pin latest_edge
            lappend kind_table [format "%-13s %-6s %-9s %-8s %9.3f %9.3f  %s .. %s" $corner $mode $clock $label \
                $earliest $latest [pin_edge $earliest_pin $earliest_edge] [pin_edge $latest_pin $latest_edge]]
        }
    }
    if {[dict exists $rows slews]} {
        foreach row [dict get $rows slews] {
            lassign $row clock limit worst over pin
            incr slew_judged
            if {$pin eq "none"} {
                lappend failures "$name $clock: the clock-path slew limit reaches no pin"
                continue
            }
            if {$over > 0} {
                lappend failures [format "%s %s: clock-path slew %.3f ns over %.3f ns at %d pins, worst %s" \
                    $name $clock $worst $limit $over $pin]
            }
            lappend slew_lines [format "%-13s %-6s %-9s limit %.3f ns, worst %.3f ns at %s, %d over" \
                $corner $mode $clock $limit $worst $pin $over]
        }
    }
}

# write the tables
set report [open $output/clock_tree.rpt w]
set lines {}
lappend lines "Clock tree at [file tail $database], parasitics from [expr {$spef_dir eq "" ? "the estimate" : $spef_dir}]"
lappend lines [format "Limits: insertion %.3f ns, skew %.3f ns, for each clock at each corner and mode" $insertion_limit $skew_limit]
lappend lines "Pins: every register clock pin (flops, scan flops, lockup latches) and every clocked macro clock pin; $left_out_note"
lappend lines "Latency: at every edge at which a pin launches or captures data, midway between early and late arrival (derates cancel), from the clock's edge at its port"
lappend lines "Skew: latest less earliest latency over one clock's pins and edges"
lappend lines ""
lappend lines [format "%-13s %-6s %-9s %6s %7s %6s %9s %9s %7s" corner mode clock flops latches macros earliest latest skew]
lappend lines {*}$table
lappend lines ""
lappend lines "Extremes by kind of pin:"
lappend lines [format "%-13s %-6s %-9s %-8s %9s %9s  %s" corner mode clock kind earliest latest "earliest pin .. latest pin"]
lappend lines {*}$kind_table
lappend lines ""
if {$slew_judged} {
    lappend lines "Clock-path slew, against the SDC's set_max_transition -clock_path:"
    lappend lines {*}$slew_lines
} else {
    lappend lines "Clock-path slew: nothing to judge, because the SDC sets no set_max_transition -clock_path in any mode; sign-off judges clock-pin slew itself."
}
foreach line $lines {
    puts $report $line
    puts "$check: $line"
}
close $report
puts "$check: report in $output/clock_tree.rpt"

# give the verdict
set partial [expr {[lsort $corners] ne [lsort $all_corners] || [lsort $modes] ne [lsort $all_modes]}]
if {[llength $failures]} {
    foreach failure $failures {
        puts "$check: $failure"
    }
    puts "$check: FAIL [llength $failures] problems, first: [lindex $failures 0]"
    exit 1
}
set summary [format "insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f) over %d corners x %d modes x %d clocks" \
    $worst_insertion $insertion_limit $worst_skew $skew_limit [llength $corners] [llength $modes] [llength $clock_names]]
if {!$slew_judged} {
    append summary ", clock-path slew not judged (the SDC sets no limit)"
}
if {$partial} {
    puts "$check: FAIL partial run, only corners $corners and modes $modes: $summary"
    exit 1
}
puts "$check: PASS $summary"
