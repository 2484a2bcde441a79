# Bukhara-TRE detailed routing and fill

source [file join [file dirname [info script]] load.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# time the built tree, port budgets from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# stop unless global routing left its guides
if {![grt::have_routes]} {
    error "detail_route: the database has no global routes"
}

# Route on met1 to met4, as the global router did, with the router's
# markers written every fifth pass after the first two.
set_routing_layers -signal met1-met4 -clock met3-met4
set route_arguments [list -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
set start [clock seconds]
detailed_route {*}$route_arguments
puts "detail: detailed route took [expr {[clock seconds] - $start}] s"

# Repair antennas that the detailed wires break, and route again, at most
# three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/detail_antennas_$round.txt]
    puts "detail: round $round, $violations antenna violations"
    if {$violations == 0} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
    set start [clock seconds]
    detailed_route {*}$route_arguments
    puts "detail: detailed route after antenna repair took [expr {[clock seconds] - $start}] s"
}
set antenna_left [check_antennas -report_file $reports/detail_antennas.txt]
puts "detail: $antenna_left antenna violations left"

# count the router's markers as it left them
set markers 0
if {[file exists $reports/detail_route_drc.rpt]} {
    set channel [open $reports/detail_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
puts "detail: $markers router markers left"

# Fill the empty sites with filler cells. Decap cells placed after routing
# can break spacing to the wires, so none are placed here.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# connect every new cell to the supplies
global_connect

# report timing at ss and ff from placement-style estimates
estimate_parasitics -placement
puts [format "detail: setup ss %.3f ns, hold ff %.3f ns (estimates, not extracted)" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_design_area

# save the database and the DEF before any extraction
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
puts "detail: wrote $::env(OUT_DB)"
