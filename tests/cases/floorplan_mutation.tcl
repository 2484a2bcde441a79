# Floorplan mutation for the check's failure test

read_db $::env(IN_DB)
set block [ord::get_db_block]

# turn the first south-row macro to R0, against its row's orientation
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < [[$block getCoreArea] yMax] / 2} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        puts "mutation: [$inst getName] turned to R0"
        break
    }
}

# move smp_valid from the west edge to the north edge
set bterm [$block findBTerm smp_valid]
set pin [lindex [$bterm getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
set die [$block getDieArea]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
$pin setPlacementStatus PLACED
odb::dbBox_create $pin $layer 100000 [expr {[$die yMax] - 2000}] 100280 [$die yMax]
puts "mutation: smp_valid moved to the north edge"

# add a 100 um met3 strap to VDD
set net [$block findNet VDD]
set swire [odb::dbSWire_create $net ROUTED]
set met3 [[ord::get_db_tech] findLayer met3]
odb::dbSBox_create $swire $met3 200000 200000 300000 201600 STRIPE
puts "mutation: a met3 strap on VDD"

# move the ring_clk pin buffer 300 um east, where the tree is built
set ring_buffer [$block findInst clock_ring_pin]
if {$ring_buffer ne "NULL"} {
    lassign [$ring_buffer getLocation] x y
    $ring_buffer setPlacementStatus PLACED
    $ring_buffer setLocation [expr {$x + 300000}] $y
    puts "mutation: clock_ring_pin moved 300 um east"
}

# remove one spare nand2, move one cell of group 2 out of its tile, and
# take dont_touch off a spare mux, where the spares are in
set spare [$block findInst spare_g01_nand2_1_0]
if {$spare ne "NULL"} {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $spare
    puts "mutation: spare_g01_nand2_1_0 removed"
    set moved [$block findInst spare_g02_sdfrtp_1_0]
    lassign [$moved getLocation] x y
    $moved setLocation [expr {$x + 300000}] $y
    puts "mutation: spare_g02_sdfrtp_1_0 moved 300 um east, out of its tile"
    [$block findInst spare_g03_mux2_1_0] setDoNotTouch 0
    puts "mutation: dont_touch taken off spare_g03_mux2_1_0"
}

write_db $::env(OUT_DB)
