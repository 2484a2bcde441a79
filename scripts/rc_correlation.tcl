# Global-route against extracted slack

source [file join [file dirname [info script]] corner_session.tcl]
set check rc_correlation
set script [file normalize [info script]]
set corner ss_100C_1v60

# Write the setup slack of every constrained endpoint at the slow corner in
# functional mode. The driver below starts this part with RC_SESSION set.
if {[info exists ::env(RC_SESSION)]} {
    corner_session $check $corner $::env(RC_DB) func $::env(RC_PARASITICS) 1
    set result [open $::env(RC_RESULT) w]
    puts $result "parasitics $::session_parasitics"
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    foreach path_end $ends {
        puts $result [format "endpoint %s %.6f" [list [get_full_name [$path_end pin]]] [sta::time_sta_ui [$path_end slack]]]
    }
    puts $result [format "wns %.6f" [sta::worst_slack -max]]
    puts $result "end"
    close $result
    exit 0
}

# read the inputs and limits
set grt_db [file normalize [session_env $check RC_GRT_DB build/flow/5_global_route.odb]]
set final_db [file normalize [session_env $check RC_FINAL_DB build/flow/final.odb]]
set spef [file normalize [session_env $check RC_SPEF build/signoff/bukhara_tre/parasitics/$corner.spef]]
foreach input [list $grt_db $final_db $spef] {
    if {![file isfile $input]} {
        session_fail $check "missing input $input"
    }
}
set count [session_env $check RC_ENDPOINTS 500]
set max_limit [session_env $check RC_MAX_ERROR 0.3]
set mean_limit [session_env $check RC_MEAN_ERROR 0.1]
set missing_limit [session_env $check RC_MISSING_PERCENT 3]
set csv [file normalize [session_env $check RC_CSV runs/rc_correlation.csv]]
set output [file normalize [session_env $check RC_OUT build/checks/rc_correlation]]
file mkdir $output [file dirname $csv]
puts "$check: global route $grt_db"
puts "$check: extracted $final_db with $spef"

# time both databases
set sessions [list \
    [dict create name global_route log $output/global_route.log env [dict create RC_SESSION global_route \
        RC_DB $grt_db RC_PARASITICS global_routing RC_RESULT $output/global_route.txt]] \
    [dict create name extracted log $output/extracted.log env [dict create RC_SESSION extracted \
        RC_DB $final_db RC_PARASITICS $spef RC_RESULT $output/extracted.txt]]]
foreach session $sessions {
    file delete [dict get $session env RC_RESULT]
}
set status [run_sessions $check $script $sessions [session_env $check CHECK_JOBS 2] [session_env $check CHECK_TIMEOUT 3600]]

# Read one session's endpoints in slack order. Every line must parse.
proc read_endpoints {check name file code} {
    if {$code != 0 || ![file isfile $file]} {
        session_fail $check "the $name session failed (exit $code), see [file rootname $file].log"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines end] ne "end"} {
        session_fail $check "the $name result $file is incomplete"
    }
    set slacks {}
    set order {}
    set parasitics ""
    set wns ""
    foreach line [lrange $lines 0 end-1] {
        if {[regexp {^endpoint (.+) (\S+)$} $line -> endpoint slack] && [string is double -strict $slack]} {
            set endpoint [lindex $endpoint 0]
            dict set slacks $endpoint $slack
            lappend order $endpoint
        } elseif {[regexp {^wns (\S+)$} $line -> wns]} {
        } elseif {[regexp {^parasitics (.+)$} $line -> parasitics]} {
        } else {
            session_fail $check "unparsed line in $file: $line"
        }
    }
    if {![llength $order] || $wns eq "" || $parasitics eq ""} {
        session_fail $check "the $name result $file has no endpoints, WNS or parasitics line"
    }
    set worst [dict get $slacks [lindex $order 0]]
    if {abs($worst - $wns) > 0.001} {
        session_fail $check [format "the %s worst endpoint slack %.3f ns is not the WNS %.3f ns" $name $worst $wns]
    }
    puts [format "%s: %-12s %6d endpoints, WNS %.3f ns, parasitics %s" $check $name [llength $order] $wns $parasitics]
    return [list $slacks $order]
}
lassign [read_endpoints $check global_route $output/global_route.txt [dict get $status global_route]] grt_slacks grt_order
lassign [read_endpoints $check extracted $output/extracted.txt [dict get $status extracted]] final_slacks final_order

