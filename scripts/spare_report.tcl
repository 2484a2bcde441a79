# Spare cell list

source [file join [file dirname [info script]] .. flow spare_plan.tcl]
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT_FILE) w]

# Say whether a spare is used: an output or a diode pin connected, or an
# input on a net other than its own tie nets.
proc spare_used {inst} {
    set group [lindex [split [$inst getName] _] 1]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal] || ![string match "spare_${group}_*" [$net getName]]} {
            return 1
        }
    }
    return 0
}

# list the spares by group
puts $out [format "%-34s %-32s %10s %10s %s" name type x_um y_um state]
set counts [dict create]
set used_counts [dict create]
set spares {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![string match spare_g* $name] || [string match spare_g*_tie_* $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set used [spare_used $inst]
    dict incr counts $master
    dict incr used_counts $master $used
    lappend spares [list $master $x $y $used]
    puts $out [format "%-34s %-32s %10.2f %10.2f %s" $name $master $x $y [expr {$used ? "used" : "free"}]]
}

# registers of the design, spares aside
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {__s(df|edf)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

# greatest distance from a register to the nearest free spare of each type
puts $out ""
puts $out [format "%-32s %6s %6s %6s %s" type count used free reach_um]
foreach {master per_group} $::spare_mix {
    set points {}
    foreach spare $spares {
        lassign $spare type x y used
        if {$type eq $master && !$used} {
            lappend points [list $x $y]
        }
    }
    set reach 0.0
    foreach register $registers {
        lassign $register rx ry
        set nearest 1e12
        foreach point $points {
            lassign $point x y
            set nearest [expr {min($nearest, abs($x - $rx) + abs($y - $ry))}]
        }
        set reach [expr {max($reach, $nearest)}]
    }
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    set used [expr {[dict exists $used_counts $master] ? [dict get $used_counts $master] : 0}]
    set line [format "%-32s %6d %6d %6d %s" $master $count $used [expr {$count - $used}] \
        [expr {[llength $points] ? [format %.1f $reach] : "none free"}]]
    puts $out $line
    puts "spare_report: $line"
}
puts $out ""
puts $out "registers: [llength $registers]; distances are Manhattan, centre to centre"
close $out
puts "spare_report: [llength $spares] spares, [tcl::mathop::+ {*}[dict values $used_counts]] used, [llength $registers] registers; wrote $::env(OUT_FILE)"
