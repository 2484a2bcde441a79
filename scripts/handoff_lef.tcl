# Abstract LEF of the block

set check handoff_lef
set database $::env(HANDOFF_DB)
set lef [file normalize $::env(HANDOFF_LEF)]
file mkdir [file dirname $lef]
puts "$check: reading $database"
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]

# write the abstract, each used layer covered
set raw [file rootname $lef].raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw

# Cover the whole die on every layer below met5. The tool covers only the
# extent of the block's own shapes, which stops short of the die edge.
# Leave met5 to the grid's pins, where the chip's straps join the block.
set lines {}
set covered {}
set section none
set pins {}
foreach line [split $text "\n"] {
    if {$line eq "  OBS"} {
        set section obstructions
        lappend lines $line
        continue
    }
    if {$section eq "obstructions"} {
        if {$line eq "  END"} {
            set section none
            foreach layer $covered {
                lappend lines "    LAYER $layer ;" "     RECT  0 0 $width $height ;"
            }
            lappend lines $line
        } elseif {[regexp {^\s*LAYER (\S+) ;$} $line -> layer] && $layer ne "met5"} {
            lappend covered $layer
        }
        continue
    }

    # note each pin's use, layers and first shape
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        dict set pins $pin [dict create use SIGNAL layers {} shapes 0 first {}]
    } elseif {[regexp {^    USE (\S+) ;$} $line -> use]} {
        dict set pins $pin use $use
    } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        dict set pins $pin layers [lsort -unique [concat [dict get $pins $pin layers] $layer]]
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
        if {![dict get $pins $pin shapes]} {
            dict set pins $pin first [list $x1 $y1 $x2 $y2]
        }
        dict set pins $pin shapes [expr {[dict get $pins $pin shapes] + 1}]
    }
    lappend lines $line
}
foreach layer {met1 met2 met3 met4} {
    if {$layer ni $covered} {
        error "$check: the abstract has no obstruction on $layer"
    }
}

# count the pins on each edge and layer, and the supply pins' shapes
set edges {}
dict for {pin facts} $pins {
    if {[dict get $facts use] in {POWER GROUND}} {
        puts "$check: $pin: [dict get $facts shapes] shapes on [join [dict get $facts layers] {, }]"
        continue
    }
    lassign [dict get $facts first] x1 y1 x2 y2
    set side [expr {$y1 == 0 ? "south" : $y2 == $height ? "north" : $x1 == 0 ? "west" : $x2 == $width ? "east" : "inside"}]
    dict incr edges "$side [join [dict get $facts layers] /]"
}
dict for {key count} $edges {
    puts "$check: $count signal pins $key"
}

set channel [open $lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "$check: obstructions over the die on [join $covered {, }]"
puts "$check: wrote $lef, die $width x $height um"
