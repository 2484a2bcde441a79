# Bukhara-TRE clock tree trial

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# free the clock cells for the tree
unset_dont_use $clock_cells

# find the band between the macro rows
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_y0 0.0
set band_y1 $die_height
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $die_height / 2} {
        set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
    } else {
        set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
    }
}
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set band_height [expr {$band_y1 - $band_y0}]
set center_x [expr {($core_x0 + $core_x1) / 2}]
set width [expr {$core_x1 - $core_x0}]
puts "cts: band middle at y [format %.1f $band_middle], center x [format %.1f $center_x]"

# Take every sink off the clk net before the trunk is built.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
}
foreach iterm $sinks {
    $iterm disconnect
}
puts "cts: [llength $sinks] sinks on clk"

# Place one clock inverter or buffer on a net and return its output net.
# At the slow corner a clkinv_16 stage over 400 um costs about half what a
# clkbuf_16 costs, so the trunk and spine are inverters.
set placed_cells {}
proc clock_inverter {name input x y {size 16} {kind clkinv}} {
    global block db dbu placed_cells
    set master [$db findMaster sky130_fd_sc_hd__${kind}_$size]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$input ne "NULL"} {
        [$inst findITerm A] connect $input
    }
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm [expr {$kind eq "clkinv" ? "Y" : "X"}]] connect $output
    lappend placed_cells [list $name $x $y]
    return $output
}

# Start the trunk with a small inverter at the pin, because the port's
# driver is weak and a clkinv_16 input cost 0.3 ns behind it. A clkbuf_4
# there cost 0.12 ns more.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] / double($dbu)}]
set trunk_x [expr {$pin_x + 20.0}]
set net [clock_inverter clock_trunk_0 $clock_net $trunk_x 10.0 4]
set trunk_nets [list $clock_net $net]

# Run the trunk north through the pocket to the band middle, then east, with
# four clkinv_16 evenly spaced so that the last wire ends at the band center.
# The count keeps an even number of inversions to every leaf.
set north [expr {$band_middle - 10.0}]
set east [expr {$center_x - $trunk_x}]
set stages 4
for {set index 0} {$index < $stages} {incr index} {
    set along [expr {($north + $east) * $index / double($stages)}]
    if {$along <= $north} {
        set point [list $trunk_x [expr {10.0 + $along}]]
    } else {
        set point [list [expr {$trunk_x + $along - $north}] $band_middle]
    }
    set net [clock_inverter clock_trunk_[expr {$index + 1}] $net {*}$point]
    lappend trunk_nets $net
}

# Branch the spine at the center, at a quarter of the width each side and
# at each of the eight columns, with one inverter per branch beside the
# branch point, so that no inverter drives two long wires. Each column has
# one inverter for its north tap and one for its south tap.
set spine_nets {}
set columns {}
foreach side {west east} sign {-1 1} {
    set half_x [expr {$center_x + $sign * $width / 4}]
    set half [clock_inverter clock_spine_$side $net [expr {$center_x + $sign * 10.0}] $band_middle]
    lappend spine_nets $half
    foreach part {inner outer} offset {-1 1} {
        set quarter_x [expr {$half_x + $sign * $offset * $width / 8}]
        set quarter [clock_inverter clock_spine_${side}_$part $half \
            [expr {$half_x + $sign * $offset * 10.0}] $band_middle]
        lappend spine_nets $quarter
        foreach end {near far} step {-1 1} {
            set column_x [expr {$quarter_x + $sign * $offset * $step * $width / 16}]
            foreach row {south north} {
                set column [clock_inverter clock_spine_${side}_${part}_${end}_$row $quarter \
                    [expr {$quarter_x + $sign * $offset * $step * 10.0}] $band_middle]
                lappend spine_nets $column
                lappend columns [list ${side}_${part}_$end $row $column $column_x]
            }
        }
    }
}

