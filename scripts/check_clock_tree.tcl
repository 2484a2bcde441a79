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

    # collect register and SRAM clock pins by clock, leaving out the SRAMs'
    # read-only port, whose clock is tied off
    set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
    set macro_clocks [get_pins -quiet -of_objects $macros -filter "name == clk0"]
    set excluded 0
    set sinks {}
    foreach clock {clk ring_clk} {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_name $pin] eq "clk1"} {
                incr excluded
                continue
            }
            lappend pins $pin
        }
        foreach pin $macro_clocks {
            set names [lmap object [get_property $pin clocks] {get_name $object}]
            if {[lsearch -exact $names $clock] >= 0 && [lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
        }
        dict set sinks $clock $pins
    }
    puts $result "excluded clk1 $excluded"

    # count the SRAM clock pins that some clock reaches
    set timed 0
    foreach pin $macro_clocks {
        if {[llength [get_property $pin clocks]]} {
            incr timed
        }
    }
    puts $result "macros [llength $macros] clk0 [llength $macro_clocks] timed $timed"

    # Write the constraints as read, for the clock waveforms and any
    # clock-path slew limit, wherever the SDC set them.
    set written [file rootname $::env(CLOCK_RESULT)].sdc
    write_sdc $written
    set channel [open $written]
    set constraints [read $channel]
    close $channel

    # Take each pin's latest arrival at its rising edge, less the time of
    # the clock edge that launches it (rise at 0 and fall at half the
    # period unless the SDC gives a waveform).
    set unclocked 0
    dict for {clock pins} $sinks {
        set period [get_property [get_clocks $clock] period]
        set fall_edge [expr {$period / 2.0}]
        if {[regexp "create_clock -name $clock -period \\S+ -waveform \\{(\\S+) (\\S+)\\}" $constraints -> rise_edge fall_edge]} {
            if {$rise_edge != 0.0} {
                session_fail $check "$clock rises at $rise_edge ns, not at 0"
            }
        }
        set latest -1e30
        set earliest 1e30
        set latest_pin none
        set earliest_pin none
        set registers 0
        foreach pin $pins {
            set rise [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {$rise < -1e9 || $rise > 1e9} {
                incr unclocked
                continue
            }
            set insertion [expr {$rise <= $fall ? $rise : $rise - $fall_edge}]
            if {$insertion > $latest} {
                set latest $insertion
                set latest_pin [get_full_name $pin]
            }
            if {$insertion < $earliest} {
                set earliest $insertion
                set earliest_pin [get_full_name $pin]
            }
            if {[get_name $pin] ne "clk0"} {
                incr registers
            }
        }
        puts $result [format "clock %s pins %d registers %d macros %d latest %.6f earliest %.6f latest_pin %s earliest_pin %s" \
            $clock [llength $pins] $registers [expr {[llength $pins] - $registers}] $latest $earliest \
            [list $latest_pin] [list $earliest_pin]]
    }
    puts $result "unclocked $unclocked"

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
proc read_result {check file} {
    set rows {}
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines end] ne "end"} {
        return [list error "the result $file is incomplete"]
    }
    foreach line [lrange $lines 0 end-1] {
        if {[regexp {^clock (\S+) pins (\d+) registers (\d+) macros (\d+) latest (\S+) earliest (\S+) latest_pin (.+) earliest_pin (.+)$} \
                $line -> clock pins registers macros latest earliest latest_pin earliest_pin]} {
            dict lappend rows clocks [list $clock $pins $registers $macros $latest $earliest \
                [lindex $latest_pin 0] [lindex $earliest_pin 0]]
        } elseif {[regexp {^slew clock (\S+) limit (\S+) worst (\S+) over (\d+) pin (.+)$} $line -> clock limit worst over pin]} {
            dict lappend rows slews [list $clock $limit $worst $over [lindex $pin 0]]
        } elseif {[regexp {^slew clock (\S+) reached none$} $line -> clock]} {
            dict lappend rows slews [list $clock 0 0 0 none]
        } elseif {$line eq "slew none"} {
            dict set rows slew_limits none
        } elseif {[regexp {^excluded clk1 (\d+)$} $line -> count]} {
            dict set rows excluded $count
        } elseif {[regexp {^macros (\d+) clk0 (\d+) timed (\d+)$} $line -> macros clk0 timed]} {
            dict set rows macros [list $macros $clk0 $timed]
        } elseif {[regexp {^unclocked (\d+)$} $line -> count]} {
            dict set rows unclocked $count
        } elseif {[regexp {^parasitics (.+)$} $line -> kind]} {
            dict set rows parasitics $kind
        } else {
            return [list error "unparsed line in $file: $line"]
        }
    }
    foreach key {clocks excluded macros unclocked parasitics} {
        if {![dict exists $rows $key]} {
            return [list error "the result $file has no $key line"]
        }
    }
    return [list ok $rows]
}

