# Liberty model against flat timing

source [file join [file dirname [info script]] corner_session.tcl]
set check check_liberty
set script [file normalize [info script]]

# Give the flat layout and the model the same boundary: the func mode's
# clocks from their ports, propagated, every other input at 0 ns from its
# clock, every output at 0 ns with the specification's 20 fF, and either
# an ideal edge at each input or the specification's port driver. No
# uncertainty or derate is set, since the model holds neither. The ring
# ports and scan chain 0 are on ring_clk, as in the constraints.
proc check_context {driver} {
    create_clock -name clk -period 11.764 [get_ports clk]
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        if {$driver ne "" && $direction eq "input"} {
            set_driving_cell -lib_cell $driver -pin X $port
        }
        if {$name in {clk ring_clk test_mode scan_en}} {
            continue
        }
        set clock [expr {[regexp {^(ring_|scan_in\[0\]$|scan_out\[0\]$)} $name] ? "ring_clk" : "clk"}]
        if {$direction eq "input"} {
            set_input_delay 0.0 -clock $clock $port
        } else {
            set_output_delay 0.0 -clock $clock $port
            set_load 0.020 $port
        }
    }
}

# Write each port's slack at each edge, late and early, or none where no
# path is timed.
proc write_slacks {result} {
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output} || [get_full_name $port] in {clk ring_clk test_mode scan_en}} {
            continue
        }
        foreach side {max min} {
            foreach edge {rise fall} {
                set slack [get_property $port slack_${side}_$edge]
                set value [expr {abs($slack) > 1e6 ? "none" : [format %.6f $slack]}]
                puts $result "slack [get_full_name $port] $direction $side $edge $value"
            }
        }
    }
}

# Time one corner and boundary in a session of its own, flat or from the
# model. The driver below starts this part with LIBERTY_PART set.
if {[info exists ::env(LIBERTY_PART)]} {
    set corner $::env(LIBERTY_CORNER)
    set driver [expr {$::env(LIBERTY_DRIVER) eq "ideal" ? "" : $::env(LIBERTY_DRIVER)}]
    set result [open $::env(LIBERTY_RESULT) w]
    define_corners $corner
    if {$::env(LIBERTY_PART) eq "flat"} {

        # load the layout with the corner's cells and SRAMs
        foreach library [corner_libraries $check $corner] {
            read_liberty -corner $corner $library
        }
        read_db [session_file $check $::env(LIBERTY_DB)]

        # Set the boundary, then read the SPEF, since a SPEF read before
        # set_load leaves the port nets on their old reduced load.
        check_context $driver
        corner_read_spef $check [session_file $check $::env(LIBERTY_SPEF)]
    } else {

        # read the model, and the cell library for the port driver
        read_liberty -corner $corner [lindex [corner_libraries $check $corner] 0]
        set model [session_file $check $::env(LIBERTY_MODEL)]
        read_liberty -corner $corner $model
        set cells [get_lib_cells -quiet */bukhara_tre]
        if {[llength $cells] != 1} {
            session_fail $check "$model holds [llength $cells] cells named bukhara_tre"
        }

        # Write a top with one instance of the model, each port to a port
        # of the same name.
        set scalars {}
        set buses {}
        foreach pin [get_lib_pins -of_objects $cells] {
            set name [get_name $pin]
            set direction [get_property $pin direction]
            if {$direction ni {input output}} {
                continue
            }
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
                dict lappend buses $bus $bit
                dict set bus_direction $bus $direction
            } else {
                lappend scalars [list $name $direction]
            }
        }
        set ports {}
        set declarations {}
        set connections {}
        foreach pair $scalars {
            lassign $pair name direction
            if {[dict exists $buses $name]} {
                continue
            }
            lappend ports $name
            lappend declarations "  $direction $name;"
            lappend connections ".$name\($name\)"
        }
        dict for {bus bits} $buses {
            set direction [dict get $bus_direction $bus]
            set high [tcl::mathfunc::max {*}$bits]
            set low [tcl::mathfunc::min {*}$bits]
            lappend ports $bus
            lappend declarations "  $direction \[$high:$low\] $bus;"
            lappend connections ".$bus\($bus\)"
        }
        set top [file rootname $::env(LIBERTY_RESULT)].v
        set channel [open $top w]
        puts $channel "module liberty_check_top ([join $ports {, }]);"
        puts $channel [join $declarations "\n"]
        puts $channel "  bukhara_tre block ([join $connections {, }]);"
        puts $channel "endmodule"
        close $channel
        read_verilog $top
        link_design liberty_check_top
        check_context $driver
    }
    puts "$check: timing the ports at $corner, $::env(LIBERTY_PART), driver $::env(LIBERTY_DRIVER)"
    write_slacks $result
    puts $result "end"
    close $result
    exit 0
}

