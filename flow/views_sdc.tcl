# ============================================================================
# views_sdc.tcl  Constraints of one mode for integration
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
set views_dir $flow_dir/views
set mode $::env(VIEWS_MODE)

# Both corners and their parasitics, so that the port budgets refer to the
# register nearest the mean clock arrival at each corner, as in sign-off
define_corners slow fast
foreach corner {slow fast} {
    foreach library $corner_libs($corner) {
        read_liberty -corner $corner $library
    }
}
read_db $results_dir/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/trk_$mode.sdc
write_sdc -no_timestamp $views_dir/trk_$mode.sdc

# ----------------------------------------------------------------------------
# Timing model constraints
# ----------------------------------------------------------------------------

# The timing models are written from the functional constraints without the
# port driving cell, which write_timing_model would otherwise count into
# every arc of the clock ports. The chip's own drivers then count once.
if {$mode eq "func"} {
    set input [open $views_dir/trk_$mode.sdc]
    set kept {}
    set dropped 0
    foreach line [split [read $input] \n] {
        if {[string match set_driving_cell* $line]} {
            if {[string match {*\\} $line]} {
                error "set_driving_cell continues on the next line: $line"
            }
            incr dropped
        } else {
            lappend kept $line
        }
    }
    close $input
    if {$dropped == 0} {
        error "trk_$mode.sdc sets no driving cell"
    }
    set output [open $views_dir/trk_model.sdc w]
    puts $output [join $kept \n]
    close $output
}
