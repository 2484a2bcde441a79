# Setup margin of each stage against the final

source [file join [file dirname [info script]] corner_session.tcl]
set check stage_margins
set script [file normalize [info script]]
set corner ss_100C_1v60

# Time one stage at the slow corner in functional mode. The driver below
# starts this part with STAGE_SESSION set.
if {[info exists ::env(STAGE_SESSION)]} {
    corner_session $check $corner $::env(STAGE_DB) func $::env(STAGE_PARASITICS) $::env(STAGE_TREE)
    set result [open $::env(STAGE_RESULT) w]
    puts $result "parasitics $::session_parasitics"
    puts $result [format "wns %.6f" [sta::worst_slack -max]]
    puts $result [format "tns %.6f" [sta::total_negative_slack -max]]
    puts $result "end"
    close $result
    exit 0
}

# read the inputs and the stages' own setup margins
source [file join [file dirname $script] .. flow margins.tcl]
set stage_margin [dict create placement $setup_margin_placement clock_tree $setup_margin_clock_tree \
    global_route $setup_margin_global_route final 0.0]
set margin [session_env $check STAGE_MARGIN 0.5]
set spef [file normalize [session_env $check STAGE_SPEF build/signoff/bukhara_tre/parasitics/$corner.spef]]
set stages [list \
    [list placement [session_env $check STAGE_PLACE_DB build/flow/3_place.odb] placement 0] \
    [list clock_tree [session_env $check STAGE_CTS_DB build/flow/4_cts_repair.odb] placement 1] \
    [list global_route [session_env $check STAGE_GRT_DB build/flow/5_global_route.odb] global_routing 1] \
    [list final [session_env $check STAGE_FINAL_DB build/flow/final.odb] $spef 1]]
set csv [file normalize [session_env $check STAGE_CSV runs/stage_margins.csv]]
set output [file normalize [session_env $check STAGE_OUT build/checks/stage_margins]]
file mkdir $output [file dirname $csv]

# Time every stage, the placement with ideal clocks as the flow had them,
# the later stages with the tree's propagated clocks.
set sessions {}
foreach stage $stages {
    lassign $stage name database parasitics tree
    set database [file normalize $database]
    foreach input [list $database $parasitics] {
        if {$input ni {placement global_routing} && ![file isfile $input]} {
            session_fail $check "missing input $input"
        }
    }
    puts "$check: $name from $database, parasitics [file tail $parasitics]"
    lappend sessions [dict create name $name log $output/$name.log env [dict create STAGE_SESSION $name \
        STAGE_DB $database STAGE_PARASITICS $parasitics STAGE_TREE $tree STAGE_RESULT $output/$name.txt]]
    file delete $output/$name.txt
}
set status [run_sessions $check $script $sessions [session_env $check CHECK_JOBS 2] [session_env $check CHECK_TIMEOUT 3600]]

# Read each stage's result. Every line must parse.
set figures {}
foreach session $sessions {
    set name [dict get $session name]
    set file [dict get $session env STAGE_RESULT]
    if {[dict get $status $name] != 0 || ![file isfile $file]} {
        session_fail $check "the $name session failed (exit [dict get $status $name]), see $output/$name.log"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines end] ne "end"} {
        session_fail $check "the $name result $file is incomplete"
    }
    set values {}
    foreach line [lrange $lines 0 end-1] {
        if {[regexp {^(wns|tns) (\S+)$} $line -> key value] && [string is double -strict $value]} {
            dict set values $key $value
        } elseif {[regexp {^parasitics (.+)$} $line -> value]} {
            dict set values parasitics $value
        } else {
            session_fail $check "unparsed line in $file: $line"
        }
    }
    if {[dict size $values] != 3} {
        session_fail $check "the $name result $file lacks a WNS, TNS or parasitics line"
    }
    dict set figures $name $values
}

# Judge each stage: never more optimistic than the final, and at most the
# margin more pessimistic.
set final [dict get $figures final wns]
set failures {}
set rows {}
foreach stage [lrange $stages 0 end-1] {
    set name [lindex $stage 0]
    set timed [dict get $figures $name wns]
    set applied [dict get $stage_margin $name]
    set wns [expr {$timed - $applied}]
    set difference [expr {$wns - $final}]
    set verdict pass
    if {$difference > 0.0005} {
        set verdict FAIL
        lappend failures [format "%s WNS %.3f ns (margin %.3f applied) is %.3f ns more optimistic than the final" $name $wns $applied $difference]
    } elseif {$difference < -$margin - 0.0005} {
        set verdict FAIL
        lappend failures [format "%s WNS %.3f ns (margin %.3f applied) is %.3f ns more pessimistic than the final, limit %.3f" \
            $name $wns $applied [expr {-$difference}] $margin]
    }
    lappend rows [list $name [dict get $figures $name parasitics] $timed $applied $wns [dict get $figures $name tns] $final $difference $verdict]
}

# write the table
set channel [open $csv w]
puts $channel "stage,parasitics,timed_wns_ns,stage_margin_ns,wns_ns,tns_ns,final_wns_ns,difference_ns,verdict"
foreach row $rows {
    lassign $row name parasitics timed applied wns tns final_wns difference verdict
    puts $channel [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%s" $name [file tail $parasitics] $timed $applied $wns $tns $final_wns $difference $verdict]
}
puts $channel [format "final,%s,%.3f,0.000,%.3f,%.3f,%.3f,0.000,reference" [file tail [dict get $figures final parasitics]] \
    $final $final [dict get $figures final tns] $final]
close $channel
puts [format "%s: %-13s %-22s %9s %9s %9s %11s %11s  %s" $check stage parasitics "timed ns" "margin" "WNS ns" "TNS ns" "- final ns" verdict]
foreach row $rows {
    lassign $row name parasitics timed applied wns tns final_wns difference verdict
    puts [format "%s: %-13s %-22s %9.3f %9.3f %9.3f %11.3f %11.3f  %s" $check $name [file tail $parasitics] $timed $applied $wns $tns $difference $verdict]
}
puts [format "%s: %-13s %-22s %9.3f %9s %9.3f %11.3f %11s  %s" $check final [file tail [dict get $figures final parasitics]] $final "" $final \
    [dict get $figures final tns] "" reference]
puts [format "%s: each stage's WNS, its margin applied, must lie between the final WNS and %.3f ns below it; table in %s" $check $margin $csv]

# give the verdict
if {[llength $failures]} {
    puts "$check: FAIL [join $failures {; }]"
    exit 1
}
puts [format "%s: PASS final WNS %.3f ns, every stage with its margin within 0 to %.3f ns below it" $check $final $margin]
