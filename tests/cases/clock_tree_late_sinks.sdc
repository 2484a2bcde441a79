# Constraints with one late SRAM and one late lockup latch

source [file join [file dirname [info script]] clock_slew_limit.sdc]

# Pick an SRAM clk0 in functional mode and a lockup latch in scan shift.
if {$::env(SIGNOFF_MODE) eq "func"} {
    set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
    set late_pin [lindex [get_pins -of_objects $srams -filter "name == clk0"] 0]
} else {
    set late_pin [lindex [get_pins scan_lockup_*/GATE_N] 0]
}

# Add 2 ns to the last clock net before that pin, so that it alone
# arrives late.
set late_net [get_nets -of_objects $late_pin]
set late_driver [get_pins -of_objects $late_net -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_pin 2.0
puts "clock_tree_late_sinks: 2 ns more at [get_full_name $late_pin]"