# Take the worst endpoints by extracted slack, and count those of either
# list that the other database does not time.
set chosen [lrange $final_order 0 [expr {$count - 1}]]
if {[llength $chosen] < $count} {
    session_fail $check "the extracted database has only [llength $chosen] constrained endpoints, $count wanted"
}
set missing_grt {}
foreach endpoint $chosen {
    if {![dict exists $grt_slacks $endpoint]} {
        lappend missing_grt $endpoint
    }
}
set missing_final {}
foreach endpoint [lrange $grt_order 0 [expr {$count - 1}]] {
    if {![dict exists $final_slacks $endpoint]} {
        lappend missing_final $endpoint
    }
}

# Quote a CSV field where it needs it.
proc csv_field {text} {
    if {[regexp {[",]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

# write the table and the errors
set channel [open $csv w]
puts $channel "endpoint,global_route_slack_ns,extracted_slack_ns,difference_ns"
set total 0.0
set compared 0
set worst_error 0.0
set worst_endpoint none
set over 0
foreach endpoint $chosen {
    set extracted [dict get $final_slacks $endpoint]
    if {![dict exists $grt_slacks $endpoint]} {
        puts $channel [format "%s,missing,%.3f," [csv_field $endpoint] $extracted]
        continue
    }
    set routed [dict get $grt_slacks $endpoint]
    set difference [expr {$routed - $extracted}]
    puts $channel [format "%s,%.3f,%.3f,%.3f" [csv_field $endpoint] $routed $extracted $difference]
    set total [expr {$total + abs($difference)}]
    incr compared
    if {abs($difference) > $max_limit} {
        incr over
    }
    if {abs($difference) > $worst_error} {
        set worst_error [expr {abs($difference)}]
        set worst_endpoint $endpoint
    }
}
close $channel
set mean_error [expr {$compared ? $total / $compared : 0.0}]
set missing [expr {[llength $missing_grt] + [llength $missing_final]}]
set missing_percent [expr {100.0 * $missing / $count}]

# write the summary
set lines {}
lappend lines [format "Endpoints: the %d worst by extracted setup slack at %s in func mode" $count $corner]
lappend lines [format "Compared: %d; missing from the global-route timing: %d; of the %d worst by global-route slack, missing from the extracted timing: %d (%.1f%% in all, limit %.1f%%)" \
    $compared [llength $missing_grt] $count [llength $missing_final] $missing_percent $missing_limit]
lappend lines [format "Largest error: %.3f ns at %s (limit %.3f ns), %d endpoints over" $worst_error $worst_endpoint $max_limit $over]
lappend lines [format "Mean absolute error: %.3f ns (limit %.3f ns)" $mean_error $mean_limit]
foreach endpoint [lrange [concat $missing_grt $missing_final] 0 9] {
    lappend lines "Missing: $endpoint"
}
set summary [open [file rootname $csv].txt w]
foreach line $lines {
    puts $summary $line
    puts "$check: $line"
}
close $summary
puts "$check: table in $csv, summary in [file rootname $csv].txt"

# give the verdict
set failures {}
if {$over > 0} {
    lappend failures [format "%d endpoints differ by more than %.3f ns, worst %.3f ns" $over $max_limit $worst_error]
}
if {$mean_error >= $mean_limit} {
    lappend failures [format "mean error %.3f ns is not under %.3f ns" $mean_error $mean_limit]
}
if {$missing_percent > $missing_limit} {
    lappend failures [format "%d endpoints missing (%.1f%%, limit %.1f%%)" $missing $missing_percent $missing_limit]
}
if {!$compared} {
    lappend failures "no endpoint could be compared"
}
set figures [format "largest error %.3f ns, mean %.3f ns over %d endpoints, %d missing" $worst_error $mean_error $compared $missing]
if {[llength $failures]} {
    puts "$check: FAIL [join $failures {; }] ($figures)"
    exit 1
}
puts "$check: PASS $figures"
