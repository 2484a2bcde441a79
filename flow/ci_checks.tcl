# Flow checks for continuous integration

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set failures 0

# Report one check and count it when it fails.
proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "ci_checks: pass  $name ($detail)"
    } else {
        puts "ci_checks: FAIL  $name ($detail)"
        incr failures
    }
}

# Make every object query fail when it matches nothing, then read the SDC
# in each sign-off mode, so that a constraint on a missing object stops here.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ci_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [ci_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
foreach mode {func shift flow} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC_FILE)

    # list endpoints without a constraint in this mode
    set report [with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }]
    set lines [lsearch -all -inline -regexp [split $text \n] {\S}]
    check "no unconstrained endpoint in $mode" [expr {[llength $lines] == 0}] "[llength $lines] report lines [lrange $lines 0 3]"
}
unset ::env(SIGNOFF_MODE)
check "every constraint matches an object" [expr {[llength $unmatched] == 0}] [lrange $unmatched 0 3]

# Hold macros inside the die, placed, and clear of each other. Cells are
# legalized only at the next stage, so they are not judged here.
set macros {}
set outside 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || ![$inst isPlaced]} {
        incr outside
    }
}
check "macros placed inside the die" [expr {[llength $macros] == 8 && $outside == 0}] "[llength $macros] macros, $outside outside or unplaced"
set overlaps 0
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            incr overlaps
        }
    }
}
check "macros clear of each other" [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# every supply pin on the grid's nets
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check "every supply pin connected" [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] open [lrange $open_supplies 0 2]"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
    set wires [expr {$net eq "NULL" ? 0 : [llength [$net getSWires]]}]
    check "$name has pins and a grid" [expr {$pins > 0 && $wires > 0}] "$pins pins, $wires special wires"
}

# give the verdict
if {$failures} {
    puts "ci_checks: FAIL, $failures checks failed"
    exit 1
}
puts "ci_checks: PASS"
