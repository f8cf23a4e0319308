# ============================================================================
# detail_place.tcl  Port buffers, repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
open_stage 3_3_spares.odb

estimate_parasitics -placement

# Each port that switches gets its own buffer beside the pin.
buffer_ports

repair_design

# A first setup repair before the clock tree. The clock tree stage repairs
# again with propagated clocks.
repair_timing -setup -skip_last_gasp -max_passes 3

detailed_placement
optimize_mirroring

# Legalization moves cells a few microns from where the repair timed them,
# so a second repair pass on the legal placement takes the last misses.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -max_passes 3
detailed_placement
check_placement -verbose

# The read capture flops, fixed since global placement, may move again.
# Spare cells stay fixed.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"
            && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

estimate_parasitics -placement
report_design_area
report_stage_timing 3_place_timing

save_stage 3_4_place.odb