# read the inputs
set database [file normalize [session_env $check LIBERTY_DB]]
set spef_dir [file normalize [session_env $check LIBERTY_SPEF_DIR]]
set model_dir [file normalize [session_env $check LIBERTY_MODEL_DIR]]
set corners [session_env $check LIBERTY_CORNERS "ss_100C_1v60 ff_n40C_1v95"]
set driver [session_env $check LIBERTY_DRIVER sky130_fd_sc_hd__buf_2]
set output [file normalize [session_env $check LIBERTY_OUT build/checks/liberty]]
set platform [session_env $check PLATFORM_DIR [file join $corner_session_root build platform sky130hd]]
file mkdir $output

# The model is the timer's own result on the same parasitics, so with an
# ideal edge at each input its arcs should equal flat timing but for the
# rounding of the Liberty file and the interpolation of the output load
# tables, a few picoseconds at most. The tolerance of 10 ps keeps most of
# the 50 ps hold uncertainty for the top. A model written with the port
# driver in its constraints is off by that driver's delay into the clock
# port net, over 0.1 ns at ss, and fails.
set tolerance [session_env $check LIBERTY_TOLERANCE 0.010]

# The port driver's boundary is reported and not judged. There the scalar
# setup and hold arcs miss the driver's slow edge along the port nets, the
# long ring_clk net above all.
set boundaries [list ideal $driver]
puts "$check: $database against the models in $model_dir, corners $corners"
puts "$check: judged with an ideal edge at each input to $tolerance ns, reported with $driver"

# list one flat session for each corner and boundary
set sessions {}
foreach corner $corners {
    set spef $spef_dir/$corner.spef
    set model $model_dir/bukhara_tre_$corner.lib
    foreach input [list $database $spef $model] {
        if {![file isfile $input]} {
            session_fail $check "missing input $input"
        }
    }
    foreach boundary $boundaries {
        set name $corner.$boundary
        file delete $output/$name.flat.txt $output/$name.model.txt
        lappend sessions [dict create name $name.flat log $output/$name.flat.log env [dict create \
            LIBERTY_PART flat LIBERTY_CORNER $corner LIBERTY_DB $database LIBERTY_SPEF $spef \
            LIBERTY_DRIVER $boundary LIBERTY_RESULT $output/$name.flat.txt PLATFORM_DIR $platform]]
    }
}

# Time the models in sta, since openroad links a netlist only against a
# technology LEF.
set status {}
foreach corner $corners {
    foreach boundary $boundaries {
        set name $corner.$boundary.model
        puts "$check: started $name"
        set ::env(LIBERTY_PART) model
        set ::env(LIBERTY_CORNER) $corner
        set ::env(LIBERTY_MODEL) $model_dir/bukhara_tre_$corner.lib
        set ::env(LIBERTY_DRIVER) $boundary
        set ::env(LIBERTY_RESULT) $output/$name.txt
        set code [catch {exec sta -no_init -no_splash -exit -threads 1 $script < /dev/null > $output/$name.log 2>@1}]
        unset ::env(LIBERTY_PART)
        dict set status $name $code
        puts "$check: finished $name, exit $code"
    }
}

