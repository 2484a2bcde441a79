# Bukhara-TRE global placement

source [file join [file dirname [info script]] load.tcl]

# Keep a site clear beside each tie cell, since conb_1 next to some cells
# breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place the cells, timing-driven at the slow corner. The placer's own
# buffers are kept, since without them repair_design spent over half an
# hour on the unbuffered scan enable and reset nets. Some land inside the
# macro keep-outs, and the scan stage's legalization moves them out.
global_placement -density 0.5 -timing_driven -pad_left 0 -pad_right 0

# save the database
write_db $::env(OUT_DB)
puts "global placement: wrote $::env(OUT_DB)"
