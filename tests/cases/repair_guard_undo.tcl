# Cases for the repair guard's undo check (flow/repair_guard.tcl)
#
# Case 1: a master swap made inside an odb journal and undone must leave
# the design equal to its signature, and guard_compare must pass.
# Case 2: a master swap made outside any journal survives the undo of an
# empty journal, and guard_compare must stop with an error.
read_db $::env(IN_DB)
source [file join [file dirname [info script]] .. .. flow repair_guard.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# take the first buf_1 and its buf_2 twin
set inst ""
foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] eq "sky130_fd_sc_hd__buf_1"} {
        set inst $candidate
        break
    }
}
if {$inst eq ""} {
    puts "guard_test: ERROR, no sky130_fd_sc_hd__buf_1 in the database"
    exit 2
}
set original [$inst getMaster]
set other [$db findMaster sky130_fd_sc_hd__buf_2]
set signature [guard_signature]

# case 1: journalled swap, undone
odb::dbDatabase_beginEco $block
$inst swapMaster $other
odb::dbDatabase_undoEco $block
if {[catch {guard_compare case1 $signature} message]} {
    puts "guard_test: case 1 FAIL, an undone swap was reported: $message"
    exit 1
}
puts "guard_test: case 1 passed, an undone swap leaves the signature equal"

# case 2: a swap outside the journal, which the undo cannot restore
odb::dbDatabase_beginEco $block
odb::dbDatabase_commitEco $block
$inst swapMaster $other
odb::dbDatabase_beginEco $block
odb::dbDatabase_undoEco $block
if {![catch {guard_compare case2 $signature} message]} {
    puts "guard_test: case 2 FAIL, a swap outside the journal was not reported"
    exit 1
}
puts "guard_test: case 2 passed, the check stopped: $message"
exit 0