# run the flat sessions
set jobs [session_env $check CHECK_JOBS 2]
set status [dict merge $status [run_sessions $check $script $sessions $jobs [session_env $check CHECK_TIMEOUT 3600]]]

# Read one session's slacks. Every line must parse.
proc read_slacks {file} {
    set slacks {}
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines end] ne "end"} {
        error "the result $file is incomplete"
    }
    foreach line [lrange $lines 0 end-1] {
        if {![regexp {^slack (\S+) (input|output) (max|min) (rise|fall) (\S+)$} $line -> port direction side edge value]} {
            error "unparsed line in $file: $line"
        }
        dict set slacks "$port $side $edge" [list $direction $value]
    }
    return $slacks
}

# Compare each arc. An input's late and early slacks give its setup and
# hold arcs, and an output's late slack its clock-to-output arc. The model
# holds only the latest clock-to-output time, so an output's early slack
# is listed and not judged.
set failures {}
foreach corner $corners {
    foreach boundary $boundaries {
        set name $corner.$boundary
        set judged [expr {$boundary eq "ideal"}]
        set parts {}
        foreach part {flat model} {
            if {[dict get $status $name.$part] != 0 || ![file isfile $output/$name.$part.txt]} {
                lappend failures "$name.$part session failed (exit [dict get $status $name.$part], see $output/$name.$part.log)"
                continue
            }
            if {[catch {read_slacks $output/$name.$part.txt} slacks]} {
                lappend failures $slacks
                continue
            }
            dict set parts $part $slacks
        }
        if {[dict size $parts] != 2} {
            continue
        }
        set flat [dict get $parts flat]
        set model [dict get $parts model]

        # list every arc, and find the worst of those judged
        set compared 0
        set worst 0.0
        set worst_arc none
        set over 0
        set listing [open $output/$name.arcs.txt w]
        puts $listing "# port arc edge model_slack flat_slack difference (ns)"
        foreach key [lsort [dict keys $flat]] {
            lassign $key port side edge
            lassign [dict get $flat $key] direction flat_slack
            if {![dict exists $model $key]} {
                lappend failures "$name: the model has no port $port"
                continue
            }
            set model_slack [lindex [dict get $model $key] 1]
            set arc [expr {$direction eq "output" ? ($side eq "max" ? "clock-to-output" : "earliest-output") \
                : ($side eq "max" ? "setup" : "hold")}]
            if {$flat_slack eq "none" || $model_slack eq "none"} {
                if {$flat_slack ne $model_slack} {
                    lappend failures "$name: $port $arc $edge is timed [expr {$flat_slack eq "none" ? "only in the model" : "only flat"}]"
                }
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            puts $listing [format "%s %s %s %.6f %.6f %+.6f" $port $arc $edge $model_slack $flat_slack $difference]
            if {$arc eq "earliest-output"} {
                continue
            }
            incr compared
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_arc "$port $arc $edge"
            }
            if {abs($difference) > $tolerance} {
                incr over
                if {$judged && $over <= 5} {
                    lappend failures [format "%s: %s %s %s differs by %+.3f ns (model slack %.3f, flat %.3f)" \
                        $name $port $arc $edge $difference $model_slack $flat_slack]
                }
            }
        }
        close $listing
        if {$judged && $over > 5} {
            lappend failures "$name: [expr {$over - 5}] more arcs over $tolerance ns"
        }
        if {$compared == 0} {
            lappend failures "$name: no arc was compared"
        }
        puts [format "%s: %s %s: %d arcs, worst %+.3f ns at %s, %d over %.3f ns%s" $check $corner $boundary \
            $compared $worst $worst_arc $over $tolerance [expr {$judged ? "" : ", reported only"}]]
    }
}

# give the verdict
if {[llength $failures]} {
    foreach failure $failures {
        puts "$check: $failure"
    }
    puts "$check: FAIL [llength $failures] findings"
    exit 1
}
puts "$check: PASS every arc within $tolerance ns of flat timing at $corners, with an ideal edge at each input"
exit 0
