# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] macro_blockages.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
# Three rounds run, each on parasitics extracted from the database before it.
# 5_2_route to 5_3_eco repairs (ECO_REPAIR=full), 5_3_eco to 5_4_eco repairs
# again with setup and hold margins (ECO_REPAIR=margin), and the last,
# 5_4_eco to 5_5_eco, only buffers the drivers of nets that the extracted
# wires put over the slew or capacitance limit (ECO_REPAIR=drivers), so that
# no net that a repair built is left timed on wire-load models alone.
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set eco_repair full
if {[info exists ::env(ECO_REPAIR)]} {
    set eco_repair $::env(ECO_REPAIR)
}
if {$eco_repair ni {full margin drivers}} {
    error "ECO_REPAIR must be full, margin or drivers, not $eco_repair"
}
open_stage $eco_input.odb
set block [ord::get_db_block]

foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/${eco_input}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

report_stage_timing ${eco_output}_before

# ----------------------------------------------------------------------------
# Connections before the ECO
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
# Repair
# ----------------------------------------------------------------------------

# Only cells that the repair adds or resizes may move. Fillers come out for
# the new cells and go back once they are legal.
set eco_setup_margin 0.0
set eco_hold_margin  0.06

# With these margins in both rounds, the final extraction read +0.204 ns of
# setup and +0.046 ns of hold, at a store macro's mask pins. The second round
# therefore repairs setup to 0.26 ns, to stay above release 1.0.1's +0.216 ns
# at sign-off, and hold to 0.085 ns. Repairs in the last round itself left a
# macro pin over its slew limit after the final routing.
if {$eco_repair eq "margin"} {
    set eco_setup_margin 0.26
    set eco_hold_margin  0.085
}

# Setup read on the second round's estimates can be 0.2 ns better than once
# its nets are routed. The last round therefore resizes cells, on extracted
# wires, up to the same setup margin. It adds no net, so nothing is left
# timed on estimates.
set eco_last_setup_margin 0.26
remove_fillers
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                   -clock  $signal_bottom_layer-$signal_top_layer
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# The tree builder leaves the root of a small tree (tck) above Liberty's
# fanout limit of 8. Its loads are split by position among new buffers of
# the tree's own cell, so every branch gains the same stage.
set clock_fanout_limit 8
set clock_buffer sg13g2_buf_16
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] -> x y
            lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
    }
    if {[llength $loads] <= $clock_fanout_limit} continue
    set loads [lsort -integer -index 1 $loads]
    set net_name [$net getName]
    for {set first 0} {$first < [llength $loads]} {incr first $clock_fanout_limit} {
        set group [lrange $loads $first [expr {$first + $clock_fanout_limit - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load name x y
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                error "clock load $name not found"
            }
            lappend pins $pin
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $group] / 1000.0}] [expr {$sum_y / [llength $group] / 1000.0}]]
        insert_buffer -buffer_cell $clock_buffer -net $net_name -load_pins $pins -location $location \
            -buffer_name clock_split_$split_count -net_name clock_split_$split_count
        incr split_count
    }
    puts "clock net $net_name: [llength $loads] loads split"
}

# Slew and capacitance misses on the extracted wires. repair_design times new
# nets with wire-load models here (EST-0027) and left them in run r11: a
# cell that drives a long net across the store row, a hold delay cell on the
# far side of a macro from its pin, a passthrough register that drives its
# port across the die. Each such net gets a sg13g2_buf_4 beside its driver,
# which then drives only the buffer; the buffer, with four times the
# capacitance limit of a size-1 cell, drives the extracted wire.
#
# Sign-off's extraction read 300.9 fF on a pin that this one put under the
# 300 fF limit, so a net gets the buffer from 90% of its slew or capacitance
# limit on, the margin of the global route's repair.
set drv_buffer sg13g2_buf_4
set drv_margin 0.9
set drv_report_count 2000
set drv_report [sta::redirect_string_begin]
report_check_types -max_slew -max_capacitance -max_count $drv_report_count -digits 4
set drv_report [sta::redirect_string_end]
set drv_nets [dict create]
set drv_listed 0
foreach line [split $drv_report "\n"] {
    if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} continue
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> pin_name limit value]} {
        error "ECO: unparsed line of the slew and capacitance report: $line"
    }
    incr drv_listed
    if {$value <= $drv_margin * $limit} continue
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "ECO: pin $pin_name of the slew and capacitance report not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    dict set drv_nets [get_full_name $net] $net
}
if {$drv_listed == 0} {
    error "ECO: the slew and capacitance report lists no pin"
}
if {[dict size $drv_nets] >= $drv_report_count} {
    error "ECO: more than $drv_report_count nets near their limits; the report is too short"
}
set drv_count 0
dict for {net_name net} $drv_nets {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch]} continue
    set driver ""
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    # A net that an earlier round's buffer drives would only gain another
    if {$driver eq "" || [string match eco_drv_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] -> x y
    insert_buffer -buffer_cell $drv_buffer -net $net \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_drv_${eco_output}_$drv_count -net_name eco_drv_${eco_output}_$drv_count
    incr drv_count
}
puts "ECO driver buffers: $drv_count"

# repair_design keeps to a fanout limit only where one is set, and the flow
# SDC sets none. Setup repair can leave buffers above the limit, so the
# design rules are repaired again before hold.
#
# The fanout count of the resizer includes antenna diodes, which sign-off
# does not count. A net over the limit only through its diodes got a fanout
# buffer in run r12 whose new net, timed on wire-load models, was routed
# round the store row. Such diodes are disconnected during the repair and
# joined to their nets again after it.
set diode_cell sg13g2_antennanp
set parked {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads [llength [$net getBTerms]]
    set diodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
            lappend diodes $iterm
        } else {
            incr loads
        }
    }
    if {[llength $diodes] && $loads <= $clock_fanout_limit && $loads + [llength $diodes] > $clock_fanout_limit} {
        foreach iterm $diodes {
            lappend parked [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "ECO diodes kept out of the fanout repair: [llength $parked]"

if {$eco_repair ne "drivers"} {
    set_max_fanout $clock_fanout_limit [current_design]
    repair_design
    repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin
    repair_design
    repair_timing -hold -hold_margin $eco_hold_margin
} else {
    repair_timing -setup -skip_last_gasp -setup_margin $eco_last_setup_margin \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
}

foreach entry $parked {
    lassign $entry iterm net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "ECO: net $net_name of a disconnected antenna diode no longer exists"
    }
    $iterm connect $net
}

# The diodes at the memories (flow/macro_diodes.tcl) follow the nets that the
# repair split, and a new gate driven by a macro gets one.
macro_diodes
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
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
puts "ECO nets to route: $touched"

set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {$touched == 0} {
    filler_placement $filler_cells
    global_connect
    save_stage $eco_output.odb
    exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -end_incremental
set macro_blockages [block_macro_metal4]

set route_arguments [list \
    -output_drc           $reports_dir/${eco_output}_drc.rpt \
    -verbose 1]
detailed_route {*}$route_arguments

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
