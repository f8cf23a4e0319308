# ============================================================================
# detail_route.tcl  Filler cells, detailed routing and antenna rounds
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] macro_blockages.tcl]
open_stage 5_1_grt.odb

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Fillers go in ahead of the router so that it sees their Metal1 rails. The
# decap cells of the platform break M1.b next to some cells, so only plain
# fillers are used.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set macro_blockages [block_macro_metal4]

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $signal_bottom_layer-$signal_top_layer

set route_arguments [list \
    -output_drc           $reports_dir/5_route_drc.rpt \
    -drc_report_iter_step 5 \
    -save_guide_updates \
    -verbose 1]
detailed_route {*}$route_arguments

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Final wires can break a rule that the global routes met. Each round takes
# the fillers out, adds diodes and routes their nets again.
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    incr antenna_round
    puts "antenna round $antenna_round"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports_dir/5_route_antennas.txt

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

remove_blockages $macro_blockages

# Extraction drops the router's patches, so the database is written first.
if {![design_is_routed]} {
    error "design has unrouted nets"
}
save_stage 5_2_route.odb
