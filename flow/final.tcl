# ============================================================================
# final.tcl  Final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage 5_6_drc.odb

global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "design has unrouted nets"
}

save_stage 6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v
