# Worst setup paths at ss

source [file join [file dirname [info script]] corner_session.tcl]
set check worst_paths
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "ss_100C_1v60"}]
set database [session_env $check PATHS_DB build/flow/6_route.odb]
set spef [session_env $check PATHS_SPEF build/signoff_route/parasitics/$corner.spef]
set output [session_env $check PATHS_OUT build/checks/worst_paths]
set count [session_env $check PATHS_COUNT 20]
set period 11.764

# load the routed design on sign-off's extraction
set_thread_count [session_env $check PATHS_THREADS 2]
corner_session $check $corner $database func $spef [session_env $check PATHS_TREE 1]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# At the fast corner, read the hold slack around the slow corner's paths
# and stop: it bounds the useful skew at each end of a path.
if {$corner ne "ss_100C_1v60"} {
    set channel [open $output/worst_paths.csv]
    gets $channel
    set holds [open $output/hold_margins_$corner.txt w]
    puts "$check: worst hold slack [format %.3f [sta::worst_slack -min]] ns"
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] rank slack group startpoint endpoint
        set into ""
        set data_pins [get_pins -quiet -of_objects [get_cells $endpoint] -filter "direction==input"]
        set paths [find_timing_paths -path_delay min -to $data_pins -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
            set into [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
        set from ""
        set start [get_cells -quiet $startpoint]
        if {$start ne ""} {
            set outputs [get_pins -quiet -of_objects $start -filter "direction==output"]
            set paths [find_timing_paths -path_delay min -from $outputs -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                set from [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
            }
        }
        puts $holds "$rank hold_into_endpoint $into hold_from_startpoint $from"
    }
    close $holds
    close $channel
    puts "$check: wrote hold_margins_$corner.txt"
    exit 0
}
puts "$check: worst setup slack [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"

# report the worst paths with every pin
set report_file $output/worst_paths.rpt
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 4 > $report_file
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 3 > $output/worst_endpoints.rpt
puts "$check: wrote $report_file"

# Return the top unit of an instance name, the part before the first '/'.
proc unit_of {name} {
    set parts [split $name /]
    if {[llength $parts] < 2} {
        return top
    }
    return [lindex $parts 0]
}

# Return the centre of a pin or port in um, from the database.
proc pin_place {name} {
    global block dbu
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set inst [$iterm getInst]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] isBlock]]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "$::check: no pin or port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        port port 0]
}

# Return the pin direction: input, output or port direction.
proc pin_direction {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return [get_property $pin direction]
    }
    return [get_property [get_ports $name] direction]
}

# split the report into path blocks
set channel [open $report_file]
set text [read $channel]
close $channel
set blocks {}
set current {}
foreach line [split $text "\n"] {
    if {[string match "Startpoint:*" $line]} {
        if {[llength $current]} {
            lappend blocks $current
        }
        set current {}
    }
    lappend current $line
}
if {[llength $current]} {
    lappend blocks $current
}
set paths {}
foreach lines $blocks {
    if {[string match "Startpoint:*" [lindex $lines 0]] && [llength $paths] < $count} {
        lappend paths $lines
    }
}
set blocks $paths
puts "$check: [llength $blocks] path blocks"

# Parse one report row into a dict: numbers, edge, name, kind.
proc parse_row {line} {
    set tokens [regexp -all -inline {\S+} $line]
    set edge_index -1
    for {set i 0} {$i < [llength $tokens]} {incr i} {
        if {[lindex $tokens $i] in {^ v}} {
            set edge_index $i
            break
        }
    }
    if {$edge_index < 0} {
        return {}
    }
    set numbers [lrange $tokens 0 [expr {$edge_index - 1}]]
    foreach number $numbers {
        if {![string is double -strict $number]} {
            return {}
        }
    }
    return [dict create numbers $numbers name [lindex $tokens [expr {$edge_index + 1}]] \
        kind [string trim [lindex $tokens [expr {$edge_index + 2}]] ()]]
}

