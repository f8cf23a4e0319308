# ============================================================================
# scan_replace.tcl  Flip-flops swapped for their scan equivalents
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage 2_1_floorplan.odb

# scan_replace crashes on this kit once the power grid is built, so it runs
# here. Scan enable and scan data stay open until the chains are stitched.
scan_replace

set report [open $reports_dir/scan_replace.txt w]
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
        dict incr counts $master
    }
}
dict for {master count} $counts {
    puts $report [format "%-20s %8d" $master $count]
}
close $report

save_stage 2_2_scan_replace.odb
