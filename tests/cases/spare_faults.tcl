# ============================================================================
# spare_faults.tcl  Placed database with spare cells against the plan
# ============================================================================

read_db build/flow/results/3_4_place.odb
set block [ord::get_db_block]

# A nand2 input left open
set nand [$block findInst spare_g05_nand2_0]
$nand setDoNotTouch 0
[[$nand findITerm A] getNet] setDoNotTouch 0
[$nand findITerm A] disconnect

# A flop free to move and to be resized
set flop [$block findInst spare_g07_flop_0]
$flop setPlacementStatus PLACED
$flop setDoNotTouch 0

# A whole group gone
foreach net [$block getNets] {
    if {[string match spare_g12_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_g12_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[string match spare_g12_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}

write_db build/flow/cases/spare_faults.odb
