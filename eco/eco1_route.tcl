# ECO 1 detailed route

source [file join [file dirname [info script]] .. flow load.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# stop unless the binding left its guides
if {![grt::have_routes]} {
    error "eco1: the bound database has no global routes"
}
set_routing_layers -signal met1-met4 -clock met3-met4

# Route the nets whose wires the binding dropped. Every other wire stays,
# and the router adds no cell.
set cells_before [llength [$block getInsts]]
set start [clock seconds]
detailed_route -output_drc $reports/eco1_route_drc.rpt -drc_report_iter_step 5 -verbose 1
puts "eco1: detailed route took [expr {[clock seconds] - $start}] s"

# count the router's markers and the antenna violations
set markers 0
if {[file exists $reports/eco1_route_drc.rpt]} {
    set channel [open $reports/eco1_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set antennas [check_antennas -report_file $reports/eco1_antennas.txt]
puts "eco1: $markers router markers, $antennas antenna violations"
if {[llength [$block getInsts]] != $cells_before} {
    error "eco1: the route changed the cell count from $cells_before to [llength [$block getInsts]]"
}

# save the database; the antenna stage follows
write_db $::env(OUT_DB)
puts "eco1: wrote $::env(OUT_DB)"
