# Rebuffer chain removal

# return the instance that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# list the instances of the block by name
proc instance_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Remove the rebuffer cells made since the names in before that drive or
# follow another new one, and return their count. repair_timing can string
# dozens of buf_1 in one chain: a first run left a correlator sum 2.3 ns
# short after the tree, and the first placement of the compressor-tree
# netlist 6 ns short. Each chained buffer is removed by odb, its loads
# joined to its input net, since remove_buffers strips every buffer when a
# name fails to match.
proc remove_rebuffer_chains {block before} {
    set chained {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || ![string match *rebuffer* $name]} {
            continue
        }
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver ne "NULL" && ![dict exists $before [$driver getName]] &&
            [string match *rebuffer* [$driver getName]]} {
            dict set chained $name $inst
            dict set chained [$driver getName] $driver
        }
    }

    set removed 0
    dict for {name inst} $chained {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        if {[llength [$output getBTerms]]} {
            continue
        }
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    return $removed
}
