# Bukhara-TRE global placement in unit fences

source [file join [file dirname [info script]] load.tcl]

# Keep a site clear beside each tie cell, since conb_1 next to some cells
# breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# fence the lanes and the east units
source [file join [file dirname [info script]] unit_regions.tcl]
set placed_cells {}
foreach inst [$block getInsts] {
    dict set placed_cells [$inst getName] 1
}

# Place the cells in their fences up to 65% overflow, while each unit is
# still drawn together.
global_placement -density 0.5 -overflow 0.65 -pad_left 0 -pad_right 0

# Repair slew, capacitance and fanout there, where the wires are short.
# The placer's own repairs cannot be kept with fences, since its buffers
# belong to no fence and land outside them, and without them the place
# stage's repair_design ran for over 25 minutes.
estimate_parasitics -placement
repair_design

# Put each new buffer in the fence that holds most of its loads, leaves
# first, so that a buffer tree follows its registers into their units.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $placed_cells [$inst getName]]} {
        lappend new_cells $inst
    }
}
for {set level 0} {$level < 8} {incr level} {
    set changed 0
    foreach inst $new_cells {
        set votes {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set group [[$load getInst] getGroup]
                    if {$group ne "NULL"} {
                        dict incr votes [$group getName]
                    }
                }
            }
        }
        set best ""
        set best_votes 0
        dict for {name count} $votes {
            if {$count > $best_votes} {
                set best $name
                set best_votes $count
            }
        }
        set group [$inst getGroup]
        if {$best ne "" && ($group eq "NULL" || [$group getName] ne $best)} {
            if {$group ne "NULL"} {
                $group removeInst $inst
            }
            [$block findGroup $best] addInst $inst
            incr changed
        }
    }
    if {$changed == 0} {
        break
    }
}
set grouped 0
foreach inst $new_cells {
    if {[$inst getGroup] ne "NULL"} {
        incr grouped
    }
}
puts "global placement: [llength $new_cells] repair cells, $grouped of them in a fence"

# finish the fenced placement, timing-driven with the placer's repairs virtual
global_placement -skip_initial_place -density 0.5 -timing_driven -timing_driven_net_reweight_overflow {30} \
    -keep_resize_below_overflow 0 -pad_left 0 -pad_right 0

# Drop the fences, so that later repairs and legalization can use any site.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# restore the blockages
foreach lifted $lifted_blockages {
    lassign $lifted x0 y0 x1 y1 soft
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
        $blockage setSoft
    }
}

# save the database
write_db $::env(OUT_DB)
puts "global placement: wrote $::env(OUT_DB)"
