# ============================================================================
# stage.tcl  Opening and saving the database of a flow stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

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
    source $platform_dir/setRC.tcl
}

proc save_stage {database} {
    global results_dir
    write_db $results_dir/$database
}
