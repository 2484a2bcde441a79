# Bukhara-TRE power grid

source [file join [file dirname [info script]] load.tcl]

# connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# The chip feeds the block at both ends of the met5 straps, so the straps
# reach the west and east core edges and end in pins there.
define_pdn_grid -name core -pins met5

# met1 rails
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# met4 straps upright over the logic, cut around the macros
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57

# met5 straps across the whole core, over the macros too
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary

# join the layers
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# join each macro's met4 ring to the met5 straps above it
define_pdn_grid -name sram -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} \
    -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# build the grid
pdngen

# save the database
write_db $::env(OUT_DB)
puts "pdn: wrote $::env(OUT_DB)"
