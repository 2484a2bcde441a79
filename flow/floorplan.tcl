# Bukhara-TRE floorplan

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# remove the synthesis buffers
remove_buffers

# sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts "floorplan: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# size for the cell area of the frozen outline, where it is given
if {[info exists ::env(OUTLINE_CELL_AREA)] && $::env(OUTLINE_CELL_AREA) ne ""} {
    set cell_area $::env(OUTLINE_CELL_AREA)
    puts "floorplan: outline fixed for $cell_area um2 of cells"
}

# size a 1.5:1 core for 46% utilization, on whole rows and sites
set row_height 2.72
set site_width 0.46
set utilization 0.46
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / 1.5) / $row_height) * $row_height}]
set core_width [expr {round(1.5 * $core_height / $site_width) * $site_width}]

# keep the die at 1.5:1 around the core
set margin_y [expr {4 * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {1.5 * $die_height}]
set margin_x [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

# create the rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site unithd
source $platform/make_tracks.tcl

# find the macros, sample and posterior, in bank order
set sample_macros {}
set posterior_macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend sample_macros [$inst getName]
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_8x1024_8"} {
        lappend posterior_macros [$inst getName]
    }
}
set sample_macros [lsort -dictionary $sample_macros]
set posterior_macros [lsort -dictionary $posterior_macros]
if {[llength $sample_macros] != 4 || [llength $posterior_macros] != 4} {
    error "floorplan: expected four sample and four posterior macros, found $sample_macros $posterior_macros"
}

# Place one macro with its lower-left corner on the site and row grid.
proc place_sram {name x y orientation} {
    global core_x0 core_y0 site_width row_height
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "floorplan: $name $orientation at ([format %.2f $x], [format %.2f $y])"
}

# read the macro sizes from their masters
foreach {kind macros} [list sample $sample_macros posterior $posterior_macros] {
    set master [[$block findInst [lindex $macros 0]] getMaster]
    set ${kind}_width [expr {[$master getWidth] / double($dbu)}]
    set ${kind}_height [expr {[$master getHeight] / double($dbu)}]
    puts [format "floorplan: %s macro %s is %.2f x %.2f um" $kind [$master getName] \
        [set ${kind}_width] [set ${kind}_height]]
}

# macro spacing
set channel 60.0
set edge_strip 21.76
set pocket 250.0

# Place the north row below a strip of rows, port 0 facing south into the
# band. A pair is mirrored so that both control edges face its channel.
set north_sample_y [expr {$core_y1 - $edge_strip - $sample_height}]
set north_posterior_y [expr {$core_y1 - $edge_strip - $posterior_height}]
set x [expr {$core_x0 + $edge_strip}]
place_sram [lindex $sample_macros 0] $x $north_sample_y MY
place_sram [lindex $sample_macros 1] [expr {$x + $sample_width + $channel}] $north_sample_y R0
set x [expr {$core_x1 - $edge_strip - 2 * $posterior_width - $channel}]
place_sram [lindex $posterior_macros 0] $x $north_posterior_y MY
place_sram [lindex $posterior_macros 1] [expr {$x + $posterior_width + $channel}] $north_posterior_y R0

# Place the south row above a strip of rows, port 0 facing north, leaving the
# southwest pocket for the clock entry, the ring node and the test pins.
set south_y [expr {$core_y0 + $edge_strip}]
set x [expr {$core_x0 + $pocket}]
place_sram [lindex $sample_macros 2] $x $south_y R180
place_sram [lindex $sample_macros 3] [expr {$x + $sample_width + $channel}] $south_y MX
set x [expr {$core_x1 - $edge_strip - 2 * $posterior_width - $channel}]
place_sram [lindex $posterior_macros 2] $x $south_y R180
place_sram [lindex $posterior_macros 3] [expr {$x + $posterior_width + $channel}] $south_y MX

# fix the macros
foreach name [concat $sample_macros $posterior_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

# find the band between the rows
set band_y0 0.0
set band_y1 $die_height
foreach name [concat $sample_macros $posterior_macros] {
    set box [[$block findInst $name] getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$y0 > $die_height / 2} {
        set band_y1 [expr {min($band_y1, $y0)}]
    } else {
        set band_y0 [expr {max($band_y0, $y1)}]
    }
}
puts "floorplan: band from [format %.2f $band_y0] to [format %.2f $band_y1] um"

# Keep rows and cells 5 um clear of every macro, so that no cell touches
# its pins. The blockage holds global placement to it as well.
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set halo_dbu [expr {round($halo * $dbu)}]
foreach name [concat $sample_macros $posterior_macros] {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# Block the channel between the macros of a pair softly, so that the placer
# leaves room for the routes that leave the control edges.
foreach {west east} [list {*}[lrange $sample_macros 0 1] {*}[lrange $sample_macros 2 3] \
        {*}[lrange $posterior_macros 0 1] {*}[lrange $posterior_macros 2 3]] {
    set west_box [[$block findInst $west] getBBox]
    set east_box [[$block findInst $east] getBBox]
    set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
    $blockage setSoft
}

# insert taps, also in the strips beside the macros
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# give each tie pin its own tie cell
repair_tie_fanout -separation 5 sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__conb_1/HI

# keep the west and east pins within the middle half of the band
set quarter [expr {($band_y1 - $band_y0) / 4}]
set pin_y0 [expr {$band_y0 + $quarter}]
set pin_y1 [expr {$band_y1 - $quarter}]
set west_pins [get_ports {smp_*}]
set east_pins [get_ports {llr_* sym_* est_*}]
set_io_pin_constraint -pin_names $west_pins -region left:$pin_y0-$pin_y1
set_io_pin_constraint -pin_names $east_pins -region right:$pin_y0-$pin_y1

# put the ring and test pins on the south edge of the pocket
set south_pins [get_ports {ring_* test_mode scan_*}]
set pocket_x0 [expr {$core_x0 + 30}]
set pocket_x1 [expr {$core_x0 + $pocket - 10}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$pocket_x0-$pocket_x1

# put clk and rst_n at the southwest corner
place_pin -pin_name clk -layer met2 -location [list [expr {$core_x0 + 10.35}] 0] -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name rst_n -layer met2 -location [list [expr {$core_x0 + 20.47}] 0] -pin_size {0.28 2.0} -force_to_die_boundary

# place the other pins
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# save the floorplan
write_db $::env(OUT_DB)
puts "floorplan: wrote $::env(OUT_DB)"