# open the table of paths
set table [open $output/worst_paths.csv w]
puts $table "rank,slack,group,startpoint,endpoint,data_ns,cell_ns,wire_ns,stages,max_fanout,fanout_pin,launch_ns,capture_ns,skew_ns,crpr_ns,setup_ns,x0,y0,x1,y1,manhattan_um,longest_hop_um,longest_hop,units,macro"
set details [open $output/worst_paths_detail.txt w]
set clocks [open $output/worst_paths_clocks.txt w]
set endpoints {}

# measure each path
set rank 0
foreach lines $blocks {
    incr rank
    regexp {Startpoint: (\S+)} [lindex $lines 0] -> startpoint
    set endpoint ""
    set group ""
    foreach line $lines {
        regexp {^Endpoint: (\S+)} $line -> endpoint
        regexp {^Path Group: (\S+)} $line -> group
    }

    # walk the launch clock, data and capture sections
    set section launch
    set launch ""
    set capture ""
    set last_time ""
    set rows {}
    set slack ""
    set crpr 0.0
    set setup 0.0
    set uncertainty 0.0
    set launch_clock {}
    set capture_clock {}
    foreach line $lines {
        if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
            set section capture
            set last_time ""
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> crpr]} {
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> setup]} {
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+output external delay} $line -> setup]} {
            set capture $last_time
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> uncertainty]} {
            if {$capture eq ""} {
                set capture $last_time
            }
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+input external delay} $line]} {
            set launch $last_time
            set section data
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
            set last_time $time
            continue
        }
        set row [parse_row $line]
        if {![dict size $row]} {
            continue
        }
        set numbers [dict get $row numbers]
        set time [lindex $numbers end]
        set name [dict get $row name]
        if {$section eq "launch"} {
            # the launch register's clock pin ends the launch clock
            if {[dict get $row kind] ne "in" && [string range $name 0 [expr {[string last / $name] - 1}]] eq $startpoint} {
                set launch $time
                set section data
                continue
            }
            set last_time $time
            lappend launch_clock [list $name $time]
            continue
        }
        if {$section eq "data"} {
            lappend rows [dict merge $row [dict create time $time]]
            continue
        }
        set last_time $time
        lappend capture_clock [list $name [expr {$time - $period}]]
    }
    if {$launch eq "" || $capture eq "" || $slack eq "" || ![llength $rows]} {
        error "$check: path $rank to $endpoint could not be parsed (launch '$launch', capture '$capture', slack '$slack', [llength $rows] rows)"
    }
    lappend endpoints [dict get [lindex $rows end] name]
    set capture [expr {$capture - $period}]
    set skew [expr {$capture - $launch}]

    # Find the last clock pin that both clock paths share, the tap driver
    # and gate of each side, and split the skew into its nominal part and
    # the 5% derates of the unshared branches.
    set common ""
    set common_launch 0.0
    set common_capture 0.0
    foreach point $launch_clock {
        lassign $point name time
        set index [lsearch -index 0 $capture_clock $name]
        if {$index >= 0} {
            set common $name
            set common_launch $time
            set common_capture [lindex $capture_clock $index 1]
        }
    }
    set launch_branch [expr {$launch - $common_launch}]
    set capture_branch [expr {$capture - $common_capture}]
    set nominal_skew [expr {$capture_branch / 0.95 - $launch_branch / 1.05}]
    set derate_penalty [expr {$launch_branch - $launch_branch / 1.05 + $capture_branch / 0.95 - $capture_branch}]
    set launch_tap [lindex [lsearch -all -inline -glob [lmap point $launch_clock {lindex $point 0}] *clock_spine*/Y] end]
    set capture_tap [lindex [lsearch -all -inline -glob [lmap point $capture_clock {lindex $point 0}] *clock_spine*/Y] end]
    set launch_gate [lindex [lsearch -all -inline -glob [lmap point $launch_clock {lindex $point 0}] */GCLK] end]
    set capture_gate [lindex [lsearch -all -inline -glob [lmap point $capture_clock {lindex $point 0}] */GCLK] end]
    puts $clocks [format "%2d common %s (launch %.3f capture %.3f) branches %.3f / %.3f nominal skew %+.3f derates %.3f crpr %s | launch %s %s | capture %s %s" \
        $rank $common $common_launch $common_capture $launch_branch $capture_branch $nominal_skew $derate_penalty $crpr \
        [file dirname $launch_tap] [file dirname $launch_gate] [file dirname $capture_tap] [file dirname $capture_gate]]

    # sum cell and wire delays, stages and the largest fanout
    set cell 0.0
    set wire 0.0
    set stages 0
    set max_fanout 0
    set fanout_pin ""
    set previous ""
    set places {}
    foreach row $rows {
        set name [dict get $row name]
        set numbers [dict get $row numbers]
        set delay [lindex $numbers end-1]
        set direction [pin_direction $name]
        set is_port [expr {[get_pins -quiet $name] eq ""}]
        if {($is_port && $direction eq "input") || (!$is_port && $direction eq "output")} {
            set cell [expr {$cell + $delay}]
            incr stages
            if {[llength $numbers] >= 5} {
                set fanout [lindex $numbers 0]
                if {$fanout > $max_fanout} {
                    set max_fanout [expr {int($fanout)}]
                    set fanout_pin $name
                }
            }
        } else {
            set wire [expr {$wire + $delay}]
        }
        dict set places $name [pin_place $name]
    }

    # Fanout is on the net row in some report formats; count it from the
    # driver pins instead, which every format gives.
    foreach row $rows {
        set name [dict get $row name]
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin direction] eq "output"} {
            set loads [llength [driver_loads $pin]]
            if {$loads > $max_fanout} {
                set max_fanout $loads
                set fanout_pin $name
            }
        }
    }

    # sum the Manhattan length from each driver to the next load
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    set manhattan 0.0
    set longest 0.0
    set longest_hop ""
    set units {}
    set macro ""
    set previous ""
    foreach row $rows {
        set name [dict get $row name]
        lassign [dict get $places $name] x y inst master is_block
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
        if {$is_block} {
            set macro $inst
        }
        set unit [expr {$inst eq "port" ? "port" : [unit_of $inst]}]
        if {$unit ni $units} {
            lappend units $unit
        }
        if {$previous ne ""} {
            lassign [dict get $places $previous] px py
            set hop [expr {abs($x - $px) + abs($y - $py)}]
            set previous_direction [pin_direction $previous]
            set previous_port [expr {[get_pins -quiet $previous] eq ""}]
            if {(!$previous_port && $previous_direction eq "output") || ($previous_port && $previous_direction eq "input")} {
                set manhattan [expr {$manhattan + $hop}]
                if {$hop > $longest} {
                    set longest $hop
                    set longest_hop "$previous -> $name"
                }
            }
        }
        set previous $name
    }

    # write the row and the pin list
    set data [expr {[dict get [lindex $rows end] time] - $launch}]
    puts $table [join [list $rank $slack $group $startpoint $endpoint [format %.4f $data] [format %.4f $cell] [format %.4f $wire] \
        $stages $max_fanout $fanout_pin [format %.4f $launch] [format %.4f $capture] [format %.4f $skew] $crpr $setup \
        [format %.1f $x0] [format %.1f $y0] [format %.1f $x1] [format %.1f $y1] [format %.1f $manhattan] \
        [format %.1f $longest] "\"$longest_hop\"" [join $units " "] $macro] ,]
    puts $details "path $rank slack $slack $startpoint -> $endpoint"
    foreach row $rows {
        set name [dict get $row name]
        lassign [dict get $places $name] x y inst master
        puts $details [format "  %-60s %-34s %8.1f %8.1f  %s" $name $master $x $y [dict get $row numbers]]
    }
    puts "$check: path $rank slack $slack, cell [format %.3f $cell] ns, wire [format %.3f $wire] ns, $stages stages, skew [format %.3f $skew] ns, [format %.0f $manhattan] um"
}
close $table
close $details
close $clocks

