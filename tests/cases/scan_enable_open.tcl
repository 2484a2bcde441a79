# Scan enable left open

read_db $::env(IN_DB)
set block [ord::get_db_block]

# walk chain 3 to its 500th element
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set target ""
for {set step 0} {$step < 500} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* [[[$iterm getInst] getMaster] getName]])} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        error "mutation: chain 3 ends after $step elements"
    }
    if {[$next findITerm SCE] ne "NULL"} {
        set target $next
    }
    set net [[$next findITerm Q] getNet]
}

# open its scan enable
[$target findITerm SCE] disconnect
puts "mutation: opened the scan enable of [$target getName] on chain 3"

# save the mutated copy
write_db $::env(OUT_DB)
puts "mutation: wrote $::env(OUT_DB)"
