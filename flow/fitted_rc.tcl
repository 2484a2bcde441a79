# Layer RC fitted to extraction, for the global-route estimate
#
# flow/layer_rc.tcl holds met1 to met4 at the corners slow, typical and
# fast (see scripts/fit_layer_rc.py). The flow's sessions define slow and
# fast. Sourced after the platform's setRC.tcl, this changes the layer RC
# that estimate_parasitics -global_routing reads, while the wire RC that
# setRC.tcl gave set_wire_rc for the placement estimate stays as it was.
set fitted_rc_file [file join [file dirname [info script]] layer_rc.tcl]
set channel [open $fitted_rc_file]
set fitted_rc_lines [split [read $channel] "\n"]
close $channel
set fitted_rc_count 0
foreach line $fitted_rc_lines {
    if {[regexp {^set_layer_rc -corner (slow|fast) -layer met[1-4] } $line]} {
        eval $line
        incr fitted_rc_count
    }
}
if {$fitted_rc_count != 8} {
    error "fitted_rc: $fitted_rc_file sets $fitted_rc_count layer values at slow and fast, not 8"
}
puts "fitted_rc: met1 to met4 at slow and fast from $fitted_rc_file"
source [file join [file dirname [info script]] local_nets.tcl]