# Mark a tap north and south of the band middle on each column, sixteen
# in all, each served by its own column inverter.
set taps {}
foreach column [lsort -real -index 3 $columns] {
    lassign $column name row column_net column_x
    set sign [expr {$row eq "south" ? -1 : 1}]
    set tap_y [expr {$band_middle + $sign * $band_height / 4}]
    lappend taps [list ${name}_$row $column_net $column_x $tap_y]
}
puts "cts: [llength $taps] taps"

# return the centre of an instance in microns
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# return the index of the nearest tap among the allowed ones
proc nearest_tap {inst {allowed {}}} {
    global taps
    lassign [centre $inst] x y
    set best -1
    set best_distance 1e12
    for {set index 0} {$index < [llength $taps]} {incr index} {
        if {[llength $allowed] && $index ni $allowed} {
            continue
        }
        lassign [lindex $taps $index] name net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# Group clock pins by nearest tap, and move the pins of a group smaller
# than the minimum to the nearest tap whose group is large enough, because
# a tree of a few sinks arrives early and adds skew.
set smallest_group 20
proc group_by_tap {iterms} {
    global smallest_group
    set groups {}
    foreach iterm $iterms {
        dict lappend groups [nearest_tap [$iterm getInst]] $iterm
    }
    set large {}
    dict for {index members} $groups {
        if {[llength $members] >= $smallest_group} {
            lappend large $index
        }
    }
    if {![llength $large]} {
        return $groups
    }
    set merged {}
    dict for {index members} $groups {
        foreach iterm $members {
            if {$index in $large} {
                dict lappend merged $index $iterm
            } else {
                dict lappend merged [nearest_tap [$iterm getInst] $large] $iterm
            }
        }
    }
    return $merged
}

# Split a group of clock pins in halves along its longer side until no
# part has more than the given number or spans more than the given half
# perimeter in um, so that one leaf cell drives each part.
proc split_group {iterms largest {span 1e9}} {
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[centre [$iterm getInst]]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set width_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || ([llength $iterms] <= $largest && $width_x + $width_y <= $span)} {
        return [list $iterms]
    }
    set axis [expr {$width_x > $width_y ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $largest $span] \
        [split_group [lrange $sorted $half end] $largest $span]]
}

# return the mean centre of a group of clock pins
proc group_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Sort the sinks. The SRAM clock pins wait until the leaves are built, so
# that the tree builder makes no separate macro tree.
set macro_pins {}
set gates {}
set registers {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_pins $iterm
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend registers $iterm
    }
}

# Bound each leaf cluster by count and by span in um, since the sdlclkp_4
# gate is the largest and a spread cluster of 28 gave it 0.88 ns of output
# slew.
set cluster_size 16
set cluster_span 100.0

# A gate copy drives its registers without a leaf after it, and the largest
# gate, sdlclkp_4, gave up to 174 ps at clock pins at tt with 16 registers
# on the first full pass (routed and extracted), against 150 ps; with 10 or
# fewer it gave at most 131 ps there, but up to 0.226 ns at ss on this
# stage's placement estimate, over the pin bound below. Gate copies
# therefore take at most 8.
set gate_cluster_size 8

# Give each small cluster of a tap's ungated registers a clkbuf_4 leaf at
# its centre, the same stage as a gate copy, so that gated and ungated
# registers see the same tree. The tree builder's trees took 0.55 to
# 0.85 ns below a tap inverter.
set leaves {}
set leaf_cells {}
set leaf_count 0
dict for {index members} [group_by_tap $registers] {
    set name [lindex $taps $index 0]
    set part 0
    foreach group [split_group $members $cluster_size $cluster_span] {
        set leaf [clock_inverter clock_leaf_${name}_$part "NULL" {*}[group_centre $group] 4 clkbuf]
        foreach iterm $group {
            $iterm connect $leaf
        }
        lappend leaf_cells [$block findInst clock_leaf_${name}_$part]
        dict lappend leaves $index [[$block findInst clock_leaf_${name}_$part] findITerm A]
        incr part
        incr leaf_count
    }
}
puts "cts: $leaf_count register leaves"

