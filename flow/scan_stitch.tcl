# Bukhara-TRE scan chains

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through clock gates to the port that drives it.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set net [[$inst findITerm CLK] getNet]
    }
    return ""
}

# find the scan flops and their clock nets
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![regexp {__s(df|edf)} [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "ring_clk"} {
        lappend ring_flops $inst
    } elseif {$root eq "clk"} {
        lappend core_flops $inst
    } else {
        error "scan: [$inst getName] is clocked from '$root', neither clk nor ring_clk"
    }
}
puts "scan: [llength $ring_flops] ring_clk flops, [llength $core_flops] clk flops"

# Order flops along a U: north up the west half, south down the east half,
# in 20 um rows snaking across. A chain then starts and ends near the south
# edge, where its scan pins are.
proc u_order {flops} {
    global dbu
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst $x $y]
    }
    set by_x [lsort -integer -index 1 $keyed]
    set half [expr {[llength $by_x] / 2}]
    set ordered {}
    foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
        set rows {}
        foreach entry $part {
            lassign $entry inst x y
            set row [expr {$direction * int($y / (20 * $dbu))}]
            set snake [expr {($row % 2) ? -$x : $x}]
            lappend rows [list $inst $row $snake]
        }
        foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $rows]] {
            lappend ordered [lindex $entry 0]
        }
    }
    return $ordered
}

# Order one chain by clock net, then along the U within each net, so that
# the chain changes clock net as seldom as it can.
proc chain_order {flops} {
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    foreach name [lsort [dict keys $groups]] {
        lappend ordered {*}[u_order [dict get $groups $name]]
    }

    # never end on a synchronizer's first stage
    set last [lindex $ordered end]
    if {[string match *stage1* [$last getName]] && [llength $ordered] > 1} {
        set ordered [linsert [lrange $ordered 0 end-1] end-1 $last]
    }
    return $ordered
}

# Split the core flops into seven chains of equal length, west to east.
set by_x {}
foreach inst $core_flops {
    lappend by_x [list $inst [lindex [$inst getLocation] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set chains [list [chain_order $ring_flops]]
set count [llength $by_x]
for {set chain 1} {$chain <= 7} {incr chain} {
    set first [expr {($chain - 1) * $count / 7}]
    set last [expr {$chain * $count / 7 - 1}]
    set members {}
    foreach entry [lrange $by_x $first $last] {
        lappend members [lindex $entry 0]
    }
    lappend chains [chain_order $members]
}

# Return the net on a pin, creating one for an open output.
proc net_of {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# connect every scan enable to scan_en
set enable [[$block findBTerm scan_en] getNet]
foreach inst [concat $ring_flops $core_flops] {
    [$inst findITerm SCE] connect $enable
}

# Stitch each chain from its scan_in to its scan_out. Where the clock net
# changes, a lockup latch on the earlier clock holds the bit for half a
# cycle, so the shift keeps its hold margin across branches of the tree.
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set source_clock ""
    set members [lindex $chains $chain]
    foreach inst $members {
        set clock [[$inst findITerm CLK] getNet]
        if {$source_clock ne "" && $clock ne $source_clock} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
            lassign [$inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect $source_clock
            set source [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm Q] connect $source
            incr lockups
        }
        [$inst findITerm SCD] connect $source
        set source [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
        set source_clock $clock
    }

    # drive scan_out from the last flop, and drop the tie that held it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $source
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {[[$tie getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    puts "scan: chain $chain has [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
puts "scan: $lockups lockup latches"

# connect the latches to the supplies
global_connect

# Legalize the lockup latches, and the tie cells that the placer leaves at
# the macro pins inside the keep-outs.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# save the database
write_db $::env(OUT_DB)
puts "scan: wrote $::env(OUT_DB)"
