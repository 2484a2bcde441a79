# Constraints with a clock-path slew limit that no tree meets

source [file join [file dirname [info script]] .. .. constraints bukhara_tre.sdc]

# limit every clock path to 50 ps
set_max_transition 0.05 -clock_path [all_clocks]
