# Layer RC from the extraction rules

# Read the technology and the cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# Draw one wire on a layer, as a net of its own
proc draw_wire { block name layer x0 y0 x1 y1 } {
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

# Draw each layer and neighbour case 100 um from the others. The victim is
# 200 um long and lies between crossing wires on the layers below and above at
# half their track density, which stands for a routed area of the band. The
# dense case adds a neighbour on each adjacent track.
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip patterns]
$block setDieArea [odb::new_Rect 0 0 [expr {300 * $dbu}] [expr {900 * $dbu}]]
set length [expr {200 * $dbu}]
set row 0
foreach name {met1 met2 met3 met4} {
  foreach case {isolated dense} {
    set layer [$tech findLayer $name]
    set pitch [$layer getPitchY]
    if { $pitch == 0 } {
      set pitch [$layer getPitch]
    }
    set x0 [expr {50 * $dbu}]
    set x1 [expr {$x0 + $length}]
    set y [expr {(50 + 100 * $row) * $dbu}]
    incr row
    set victim ${name}_$case
    draw_wire $block $victim $layer $x0 $y $x1 $y
    if { $case == "dense" } {
      draw_wire $block ${victim}_upper $layer $x0 [expr {$y + $pitch}] $x1 [expr {$y + $pitch}]
      draw_wire $block ${victim}_lower $layer $x0 [expr {$y - $pitch}] $x1 [expr {$y - $pitch}]
    }
    foreach side {below above} {
      set other [expr {$side == "below" ? [$layer getRoutingLevel] - 1 : [$layer getRoutingLevel] + 1}]
      set cross [$tech findRoutingLayer $other]
      if { $cross == "NULL" } {
        continue
      }
      set step [expr {2 * [$cross getPitchX]}]
      if { $step == 0 } {
        set step [expr {2 * [$cross getPitch]}]
      }
      set index 0
      for { set x $x0 } { $x <= $x1 } { incr x $step } {
        draw_wire $block ${victim}_${side}_$index $cross $x [expr {$y - 10 * $dbu}] $x [expr {$y + 10 * $dbu}]
        incr index
      }
    }
  }
}

# Extract the patterns and read each victim's resistance and capacitance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
set spef [file rootname $::env(RC_OUT)].spef
write_spef $spef
set f [open $spef]
set text [read $f]
close $f
set out [open $::env(RC_OUT) w]
foreach name {met1 met2 met3 met4} {
  foreach case {isolated dense} {
    regexp -line "^\\*(\\d+) ${name}_$case\$" $text -> id
    regexp "\\*D_NET \\*$id (\\S+)" $text -> total
    set res 0.0
    foreach {- value} [regexp -all -inline -line "^\\d+ \\*$id:\\S+ \\*$id:\\S+ (\\S+)" $text] {
      set res [expr {$res + $value}]
    }
    puts $out "$name $case [expr {$res / 200.0}] [expr {$total / 200.0}]"
    puts "measured $name $case: [format %.4f [expr {$res / 200.0}]] ohm/um, [format %.6f [expr {$total / 200.0}]] pF/um"
  }
}
close $out
