# ============================================================================
# eco_paths.tcl  Slack of the paths that revision 2 added
# ============================================================================

source flow/stage.tcl
open_stage 6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final_$corner.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Endpoints that the ECO made or rewired, and the flags' outputs
set endpoints {}
foreach inst [get_cells -hierarchical *] {
    set name [get_full_name $inst]
    if {[string match {u_ahb_regs/state*} $name] || [string match {u_ahb_regs/hresp$*} $name]
        || [string match {u_ahb_regs/hreadyout$*} $name] || [string match {u_ahb_regs/irq$*} $name]
        || [string match {*$_eco_spare_*} $name]} {
        lappend endpoints [get_pins $name/D]
    }
}
# Ten in revision 2, seven (no flags) in release 1.1
set expected 10
if {[info exists ::env(ECO_PATHS_REGISTERS)]} {
    set expected $::env(ECO_PATHS_REGISTERS)
}
if {[llength $endpoints] != $expected} {
    error "eco_paths: [llength $endpoints] register endpoints found, $expected expected"
}
lappend endpoints [get_ports {hrdata[0]}] [get_ports {hrdata[1]}]

# The worst of every path group that reaches the endpoint
proc worst_slack {endpoint check corner} {
    set worst ""
    foreach path [find_timing_paths -to $endpoint -path_delay $check -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco_paths: no timed path reaches [get_full_name $endpoint]"
    }
    return $worst
}

set report [open $reports_dir/eco_paths.txt w]
puts $report [format "%-58s %12s %12s" endpoint setup_slow hold_fast]
foreach endpoint $endpoints {
    puts $report [format "%-58s %12.3f %12.3f" [get_full_name $endpoint] \
                      [worst_slack $endpoint max slow] [worst_slack $endpoint min fast]]
}
close $report
