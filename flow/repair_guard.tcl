# Setup repair that keeps its result only if the worst slack did not fall
#
# repair_timing with -repair_tns works through every violating endpoint,
# and a move that helps a lesser endpoint can slow the worst one: on the
# third and fourth full passes the clock-tree stage's last setup pass took
# the worst slack at ss from -0.205 to -0.411 ns before its margin (run
# record "Repair pass trials: the clock-tree and global-route setup
# repairs"). guarded_repair_setup runs one repair_timing call inside an odb
# journal, times the result with the stage's own estimate, and undoes the
# journal when the worst slack at ss fell. After an undo it compares every
# instance's master and location, and every pin's net, with a copy taken
# before the pass, and stops the stage if any differs, so that a partial
# undo can never pass unseen.

# A list of every instance's name, master, location and pin nets.
proc guard_signature {} {
    set signature {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        lappend signature [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return [lsort -index 0 $signature]
}

# Run repair_timing -setup with the given arguments. estimate is the
# command that times the stage (its parasitics estimate). Returns 1 if the
# pass was kept, 0 if it was undone. Used where the parasitics come from
# placement: the global-route stage does not undo (see flow/global_route.tcl).
proc guarded_repair_setup {label estimate args} {
    set block [ord::get_db_block]
    {*}$estimate
    set before [sta::worst_slack -max -corner slow]
    set before_tns [sta::total_negative_slack -max -corner slow]
    set signature [guard_signature]
    odb::dbDatabase_beginEco $block
    repair_timing -setup {*}$args
    {*}$estimate
    set after [sta::worst_slack -max -corner slow]
    set after_tns [sta::total_negative_slack -max -corner slow]
    puts [format "guard: %s before %.3f ns (tns %.3f), after %.3f ns (tns %.3f), no margin applied" \
        $label $before $before_tns $after $after_tns]
    if {$after >= $before} {
        # Close the journal. The resizer closes its own journals, and
        # each that it began while this one was open merged into this one.
        odb::dbDatabase_commitEco $block
        puts "guard: $label kept"
        return 1
    }
    odb::dbDatabase_undoEco $block
    guard_compare $label $signature
    {*}$estimate
    set restored [sta::worst_slack -max -corner slow]
    puts [format "guard: %s undone, the worst slack fell; restored %.3f ns" $label $restored]
    if {abs($restored - $before) > 0.0015} {
        error [format "guard: %s restored %.3f ns, not the %.3f ns from before the pass" $label $restored $before]
    }
    return 0
}

# Stop if the design differs from a signature taken earlier.
proc guard_compare {label signature} {
    if {[guard_signature] ne $signature} {
        error "guard: $label undo left the design different from before the pass"
    }
}
