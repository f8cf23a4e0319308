# ============================================================================
# power_grid.tcl  Supply grid, macro stripes and feed points
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage 2_2_scan_replace.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# Metal1 rails, vertical TopMetal1 and horizontal TopMetal2 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $vertical_strap_width   -pitch $strap_pitch -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $horizontal_strap_width -pitch $strap_pitch -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Metal5 stripes cross the macros' upright Metal4 supply pins and reach the
# TopMetal1 straps above. They are sized for BIST, which runs the macro under
# test every cycle.
define_pdn_grid -name memories -macro -cells [list $buffer_sram $store_sram] -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Each supply is fed only at five block pins on its own TopMetal2 straps, one
# near each corner and one at the centre, where the chip's straps land.
set core [$block getCoreArea]
set top_layer [[$block getTech] findLayer TopMetal2]
set taps [open $reports_dir/power_taps.txt w]

foreach net_name {VDD VSS} type {POWER GROUND} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType $type
    $net setSpecial

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
                lappend straps $box
            }
        }
    }

    set points {}
    foreach point $tap_points {
        lassign $point fraction_x fraction_y
        set x [expr {[$core xMin] + round($fraction_x * [$core dx])}]
        set y [expr {[$core yMin] + round($fraction_y * [$core dy])}]
        set best ""
        foreach box $straps {
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$x < [$box xMin] || $x > [$box xMax]} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $box
                set best_distance $distance
            }
        }
        set half [expr {round($tap_length * 500)}]
        set x [expr {min(max($x, [$best xMin] + $half), [$best xMax] - $half)}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_layer [expr {$x - $half}] [$best yMin] [expr {$x + $half}] [$best yMax]
        $pin setPlacementStatus FIRM
        lappend points [format {["TopMetal2", %.2f, %.2f]} [expr {$x / 1000.0}] \
                           [expr {([$best yMin] + [$best yMax]) / 2000.0}]]
    }
    puts $taps "sources.$net_name = \[[join $points {, }]\]"
}
close $taps

save_stage 2_3_power_grid.odb
