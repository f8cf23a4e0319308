# ============================================================================
# global_place.tcl  Global placement with pins following the cells
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage 2_3_power_grid.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The pins are placed again once the cells are, inside the regions that the
# floorplan gave each interface.
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20

# ----------------------------------------------------------------------------
# Memory read capture
# ----------------------------------------------------------------------------

# Read data leaves a macro 6.2 to 6.7 ns after its clock, so every flop that
# captures it directly is fixed in the first free row slot in front of its
# pin, and the rest of the logic is placed around it. Both masters have their
# pins on the bottom edge, so R0 faces south.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * 1000)}]
foreach row [$block getRows] {
    set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set fixed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] -> pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend captures [list [[$load getInst] getName] $pin_x]
            }
        }
    }

    # Slots taken in each row, as {from to} in x
    array unset taken
    foreach capture [lsort -integer -index 1 $captures] {
        lassign $capture name pin_x
        set flop [$block findInst $name]
        set width [[$flop getMaster] getWidth]
        set x [expr {[$core xMin] + round(($pin_x - $width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        for {set row 0} {$row < 10} {incr row} {
            if {[$inst getOrient] eq "R0"} {
                set first [expr {[$core yMin] + (([$box yMin] - $halo - [$core yMin]) / $row_height - 1) * $row_height}]
                set y [expr {$first - $row * $row_height}]
            } else {
                set first [expr {[$core yMin] + (([$box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
                set y [expr {$first + $row * $row_height}]
            }
            set free 1
            if {[info exists taken($y)]} {
                foreach span $taken($y) {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set free 0
                    }
                }
            }
            if {$free} break
        }
        lappend taken($y) [list $x [expr {$x + $width}]]
        $flop setOrient $row_orient($y)
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr fixed
    }
}
puts "$fixed read capture flops fixed in front of their pins"

global_placement -density $place_density -routability_driven

save_stage 3_1_global_place.odb
