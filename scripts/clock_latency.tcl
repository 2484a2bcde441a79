# Clock insertion delay and skew at ss, an estimate from placement wires
#
# The flow runs this after the tree and after repair, with wires estimated
# from placement. It is an estimate and not a verdict: the own clock check
# (scripts/check_clock_tree.tcl) judges the routed layout on sign-off's
# extraction. The script stops with an error only where a clock pin has no
# arrival at all.

source [file join [file dirname [info script]] .. flow load.tcl]

# time the built tree with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# the specification's limits for the core clock
set insertion_limit 3.5
set skew_limit 0.6

# read the worst rise arrival at each clock pin, the slow corner's
proc latency_of {pin} {
    return [get_property $pin arrival_max_rise]
}

# collect register and macro clock pins by clock, leaving out the SRAMs'
# read-only port, whose clock is tied off
set pins_by_clock {}
set unclocked 0
foreach clock {clk ring_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_name $pin] eq "clk1"} {
            continue
        }
        if {[latency_of $pin] < -1e9} {
            incr unclocked
            continue
        }
        dict lappend pins_by_clock $clock $pin
    }
}
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
if {$unclocked} {
    puts "latency: ERROR, $unclocked clock pins have no arrival"
}

# summarize each clock
set failed [expr {$unclocked > 0}]
dict for {clock pins} $pins_by_clock {
    set values {}
    foreach pin $pins {
        lappend values [latency_of $pin]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "latency: %-8s %5d pins, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $clock [llength $pins] $low $high $mean [expr {$high - $low}]]
    if {$clock eq "clk" && ($high > $insertion_limit || $high - $low > $skew_limit)} {
        puts "latency: estimate over the limits of $insertion_limit ns insertion or $skew_limit ns skew,\
            from placement wires; not a verdict (the own clock check judges the extracted layout)"
    }
}

# list the corner macros
puts "latency: corner macros"
foreach pin [get_pins -of_objects $macros -filter "name == clk0"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    puts [format "latency:   %-55s at (%6.0f, %6.0f) um  %.3f ns" [get_full_name $pin] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [latency_of $pin]]
}

# Find the registers on a port's net, through the port buffers.
proc port_registers {net} {
    set found {}
    set queue [list $net]
    for {set step 0} {$step < 16 && [llength $queue]} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
            } elseif {[regexp {__buf_} $master]} {
                set other [expr {[$iterm isOutputSignal] ? [$inst findITerm A] : [$inst findITerm X]}]
                lappend queue [$other getNet]
            }
        }
    }
    return $found
}

# list the east port registers
set east_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(llr|sym|est)_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend east_registers {*}[port_registers [$bterm getNet]]
    }
}
set east_values {}
set east_lines {}
foreach inst [lsort -unique $east_registers] {
    set pin [get_pins "[$inst getName]/CLK"]
    set value [latency_of $pin]
    lappend east_values $value
    lappend east_lines [list $value [get_full_name $pin]]
}
if {[llength $east_values]} {
    puts [format "latency: east port registers, %d, %.3f to %.3f ns" [llength $east_values] \
        [tcl::mathfunc::min {*}$east_values] [tcl::mathfunc::max {*}$east_values]]
    foreach line [lrange [lsort -real -decreasing -index 0 $east_lines] 0 9] {
        puts [format "latency:   %-55s %.3f ns" [lindex $line 1] [lindex $line 0]]
    }
}

# stop only on a clock pin without an arrival
if {$failed} {
    exit 1
}
puts "latency: estimate done (not a verdict; see the own clock check on the final layout)"