# Give each clock gate a copy for each small cluster of its registers at
# each tap, placed at the cluster's centre, so that the copy drives its
# registers without a tree and a gated branch has as many stages as an
# ungated one. The copies share the gate's enable and test enable.
set gate_count 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set counts {}
    dict for {index members} [group_by_tap $loads] {
        set name [lindex $taps $index 0]
        set part 0
        foreach group [split_group $members $gate_cluster_size $cluster_span] {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_${name}_$part"]
            lassign [group_centre $group] x y
            $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $copy setPlacementStatus PLACED
            [$copy findITerm GATE] connect $enable
            [$copy findITerm SCE] connect $test_enable
            set output [odb::dbNet_create $block "[$gated_net getName]_${name}_$part"]
            $output setSigType CLOCK
            [$copy findITerm GCLK] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            dict lappend leaves $index [$copy findITerm CLK]
            incr part
            incr gate_count
        }
        lappend counts $name $part
    }
    puts "cts: gate [$gate getName] [llength $loads] registers, copies at each tap $counts"
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $gated_net
}
puts "cts: $gate_count gate copies"

# Feed the leaves of each tap from its column through two inverter levels:
# a clkinv_8 for each eight leaves at their centre, and a clkinv_16 driver
# for each four of those at theirs, so that no inverter drives a whole tap.
# With six, a tap driver behind six clkinv_16 leaf inverters gave them
# 0.42 ns of input slew at ss, and its gate copies came 0.2 ns after the
# rest of the tree.
set drivers {}
set driver_cells {}
set inverter_cells {}
set driver_count 0
set inverter_count 0
dict for {index tap_leaves} $leaves {
    lassign [lindex $taps $index] name column_net
    set part 0
    foreach driver_group [split_group $tap_leaves 32] {
        set driver [clock_inverter clock_driver_${name}_$part $column_net {*}[group_centre $driver_group]]
        lappend drivers [list $driver {*}[group_centre $driver_group]]
        set level 0
        foreach group [split_group $driver_group 8] {
            set inverter [clock_inverter clock_leaf_inverter_${name}_${part}_$level $driver {*}[group_centre $group] 8]
            foreach iterm $group {
                $iterm connect $inverter
            }
            lappend inverter_cells [$block findInst clock_leaf_inverter_${name}_${part}_$level]
            incr level
            incr inverter_count
        }
        lappend driver_cells [$block findInst clock_driver_${name}_$part]
        incr part
        incr driver_count
    }
}
puts "cts: $driver_count tap drivers, $inverter_count leaf inverters"

# Give the trunk and spine double width and spacing.
create_ndr -name clock_double -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net [concat $trunk_nets $spine_nets] {
    assign_ndr -ndr clock_double -net [$net getName]
}

# legalize the trunk, spine, taps and gates, and report how far they moved
detailed_placement
set moved 0.0
foreach cell $placed_cells {
    lassign $cell name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x / double($dbu) - $x) + abs($placed_y / double($dbu) - $y))}]
}
puts "cts: trunk and spine cells moved at most [format %.1f $moved] um in legalization"

