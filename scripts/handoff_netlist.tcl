# Final netlists of the block

set check handoff_netlist
set database $::env(HANDOFF_DB)
set netlist [file normalize $::env(HANDOFF_NETLIST)]
set power_netlist [file normalize $::env(HANDOFF_POWER_NETLIST)]
file mkdir [file dirname $netlist] [file dirname $power_netlist]
puts "$check: reading $database"
read_db $database

# Leave out the cells with no signal pin (taps and fill), as sign-off's
# own netlists do, since they hold no device that simulation or LVS needs.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
puts "$check: leaving out [join $physical {, }]"

# write the netlists, without and with the supply pins
write_verilog -remove_cells $physical $netlist
write_verilog -include_pwr_gnd -remove_cells $physical $power_netlist
puts "$check: wrote $netlist and $power_netlist"
