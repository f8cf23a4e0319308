# ============================================================================
# global_route.tcl  Global routing, antenna repair and routed timing
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
open_stage 4_1_cts.odb

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# TopMetal2 carries only power, so signals and clocks stop at TopMetal1.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $signal_bottom_layer-$signal_top_layer

# Metal2 and Metal3 are derated hardest, because crowding them slows
# the detailed router most. The floorplan already put the tracks on the
# cells' 0.48 by 0.42 um grid.
set_global_routing_layer_adjustment Metal2                    0.65
set_global_routing_layer_adjustment Metal3                    0.50
set_global_routing_layer_adjustment Metal4-Metal5             0.15
# Over the macros TopMetal1 is the only vertical layer, so its whole
# capacity is offered.
set_global_routing_layer_adjustment $signal_top_layer         0.0

# The memories obstruct Metal2 and Metal4 only between their own supply
# stripes. Detailed routes in those gaps shorted to the macros' metal, so
# both layers are closed over every macro but for its pin edge.
set block [ord::get_db_block]
set pin_edge_clearance 5.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [expr {$y0 + $pin_edge_clearance}]
    } else {
        set y1 [expr {$y1 - $pin_edge_clearance}]
    }
    foreach layer {Metal2 Metal4} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
    }
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_iterations 50 -critical_nets_percentage 10 -verbose \
    -congestion_report_file $reports_dir/5_grt_congestion.rpt -congestion_report_iter_step 5

# ----------------------------------------------------------------------------
# Timing before antenna repair
# ----------------------------------------------------------------------------

# The SDC is read again once the wires are estimated, so that the port
# budgets count from the tree's mean arrival, as after the clock tree stage.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

report_stage_timing 5_grt_before_repair

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

# Routed estimates lengthen the nets that cross or pass the macro rows.
# Incremental routing during repair stopped with edge usage of 65535
# (GRT-0228), so the repaired and legalized netlist is routed afresh. A
# fresh route moves some critical nets again, round the store row through
# its channel, so the repair runs three times, each on the routes of the
# last (runs/r10: -1.01, -0.70 and -0.22 ns after the three routes, with 3,
# 3 and 1 failing endpoints). The margins cover the step from global routes
# to extracted wires.
set grt_hold_margin  0.05
set grt_setup_margin 0.10
set grt_slew_margin  10
set grt_cap_margin   10
foreach round {1 2 3} {
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
    repair_timing -setup -skip_last_gasp -setup_margin $grt_setup_margin
    repair_timing -hold -hold_margin $grt_hold_margin
    detailed_placement
    global_route -congestion_iterations 50 -critical_nets_percentage 10 \
        -congestion_report_file $reports_dir/5_grt_congestion_repair$round.rpt -congestion_report_iter_step 5
    estimate_parasitics -global_routing
    report_stage_timing 5_grt_repair$round
}
report_stage_timing 5_grt_before_antennas

# ----------------------------------------------------------------------------
# Diodes at the memories
# ----------------------------------------------------------------------------

# A diode at every macro input and at every gate that a macro drives
# (flow/macro_diodes.tcl), added once the repairs have shaped the nets. The
# legalized placement is routed afresh.
macro_diodes
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -critical_nets_percentage 10 \
    -congestion_report_file $reports_dir/5_grt_congestion_diodes.rpt -congestion_report_iter_step 5
estimate_parasitics -global_routing
report_stage_timing 5_grt_diodes

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes are legalized in place, and every net of a moved cell is routed
# again. The margin covers the gap between global routes and final wires.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports_dir/5_grt_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_stage_timing 5_grt_timing

foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 3 > $reports_dir/5_grt_skew_$corner.txt
    report_clock_skew -hold -scenes $corner -digits 3 >> $reports_dir/5_grt_skew_$corner.txt
    report_clock_latency -scenes $corner -digits 3 > $reports_dir/5_grt_latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $reports_dir/5_grt_electrical.txt

# Worst hold path with its clock tree
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 \
    > $reports_dir/5_grt_hold_clock_path.txt

# Setup at the fast corner and hold at the slow one
report_checks -path_delay max -scenes fast -format slack_only -digits 3 > $reports_dir/5_grt_other_corners.txt
report_checks -path_delay min -scenes slow -format slack_only -digits 3 >> $reports_dir/5_grt_other_corners.txt

save_stage 5_1_grt.odb
