# Clock insertion delay and skew at ss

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
    puts "latency: FAIL, $unclocked clock pins have no arrival"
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
        puts "latency: FAIL, clk is over the limits of $insertion_limit ns insertion or $skew_limit ns skew"
        set failed 1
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

# list the east port registers
puts "latency: east port registers"
set east_inputs [get_ports {llr_* sym_ready est_ready}]
set east_outputs [get_ports {llr_ready sym_valid sym_last sym_data[*] est_valid est_data[*]}]
set port_registers [concat \
    [all_fanout -from $east_inputs -endpoints_only -only_cells -flat] \
    [all_fanin -to $east_outputs -startpoints_only -only_cells -flat]]
set east_values {}
foreach cell [lsort -unique $port_registers] {
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $pin] != 1} {
        continue
    }
    lappend east_values [latency_of $pin]
}
if {[llength $east_values]} {
    puts [format "latency:   %d east port registers, %.3f to %.3f ns" [llength $east_values] \
        [tcl::mathfunc::min {*}$east_values] [tcl::mathfunc::max {*}$east_values]]
    foreach cell [lrange [lsort -unique $port_registers] 0 9] {
        set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
        if {[llength $pin] == 1} {
            puts [format "latency:   %-55s %.3f ns" [get_full_name $pin] [latency_of $pin]]
        }
    }
}

# give the verdict
if {$failed} {
    exit 1
}
puts "latency: PASS"
