# Floorplan and scan targets

set block_db $::env(IN_DB)
read_db $block_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Tell whether a cell is a spare flop that no ECO has used: its clock pin
# is still on its group's tie net.
proc unused_spare {inst} {
    if {![string match spare_g* [$inst getName]]} {
        return 0
    }
    set clock [[$inst findITerm CLK] getNet]
    return [expr {$clock ne "NULL" && [string match spare_g* [$clock getName]]}]
}

# Report one check and count it when it fails.
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $name ($detail)"
    } else {
        puts "check_floorplan: FAIL  $name ($detail)"
        incr failures
    }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set ratio [expr {$die_width / $die_height}]
check "outline 1.5:1" [expr {abs($ratio - 1.5) < 0.002}] [format "%.2f x %.2f um, %.4f" $die_width $die_height $ratio]

# utilization, with the cells of this stage, filler cells left out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sky130_fd_sc_hd__fill_* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check "utilization from 46% to 60%" [expr {$utilization >= 0.455 && $utilization <= 0.60}] [format "%.1f%%" [expr {100 * $utilization}]]

# macro rows, sides and orientations
check "eight macros" [expr {[llength $macros] == 8}] "[llength $macros] found"
set middle [expr {($core_y0 + $core_y1) / 2}]
set band_y0 $core_y0
set band_y1 $core_y1
set rows {north {} south {}}
foreach inst $macros {
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {$y0 > $middle} {
        dict lappend rows north $inst
        set band_y1 [expr {min($band_y1, $y0)}]
    } else {
        dict lappend rows south $inst
        set band_y0 [expr {max($band_y0, $y1)}]
    }
    check "macro [$inst getName] fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    check "macro [$inst getName] inside the core" [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / $dbu}] $y0 [expr {[$box xMax] / $dbu}] $y1]
}
dict for {row members} $rows {
    set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
    set names [lmap inst $members {[$inst getMaster] getName}]
    check "$row row holds two sample then two posterior macros" \
        [expr {$names eq {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_8x1024_8}}] $names
    set wanted [expr {$row eq "north" ? {MY R0 MY R0} : {R180 MX R180 MX}}]
    set orientations [lmap inst $members {$inst getOrient}]
    check "$row row orientations" [expr {$orientations eq $wanted}] "$orientations, wanted $wanted"
    foreach {west east} $members {
        set channel [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
        check "$row channel between [$west getName] and [$east getName]" [expr {abs($channel - 60.0) < 1.0}] [format "%.2f um" $channel]
    }
    set first [expr {[[[lindex $members 0] getBBox] xMin] / $dbu - $core_x0}]
    set last [expr {$core_x1 - [[[lindex $members end] getBBox] xMax] / $dbu}]
    set limit [expr {$row eq "south" ? 250.0 : 20.0}]
    check "$row row from the west core edge" [expr {$first >= $limit}] [format "%.2f um, at least %.0f" $first $limit]
    check "$row row from the east core edge" [expr {$last >= 20.0}] [format "%.2f um" $last]
    foreach inst $members {
        set box [$inst getBBox]
        set strip [expr {$row eq "north" ? $core_y1 - [$box yMax] / $dbu : [$box yMin] / $dbu - $core_y0}]
        check "$row strip beside [$inst getName]" [expr {$strip >= 20.0}] [format "%.2f um" $strip]
    }
}

# keep-outs: no cell within 5 um of a macro
set halo [expr {round(5.0 * $dbu)}]
set intruders 0
set example ""
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            incr intruders
            set example [$cell getName]
        }
    }
}
check "keep-out of 5 um around the macros" [expr {$intruders == 0}] "$intruders cells inside $example"

# pin sides
set quarter [expr {($band_y1 - $band_y0) / 4}]
set pin_y0 [expr {$band_y0 + $quarter}]
set pin_y1 [expr {$band_y1 - $quarter}]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[string match smp_* $name]} {
        set ok [expr {$x < 2.5 && $y >= $pin_y0 && $y <= $pin_y1}]
    } elseif {[regexp {^(llr|sym|est)_} $name]} {
        set ok [expr {$x > $die_width - 2.5 && $y >= $pin_y0 && $y <= $pin_y1}]
    } elseif {$name in {clk rst_n}} {
        set ok [expr {$y < 2.5 && $x < $core_x0 + 50.0}]
    } else {
        set ok [expr {$y < 2.5 && $x < $core_x0 + 250.0}]
    }
    if {!$ok || $layer ni {met2 met3}} {
        lappend misplaced "$name at ([format %.1f $x], [format %.1f $y]) on $layer"
    }
}
check "pins on their sides, within the middle half of the band, on met2 or met3" [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 2]"

