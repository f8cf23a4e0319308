# ============================================================================
# spares.tcl  Spare cell groups for metal-only ECOs
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage 3_2_scan_chains.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set clearance [expr {round($spare_clearance * $units)}]

proc rows_width {rows} {
    set group_width 0
    foreach row $rows {
        set width 0
        foreach cell $row {
            incr width [[[ord::get_db] findMaster sg13g2_$cell] getWidth]
        }
        set group_width [expr {max($group_width, $width)}]
    }
    return $group_width
}

# ----------------------------------------------------------------------------
# Free rows
# ----------------------------------------------------------------------------

# Rows are already cut around the macro halos. A two-row group needs both
# rows, one above the other, over its whole width.
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

set spans(1) {}
set spans(2) {}
foreach y [lsort -integer [array names row_spans]] {
    foreach lower $row_spans($y) {
        lappend spans(1) [list $y [lindex $lower 0] [lindex $lower 1] [lindex $lower 2]]
    }
    set above [expr {$y + $row_height}]
    if {![info exists row_spans($above)]} continue
    foreach lower $row_spans($y) {
        foreach upper $row_spans($above) {
            set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
            set x1 [expr {min([lindex $lower 1], [lindex $upper 1])}]
            if {$x1 > $x0} {
                lappend spans(2) [list $y $x0 $x1 [lindex $lower 2] [lindex $upper 2]]
            }
        }
    }
}

# Keep-outs: placement blockages (the store row's channel), macros with
# their halo, and cells that stay where they are (read capture flops)
set obstacles {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $units)}]
set store_macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[[$inst getMaster] getName] eq $store_sram} {
            lappend store_macros $inst
        }
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Group placement
# ----------------------------------------------------------------------------

proc snap {x direction} {
    global core site_width
    set offset [expr {$x - [$core xMin]}]
    if {$direction eq "down"} {
        set sites [expr {int(floor($offset / double($site_width)))}]
    } elseif {$direction eq "up"} {
        set sites [expr {int(ceil($offset / double($site_width)))}]
    } else {
        set sites [expr {round($offset / double($site_width))}]
    }
    return [expr {[$core xMin] + $sites * $site_width}]
}

# Left edge in one free span nearest to the wanted one, or "" if the span is
# full. A left edge inside any (from, to) interval would overlap an obstacle.
proc nearest_left_edge {span want width height} {
    global obstacles row_height clearance
    lassign $span y x0 x1
    set x1 [expr {$x1 - $width}]
    set top [expr {$y + $height * $row_height}]
    set blocked {}
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 + $clearance <= $y || $oy0 - $clearance >= $top} continue
        lappend blocked [list [snap [expr {$ox0 - $clearance - $width}] down] [snap [expr {$ox1 + $clearance}] up]]
    }
    set candidates [list [snap [expr {min(max($want, $x0), $x1)}] nearest]]
    foreach interval $blocked {
        lappend candidates {*}$interval
    }
    set best ""
    foreach x $candidates {
        if {$x < $x0 || $x > $x1} continue
        set free 1
        foreach interval $blocked {
            if {$x > [lindex $interval 0] && $x < [lindex $interval 1]} {
                set free 0
                break
            }
        }
        if {$free && ($best eq "" || abs($x - $want) < abs($best - $want))} {
            set best $x
        }
    }
    return $best
}

# Origin whose group centre is nearest, by Manhattan distance, to the wanted
# centre
proc group_origin {centre_x centre_y width height} {
    global spans row_height
    set want_x [expr {$centre_x - $width / 2}]
    set want_y [expr {$centre_y - $height * $row_height / 2}]
    set best ""
    set best_distance 0
    foreach span $spans($height) {
        set dy [expr {abs([lindex $span 0] - $want_y)}]
        if {$best ne "" && $dy >= $best_distance} continue
        set x [nearest_left_edge $span $want_x $width $height]
        if {$x eq ""} continue
        set distance [expr {$dy + abs($x - $want_x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $x [lindex $span 0] {*}[lrange $span 3 end]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free rows for a spare group near ($centre_x, $centre_y)"
    }
    return $best
}

array set spare_kind {
    tielo tie  sdfrbpq_1 flop  mux2_1 mux2  xor2_1 xor2  dlygate4sd3_1 delay  buf_4 buffer
    inv_1 inv  nand2_1 nand2  nor2_1 nor2  a21oi_1 aoi21  o21ai_1 oai21
}

# Cells abut in each row. Every input of a row's cells is tied to the last
# tie cell before it, and no output is connected.
proc build_group {group rows origin} {
    global block spare_kind row_height members
    set x [lindex $origin 0]
    set y [lindex $origin 1]
    array set count {}
    foreach row $rows orient [lrange $origin 2 end] {
        set cell_x $x
        set tie_net ""
        foreach cell $row {
            set kind $spare_kind($cell)
            if {![info exists count($kind)]} {
                set count($kind) 0
            }
            set name spare_${group}_${kind}_$count($kind)
            incr count($kind)
            set master [[ord::get_db] findMaster sg13g2_$cell]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $cell_x $y
            $inst setPlacementStatus FIRM
            incr cell_x [$master getWidth]
            if {$kind eq "tie"} {
                set tie_net [odb::dbNet_create $block ${name}_lo]
                [$inst findITerm L_LO] connect $tie_net
                lappend members $tie_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            lappend members $inst
        }
        incr y $row_height
    }
}

set members {}
set report [open $reports_dir/spare_groups.txt w]
puts $report [format "%-6s %-44s %10s %10s" group placed_by x_um y_um]

proc place_group {group rows purpose centre_x centre_y} {
    global obstacles row_height report units
    set width [rows_width $rows]
    set height [llength $rows]
    set origin [group_origin $centre_x $centre_y $width $height]
    lassign $origin x y
    build_group $group $rows $origin
    lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $height * $row_height}]]
    puts $report [format "%-6s %-44s %10.2f %10.2f" $group $purpose [expr {$x / double($units)}] \
                      [expr {$y / double($units)}]]
}

# Delay groups in front of the address and control pins of the store row's
# macros, the two that no grid group faces. Pins are on the bottom edge, so
# R0 faces south.
set pins_x [expr {round($spare_store_pins_x * $units)}]
set depth [expr {$halo + $clearance + $row_height}]
set index 0
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $store_macros] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} continue
    set pin_y [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $depth : [$box yMax] + $depth}]
    place_group [format d%02d $index] $spare_delay_rows [$inst getName] [expr {[$box xMin] + $pins_x}] $pin_y
    incr index
}

# Logic groups on a regular grid over the core
set index 0
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
        set centre_x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_grid_columns)}]
        set centre_y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_grid_rows)}]
        place_group [format g%02d $index] $spare_logic_rows grid $centre_x $centre_y
        incr index
    }
}

# Two more logic groups beside the centre of the cells of each unit that
# late fixes usually touch
set offset [expr {round($spare_focus_offset * $units)}]
foreach unit $spare_focus {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string match $unit/* [$inst getName]]} {
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "no cell of $unit found"
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    foreach side {-1 1} {
        place_group [format g%02d $index] $spare_logic_rows $unit [expr {$centre_x + $side * $offset}] $centre_y
        incr index
    }
}
close $report

add_global_connection -net VDD -inst_pattern {^spare_} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^spare_} -pin_pattern {^VSS$} -ground
global_connect

# Marked only once connected: a dont-touch cell or net takes no new pin.
foreach member $members {
    $member setDoNotTouch 1
}

save_stage 3_3_spares.odb
