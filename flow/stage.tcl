# ============================================================================
# stage.tcl  Opening and saving the database of a flow stage
# ============================================================================

set flow_script_dir [file dirname [info script]]
source [file join $flow_script_dir settings.tcl]

# The Makefile passes its build folder and thread count
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
}
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set results_dir $flow_dir/results
set reports_dir $flow_dir/reports
file mkdir $reports_dir

set_thread_count $flow_threads

# Database, both corners and the flow constraints
proc open_stage {database} {
    global corner_libs dont_use_cells flow_sdc platform_dir results_dir
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $corner_libs($corner) {
            read_liberty -corner $corner $library
        }
    }
    read_db $results_dir/$database
    set_dont_use $dont_use_cells
    read_sdc $flow_sdc
    # The platform's figures stand for Metal1 only: flow/layer_rc.tcl, fitted
    # to this block's extraction, sets every routing layer and cut by corner.
    source $platform_dir/setRC.tcl
    source [file join $::flow_script_dir layer_rc.tcl]
}

proc save_stage {database} {
    global results_dir
    write_db $results_dir/$database
}
