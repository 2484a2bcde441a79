# Test SPEF from global-route parasitics

source [file join [file dirname [info script]] .. .. scripts corner_session.tcl]
set corner $::env(SPEF_CORNER)
set spef $::env(OUT_SPEF)

# load the routed database at one corner
define_corners $corner
foreach library [corner_libraries test_spef $corner] {
    read_liberty -corner $corner $library
}
read_db $::env(IN_DB)
corner_layer_rc test_spef $corner 1

# Write the estimate as a SPEF. It stands in for extraction in tests only:
# it has none of the extractor's coupling or via detail.
if {![grt::have_routes]} {
    puts "test_spef: FAIL, $::env(IN_DB) has no global routes"
    exit 1
}
estimate_parasitics -global_routing -spef_file $spef
puts "test_spef: wrote $spef at $corner"
