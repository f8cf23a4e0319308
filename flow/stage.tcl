# ============================================================================
# stage.tcl  Opening and saving the database of a flow stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set results_dir build/flow/results
set reports_dir build/flow/reports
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
