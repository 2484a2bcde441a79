# Timing model of the block

source [file join [file dirname [info script]] corner_session.tcl]
set check handoff_liberty
set corner [session_env $check HANDOFF_CORNER]
set mode [session_env $check HANDOFF_MODE func]
set database [session_env $check HANDOFF_DB]
set spef [session_env $check HANDOFF_SPEF]
set liberty [file normalize [session_env $check HANDOFF_LIBERTY]]
set port_driver [session_env $check HANDOFF_PORT_DRIVER drop]
file mkdir [file dirname $liberty]

# Read the constraints without their port driver. write_timing_model counts
# the clock port's driving cell into every arc, and a top that reads the
# model adds its own driver again. HANDOFF_PORT_DRIVER=keep writes such a
# model on purpose, for the Liberty check's failure test.
set ::dropped_drivers 0
if {$port_driver eq "drop"} {
    rename ::set_driving_cell ::handoff_set_driving_cell
    proc ::set_driving_cell {args} {
        incr ::dropped_drivers
    }
} elseif {$port_driver ne "keep"} {
    session_fail $check "HANDOFF_PORT_DRIVER is $port_driver, not drop or keep"
}

# Load one corner alone. With several corners loaded, every model gets the
# slow corner's clock-to-output times.
corner_session $check $corner $database $mode $spef 1
if {$port_driver eq "drop"} {
    rename ::set_driving_cell {}
    rename ::handoff_set_driving_cell ::set_driving_cell
}
puts "$check: $::dropped_drivers set_driving_cell commands left out"

# keep the constraints that the model is written from
set record [file rootname $liberty].model.sdc
write_sdc -no_timestamp $record
set channel [open $record]
set written [read $channel]
close $channel
set driven [regexp -all -line {^set_driving_cell } $written]
puts "$check: the model's constraints set $driven port drivers"
if {$port_driver eq "drop" && $driven} {
    session_fail $check "the constraints still set $driven port drivers"
}

# write the model
puts "$check: writing the model at $corner in $mode mode"
set raw [file rootname $liberty].raw.lib
write_timing_model -library_name bukhara_tre_$corner -cell_name bukhara_tre $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

# Turn the supply ports into power pins. The model writes them as signal
# inputs with no arcs, and a top would then link them as data.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    session_fail $check "the model gives no nominal voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set replacement "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $pg_type;\n\\1}"
    if {[regsub $pattern $text $replacement text] != 1} {
        session_fail $check "the model has no plain input pin $name to turn into a power pin"
    }
    lappend maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
    puts "$check: $name is a [string tolower $type] pin"
}
if {[llength $maps] != 2} {
    session_fail $check "the block has [llength $maps] supply ports, not 2"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1[join $maps \n]\n" text

# say what the model is
set comment "bukhara_tre at $corner in $mode mode, from [file tail $database] and [file tail $spef]"
if {[regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text] != 1} {
    session_fail $check "the model has no comment line"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

# count the arcs by kind
set total [regexp -all {timing\(\) \{} $text]
set counted 0
foreach {kind label} {setup_rising setup hold_rising hold rising_edge clock-to-output \
        min_clock_tree_path "clock insertion, early" max_clock_tree_path "clock insertion, late"} {
    set count [regexp -all "timing_type : $kind;" $text]
    incr counted $count
    puts "$check: $count $label arcs"
}
puts "$check: [expr {$total - $counted}] other arcs"
puts "$check: wrote $liberty"
