# Scan control settle time

source [file join [file dirname [info script]] corner_session.tcl]
set check scan_settle
set corner ss_100C_1v60

# Write the report under a second name until the verdict, so that a failed
# run leaves no report for the integration notes to read.
set output [file normalize [session_env $check SETTLE_OUT build/checks/scan_settle.rpt]]
file mkdir [file dirname $output]
file delete $output

# load the slow corner with its extracted parasitics
set database [session_env $check SETTLE_DB]
set spef [session_env $check SETTLE_SPEF]
corner_session $check $corner $database shift $spef 1

# Free both controls, and hold both resets released. The resets' own
# arrivals would otherwise reach the reset pins behind the test_mode muxes.
set controls {scan_en test_mode}
foreach port $controls {
    unset_case_analysis [get_ports $port]
}
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# classify the sequential instances
set kinds {}
foreach instance [all_registers -cells -edge_triggered] {
    dict set kinds [get_full_name $instance] flop
}
foreach instance [all_registers -cells -level_sensitive] {
    dict set kinds [get_full_name $instance] latch
}

# Name the kind of instance that ends a trace, or "" to trace through it.
proc end_kind {instance} {
    global kinds
    set name [get_full_name $instance]
    if {[dict exists $kinds $name]} {
        return [dict get $kinds $name]
    }
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match *sdlclkp* [$master getName]]} {
        return clock_gate
    }
    return ""
}

# Read the later of a pin's rise and fall arrivals.
proc late_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Give a path's arrival at its end and at its start port, from the
# timing report. A port pin has no arrival property of its own.
proc path_times {port pin} {
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -to $pin -unconstrained -path_delay max -digits 4
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*\S+\s+(\S+) [v^] \S+ \(in\)$} $text -> start]
            || ![regexp -line {^\s*(\S+)\s+data arrival time$} $text -> end]} {
        return {}
    }
    return [list $start $end $text]
}

# Give the input pins on a net.
proc net_loads {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Time the whole design once. Until then a pin's arrival alone can read as
# none.
sta::worst_slack_cmd max

# trace each control through the logic to the pins that end it
set block [ord::get_db_block]
set report [open $output.part w]
puts $report "Scan control settle at $corner, [file tail $database] with [file tail $spef]"
puts $report "Latest arrival after the change at the port pin (buf_2 driver, 5% late derate), rise or fall"
puts $report ""
puts $report [format "%-10s %-11s %6s %9s  %s" port kind pins settle "latest pin"]
set failures {}
set paths {}
set latest {}
foreach port $controls {

    # walk the fanout, through combinational cells only
    set ends {}
    set seen {}
    set loads [net_loads [get_nets [[[$block findBTerm $port] getNet] getName]]]
    while {[llength $loads]} {
        set next {}
        foreach load $loads {
            set instance [get_cells -of_objects $load]
            set kind [end_kind $instance]
            if {$kind ne ""} {
                dict lappend ends $kind $load
                continue
            }
            set name [get_full_name $instance]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            foreach driver [get_pins -of_objects $instance -filter "direction == output"] {
                lappend next {*}[net_loads [get_nets -of_objects $driver]]
            }
        }
        set loads $next
    }
    puts "$check: $port passes [dict size $seen] combinational cells"
    if {![dict exists $ends flop]} {
        lappend failures "$port reaches no flip-flop"
    }

    # keep the latest arrival of each kind of end
    dict for {kind pins} $ends {
        set worst -1e30
        set worst_pin ""
        set missing 0
        foreach pin $pins {
            set arrival [late_arrival $pin]
            if {$arrival < -1e9 || $arrival > 1e9} {
                incr missing
                continue
            }
            if {$arrival > $worst} {
                set worst $arrival
                set worst_pin $pin
            }
        }
        if {$missing} {
            lappend failures "$port: $missing $kind pins have no arrival"
        }
        if {$worst_pin eq ""} {
            continue
        }
        dict set latest $port $kind [list [llength $pins] $worst_pin]
    }
}

# Time the path from each control to its latest pins. A filtered report
# clears other arrivals, so this comes after every arrival is read.
foreach port $controls {
    if {![dict exists $latest $port]} {
        continue
    }
    dict for {kind found} [dict get $latest $port] {
        lassign $found count pin
        set times [path_times $port $pin]
        if {![llength $times]} {
            lappend failures "$port: the path to [get_full_name $pin] could not be read"
            continue
        }
        lassign $times start end text
        set line [format "%-10s %-11s %6d %9.3f  %s" $port $kind $count [expr {$end - $start}] [get_full_name $pin]]
        puts $report $line
        puts "$check: $line"
        lappend paths $text
    }
}

# show the path to each latest pin
puts $report ""
puts $report [join $paths "\n"]
close $report

# give the verdict
if {[llength $failures]} {
    puts "$check: FAIL [lindex $failures 0]"
    puts "$check: partial report in $output.part"
    exit 1
}
file rename -force $output.part $output
puts "$check: report in $output"
puts "$check: done"
