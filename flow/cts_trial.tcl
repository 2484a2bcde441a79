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

# Place one clock inverter on a net and return its output net. At the slow
# corner a clkinv_16 stage over 400 um costs about half what a clkbuf_16
# costs, so the trunk and spine are inverters, an even number to each tap.
set buffer_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
proc clock_buffer {name input x y} {
    global block buffer_master dbu
    set inst [odb::dbInst_create $block $buffer_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Run the trunk north through the pocket to the band middle, then east to
# the band's center, with six inverters evenly along it.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xMin] / double($dbu)}]
set trunk_x [expr {$pin_x + 20.0}]
set north [expr {$band_middle - 40.0}]
set east [expr {$center_x - $trunk_x}]
set net $clock_net
set trunk_nets [list $clock_net]
for {set index 0} {$index < 6} {incr index} {
    set along [expr {($north + $east) * $index / 5.0}]
    if {$along <= $north} {
        set point [list $trunk_x [expr {40.0 + $along}]]
    } else {
        set point [list [expr {$trunk_x + $along - $north}] $band_middle]
    }
    set net [clock_buffer clock_trunk_$index $net {*}$point]
    lappend trunk_nets $net
}
set root $net

# Split the spine in two at a quarter of the width each side, and each half
# in two again, so that four taps at 1/8, 3/8, 5/8 and 7/8 of the band have
# the same wire and buffers from the center. Each tap has a second buffer
# that drives only clock gates, so a gate hangs on its tap directly and not
# under the tap's leaf tree.
set spine_nets {}
set tap_nets {}
set gate_nets {}
set tap_x {}
foreach side {west east} sign {-1 1} {
    set half_x [expr {$center_x + $sign * $width / 4}]
    set half [clock_buffer clock_spine_$side $root $half_x $band_middle]
    lappend spine_nets $half
    foreach part {inner outer} offset {-1 1} {
        set x [expr {$half_x + $sign * $offset * $width / 8}]
        lappend tap_nets [clock_buffer clock_tap_${side}_$part $half $x $band_middle]
        lappend gate_nets [clock_buffer clock_gate_tap_${side}_$part $half $x [expr {$band_middle + 5.44}]]
        lappend tap_x $x
    }
}

# move each sink to the tap nearest to it, and each clock gate to its gate buffer
set tap_counts {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set best 0
    for {set tap 1} {$tap < [llength $tap_x]} {incr tap} {
        if {abs($x - [lindex $tap_x $tap]) < abs($x - [lindex $tap_x $best])} {
            set best $tap
        }
    }
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        set target [lindex $gate_nets $best]
    } else {
        set target [lindex $tap_nets $best]
    }
    $iterm connect $target
    dict incr tap_counts [$target getName]
}
puts "cts: sinks on each tap $tap_counts"

# Give the trunk and spine double width and spacing.
create_ndr -name clock_double -spacing {met3 0.6 met4 0.6} -width {met3 0.6 met4 0.6}
foreach net [concat $trunk_nets $spine_nets] {
    assign_ndr -ndr clock_double -net [$net getName]
}

# list the gated clock nets, which need trees of their own
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}
puts "cts: [llength $gated_nets] clock gates"

# legalize the trunk buffers
detailed_placement

# build the leaves from the taps, the gated nets and the ring clock
set leaf_nets {}
foreach net [concat $tap_nets $gated_nets] {
    lappend leaf_nets [$net getName]
}
lappend leaf_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 -sink_clustering_enable -apply_ndr none

# legalize the tree and connect its supplies
detailed_placement
global_connect

# save the database
write_db $::env(OUT_DB)
puts "cts: wrote $::env(OUT_DB)"