# Find how much useful skew each endpoint register can take: the worst
# setup slack of the paths that it launches.
set margins [open $output/endpoint_margins.txt w]
set starts {}
foreach line [lrange [split [read [set channel [open $output/worst_paths.csv]]] "\n"] 1 end] {
    if {$line ne ""} {
        lappend starts [lindex [split $line ,] 3]
    }
}
close $channel
foreach endpoint $endpoints start $starts {
    set into_start ""
    set start_cell [get_cells -quiet $start]
    if {$start_cell ne ""} {
        set inputs [get_pins -quiet -of_objects $start_cell -filter "direction==input"]
        set paths [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
            set into_start [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
    }
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        puts $margins "$endpoint port"
        continue
    }
    set inst [get_cells -of_objects $pin]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
    set onward ""
    if {[llength $outputs]} {
        set paths [find_timing_paths -path_delay max -from $outputs -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
            set onward [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
    }
    puts $margins "$endpoint onward_setup $onward setup_into_startpoint $into_start"
}
close $margins

# measure the spread of each unit's cells
set unit_places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend unit_places [unit_of [$inst getName]] \
        [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set spread [open $output/unit_spread.txt w]
puts $spread [format "%-40s %7s %8s %8s %8s %8s %8s %8s" unit cells x5 x50 x95 y5 y50 y95]
dict for {unit points} $unit_places {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set n [llength $xs]
    set at {{values fraction} {lindex $values [expr {int($fraction * ([llength $values] - 1))}]}}
    puts $spread [format "%-40s %7d %8.0f %8.0f %8.0f %8.0f %8.0f %8.0f" $unit $n \
        [apply $at $xs 0.05] [apply $at $xs 0.5] [apply $at $xs 0.95] [apply $at $ys 0.05] [apply $at $ys 0.5] [apply $at $ys 0.95]]
}
close $spread
puts "$check: wrote worst_paths.csv, worst_paths_detail.txt, endpoint_margins.txt and unit_spread.txt in $output"

# Try the delay cells on the paths as buffers, then put them back.
set delay_cells {}
set channel [open $output/worst_paths_detail.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+(\S+)/X\s+sky130_fd_sc_hd__dlymetal6s2s_1} $line -> inst] && $inst ni $delay_cells} {
        lappend delay_cells $inst
    }
}
close $channel
set whatif [open $output/what_if.txt w]
puts $whatif "baseline wns [format %.4f [sta::worst_slack -max]] tns [format %.4f [sta::total_negative_slack -max]]"
foreach inst $delay_cells {
    replace_cell [get_cells $inst] sky130_fd_sc_hd__buf_2
}
puts $whatif "delay cells as buf_2 ([join $delay_cells " "]): wns [format %.4f [sta::worst_slack -max]] tns [format %.4f [sta::total_negative_slack -max]]"
foreach endpoint $endpoints {
    set paths [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1 -endpoint_path_count 1]
    puts $whatif "  $endpoint [format %.4f [sta::time_sta_ui [[lindex $paths 0] slack]]]"
}
foreach inst $delay_cells {
    replace_cell [get_cells $inst] sky130_fd_sc_hd__dlymetal6s2s_1
}
puts $whatif "delay cells restored: wns [format %.4f [sta::worst_slack -max]]"
puts "$check: delay-cell trial done"

# Try the launch registers of the paths one size down and at drive 1,
# then put them back.
set launch_registers {}
foreach start $starts {
    set cell [get_cells -quiet $start]
    if {$cell ne "" && [string match "*fxtp_4" [get_property [get_lib_cells -of_objects $cell] name]] && $start ni $launch_registers} {
        lappend launch_registers $start
    }
}
# Return the worst setup slack of the paths that leave a register.
proc slack_from {name} {
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
    set paths [find_timing_paths -path_delay max -from $outputs -group_path_count 1 -endpoint_path_count 1]
    return [format %.4f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
foreach start $launch_registers {
    set master [get_property [get_lib_cells -of_objects [get_cells $start]] name]
    set line "launch $start $master: [slack_from $start]"
    foreach size {2 1} {
        replace_cell [get_cells $start] [string map [list _4 _$size] $master]
        append line ", drive $size [slack_from $start]"
        replace_cell [get_cells $start] $master
    }
    puts $whatif $line
}
puts $whatif "launch registers restored: wns [format %.4f [sta::worst_slack -max]]"

# Sizing alone is not tried here: repair_timing on a database without
# an open global route stops with a crash in this build (signal 11 in
# grt::GlobalRouter::addDirtyNet), and the ECO stage's own trials give it.
close $whatif
puts "$check: wrote what_if.txt"
