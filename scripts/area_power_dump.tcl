# Instance and pin lists of one database

# read the database, or the synthesized netlist
set platform $::env(DUMP_PLATFORM)
if {[file extension $::env(DUMP_DB)] eq ".v"} {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
        read_lef $platform/lef/$macro.lef
    }
    read_verilog $::env(DUMP_DB)
    link_design bukhara_tre
} else {
    read_db $::env(DUMP_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write each instance with its master, master type and area. Fill, taps
# and diodes are counted by master alone, since there are many.
set channel [open $::env(DUMP_OUT).insts w]
set spacers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "CORE_SPACER"} {
        dict incr spacers [$master getName]
        continue
    }
    puts $channel [join [list inst [$inst getName] [$master getName] $type [format %.4f $area]] \t]
}
dict for {name count} $spacers {
    set master [[ord::get_db] findMaster $name]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $channel [join [list spacers $name CORE_SPACER [format %.4f $area] $count] \t]
}
close $channel

# Write every signal and clock pin with its net, and every port.
if {$::env(DUMP_PINS) eq "1"} {
    set channel [open $::env(DUMP_OUT).pins w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
            puts $channel [join [list pin [$inst getName] [[$iterm getMTerm] getName] $direction [$net getName]] \t]
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            puts $channel [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] \t]
        }
    }
    close $channel
}
puts "dump: wrote $::env(DUMP_OUT)"
