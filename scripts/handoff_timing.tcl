# Extracted timing report of the block

source [file join [file dirname [info script]] corner_session.tcl]
set check handoff_timing
set corner [session_env $check HANDOFF_CORNER]
set mode [session_env $check HANDOFF_MODE]
set database [session_env $check HANDOFF_DB]
set spef [session_env $check HANDOFF_SPEF]
set finished [file normalize [session_env $check HANDOFF_REPORT]]
set report $finished.part
file mkdir [file dirname $report]

# load the corner and mode as sign-off times them
corner_session $check $corner $database $mode $spef 1
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns -capacitance pF

# Format a time, or a dash where no path is timed.
proc time_text {value} {
    if {$value eq "" || abs($value) > 1e6} {
        return "-"
    }
    return [format %.3f $value]
}

# open the report
puts "$check: writing $report"
set channel [open $report w]
puts $channel "Extracted timing of bukhara_tre, $mode mode, $corner"
puts $channel ""
puts $channel "Database: [file normalize $database]"
puts $channel "Parasitics: [file normalize $spef]"
puts $channel "Constraints: [session_env $check SDC_FILE constraints/bukhara_tre.sdc], mode $mode"
puts $channel "Libraries: [join [lmap library [corner_libraries $check $corner] {file tail $library}] {, }]"
puts $channel ""

# summarize setup and hold
puts $channel "Summary"
puts $channel ""
puts $channel [format "%-6s %10s %10s %12s" Check "WNS (ns)" "TNS (ns)" "Violations"]
foreach {name side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    puts $channel [format "%-6s %10s %10.3f %12d" $name [time_text $worst] $total $count]
    puts "$check: $name WNS [time_text $worst] ns, TNS [format %.3f $total] ns, $count violations"
}
puts $channel ""
close $channel

# list the worst endpoints of each path group, then the worst path of each
foreach {name side} {Setup max Hold min} {
    set channel [open $report a]
    puts $channel "$name, worst endpoints of each path group"
    close $channel
    report_checks -path_delay $side -group_path_count 5 -format end -digits 3 >> $report
    set channel [open $report a]
    puts $channel "$name, worst path of each path group"
    close $channel
    report_checks -path_delay $side -group_path_count 1 -format full -fields {slew cap fanout} -digits 3 >> $report
}

# Find a port's latest or earliest arrival over its paths and edges, and
# the clocks that launch them, which the path tags name.
proc port_arrival {port side} {
    set found {}
    set clocks {}
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                lappend found [sta::time_sta_ui [$path arrival]]
                lappend clocks [lindex [$path tag] 3]
            }
            $paths finish
        }
    }
    if {![llength $found]} {
        return [list {} {}]
    }
    return [list [tcl::mathfunc::$side {*}$found] [lsort -unique $clocks]]
}

# Sum up the ports by bus and clock: arrival from the clock's edge at its
# source, late and early, and the slack against the port's budget. Leave
# out the clock ports and the ports that the mode holds constant.
set rows {}
set left_out {}
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend left_out [get_full_name $port]
        continue
    }
    lassign [port_arrival $port max] late clocks
    set early [lindex [port_arrival $port min] 0]
    regsub {\[\d+\]$} [get_full_name $port] {} bus
    set group [list $bus [join $clocks /]]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![dict exists $rows $group]} {
        dict set rows $group [list $direction 0 {} {} 1e30 1e30]
    }
    lassign [dict get $rows $group] - bits worst_late worst_early worst_setup worst_hold
    if {$late ne ""} {
        set worst_late [expr {$worst_late eq "" ? $late : max($worst_late, $late)}]
    }
    if {$early ne ""} {
        set worst_early [expr {$worst_early eq "" ? $early : min($worst_early, $early)}]
    }
    dict set rows $group [list $direction [incr bits] $worst_late $worst_early \
        [expr {min($worst_setup, $setup)}] [expr {min($worst_hold, $hold)}]]
}
set channel [open $report a]
puts $channel "Ports: arrival after the clock edge at its clock port, and slack against the budget"
puts $channel ""
puts $channel [format "%-16s %-9s %-6s %4s %10s %10s %10s %10s" Port Clock Dir Bits "Late (ns)" "Early (ns)" "Setup (ns)" "Hold (ns)"]
foreach group [lsort [dict keys $rows]] {
    lassign $group bus clocks
    lassign [dict get $rows $group] direction bits late early setup hold
    puts $channel [format "%-16s %-9s %-6s %4d %10s %10s %10s %10s" $bus $clocks $direction $bits \
        [time_text $late] [time_text $early] [time_text $setup] [time_text $hold]]
}
puts $channel ""
puts $channel "Clock ports and ports held constant in this mode: [join $left_out {, }]"
close $channel
file rename -force $report $finished
puts "$check: [dict size $rows] port groups"
puts "$check: wrote $finished"
