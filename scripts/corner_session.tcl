# One-corner timing sessions

set corner_session_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $corner_session_root flow local_nets.tcl]

# Fail with a verdict line, for a missing input or a broken session.
proc session_fail {check message} {
    puts "$check: FAIL $message"
    exit 1
}

# Read an environment variable, or its default when one is given.
proc session_env {check name {default "\0"}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq "\0"} {
        session_fail $check "the variable $name is not set"
    }
    return $default
}

# Find a file that must exist, relative to the repository root.
proc session_file {check path} {
    global corner_session_root
    set full [file normalize [file join $corner_session_root $path]]
    if {![file isfile $full]} {
        session_fail $check "missing input $full"
    }
    return $full
}

# Find the Liberty of one corner: the cell library, and the SRAMs' only view.
proc corner_libraries {check corner} {
    set platform [session_env $check PLATFORM_DIR [file join $::corner_session_root build platform sky130hd]]
    set cells $platform/lib/sky130_fd_sc_hd__$corner.lib
    if {![file isfile $cells] && [info exists ::env(PDK_ROOT)]} {
        set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    }
    set libraries [list [session_file $check $cells]]
    foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
        lappend libraries [session_file $check $platform/lib/${macro}_TT_1p8V_25C.lib]
    }
    return $libraries
}

# Set the layer RC of one corner for estimated parasitics. The platform
# writes the slow corner from the max rules and the fast one from the min
# rules; the typical corner takes the nominal rules' measurement in the
# same way, mean of isolated and dense capacitance.
#
# From the clock tree on, the flow's stages take met1 to met4 from the fit to
# extraction in flow/layer_rc.tcl (corners slow, typical and fast), and a
# session of a database after the tree does the same.
proc corner_layer_rc {check corner {after_tree 0}} {
    set platform [session_env $check PLATFORM_DIR [file join $::corner_session_root build platform sky130hd]]
    set source [dict get {ss_100C_1v60 slow tt_025C_1v80 slow ff_n40C_1v95 fast} $corner]
    set channel [open [session_file $check $platform/setRC.tcl]]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {[regexp "^set_(layer|wire)_rc -corner $source " $line]} {
            eval [string map [list "-corner $source " "-corner $corner "] $line]
        }
    }
    if {$after_tree} {
        set fitted [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
        set channel [open [session_file $check flow/layer_rc.tcl]]
        set lines [split [read $channel] "\n"]
        close $channel
        set count 0
        foreach line $lines {
            if {[regexp "^set_layer_rc -corner $fitted " $line]} {
                eval [string map [list "-corner $fitted " "-corner $corner "] $line]
                incr count
            }
        }
        if {$count != 4} {
            session_fail $check "flow/layer_rc.tcl sets $count layers at the $fitted corner, not met1 to met4"
        }
        return
    }
    if {$corner ne "tt_025C_1v80"} {
        return
    }
    set channel [open [session_file $check $platform/rc/nom.txt]]
    set resistance {}
    set capacitance {}
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line layer kind ohms farads
        dict set resistance $layer [expr {$ohms / 1000.0}]
        if {![dict exists $capacitance $layer]} {
            dict set capacitance $layer 0.0
        }
        dict set capacitance $layer [expr {[dict get $capacitance $layer] + $farads / 2.0}]
    }
    close $channel
    foreach layer {met1 met2 met3 met4} {
        set_layer_rc -corner $corner -layer $layer -resistance [dict get $resistance $layer] \
            -capacitance [dict get $capacitance $layer]
    }
}

# Read one SPEF, with the divider that its header names.
proc corner_read_spef {check spef} {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
        if {[string match "*D_NET*" $line]} {
            break
        }
    }
    close $channel
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

# List the load pins on a driver's net.
proc driver_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set loads {}
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} {
            lappend loads $other
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            lappend loads $port
        }
    }
    return $loads
}

