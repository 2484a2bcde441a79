# Bukhara-TRE repair after the clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] margins.tcl]
source [file join [file dirname [info script]] repair_guard.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Margins. The hold margin stands for the gap between placement parasitics
# and extraction, and for the SRAMs' typical-only views.
set hold_margin 0.05
set slew_margin 20
set cap_margin 20

# Count the pins or nets that break one electrical limit.
proc violator_count {check} {
    set file [file join $::env(REPORTS_DIR) violators_$check.txt]
    report_check_types -$check -violators > $file
    set count [regexp -all {\(VIOLATED\)} [read [set channel [open $file]]]]
    close $channel
    return $count
}

# Write the worst slacks and the electrical violators under a stage name.
proc report_stage {stage} {
    global reports setup_margin_clock_tree
    set setup [expr {[sta::worst_slack -max -corner slow] - $setup_margin_clock_tree}]
    set hold [sta::worst_slack -min -corner fast]
    set tns [sta::total_negative_slack -max -corner slow]
    set slews [violator_count max_slew]
    set caps [violator_count max_capacitance]
    set line [format "repair: %-7s setup ss %7.3f ns, tns ss %9.3f ns, hold ff %7.3f ns, slew violators %d, cap violators %d" \
        $stage $setup $tns $hold $slews $caps]
    puts $line
    set channel [open $reports/cts_repair_summary.txt a]
    puts $channel $line
    close $channel
}
file delete $reports/cts_repair_summary.txt
puts [format "repair: setup figures below have the stage margin of %.3f ns applied" $setup_margin_clock_tree]

# Time the built tree. The SDC is read again so that the port budgets
# count from the tree's mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage tree

# list the slew violators as the tree leaves them
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/cts_repair_electrical_before.txt

# Keep the tree as it is. repair_design and repair_timing leave clock nets
# alone, and the inverters that the trial placed are fixed here too, so
# that legalization cannot move them off their wires.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus FIRM
    }
}

# repair slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_stage design

# Buffer each net that still breaks the slew limit at its driver, with a
# buf_8 beside the driver, so that the driver sees one short wire. These
# are the hypothesis grids' nets, which carry constants from the grid
# index, so repair_design skips them, while the limit check still reads
# their slew. The buffer is made by odb, since insert_buffer crashed on
# these hierarchical names.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set buffered 0
set channel [open $reports/violators_max_slew.txt]
set lines [split [read $channel] "\n"]
close $channel
foreach line $lines {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master slew_buffer_$buffered]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block slew_buffer_${buffered}_out]
    foreach iterm [$db_net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm X] connect $output
    incr buffered
}
puts "repair: buffered $buffered nets that repair_design left over the slew limit"
estimate_parasitics -placement
report_stage buffers

# keep a site clear beside each tie cell before every legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# legalize the new buffers
detailed_placement
estimate_parasitics -placement
report_stage legal

# list the instances before setup repair
source [file join [file dirname [info script]] rebuffer_chains.tcl]
set before [instance_names $block]

# Repair setup. With both corners loaded, repair_timing works on the worst
# slack, which is the slow corner's for setup.
repair_timing -setup -setup_margin $setup_margin_clock_tree -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 100 -max_passes 20
report_stage setup

# remove the chains of new rebuffer cells
set removed [remove_rebuffer_chains $block $before]
puts "repair: removed $removed chained rebuffer cells"

# Repair setup again without new buffers, when chains were removed.
if {$removed} {
    estimate_parasitics -placement
    report_stage chains
    repair_timing -setup -setup_margin $setup_margin_clock_tree -sequence "unbuffer,sizeup,swap" -repair_tns 100 -max_passes 20
    report_stage resize
    # With -repair_tns 100 the resizer works through every violating
    # endpoint, and moves that help lesser endpoints can slow the worst one
    # (the lane 2 correlator sum on the third and fourth full passes).
    # Repair the worst endpoint alone after it, and keep that only if the
    # worst slack gains.
    guarded_repair_setup worst {estimate_parasitics -placement} \
        -setup_margin $setup_margin_clock_tree -sequence "unbuffer,sizeup,swap" -repair_tns 0 -max_passes 20
    report_stage worst
}

# Repair hold, which the fast corner binds, and keep the setup that is won.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
report_stage hold

# legalize again and connect the new cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# report timing at ss and ff
estimate_parasitics -placement
report_stage final
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $reports/cts_repair_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_repair_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_repair_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/cts_repair_electrical.txt
report_design_area

# save the database
write_db $::env(OUT_DB)
puts "repair: wrote $::env(OUT_DB)"
