# Scan enable port moved to a net with no loads

read_db $::env(IN_DB)
set block [ord::get_db_block]

# Take scan_en off its net and put it on a new net that reaches nothing, so
# that the port drives no flip-flop.
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL"} {
    error "mutation: the block has no scan_en port"
}
set old [$bterm getNet]
set loads [llength [$old getITerms]]
$bterm disconnect
set net [odb::dbNet_create $block scan_en_unloaded]
$bterm connect $net
puts "mutation: moved scan_en off [$old getName] ($loads pins) to [$net getName] (0 pins)"

# save the mutated copy
write_db $::env(OUT_DB)
puts "mutation: wrote $::env(OUT_DB)"
