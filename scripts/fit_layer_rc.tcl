# Per-net wire RC: the global-route estimate and its guides against extraction
#
# Loads a global-routed database at one corner, and writes for every signal
# net its estimated wire resistance and capacitance, its global-route length
# on each routing layer and its cut count on each cut layer, the span of its
# pins in gcells, and then the same net's resistance and capacitance from a
# SPEF of the routed layout. scripts/fit_layer_rc.py fits the layer RC to
# these lines.
#
# Environment: FIT_CORNER (ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95),
# FIT_GRT_DB, FIT_SPEF, FIT_CSV, PLATFORM_DIR.

source [file join [file dirname [info script]] corner_session.tcl]
set check fit_layer_rc
set corner [session_env $check FIT_CORNER]
set grt_db [session_env $check FIT_GRT_DB]
set spef [session_env $check FIT_SPEF]
set csv [session_env $check FIT_CSV]
foreach input [list $grt_db $spef] {
    if {![file isfile $input]} {
        session_fail $check "missing input $input"
    }
}

define_corners $corner
foreach library [corner_libraries $check $corner] {
    read_liberty -corner $corner $library
}
read_db $grt_db
if {![grt::have_routes]} {
    session_fail $check "$grt_db holds no global routes"
}
# estimate with the platform's pattern measurement, so that the fit never reads itself
corner_layer_rc $check $corner 0

# record one value pair per net, under the names of the current parasitics
proc record_rc {} {
    set values {}
    foreach net [get_nets -hierarchical *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set values [get_full_name $net] [list \
            [rsz::sum_parasitic_network_resist $net] \
            [$net wire_capacitance [sta::cmd_scene] max]]
    }
    return $values
}

estimate_parasitics -global_routing
set estimated [record_rc]
corner_read_spef $check $spef
set extracted [record_rc]

# read the gcell size
set grid_x [[[ord::get_db_block] getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
if {$gcell <= 0} {
    session_fail $check "$grt_db has no gcell grid"
}

# Return the larger side of a net's pin box, in gcells.
proc pin_span {db_net gcell} {
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$db_net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {max($width, $height) / double($gcell)}]
}

# write the lines; lengths in um on routing layers, counts on cut layers
set tech [ord::get_db_tech]
set channel [open $csv w]
set header {net fanout estimated_ohm estimated_f extracted_ohm extracted_f}
foreach layer [$tech getLayers] {
    lappend header [$layer getName]
}
lappend header span_gcells
puts $channel [join $header ,]
set written 0
dict for {name estimate} $estimated {
    if {![dict exists $extracted $name]} {
        continue
    }
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    set lengths [grt::route_layer_lengths $db_net]
    set fields [list $name [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]]
    lappend fields {*}$estimate {*}[dict get $extracted $name]
    set index 0
    foreach layer [$tech getLayers] {
        set length [lindex $lengths $index]
        if {$length eq ""} {
            set length 0
        }
        if {[$layer getRoutingLevel] != 0} {
            set length [ord::dbu_to_microns $length]
        }
        lappend fields $length
        incr index
    }
    lappend fields [format %.3f [pin_span $db_net $gcell]]
    puts $channel [join $fields ,]
    incr written
}
close $channel
puts "$check: $written nets written to $csv"
if {$written == 0} {
    session_fail $check "no net has both an estimate and an extraction"
}
exit 0
