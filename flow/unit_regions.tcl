# Bukhara-TRE placement regions by unit

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the band between the macro rows
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set band_y0 [expr {[$core yMin] / double($dbu)}]
set band_y1 [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] / double($dbu) > $core_middle} {
        set band_y1 [expr {min($band_y1, [$box yMin] / double($dbu))}]
    } else {
        set band_y0 [expr {max($band_y0, [$box yMax] / double($dbu))}]
    }
}

# Lift the macro and channel blockages while the fences stand, because the
# placer charges every blockage in the core to each fence's free area
# (GPL-0017 gave a 0.23 mm2 lane fence 2.13 mm2 of fixed area and a
# negative utilization). The rows are cut around the macros, so the halos
# stay clear without them.
set lifted_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
}

# Collect the standard cells of each unit by the unit instance that leads
# their hierarchical names. The flat netlist keeps a lane's brackets escaped.
proc unit_cells {pattern} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![$inst isFixed] && [regexp $pattern [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc cell_area {cells} {
    global dbu
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# Make a fence for a list of cells over a rectangle in microns.
proc unit_region {name cells x0 y0 x1 y1} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    set area [cell_area $cells]
    set share [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "regions: %-14s %6d cells %8.0f um2 in (%.0f %.0f) (%.0f %.0f), %.1f%%" \
        $name [llength $cells] $area $x0 $y0 $x1 $y1 $share]
}

# The window's read registers belong beside the sample macros' data pins,
# which lie along both band edges under the lane group for banks 0 and 1
# alike, so the lane fences stop a strip short of each edge and the writer
# and window have no fence.
set edge_strip 25.0
set lane_y0 [expr {$band_y0 + $edge_strip}]
set lane_y1 [expr {$band_y1 - $edge_strip}]
set lane_middle [expr {($lane_y0 + $lane_y1) / 2}]

# Size each lane's quarter of the 2 x 2 group for 46% of its cells, below
# the placer's 0.5 target density once the taps are counted.
set lane_cells {}
set lane_area 0.0
for {set lane 0} {$lane < 4} {incr lane} {
    lappend lane_cells [unit_cells "^g_lane\\\\?\\\[$lane\\\\?\\\]\\."]
    set lane_area [expr {max($lane_area, [cell_area [lindex $lane_cells end]])}]
}
set lane_width [expr {ceil($lane_area / 0.46 / ($lane_middle - $lane_y0))}]

# Centre the lane group 50 um west of the core's middle, which leaves the
# east group the posterior macros' whole span.
set group_x0 [expr {($core_x0 + $core_x1) / 2 - 50.0 - $lane_width}]
set group_x1 [expr {$group_x0 + 2 * $lane_width}]
foreach lane {0 1 2 3} column {0 1 0 1} row {1 1 0 0} {
    set x0 [expr {$group_x0 + $column * $lane_width}]
    set y0 [expr {$row ? $lane_middle : $lane_y0}]
    set y1 [expr {$row ? $lane_y1 : $lane_middle}]
    unit_region lane_$lane [lindex $lane_cells $lane] $x0 $y0 [expr {$x0 + $lane_width}] $y1
}

# Put the sequencer, the mapper's read registers, the posterior writer and
# the output stage east of the lanes, after a 30 um gap for the buffers of
# the nets that cross.
set east_cells [unit_cells {^u_(sequencer|mapper|posterior_writer|output_stage)/}]
unit_region east $east_cells [expr {$group_x1 + 30.0}] $band_y0 $core_x1 $band_y1
