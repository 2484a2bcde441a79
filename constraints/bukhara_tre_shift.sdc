# Bukhara-TRE constraints, scan shift mode

# The block is handed off with its clock tree built, so propagate its
# clocks unless the reader has set ::clock_tree_built already.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}

# Select the mode of the common constraints for this read alone. They take
# SIGNOFF_MODE from the environment first, so set it and put it back.
set bukhara_saved_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : ""}]
set ::env(SIGNOFF_MODE) shift
source [file join [file dirname [info script]] bukhara_tre.sdc]
if {$bukhara_saved_mode eq ""} {
    unset ::env(SIGNOFF_MODE)
} else {
    set ::env(SIGNOFF_MODE) $bukhara_saved_mode
}
