# Scan netlist and chain list

read_db $::env(IN_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Follow a scan path from a net to the next scan flop or lockup latch,
# through buffers that repair may have put on it.
proc next_on_chain {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
                return $inst
            }
            if {$pin eq "A" && [regexp {__(buf|dlygate|clkbuf)} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

# Tell whether a net reaches a port, through buffers.
proc reaches_port {net port} {
    set queue [list $net]
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {__(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return 0
}

# write the netlist
write_verilog $out_dir/netlist.v
puts "scan_netlist: wrote $out_dir/netlist.v"

# Trace each chain from scan_in through the SCD pins. A lockup latch
# passes its bit within the same cycle, so only flops count to the length.
set summary [open $out_dir/chains.txt w]
set members [open $out_dir/chain_members.txt w]
set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set lockups 0
    set last ""
    while {1} {
        set inst [next_on_chain $net]
        if {$inst eq "" || [dict exists $on_chain [$inst getName]]} {
            break
        }
        dict set on_chain [$inst getName] $chain
        set master [[$inst getMaster] getName]
        if {[string match *dlxtn* $master]} {
            incr lockups
            set kind lockup
        } else {
            incr flops
            set kind flop
            set last [$inst getName]
        }
        set clock [[$inst findITerm [expr {$kind eq "lockup" ? "GATE_N" : "CLK"}]] getNet]
        puts $members "$chain $kind [$inst getName] $master [expr {$clock eq "NULL" ? "-" : [$clock getName]}]"
        set net [[$inst findITerm Q] getNet]
    }

    # check the end of the chain
    set ends [expr {$last ne "" && [reaches_port $net "scan_out\[$chain\]"]}]
    set synchronizer [expr {[string match u_*sync*/stage1* $last] || [string match *u_release/stage1* $last]}]
    puts $summary "chain $chain flops $flops lockups $lockups reaches_scan_out $ends last_on_synchronizer $synchronizer last $last"
    puts "scan_netlist: chain $chain has $flops flops and $lockups lockup latches, last $last"
}
close $members

# count the scan flops off every chain
set loose 0
set spares 0
foreach inst [$block getInsts] {
    if {[regexp {__s(df|edf)} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {[string match spare_g* [$inst getName]] && $clock ne "NULL" && [string match spare_g* [$clock getName]]} {
            incr spares
            continue
        }
        incr loose
    }
}
puts $summary "loose $loose"
close $summary
puts "scan_netlist: $loose scan flops off every chain, and $spares unused spare flops"
puts "scan_netlist: wrote $out_dir/chains.txt"