# judge each corner, mode and clock
set failures {}
set table {}
set slew_lines {}
set slew_judged 0
set worst_insertion -1e30
set worst_skew -1e30
set excluded_note ""
foreach session $sessions {
    set name [dict get $session name]
    lassign [split $name .] corner mode
    set file [dict get $session env CLOCK_RESULT]
    if {[dict get $status $name] != 0 || ![file isfile $file]} {
        lappend failures "$name session failed (exit [dict get $status $name], see $output/$name.log)"
        continue
    }
    lassign [read_result $check $file] kind rows
    if {$kind ne "ok"} {
        lappend failures $rows
        continue
    }
    lassign [dict get $rows macros] macros clk0 timed
    if {$macros == 0 || $timed != $macros || $clk0 != $macros} {
        lappend failures "$name: $timed of $macros SRAM clk0 pins are clocked"
    }
    if {[dict get $rows unclocked] > 0} {
        lappend failures "$name: [dict get $rows unclocked] clock pins have no arrival"
    }
    set excluded_note "[dict get $rows excluded] SRAM clk1 pins left out"
    foreach row [dict get $rows clocks] {
        lassign $row clock pins registers macro_pins latest earliest latest_pin earliest_pin
        if {$pins == 0} {
            lappend failures "$name $clock: no clock pins"
            continue
        }
        set skew [expr {$latest - $earliest}]
        set verdict pass
        if {$latest <= 0.0} {
            set verdict FAIL
            lappend failures "$name $clock: no insertion delay, the clock is not propagated"
        }
        if {$latest > $insertion_limit} {
            set verdict FAIL
            lappend failures [format "%s %s: insertion %.3f ns over %.3f ns at %s" $name $clock $latest $insertion_limit $latest_pin]
        }
        if {$skew > $skew_limit} {
            set verdict FAIL
            lappend failures [format "%s %s: skew %.3f ns over %.3f ns" $name $clock $skew $skew_limit]
        }
        set worst_insertion [expr {max($worst_insertion, $latest)}]
        set worst_skew [expr {max($worst_skew, $skew)}]
        lappend table [format "%-13s %-6s %-9s %6d %6d %10.3f %10.3f %8.3f  %-5s %s" $corner $mode $clock $registers \
            $macro_pins $earliest $latest $skew $verdict $latest_pin]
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

# write the table
set report [open $output/clock_tree.rpt w]
set lines {}
lappend lines "Clock tree at [file tail $database], parasitics from [expr {$spef_dir eq "" ? "the estimate" : $spef_dir}]"
lappend lines [format "Limits: insertion %.3f ns, skew %.3f ns; insertion is the latest arrival at a pin, skew the spread of those over one clock" \
    $insertion_limit $skew_limit]
lappend lines "Pins: every register clock pin and every SRAM clk0; $excluded_note, since the read-only port is tied off"
lappend lines ""
lappend lines [format "%-13s %-6s %-9s %6s %6s %10s %10s %8s  %-5s %s" corner mode clock flops srams earliest latest skew "" "latest pin"]
lappend lines {*}$table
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
set summary [format "insertion %.3f ns (limit %.3f), skew %.3f ns (limit %.3f) over %d corners x %d modes x 2 clocks" \
    $worst_insertion $insertion_limit $worst_skew $skew_limit [llength $corners] [llength $modes]]
if {!$slew_judged} {
    append summary ", clock-path slew not judged (the SDC sets no limit)"
}
if {$partial} {
    puts "$check: FAIL partial run, only corners $corners and modes $modes: $summary"
    exit 1
}
puts "$check: PASS $summary"