# routing layers
set platform_config [file join $::env(PLATFORM_DIR) config.mk]
set text [read [set handle [open $platform_config]]]
close $handle
check "signal routing up to met4" [regexp -line {^export MAX_ROUTING_LAYER = met4$} $text] $platform_config

# Routed wires above met4 are left to sign-off's routing check, which
# judges the specification's top layer on the final layout.
puts "check_floorplan: note  routed wires above met4 are judged by sign-off's routing check, not here"

# Grid layers: met1 rails, met4 and met5 straps, and no other wire longer
# than 10 um, since the via stacks leave small pads on met2 and met3.
set grid_layers {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        dict incr grid_layers "no $net_name net"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([$box getDX], [$box getDY]) > 10.0 * $dbu} {
                dict incr grid_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set stray [lsearch -all -inline -not -regexp [dict keys $grid_layers] {^met[145]$}]
check "grid on met1 rails and met4 and met5 straps" \
    [expr {[llength $stray] == 0 && [dict exists $grid_layers met4] && [dict exists $grid_layers met5]}] \
    "layers [dict keys $grid_layers]"

# Follow a scan path from a net to the next scan flop or lockup latch,
# through buffers that repair may have put on it.
proc next_on_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
                return $inst
            }
            if {$pin eq "A" && [regexp {__(buf|dlygate|clkbuf)} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

# Tell whether a net reaches a port, through buffers.
proc reaches_port {net port} {
    set queue [list $net]
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {__(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return 0
}

# Return the clock port at the root of a flop's clock.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

# trace the chains from their scan inputs
set lengths {}
set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set roots {}
    set last ""
    while {1} {
        set inst [next_on_chain $net]
        if {$inst eq ""} {
            break
        }
        if {[dict exists $on_chain [$inst getName]]} {
            break
        }
        dict set on_chain [$inst getName] $chain
        set output [[$inst findITerm Q] getNet]
        if {![string match *dlxtn* [[$inst getMaster] getName]]} {
            incr count
            dict incr roots [clock_root $inst]
            set last $inst
        }
        set net $output
    }
    lappend lengths $count
    set driven [expr {$last ne "" && [reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]}]
    check "chain $chain ends at scan_out\[$chain\]" $driven "[expr {$last eq "" ? "empty" : [$last getName]}]"
    check "chain $chain does not end on a synchronizer's first stage" [expr {$last eq "" || ![string match *stage1* [$last getName]]}] \
        "[expr {$last eq "" ? "empty" : [$last getName]}]"
    set wanted [expr {$chain == 0 ? "ring_clk" : "clk"}]
    check "chain $chain on $wanted only" [expr {[dict keys $roots] eq $wanted}] "$count flops, roots $roots"
}

# every scan flop on a chain, with its enable on scan_en
set scan_flops 0
set loose 0
set enable [[$block findBTerm scan_en] getNet]
set stray_enables 0
foreach inst $cells {
    if {[regexp {__s(df|edf)} [[$inst getMaster] getName]] && ![unused_spare $inst]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} {
            incr loose
        }
        set sce [[$inst findITerm SCE] getNet]
        if {$sce eq "NULL"} {
            incr stray_enables
        }
    }
}
check "every scan flop on a chain" [expr {$scan_flops > 0 && $loose == 0}] "$scan_flops scan flops, $loose off every chain"
check "every scan enable connected" [expr {$stray_enables == 0}] "$stray_enables open"
set core_lengths [lrange $lengths 1 end]
set low [tcl::mathfunc::min {*}$core_lengths]
set high [tcl::mathfunc::max {*}$core_lengths]
set mean [expr {[tcl::mathop::+ {*}$core_lengths] / 7.0}]
check "chains 1 to 7 balanced within 10%" [expr {$mean > 0 && ($high - $low) / $mean <= 0.10}] "lengths $lengths"

# spare cells, against the plan
source [file join [file dirname [info script]] .. flow spare_plan.tcl]
set spare_groups [dict create]
set spare_counts [dict create]
set tie_count 0
set untouched_wrong {}
foreach inst $cells {
    set name [$inst getName]
    if {![regexp {^spare_g(\d+)_} $name -> group]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    dict lappend spare_groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$master eq $::spare_tie_master} {
        incr tie_count
    } else {
        dict incr spare_counts $master
    }
    if {[$inst isDoNotTouch] == [spare_is_flop $master]} {
        lappend untouched_wrong $name
    }
}
set groups [dict size $spare_groups]
set wrong {}
foreach {master per_group} $::spare_mix {
    set count [expr {[dict exists $spare_counts $master] ? [dict get $spare_counts $master] : 0}]
    if {$count != $groups * $per_group} {
        lappend wrong "[spare_short $master] $count"
    }
}
check "spare groups" [expr {$groups > 0}] "$groups groups"
check "spare count of each type is its count in a group times the groups" [expr {[llength $wrong] == 0}] \
    "[expr {[llength $wrong] ? [join $wrong {, }] : "[spare_group_size] a group"}]"
check "three tie cells in each spare group" [expr {$tie_count == $groups * $::spare_ties}] "$tie_count ties"
check "dont_touch on spare gates and ties, not on spare flops" [expr {[llength $untouched_wrong] == 0}] \
    "[llength $untouched_wrong] wrong [lrange $untouched_wrong 0 2]"

# each group's cells inside its tile, one group a tile
set pitch $::spare_pitch_um
set outside {}
set tiles [dict create]
dict for {group places} $spare_groups {
    set cx 0.0
    set cy 0.0
    foreach place $places {
        lassign $place x y
        set cx [expr {$cx + $x / [llength $places]}]
        set cy [expr {$cy + $y / [llength $places]}]
    }
    set i [expr {int(($cx - $core_x0) / $pitch)}]
    set j [expr {int(($cy - $core_y0) / $pitch)}]
    dict lappend tiles "$i,$j" $group
    set far 0.0
    foreach place $places {
        lassign $place x y
        set dx [expr {max($core_x0 + $i * $pitch - $x, $x - $core_x0 - ($i + 1) * $pitch, 0.0)}]
        set dy [expr {max($core_y0 + $j * $pitch - $y, $y - $core_y0 - ($j + 1) * $pitch, 0.0)}]
        set far [expr {max($far, $dx, $dy)}]
    }
    if {$far > $::spare_tolerance_um} {
        lappend outside [format "g%s %.1f um" $group $far]
    }
}
set shared [lmap {tile members} $tiles {expr {[llength $members] > 1 ? $tile : [continue]}}]
check "every spare group inside its [expr {int($pitch)}] um tile, to $::spare_tolerance_um um" [expr {[llength $outside] == 0}] \
    "[llength $outside] outside [lrange $outside 0 2]"
check "one spare group a tile" [expr {[llength $shared] == 0}] "[llength $shared] shared tiles [lrange $shared 0 2]"

# every clear tile of the coarse lattice holds a group
set missing {}
foreach point [spare_lattice $block] {
    lassign $point i j x y coarse
    if {$coarse && ![dict exists $tiles "$i,$j"] && [llength [spare_point $block $x $y]]} {
        lappend missing "$i,$j"
    }
}
check "every clear tile of the [expr {int($pitch * $::spare_coarse_step)}] um lattice holds a spare group" \
    [expr {[llength $missing] == 0}] "[llength $missing] empty [lrange $missing 0 2]"

# no spare within the clock pins' keep-out
set near_pin {}
dict for {group places} $spare_groups {
    foreach place $places {
        lassign $place x y
        foreach port {clk ring_clk} {
            set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
            set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
            if {hypot($x - $px, $y - $py) < $::spare_pin_clear_um - $::spare_tolerance_um} {
                lappend near_pin "g$group $port"
            }
        }
    }
}
check "no spare within the clock pins' keep-out" [expr {[llength $near_pin] == 0}] "[llength $near_pin] [lrange $near_pin 0 2]"

# ring_clk pin buffer, once the clock tree is built
set ring_buffer [$block findInst clock_ring_pin]
set tree_cells 0
foreach inst $cells {
    if {[string match clock_* [$inst getName]]} {
        incr tree_cells
    }
}
if {$ring_buffer ne "NULL"} {
    set pin_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
    set buffer_box [$ring_buffer getBBox]
    set distance [expr {(abs([$buffer_box xMin] + [$buffer_box xMax] - [$pin_box xMin] - [$pin_box xMax])
        + abs([$buffer_box yMin] + [$buffer_box yMax] - [$pin_box yMin] - [$pin_box yMax])) / 2.0 / $dbu}]
    check "ring_clk pin buffer within 50 um of its pin, locked" \
        [expr {$distance <= 50.0 && [$ring_buffer getPlacementStatus] eq "LOCKED"}] \
        [format "%.1f um, %s" $distance [$ring_buffer getPlacementStatus]]
} elseif {$tree_cells} {
    check "ring_clk pin buffer within 50 um of its pin, locked" 0 "clock_ring_pin missing beside $tree_cells tree cells"
} else {
    puts "check_floorplan: skip  ring_clk pin buffer (no clock tree in this database yet)"
}

# give the verdict
if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed on $block_db"
    exit 1
}
puts "check_floorplan: PASS on $block_db"