# Find the free sites nearest a point for one cell, within 200 um, and
# return the row's origin and orientation there.
proc nearest_free_site {master x y} {
    global block dbu
    set width [$master getWidth]
    set reach [expr {round(200 * $dbu)}]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]

    # collect what occupies the window, macros with their halos
    set occupied {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]
            set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]
            set y1 [expr {$y1 + [$halo yMax]}]
        }
        if {$x1 < $target_x - $reach || $x0 > $target_x + $reach || $y1 < $target_y - $reach || $y0 > $target_y + $reach} {
            continue
        }
        lappend occupied [list $x0 $y0 $x1 $y1]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            continue
        }
        set box [$blockage getBBox]
        lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # take the nearest gap in each row near the point
    set best {}
    set best_distance 1e18
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] - $target_y) > $reach} {
            continue
        }
        set site_width [[$row getSite] getWidth]
        set spans {}
        foreach box $occupied {
            lassign $box x0 y0 x1 y1
            if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
                lappend spans [list $x0 $x1]
            }
        }
        lappend spans [list [$row_box xMax] [$row_box xMax]]
        set start [$row_box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            set first [expr {[$row_box xMin] + (($start - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
            set last [expr {[$row_box xMin] + (($x0 - $width - [$row_box xMin]) / $site_width) * $site_width}]
            if {$last >= $first} {
                set place_x [expr {min(max($target_x - $width / 2, $first), $last)}]
                set place_x [expr {[$row_box xMin] + (($place_x - [$row_box xMin]) / $site_width) * $site_width}]
                set place_x [expr {max($place_x, $first)}]
                set distance [expr {abs($place_x + $width / 2 - $target_x) + abs([$row_box yMin] - $target_y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $place_x [$row_box yMin] [$row getOrient]]
                }
            }
            set start [expr {max($start, $x1)}]
        }
    }
    if {$best eq {}} {
        error "cts: no free sites for [$master getName] within 200 um of ($x, $y)"
    }
    return $best
}

# Drive the ring clock's tree from a clkbuf_16 on the free sites nearest
# the pin, locked there. On the first full pass the tree builder's root
# buffer stood far from the pin, and on the second, legalization moved
# this buffer 962 um from the pin, off the core's edge where it was put,
# so the port net behind the weak port driver reached 1.38 ns of slew at
# ss both times.
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_sinks {}
foreach iterm [$ring_port_net getITerms] {
    lappend ring_sinks $iterm
}
foreach iterm $ring_sinks {
    $iterm disconnect
}
set ring_pin_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_pin_x [expr {([$ring_pin_box xMin] + [$ring_pin_box xMax]) / 2.0 / $dbu}]
set ring_pin_y [expr {([$ring_pin_box yMin] + [$ring_pin_box yMax]) / 2.0 / $dbu}]
set ring_root [clock_inverter clock_ring_pin $ring_port_net $ring_pin_x $ring_pin_y 16 clkbuf]
foreach iterm $ring_sinks {
    $iterm connect $ring_root
}
set ring_buffer [$block findInst clock_ring_pin]
lassign [nearest_free_site [$ring_buffer getMaster] $ring_pin_x $ring_pin_y] site_x site_y site_orient
$ring_buffer setOrient $site_orient
$ring_buffer setLocation $site_x $site_y
$ring_buffer setPlacementStatus LOCKED
detailed_placement
lassign [$ring_buffer getLocation] buffer_x buffer_y
set ring_distance [expr {abs($buffer_x / double($dbu) - $ring_pin_x) + abs($buffer_y / double($dbu) - $ring_pin_y)}]
puts [format "cts: ring_clk drives clock_ring_pin, locked %.1f um from its pin, which drives %d clock pins" $ring_distance [llength $ring_sinks]]

# build the ring clock's tree
clock_tree_synthesis -clk_nets [$ring_root getName] \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -apply_ndr none

# Feed each SRAM clock pin from the nearest tap driver through a clkbuf_8
# halfway and a clkinv_8 beside the pin, in place of a leaf of the register
# trees, which lay up to 1,047 um from some pins.
foreach iterm $macro_pins {
    set pin_box [$iterm getBBox]
    set pin_x [expr {[$pin_box xMin] / double($dbu)}]
    set pin_y [expr {[$pin_box yMin] / double($dbu)}]
    set macro_box [[$iterm getInst] getBBox]
    if {$pin_y > $band_middle} {
        set beside_y [expr {[$macro_box yMin] / double($dbu) - 10.0}]
    } else {
        set beside_y [expr {[$macro_box yMax] / double($dbu) + 10.0}]
    }
    set best -1
    set best_distance 1e12
    foreach candidate $drivers {
        lassign $candidate driver tap_x tap_y
        set distance [expr {abs($pin_x - $tap_x) + abs($beside_y - $tap_y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    lassign $best register_driver tap_x tap_y
    set macro_name [string map {\\ {} / _ [ _ ] _ . _} [[$iterm getInst] getName]]
    set middle [clock_inverter clock_macro_buffer_$macro_name $register_driver \
        [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $beside_y) / 2}] 8 clkbuf]
    set macro_clock [clock_inverter clock_macro_$macro_name $middle $pin_x $beside_y 8]
    $iterm connect $macro_clock
    puts "cts: [[$iterm getInst] getName] clock from [$register_driver getName], [format %.0f $best_distance] um away"
}

# remove the column inverters that drive nothing
foreach tap $taps {
    foreach driver [list [lindex $tap 1]] {
        if {[llength [$driver getITerms]] == 1} {
            set inst [[lindex [$driver getITerms] 0] getInst]
            puts "cts: removed [$inst getName], which drives nothing"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $driver
        }
    }
}


# Time the tree with propagated clocks for the sizing below.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# return a cell's clock input terminal
proc clock_input {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
    }
    return $input
}

# return the timing pin of a terminal
proc timing_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# return the register and macro clock pins below a tree cell
proc clock_pins_below {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} {
                continue
            }
            set below [$load getInst]
            if {[$load getMTerm] eq [[$below getMaster] findMTerm GATE]} {
                continue
            }
            if {[string match clock_* [$below getName]] || [[$load getMTerm] getName] eq "CLK" && [$below findITerm GCLK] ne "NULL"} {
                lappend found {*}[clock_pins_below $below]
            } else {
                lappend found [timing_pin $load]
            }
        }
    }
    return $found
}

# Swap a cell's master and estimate its nets again, because a swap drops
# the parasitics of the cell's nets and they would then time as bare pins.
proc swap_cell {inst master} {
    global db
    $inst swapMaster [$db findMaster $master]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
        }
    }
}