# Estimate or read the parasitics.
proc corner_parasitics {check parasitics} {
    if {$parasitics in {placement global_routing}} {
        estimate_parasitics -$parasitics
        if {$parasitics eq "global_routing"} {
            estimate_local_nets
        }
    } else {
        corner_read_spef $check $parasitics
    }
}

# Load a database at one corner and mode, with a SPEF or with estimated
# parasitics (placement, global_routing, or estimate for the routes where
# the database has them), then the mode's constraints.
proc corner_session {check corner database mode parasitics tree_built} {
    puts "$check: loading $database at $corner in $mode mode"
    define_corners $corner
    foreach library [corner_libraries $check $corner] {
        read_liberty -corner $corner $library
    }
    read_db [session_file $check $database]
    if {$parasitics eq "estimate"} {
        set parasitics [expr {[grt::have_routes] ? "global_routing" : "placement"}]
    }
    set ::session_parasitics $parasitics
    puts "$check: parasitics from [expr {$parasitics in {placement global_routing} ? "the $parasitics estimate" : $parasitics}]"
    if {$parasitics in {placement global_routing}} {
        corner_layer_rc $check $corner $tree_built
    } else {
        set parasitics [session_file $check $parasitics]
    }

    # read parasitics, since the port budgets count from the tree's arrivals
    corner_parasitics $check $parasitics

    # read the mode's constraints, then the parasitics again for the port loads
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built $tree_built
    read_sdc [session_file $check [session_env $check SDC_FILE constraints/bukhara_tre.sdc]]
    corner_parasitics $check $parasitics

    # Count the drivers left without parasitics. A SPEF that does not match
    # the database would leave them on zero wire load.
    if {$parasitics ni {placement global_routing}} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set report [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $report -> listed]} {
            session_fail $check "the parasitic annotation report could not be read"
        }
        set missing {}
        foreach line [split $report "\n"] {
            set name [string trim $line]
            if {$name eq "" || [string match "Found *" $name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq ""} {
                session_fail $check "the annotation report names $name, which is not in the design"
            }
            if {[llength [driver_loads $pin]]} {
                lappend missing $name
            }
        }
        puts "$check: $listed drivers without parasitics, [llength $missing] of them with loads"
        if {[llength $missing]} {
            session_fail $check "the SPEF leaves [llength $missing] loaded drivers unannotated, first [lindex $missing 0]"
        }
    }
}

# Quote a word for the shell.
proc shell_quote {word} {
    return "'[string map {' '\\''} $word]'"
}

# Run sessions of one script, a few at a time, each with its own
# environment and log. Return each session's exit status by name.
proc run_sessions {check script sessions jobs timeout} {
    set waiting $sessions
    set running {}
    set status {}
    while {[llength $waiting] || [dict size $running]} {

        # start sessions while there is room
        while {[llength $waiting] && [dict size $running] < $jobs} {
            set session [lindex $waiting 0]
            set waiting [lrange $waiting 1 end]
            set name [dict get $session name]
            set log [dict get $session log]
            file delete $log.status
            set assignments {}
            dict for {key value} [dict get $session env] {
                lappend assignments "$key=[shell_quote $value]"
            }
            set command "[join $assignments] timeout $timeout openroad -no_init -no_splash -exit -threads 1\
                [shell_quote $script] < /dev/null > [shell_quote $log] 2>&1;\
                echo \$? > [shell_quote $log.part]; mv [shell_quote $log.part] [shell_quote $log.status]"
            exec sh -c $command &
            dict set running $name $log
            puts "$check: started $name"
        }

        # collect the sessions that have ended
        after 2000
        dict for {name log} $running {
            if {![file exists $log.status]} {
                continue
            }
            set channel [open $log.status]
            set code [string trim [read $channel]]
            close $channel
            if {![string is integer -strict $code]} {
                set code 1
            }
            dict unset running $name
            dict set status $name $code
            puts "$check: finished $name, exit $code"
        }
    }
    return $status
}
