# ============================================================================
# eco_repeaters.tcl  Repeaters beside the far loads of long nets, on the
#                    routed database
# ============================================================================

# The last timing ECO round buffers a net near its slew limit at its driver.
# Where the wire itself is long, as on a net that runs round a store macro
# to the macro's pins, the buffer drives the same wire and the far pins keep
# their slew: in the first run with the memory diodes (run S,
# runs/r21_memory_diodes.rst), two mask pins of store macro 1 read
# 0.5988 ns in sign-off against their limit of 0.5952 ns, behind a chain of
# three driver buffers on the north side of the macro.
#
# On the extracted wires of 5_5_eco, every load pin above the ECO's margin
# of 90% of its slew limit gets a repeater (sg13g2_buf_4) placed at the
# middle of the loads within 60 um of it; the repeater drives those loads
# and the old net drives the repeater. The memory diodes follow their pins
# (flow/macro_diodes.tcl). Only the new cells are placed, and only the
# changed nets are routed again. The stage also gives a diode to each gate
# pin above 90% of its antenna ratio, and routes its net again.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] macro_blockages.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]

set eco_input  5_5_eco
set eco_output 5_5_rep
open_stage $eco_input.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/${eco_input}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_stage_timing ${eco_output}_before

set rep_buffer   sg13g2_buf_4
set rep_margin   0.9
set rep_radius   60000
set report_count 2000

# ----------------------------------------------------------------------------
# Pins near their slew limit
# ----------------------------------------------------------------------------

set report [sta::redirect_string_begin]
report_check_types -max_slew -max_count $report_count -digits 4
set report [sta::redirect_string_end]
set listed 0
set far_pins [dict create]
foreach line [split $report "\n"] {
    if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} continue
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> pin_name limit value]} {
        error "repeaters: unparsed line of the slew report: $line"
    }
    incr listed
    set last_over [expr {$value > $rep_margin * $limit}]
    if {!$last_over} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "repeaters: pin $pin_name of the slew report not found"
    }
    if {[get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "repeaters: pin $pin_name is not a pin of an instance"
    }
    if {[[[$iterm getInst] getMaster] getName] eq $macro_diode_cell} continue
    dict set far_pins $pin_name [list $value $limit $iterm]
}
if {$listed == 0} {
    error "repeaters: the slew report lists no pin"
}
# The report runs from the least slack; cut while still above the margin,
# it would leave pins out
if {$listed >= $report_count && $last_over} {
    error "repeaters: the slew report is cut at $report_count pins above the margin"
}
puts "repeaters: [dict size $far_pins] load pins above [expr {round($rep_margin * 100)}]% of their slew limit"

# ----------------------------------------------------------------------------
# Net signatures, for the nets to route again
# ----------------------------------------------------------------------------

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set signature [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set signature [$net getName] [net_signature $net]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $signal_bottom_layer-$signal_top_layer
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set done_pins [dict create]
set rep_count 0
dict for {pin_name figures} $far_pins {
    if {[dict exists $done_pins $pin_name]} continue
    set iterm [lindex $figures 2]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    lassign [$iterm getAvgXY] -> px py
    # Loads within the radius of the far pin, diodes left to follow their pins
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        if {[[[$load getInst] getMaster] getName] eq $macro_diode_cell} continue
        lassign [$load getAvgXY] -> x y
        if {abs($x - $px) + abs($y - $py) > $rep_radius} continue
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin] != 1} {
            error "repeaters: load [[$load getInst] getName]/[[$load getMTerm] getName] not found"
        }
        lappend pins $pin
        dict set done_pins [get_full_name $pin] 1
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
    puts "repeaters: [$net getName]: $count loads from $pin_name ([lindex $figures 0] of [lindex $figures 1] ns), repeater at $location"
    insert_buffer -buffer_cell $rep_buffer -net [get_nets [$net getName]] -load_pins $pins -location $location \
        -buffer_name eco_rep_$rep_count -net_name eco_rep_$rep_count
    incr rep_count
}
puts "repeaters: $rep_count inserted"

macro_diodes

# ----------------------------------------------------------------------------
# Pins near their antenna limit
# ----------------------------------------------------------------------------

# check_antennas reads a cell's own metal from the LEF, and the GDS can hold
# a little more: in run S it passed a scan input at 199.65 of 200 on Metal4
# that scripts/antenna_gds.py measured at 202.1 on the GDS. repair_antennas
# with a ratio margin gave that net no diode, so every gate pin whose partial
# or cumulative ratio on the wires of 5_5_eco is above 90% of its required
# ratio gets a diode beside its cell here, and its net is routed again.
set margin_report $reports_dir/${eco_output}_antenna_ratios.txt
check_antennas -verbose -report_file $margin_report
set handle [open $margin_report]
set net_name ""
set pin_name ""
set ratio ""
set read_nets 0
set near_pins [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
        incr read_nets
        continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
    if {[regexp {^\s+(Partial|Cumulative)( side)? area ratio:\s+([-0-9.]+)\s*$} $line -> - - ratio]} continue
    if {[regexp {^\s+Required ratio:\s+([-0-9.]+)\s+\(([A-Za-z ]+)\)\s*$} $line -> required kind]} {
        if {$ratio eq ""} {
            error "repeaters: a required ratio without its ratio in $margin_report: $line"
        }
        if {$kind in {{Gate area} {Cumulative area}} && $required > 0 && $ratio > $rep_margin * $required} {
            dict set near_pins $pin_name $net_name
        }
        set ratio ""
        continue
    }
    if {[regexp {^\s*(Layer:.*)?$} $line]} continue
    if {[regexp {^\s+Diode} $line]} continue
    error "repeaters: unparsed line of $margin_report: $line"
}
close $handle
if {$read_nets == 0} {
    error "repeaters: $margin_report lists no net"
}
set diode_master [[ord::get_db] findMaster $macro_diode_cell]
set near_count 0
dict for {pin_name net_name} $near_pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "repeaters: no instance of the pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "repeaters: no net $net_name"
    }
    set diode [odb::dbInst_create $block $diode_master antenna_margin_$near_count]
    [$diode findITerm A] connect $net
    set box [$inst getBBox]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    puts "repeaters: antenna_margin_$near_count beside $pin_name (net $net_name)"
    incr near_count
}
if {$near_count} {
    global_connect
}
puts "repeaters: $near_count diodes at pins above [expr {round($rep_margin * 100)}]% of their antenna ratio, of $read_nets nets read"

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again, and routing
# ----------------------------------------------------------------------------

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "repeaters: nets to route: $touched"

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_route -end_incremental
set macro_blockages [block_macro_metal4]
set route_arguments [list -output_drc $reports_dir/${eco_output}_drc.rpt -verbose 1]
if {$touched > 0} {
    detailed_route {*}$route_arguments
}

set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    incr antenna_round
    puts "antenna round $antenna_round"
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_arguments
}
check_antennas -report_file $reports_dir/${eco_output}_antennas.txt
remove_blockages $macro_blockages

filler_placement $filler_cells
global_connect
if {![design_is_routed]} {
    error "design has unrouted nets"
}
save_stage $eco_output.odb