# Return the arrival at a cell's input, the latest rising arrival at the
# clock pins below it and the worst slew at its output and at those pins.
# The input edge follows from the inversions.
proc subtree_timing {inst input_edge pins} {
    set input_arrival [get_property [timing_pin [clock_input $inst]] arrival_max_$input_edge]
    set latest -1e9
    set slew 0.0
    set pin_slew 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [timing_pin $iterm]
            set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
        }
    }
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set pin_slew [expr {max($pin_slew, [get_property $pin slew_max_rise])}]
    }
    return [list $input_arrival $latest $slew $pin_slew]
}

# Size the cells of one tree level so that the latest clock pin below each
# cell arrives as late as its sizes allow without passing the latest of the
# earliest arrivals that each cell can reach. Every size is timed on the whole level
# at once, and its delay is added to the input arrival at the original size.
# A size whose slew is over the limit is left out, but for the largest.
proc balance_level {label cells sizes input_edge {cap 1e9}} {
    global slew_limit pin_slew_limit balance_target
    set pins_of {}
    set original {}
    foreach inst $cells {
        dict set pins_of $inst [clock_pins_below $inst]
        dict set original $inst [[$inst getMaster] getName]
    }
    set delays {}
    foreach size $sizes {
        foreach inst $cells {
            swap_cell $inst $size
        }
        sta::delays_invalid
        foreach inst $cells {
            lassign [subtree_timing $inst $input_edge [dict get $pins_of $inst]] input_arrival latest slew pin_slew
            if {($slew <= $slew_limit && $pin_slew <= $pin_slew_limit) || $size eq [lindex $sizes end]} {
                dict lappend delays $inst [list $size [expr {$latest - $input_arrival}]]
            }
        }
    }
    foreach inst $cells {
        swap_cell $inst [dict get $original $inst]
    }
    sta::delays_invalid
    set target -1e9
    set predicted {}
    foreach inst $cells {
        lassign [subtree_timing $inst $input_edge {}] input_arrival
        set earliest 1e9
        foreach delay [dict get $delays $inst] {
            lassign $delay size cell_delay
            dict lappend predicted $inst [list $size [expr {$input_arrival + $cell_delay}]]
            set earliest [expr {min($earliest, $input_arrival + $cell_delay)}]
        }
        set target [expr {max($target, $earliest)}]
    }
    set target [expr {min($target, $cap)}]
    set balance_target $target
    set arrivals {}
    foreach inst $cells {
        set chosen ""
        set chosen_arrival -1e9
        foreach option [lsort -real -index 1 [dict get $predicted $inst]] {
            lassign $option size arrival
            if {$chosen eq "" || $arrival <= $target + 0.01} {
                set chosen $size
                set chosen_arrival $arrival
            }
        }
        swap_cell $inst $chosen
        lappend arrivals $chosen_arrival
    }
    sta::delays_invalid
    puts [format "cts: sized %d %s toward %.3f ns, latest clock pins expected %.3f to %.3f ns" \
        [llength $cells] $label $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Keep each tree cell's output slew well under the design's 0.75 ns limit,
# because the smallest inverters reached 0.81 ns without a bound.
set slew_limit 0.5

# Keep the slew at every register and gate clock pin below a cell under
# 0.22 ns at ss, on this stage's placement estimate. The sign-off limit is
# 150 ps at clock pins at tt, after extraction. On the first full pass the
# extracted tt slew at clock pins was 0.63 of the extracted ss slew, and
# gate copies of at most 10 registers read up to 0.226 ns here and at most
# 0.131 ns at tt after extraction, so 0.22 ns here stands for about 0.13 ns
# there. With only
# the 0.5 ns bound, register leaves sized down to clkbuf_1 and clkbuf_2
# left 2,252 of 2,510 leaf pins over the limit.
set pin_slew_limit 0.22

# Size the ungated register leaves first, and only once, since a leaf's
# size loads the leaf inverter that also drives gate copies: sized last,
# strong leaves made their sibling gate copies the latest pins (3.58 ns),
# and a second pass after the inverters left leaves that no size brought
# under 3.66 ns. Then size the tap drivers and the leaf inverters twice,
# since a leaf inverter's size moves its driver. Every level keeps the
# clock pins below it under the pin bound.
set register_leaves [lsearch -all -inline -glob [lmap inst $leaf_cells {$inst getName}] clock_leaf_*]
balance_level "register leaves" [lmap name $register_leaves {$block findInst $name}] \
    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} rise
set inverter_sizes {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
foreach pass {1 2} {
    balance_level "tap drivers" $driver_cells $inverter_sizes rise
    balance_level "leaf inverters" $inverter_cells $inverter_sizes fall
}

# Time the sized tree as it stands and step up every cell whose latest clock
# pin passes the target by one size, all at once, and again until none
# passes it or each is at the largest size. balance_level predicts each size from the whole
# level timed at that size at once, and a small leaf inverter behind a tap
# driver whose other loads grew came out up to 0.2 ns later than predicted
# (3.66 ns against 3.45 ns).
proc fix_late {label cells sizes target} {
    set pins_of {}
    foreach inst $cells {
        dict set pins_of $inst [clock_pins_below $inst]
    }
    set stepped 0
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        sta::delays_invalid
        set late {}
        foreach inst $cells {
            set latest -1e9
            foreach pin [dict get $pins_of $inst] {
                set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
            }
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$latest > $target + 0.02 && $index >= 0 && $index < [llength $sizes] - 1} {
                lappend late [list $inst [lindex $sizes [expr {$index + 1}]]]
            }
        }
        if {![llength $late]} {
            break
        }
        foreach pair $late {
            swap_cell {*}$pair
        }
        incr stepped [llength $late]
    }
    sta::delays_invalid
    puts [format "cts: stepped up %s %d times toward %.3f ns" $label $stepped $target]
}
set late_target $balance_target
foreach pass {1 2} {
    fix_late "leaf inverters" $inverter_cells $inverter_sizes $late_target
    fix_late "tap drivers" $driver_cells $inverter_sizes $late_target
}

# legalize the tree and connect its supplies
detailed_placement
global_connect

# save the database
write_db $::env(OUT_DB)
puts "cts: wrote $::env(OUT_DB)"
