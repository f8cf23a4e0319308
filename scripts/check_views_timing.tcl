# ============================================================================
# check_views_timing.tcl  Port timing of the final database at one corner
# ============================================================================

source flow/settings.tcl
set corner $::env(CHECK_CORNER)
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set flow_dir $::env(FLOW_DIR)
}
set results_dir $flow_dir/results
set table_path $flow_dir/reports/views_timing_$corner.txt
file mkdir [file dirname $table_path]
file delete $table_path

# Ports of each interface that the models are held to
set input_ports {
    hclk       {hsel haddr[2] hwrite hwdata[0] hwdata[31]}
    sample_clk {mode_valid mode_data[0] sum_valid sum_tag[0] sum_data[19] bus_in[0] bus_in[191]}
    tck        {tms tdi}
}
set output_ports {
    hclk       {hrdata[0] hrdata[31] hreadyout irq}
    sample_clk {bus_out[0] bus_out[191]}
    tck        {tdo}
}
# First load of the models' tables and the specification's port load, in pF
set loads {0.001 0.020}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

define_corners $corner
foreach library $corner_libs($corner) {
    read_liberty -corner $corner $library
}
read_db $results_dir/6_final.odb

# The functional constraints as the models take them: the chip's driver,
# the port budgets, the derates and the uncertainty are its own, so they
# are left out here. Port delays of 0 against each port's clock follow.
set input [open constraints/trk_func.sdc]
set func [read $input]
close $input
set input [open constraints/trk_mission.sdc]
set mission [read $input]
close $input
set mission_source {source [file join [file dirname [info script]] trk_mission.sdc]}
if {[string first $mission_source $func] < 0} {
    error "trk_func.sdc no longer sources trk_mission.sdc"
}
set func [string map [list $mission_source $mission] $func]
set kept {}
foreach line [split $func \n] {
    if {[regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay|set_timing_derate|set_clock_uncertainty)\M} $line]} {
        if {![info complete $line] || [string match {*\\} $line]} {
            error "constraint continues past its line: $line"
        }
        continue
    }
    lappend kept $line
}
set check_sdc $flow_dir/reports/views_timing_$corner.sdc
set output [open $check_sdc w]
puts $output [join $kept \n]
close $output

set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
dict for {clock ports} $input_ports {
    set_input_delay 0 -clock $clock [get_ports $ports]
}
dict for {clock ports} $output_ports {
    set_output_delay 0 -clock $clock [get_ports $ports]
}

# ----------------------------------------------------------------------------
# Setup and hold of inputs, clock to output
# ----------------------------------------------------------------------------

set rows {}
proc row {kind port clock edge transition load value} {
    global rows
    lappend rows [format "%-8s %-14s %-12s %-6s %-11s %-8s %.5f" $kind $port $clock $edge $transition $load \
                      [expr {$value * 1e9}]]
}

proc input_rows {input_ports} {
    dict for {clock ports} $input_ports {
        foreach port $ports {
            foreach edge {rise fall} {
                foreach transition {rise fall} {
                    set paths [find_timing_paths -${transition}_from [get_ports $port] \
                                   -${edge}_to [get_clocks $clock] -path_delay max]
                    foreach path $paths {
                        row setup $port $clock $edge $transition - \
                            [expr {[$path data_arrival_time] - [$path target_clk_delay] + [$path margin]}]
                    }
                    set paths [find_timing_paths -${transition}_from [get_ports $port] \
                                   -${edge}_to [get_clocks $clock] -path_delay min]
                    foreach path $paths {
                        row hold $port $clock $edge $transition - \
                            [expr {[$path target_clk_delay] - [$path data_arrival_time] + [$path margin]}]
                    }
                }
            }
        }
    }
}

proc output_rows {output_ports load} {
    dict for {clock ports} $output_ports {
        foreach port $ports {
            foreach edge {rise fall} {
                set edge_time [[sta::find_clock $clock] time $edge]
                foreach transition {rise fall} {
                    set paths [find_timing_paths -${edge}_from [get_clocks $clock] \
                                   -${transition}_to [get_ports $port] -path_delay max]
                    foreach path $paths {
                        row output $port $clock $edge $transition $load [expr {[$path data_arrival_time] - $edge_time}]
                    }
                }
            }
        }
    }
}

# A load set after the parasitics is timed wrongly, so each load of the
# outputs gets the SPEF read again.
set spef $results_dir/6_final_$corner.spef
foreach load $loads {
    set_load $load [get_ports [concat {*}[dict values $output_ports]]]
    read_spef -corner $corner $spef
    if {$load eq [lindex $loads 0]} {
        input_rows $input_ports
    }
    output_rows $output_ports $load
}

set output [open $table_path w]
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
puts $output "# corner $corner, database $results_dir/6_final.odb"
puts $output [format "# die %.3f %.3f" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
puts $output [format "%-8s %-14s %-12s %-6s %-11s %-8s %s" kind port clock edge transition load_pf ns]
puts $output [join $rows \n]
close $output
puts "[llength $rows] figures in $table_path"
