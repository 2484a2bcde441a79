# Bukhara-TRE scan flops

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Map each flop to the scan flop with the same outputs. scan_replace picks
# the larger two-output flops (sdfrbp), so the swap is done here instead.
set scan_twins {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__sedfxtp_1
}

# find the flops
set flops {}
set unmapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} {
        lappend flops $inst
    } elseif {[regexp {__(df|edf)} $master]} {
        lappend unmapped [$inst getName]
    }
}
if {[llength $unmapped]} {
    error "scan: no scan twin for [llength $unmapped] flops, such as [lindex $unmapped 0]"
}
puts "scan: [llength $flops] flops to replace"

# Replace each flop by a scan flop of the same name on the same nets. The
# scan input and enable stay open until the chains are stitched.
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
}

# connect the new flops to the supplies
global_connect

# count the flops after
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s(df|edf)} $master]} {
        dict incr counts $master
    }
}
puts "scan: scan flops $counts"

# save the database
write_db $::env(OUT_DB)
puts "scan: wrote $::env(OUT_DB)"
