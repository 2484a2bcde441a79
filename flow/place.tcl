# Bukhara-TRE detailed placement and timing repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] margins.tcl]
set reports $::env(REPORTS_DIR)

# estimate wires from the placement
estimate_parasitics -placement

# buffer the ports
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# repair slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20

# legalize, keeping a site clear beside each tie cell
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# repair setup at the slow corner
estimate_parasitics -placement
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set block [ord::get_db_block]
set before [instance_names $block]
# Bound the passes, so that a design far from closing still reaches a
# database whose worst paths can be read.
repair_timing -setup -setup_margin $setup_margin_placement -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -max_passes 20

# remove the chains of new rebuffer cells, and repair again without buffers
set removed [remove_rebuffer_chains $block $before]
puts "place: removed $removed chained rebuffer cells"
if {$removed} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin_placement -sequence "unbuffer,sizeup,swap" -repair_tns 100 -max_passes 20
}

# legalize again and connect the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -digits 3 >> $reports/place_wns.txt
report_worst_slack -min -digits 3 >> $reports/place_wns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/place_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/place_electrical.txt
exec cat $reports/place_wns.txt >@ stdout
set wns [sta::worst_slack -max -corner slow]
puts [format "place: setup ss %.3f ns with the stage margin of %.3f ns applied (%.3f ns timed)" \
    [expr {$wns - $setup_margin_placement}] $setup_margin_placement $wns]
report_design_area

# save the database
write_db $::env(OUT_DB)
puts "place: wrote $::env(OUT_DB)"
