# ============================================================================
# floorplan.tcl  Outline, macro places, keep-outs and pins
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage 1_synth.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

# Buffers from ABC only mark fanout, and repair sizes nets afresh.
remove_buffers

set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $reports_dir/synth_area.txt w]
puts $report [format "%-22s %12d" "cells" $cells]
puts $report [format "%-22s %12.0f" "cell area (um2)" $cell_area]
puts $report [format "%-22s %12.0f" "macro area (um2)" $macro_area]
close $report

# Synthesis leaves one tie cell for every constant, so each load gets its own.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1's LEF pitch of 2.28 um is below its width plus spacing
# (1.64 + 1.64 um), so neighbouring tracks could not both be used and global
# routing counted half again the real capacity over the macros.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 1000.0}]

# Delay buffer: banks 0 to 4 along the south edge with pins north, banks 5 to
# 9 along the north edge with pins south, both rows from the west edge.
set buffer_macros [instances_of $buffer_sram]
set master [[ord::get_db] findMaster $buffer_sram]
set buffer_width  [expr {[$master getWidth] / 1000.0}]
set buffer_height [expr {[$master getHeight] / 1000.0}]

foreach name [lrange $buffer_macros 0 4] column {0 1 2 3 4} {
    set x [expr {$core_x0 + $column * ($buffer_width + $macro_gap)}]
    place_macro -macro_name $name -location [list $x $core_y0] -orientation MX
}
foreach name [lrange $buffer_macros 5 9] column {0 1 2 3 4} {
    set x [expr {$core_x0 + $column * ($buffer_width + $macro_gap)}]
    place_macro -macro_name $name -location [list $x [expr {$core_y1 - $buffer_height}]] -orientation R0
}

# Coefficient store
set store_macros [instances_of $store_sram]
set master [[ord::get_db] findMaster $store_sram]
set store_width  [expr {[$master getWidth] / 1000.0}]
set store_height [expr {[$master getHeight] / 1000.0}]

set row_y  [expr {$core_y0 + round($core_height * $store_row_fraction / $row_height) * $row_height}]
set row_x1 [expr {$core_x1 - $store_east_clearance - $store_width}]
set row_x0 [expr {$row_x1 - $store_channel - $store_width}]
set edge_x [expr {$core_x1 - $store_width}]

place_macro -macro_name [lindex $store_macros 0] -location [list $row_x0 $row_y] -orientation R0
place_macro -macro_name [lindex $store_macros 1] -location [list $row_x1 $row_y] -orientation R0
place_macro -macro_name [lindex $store_macros 2] -location [list $edge_x $core_y0] -orientation MX
place_macro -macro_name [lindex $store_macros 3] -location [list $edge_x [expr {$core_y1 - $store_height}]] -orientation R0

foreach name [concat $buffer_macros $store_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs: no row within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel between the two macros of the store row holds no cells: all
# its layers stay free for the routes and clock trunks that cross the row.
set channel_x0 [expr {round(($row_x0 + $store_width) * 1000)}]
set channel_x1 [expr {round($row_x1 * 1000)}]
set channel_y0 [expr {round(($row_y - $macro_halo) * 1000)}]
set channel_y1 [expr {round(($row_y + $store_height + $macro_halo) * 1000)}]
odb::dbBlockage_create $block $channel_x0 $channel_y0 $channel_x1 $channel_y1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Mode input and bus in between the two buffer rows on the west edge
set west_low  [expr {$core_y0 + $buffer_height + $macro_halo}]
set west_high [expr {$core_y1 - $buffer_height - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:$west_low-$west_high

# Sum input and bus out on the east edge between the two edge macros
set east_low  [expr {$core_y0 + $store_height + $macro_halo}]
set east_high [expr {$core_y1 - $store_height - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:$east_low-$east_high

# Bus, interrupt, TAP, test, clocks and resets on the north edge between the
# north buffer row and the spare store macro
set north_low  [expr {$core_x0 + 5 * $buffer_width + 4 * $macro_gap + $macro_halo}]
set north_high [expr {$edge_x - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:$north_low-$north_high

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

save_stage 2_1_floorplan.odb
