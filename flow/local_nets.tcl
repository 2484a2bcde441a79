# Local nets from the placement estimate

# Estimate from placement every signal net whose pins lie within two gcells
# each way, after a global-route estimate. Global route counts such a net
# between gcell centres, and read the second pass's nets within one gcell at
# 2.1 times their extracted capacitance. The layer RC in flow/layer_rc.tcl is
# fitted on the other nets.
proc estimate_local_nets {} {
    set block [ord::get_db_block]
    set grid_x [[$block getGCellGrid] getGridX]
    set limit [expr {2 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [$box xCenter]
                set y [$box yCenter]
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2
            || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $limit
            || [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $limit} {
            continue
        }
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        incr count
    }

    # The per-net estimate leaves delays already found in place.
    sta::delays_invalid
    puts "local_nets: $count nets within two gcells estimated from placement"
    return $count
}
