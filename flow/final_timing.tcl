# ============================================================================
# final_timing.tcl  Extracted timing of the final database
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
open_stage 6_final.odb

foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

report_stage_timing 6_final_timing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $reports_dir/6_final_electrical.txt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 > $reports_dir/6_final_latency_$corner.txt
}
