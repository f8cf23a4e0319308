# ============================================================================
# check_floorplan.tcl  Placed database held to floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set database build/flow/results/3_4_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
}
read_db $database

set block [ord::get_db_block]
set tech [$block getTech]
set micron [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name  $detail"
    } else {
        incr failed
        puts "FAIL  $name  $detail"
    }
}

proc um {value} {
    global micron
    return [expr {double($value) / $micron}]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set width [um [$core dx]]
set height [um [$core dy]]
set ratio [expr {$width / $height}]
judge outline [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
    [format "core %.1f x %.1f um, %.2f:1, long side east-west" $width $height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {$width * $height}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The starting utilization is that of the synthesized netlist
set synthesized ""
if {[file exists build/flow/reports/synth_area.txt]} {
    set record [open build/flow/reports/synth_area.txt]
    foreach line [split [read $record] \n] {
        if {[regexp {^cell area \(um2\)\s+([0-9.]+)} $line -> area]} {
            set synthesized [expr {100.0 * ($area + $macro_area) / $core_area}]
        }
    }
    close $record
}
judge utilization_start [expr {$synthesized ne "" && abs($synthesized - 52.0) <= 2.0}] \
    [expr {$synthesized eq "" ? "no synthesis area record" : [format "%.1f%% at synthesis (52%% planned)" $synthesized]}]
judge utilization_placed [expr {$placed <= 70.0}] [format "%.1f%% placed, at most 70%%" $placed]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set buffer_macros {}
set store_macros {}
foreach inst $macros {
    switch [[$inst getMaster] getName] \
        $buffer_sram {lappend buffer_macros $inst} \
        $store_sram  {lappend store_macros $inst}
}
judge macro_count [expr {[llength $buffer_macros] == 10 && [llength $store_macros] == 4}] \
    "[llength $buffer_macros] buffer and [llength $store_macros] store macros"

# Orientation and the rows that the pin edge faces. Pins lie on the bottom
# edge of both masters, so R0 faces south and MX north.
set bad {}
foreach inst $macros {
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni {R0 MX}} {
        lappend bad "[$inst getName] $orient"
        continue
    }
    set probe_y [expr {$orient eq "R0" ? [$box yMin] - round(($macro_halo + 10) * $micron) \
                                       : [$box yMax] + round(($macro_halo + 10) * $micron)}]
    set facing 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {$probe_y >= [$row_box yMin] && $probe_y < [$row_box yMax] &&
            [$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax]} {
            set facing 1
        }
    }
    if {!$facing} {
        lappend bad "[$inst getName] pins face no rows"
    }
}
judge macro_orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "R0 or MX, pins facing rows"}]

# Places: buffer rows flush with the south and north edges from the west edge
set tolerance [expr {round(2 * $micron)}]
set bad {}
set south {}
set north {}
foreach inst $buffer_macros {
    set box [$inst getBBox]
    if {abs([$box yMin] - [$core yMin]) <= $tolerance && [$inst getOrient] eq "MX"} {
        lappend south $inst
    } elseif {abs([$box yMax] - [$core yMax]) <= $tolerance && [$inst getOrient] eq "R0"} {
        lappend north $inst
    } else {
        lappend bad "[$inst getName] in neither buffer row"
    }
}
foreach row [list $south $north] label {south north} {
    set west [$core xMax]
    set east [$core xMin]
    foreach inst $row {
        set west [expr {min($west, [[$inst getBBox] xMin])}]
        set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
    if {[llength $row] != 5 || $west - [$core xMin] > $tolerance || [um [expr {$east - [$core xMin]}]] > 1250.0} {
        lappend bad "$label row has [llength $row] macros from [format %.1f [um $west]] to [format %.1f [um $east]] um"
    }
}
# Store: macros 0 and 1 in a row facing south at the planned height, split by
# the channel and ending short of the east edge; macro 2 on the south edge and
# macro 3 on the north edge, both flush with the east edge
set store_names {}
foreach inst $store_macros {
    lappend store_names [$inst getName]
}
set store_names [lsort -dictionary $store_names]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($micron)}]
set row_y [expr {[$core yMin] + round([um [$core dy]] * $store_row_fraction / $row_height) * round($row_height * $micron)}]
set placed_store {}
foreach name $store_names {
    set inst [$block findInst $name]
    lappend placed_store [list [$inst getOrient] [$inst getBBox]]
}
if {[llength $placed_store] == 4} {
    lassign [lindex $placed_store 0] orient0 box0
    lassign [lindex $placed_store 1] orient1 box1
    lassign [lindex $placed_store 2] orient2 box2
    lassign [lindex $placed_store 3] orient3 box3
    if {$orient0 ne "R0" || $orient1 ne "R0" || abs([$box0 yMin] - $row_y) > $tolerance || abs([$box1 yMin] - $row_y) > $tolerance} {
        lappend bad "store macros 0 and 1 not in the south-facing row"
    }
    set channel [um [expr {[$box1 xMin] - [$box0 xMax]}]]
    if {abs($channel - $store_channel) > 5.0} {
        lappend bad [format "store row channel %.1f um" $channel]
    }
    set clearance [um [expr {[$core xMax] - [$box1 xMax]}]]
    if {abs($clearance - $store_east_clearance) > 5.0} {
        lappend bad [format "store row ends %.1f um short of the east edge" $clearance]
    }
    if {$orient2 ne "MX" || abs([$box2 yMin] - [$core yMin]) > $tolerance || abs([$box2 xMax] - [$core xMax]) > $tolerance} {
        lappend bad "store macro 2 not at the south-east corner"
    }
    if {$orient3 ne "R0" || abs([$box3 yMax] - [$core yMax]) > $tolerance || abs([$box3 xMax] - [$core xMax]) > $tolerance} {
        lappend bad "store macro 3 not at the north-east corner"
    }
}
judge macro_places [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "as planned"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_halo * $micron)}]
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend bad "[$cell getName] near [$inst getName]"
        }
    }
}
judge keep_outs [expr {$macro_halo >= 10.0 && [llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] cells, first [lindex $bad 0]" : "no cell within $macro_halo um of a macro"}]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
judge placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------

set edge_of_interface {
    west  {mode_valid mode_data* bus_in*}
    east  {sum_valid sum_data* sum_tag* bus_out*}
    north {h* irq tms tdi tdo trst_n test_mode scan_* sample_clk sample_rst_n tck}
}
set bad {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {edge patterns} $edge_of_interface {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend bad "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set actual ""
    if {[$box xMin] <= [$die xMin]} { set actual west }
    if {[$box xMax] >= [$die xMax]} { set actual east }
    if {[$box yMax] >= [$die yMax]} { set actual north }
    if {[$box yMin] <= [$die yMin]} { set actual south }
    if {$actual ne $expected} {
        lappend bad "$name on the [expr {$actual eq "" ? "inside" : $actual}] edge, planned $expected"
    }
    incr counted
}
judge pin_edges [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] of $counted, first: [lindex $bad 0]" : "$counted ports on their interface's edge"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_signal [$tech findLayer TopMetal1]
set bad {}
if {$signal_top_layer ne "TopMetal1"} {
    lappend bad "flow routes signals up to $signal_top_layer"
}
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > [$top_signal getRoutingLevel]} {
    lappend bad "database allows signal routing to level $max_layer"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend bad "[$bterm getName] pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend bad "[$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
judge routing_layers [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? [lindex $bad 0] : "signals end at TopMetal1 (flow limit level $max_layer)"}]

set bad {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set feeds 0
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                    incr feeds
                }
            }
        }
    }
    if {$feeds != 5} {
        lappend bad "$net_name has $feeds TopMetal2 feed points"
    }
}
judge supply_feeds [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "five VDD and five VSS on TopMetal2"}]

# Every supply shape and every cell's supply pin reaches the grid
set bad {}
file mkdir build/flow/reports
foreach net_name {VDD VSS} {
    set errors build/flow/reports/check_power_grid_$net_name.txt
    if {[catch {check_power_grid -net $net_name -error_file $errors}]} {
        set record [open $errors]
        set faults [regexp -all -line {^violation type} [read $record]]
        close $record
        lappend bad "$net_name has $faults unconnected shapes or pins"
    }
}
judge supply_connection [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "VDD and VSS connected"}]

# ----------------------------------------------------------------------------
# Read capture
# ----------------------------------------------------------------------------

# Nets reached from a net through buffers, as repair leaves them
proc buffered_nets {net} {
    set nets [list $net]
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets [concat $nets $next]
        set frontier $next
    }
    return $nets
}

proc next_in_chain {net} {
    foreach current [buffered_nets $net] {
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
        }
    }
    return ""
}

# A chain reaches its port through buffers and the AND gate with scan_en
proc reaches_port {net port} {
    foreach current [buffered_nets $net] {
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$current getITerms] {
            set gate [$iterm getInst]
            if {[string match scan_out_gate_* [$gate getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set gated [[$gate findITerm X] getNet]
                if {$gated ne "NULL" && [reaches_port $gated $port]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Every flop that captures read data sits within 60 um of the macro pin
set limit [expr {round(60 * $micron)}]
set far {}
set captures 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] -> pin_x pin_y
        foreach net [buffered_nets [$iterm getNet]] {
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] ne "D"} continue
                incr captures
                set box [[$load getInst] getBBox]
                set distance [expr {max(0, [$box xMin] - $pin_x, $pin_x - [$box xMax]) +
                                    max(0, [$box yMin] - $pin_y, $pin_y - [$box yMax])}]
                if {$distance > $limit} {
                    lappend far "[[$load getInst] getName] [format %.0f [um $distance]] um"
                }
            }
        }
    }
}
judge read_capture [expr {$captures > 0 && [llength $far] == 0}] \
    [expr {[llength $far] ? "[llength $far] of $captures, first [lindex $far 0]" : "$captures capture flops within 60 um of their pins"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock port and inversion parity of a clock pin, through inverters,
# buffers and clock gates
proc clock_of {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {"" 0}
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inversions % 2}]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return {"" 0}
        }
        set master [[$driver getMaster] getName]
        if {[$driver findITerm GCLK] ne "NULL"} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^sg13g2_(inv|buf|clkinv|clkbuf|dlygate)} $master -> kind]} {
            if {[string match *inv $kind]} {
                incr inversions
            }
            set iterm [$driver findITerm A]
        } else {
            return {"" 0}
        }
    }
    return {"" 0}
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[$master isSequential] && [$inst findITerm GCLK] eq "NULL"} {
        lappend plain_flops [$inst getName]
    }
}
judge scan_replaced [expr {[llength $plain_flops] == 0}] \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]" : "$scan_flops scan flops, no plain flop"}]

set expected_clocks {}
dict for {clock count} $scan_chains {
    for {set index 0} {$index < $count} {incr index} {
        lappend expected_clocks $clock
    }
}

set chained 0
set bad {}
set summary {}
foreach scan_in $scan_in_ports scan_out $scan_out_ports expected $expected_clocks {
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend bad "$scan_in missing"
        continue
    }
    set inst [next_in_chain [$bterm getNet]]
    set members {}
    set clocks {}
    set seen_rising 0
    set order_ok 1
    set last ""
    while {$inst ne "" && [llength $members] <= $scan_flops} {
        lassign [clock_of [$inst findITerm CLK]] clock inverted
        dict incr clocks $clock
        if {!$inverted} {
            set seen_rising 1
        } elseif {$seen_rising} {
            set order_ok 0
        }
        lappend members $inst
        set last $inst
        set q_net [[$inst findITerm Q] getNet]
        if {$q_net eq "NULL"} break
        if {[reaches_port $q_net $scan_out]} break
        set inst [next_in_chain $q_net]
    }
    set closed [expr {$last ne "" && [[$last findITerm Q] getNet] ne "NULL" && [reaches_port [[$last findITerm Q] getNet] $scan_out]}]
    incr chained [llength $members]
    set clock_names [dict keys $clocks]
    if {!$closed} {
        lappend bad "$scan_in does not reach $scan_out"
    }
    if {$clock_names ne [list $expected]} {
        lappend bad "$scan_in chain clocked by {$clock_names}, planned $expected"
    }
    if {!$order_ok} {
        lappend bad "$scan_in has a falling-edge flop after a rising-edge one"
    }
    if {$last ne ""} {
        set d_net [[$last findITerm D] getNet]
        set across [string match *stage1* [$last getName]]
        if {$d_net eq "NULL" || [llength [$d_net getBTerms]]} {
            set across 1
        } else {
            foreach iterm [$d_net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                    set across 1
                }
                if {[$driver findITerm CLK] ne "NULL" && [lindex [clock_of [$driver findITerm CLK]] 0] ne $expected} {
                    set across 1
                }
            }
        }
        if {$across} {
            lappend bad "$scan_in ends on a synchronizer's first stage ([$last getName])"
        }
    }
    lappend summary "$scan_in:[llength $members]"
}
judge scan_chains [expr {[llength $bad] == 0 && [llength $summary] == 8}] \
    [expr {[llength $bad] ? [join $bad "; "] : "8 chains, one clock each: [join $summary { }]"}]
judge scan_coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Contents of a group by kind: cell and count. Logic groups are named gNN
# and delay groups dNN.
set spare_plan(g) {
    flop   {sg13g2_sdfrbpq_1     1}
    mux2   {sg13g2_mux2_1        1}
    xor2   {sg13g2_xor2_1        1}
    delay  {sg13g2_dlygate4sd3_1 1}
    buffer {sg13g2_buf_4         2}
    inv    {sg13g2_inv_1         2}
    nand2  {sg13g2_nand2_1       2}
    nor2   {sg13g2_nor2_1        2}
    aoi21  {sg13g2_a21oi_1       1}
    oai21  {sg13g2_o21ai_1       1}
    tie    {sg13g2_tielo         5}
}
set spare_plan(d) {
    delay  {sg13g2_dlygate4sd3_1 8}
    tie    {sg13g2_tielo         2}
}
set spare_groups_planned {g 40 d 2}
set spare_distance_limit 400.0
set spare_focus_limit    150.0

# A spare that an ECO takes is renamed from spare_ to eco_spare_, and a
# flop that becomes a register carries that name after its register's and
# $_. It still counts in its group and stays fixed, but its pins are the
# ECO's.
set spares {}
set taken {}
set logic {}
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } elseif {[string match eco_spare_* [$inst getName]] || [string match {*$_eco_spare_*} [$inst getName]]} {
        lappend taken $inst
    } else {
        lappend logic $inst
    }
}

# Kinds and counts in every group
set bad {}
array unset group_cells
foreach inst [concat $spares $taken] {
    set name [$inst getName]
    if {![regexp {^(?:.*\$_)?(?:eco_)?spare_(([gd])[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group type kind index]} {
        lappend bad "$name is not named spare_gNN_KIND_N or spare_dNN_KIND_N"
        continue
    }
    if {![dict exists $spare_plan($type) $kind]} {
        lappend bad "$name has no planned kind"
        continue
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $spare_plan($type) $kind] 0]} {
        lappend bad "$name is a [[$inst getMaster] getName]"
    }
    lappend group_cells($group) $inst
    dict incr group_count($group) $kind
}
set group_types {}
foreach group [lsort [array names group_cells]] {
    set type [string index $group 0]
    dict incr group_types $type
    dict for {kind planned} $spare_plan($type) {
        set count [expr {[dict exists $group_count($group) $kind] ? [dict get $group_count($group) $kind] : 0}]
        if {$count != [lindex $planned 1]} {
            lappend bad "$group has $count $kind, planned [lindex $planned 1]"
        }
    }
}
dict for {type planned} $spare_groups_planned {
    set groups [expr {[dict exists $group_types $type] ? [dict get $group_types $type] : 0}]
    if {$groups != $planned} {
        lappend bad "$groups $type groups, planned $planned"
    }
}
set groups [llength [array names group_cells]]
judge spare_kinds [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "$groups groups ($group_types), [llength $spares] free and [llength $taken] taken cells, contents as planned"}]

# Fixed and dont_touch, tie nets too
set bad {}
foreach inst $taken {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
}
foreach inst $spares {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend bad "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {![$inst isDoNotTouch]} {
        lappend bad "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
            lappend bad "net [$net getName] is not dont_touch"
        }
    }
}
judge spare_fixed [expr {[llength $spares] && [llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "[llength $spares] free cells FIRM and dont_touch, [llength $taken] taken cells FIRM"}]

# Every input on a tie cell of its own group, at most 8 loads a tie cell,
# and no output of a spare connected to anything else
set bad {}
set tied 0
foreach inst $spares {
    regexp {^spare_([gd][0-9]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            if {![string match spare_${group}_tie_* [$inst getName]]} {
                lappend bad "$pin is connected"
                continue
            }
            set loads 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} continue
                incr loads
                if {![string match spare_${group}_* [[$load getInst] getName]] || [$load isOutputSignal]} {
                    lappend bad "$pin reaches [[$load getInst] getName]"
                }
            }
            if {[$net getName] ne "[$inst getName]_lo"} {
                lappend bad "$pin drives [$net getName], not [$inst getName]_lo"
            }
            if {[llength [$net getBTerms]] || $loads > 8} {
                lappend bad "$pin has $loads loads and [llength [$net getBTerms]] ports"
            }
            continue
        }
        if {$net eq "NULL"} {
            lappend bad "$pin is open"
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match spare_${group}_tie_* [$driver getName]]} {
            lappend bad "$pin is not on a tie cell of $group"
        } else {
            incr tied
        }
    }
}
judge spare_connections [expr {$tied && [llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "$tied inputs tied in their own group, outputs open"}]

# Outside every placement blockage (the store row's channel)
set bad {}
foreach inst $spares {
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
            lappend bad [$inst getName]
        }
    }
}
judge spare_keep_outs [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "[llength $bad] cells in a blockage, first [lindex $bad 0]" : "no spare cell in a placement blockage"}]

# Spread: Manhattan distance from every logic cell to the nearest group
# centre, and two groups near the centre of each unit that late fixes touch
set centres {}
foreach group [lsort [array names group_cells]] {
    if {![string match g* $group]} continue
    set x0 ""
    foreach inst $group_cells($group) {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [list $group [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set worst 0
set worst_cell ""
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
set focus_bad {}
set focus_summary {}
foreach unit $spare_focus {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst $logic {
        if {[string match $unit/* [$inst getName]]} {
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    set near 0
    if {$count} {
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        foreach centre $centres {
            if {abs($x - [lindex $centre 1]) + abs($y - [lindex $centre 2]) <= $spare_focus_limit * $micron} {
                incr near
            }
        }
    }
    lappend focus_summary "$unit $near"
    if {$near < 2} {
        lappend focus_bad "$unit has $near groups within $spare_focus_limit um"
    }
}

# A delay group in front of the address and control pins of each macro of
# the store row
set delay_limit 100.0
foreach inst $store_macros {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} continue
    set pin_x [expr {[$box xMin] + round($spare_store_pins_x * $micron)}]
    set pin_y [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    set nearest ""
    foreach group [array names group_cells d*] {
        set x0 ""
        foreach cell $group_cells($group) {
            set cell_box [$cell getBBox]
            if {$x0 eq ""} {
                lassign [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] x0 y0 x1 y1
            }
            set x0 [expr {min($x0, [$cell_box xMin])}]
            set y0 [expr {min($y0, [$cell_box yMin])}]
            set x1 [expr {max($x1, [$cell_box xMax])}]
            set y1 [expr {max($y1, [$cell_box yMax])}]
        }
        set distance [expr {abs(($x0 + $x1) / 2 - $pin_x) + abs(($y0 + $y1) / 2 - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set label [lindex [split [$inst getName] /] 1]
    if {$nearest eq "" || [um $nearest] > $delay_limit} {
        lappend focus_bad "no delay group within $delay_limit um of the pins of $label"
    } else {
        lappend focus_summary [format "%s pins %.0f um" $label [um $nearest]]
    }
}

set spread_ok [expr {[llength $centres] && [um $worst] <= $spare_distance_limit && [llength $focus_bad] == 0}]
judge spare_spread $spread_ok [format "nearest group at most %.1f um from a logic cell (%s), limit %.0f um; groups within %.0f um: %s%s" \
    [um $worst] $worst_cell $spare_distance_limit $spare_focus_limit [join $focus_summary ", "] \
    [expr {[llength $focus_bad] ? "; [join $focus_bad {; }]" : ""}]]

# Every spare cell by group, kind and place, with the group's leakage from
# the typical Liberty
set leakage_pw {}
set liberty [open $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set cell_name ""
while {[gets $liberty line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell_name $name
    } elseif {$cell_name ne "" && [regexp {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set leakage_pw $cell_name $value
        set cell_name ""
    }
}
close $liberty

set report_path [file rootname $database]_spares.txt
if {[info exists ::env(SPARE_REPORT)]} {
    set report_path $::env(SPARE_REPORT)
}
set report [open $report_path w]
puts $report "Spare cells of [file tail $database]"
puts $report ""
puts $report [format "%-6s %-8s %-24s %-22s %10s %10s %-3s" group kind instance cell x_um y_um orient]
set total_leakage 0.0
set total_area 0.0
set kind_count {}
foreach group [lsort [array names group_cells]] {
    set by_place {}
    foreach inst $group_cells($group) {
        lassign [$inst getLocation] x y
        lappend by_place [list $y $x $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $by_place]] {
        set inst [lindex $entry 2]
        set master [$inst getMaster]
        regexp {^(?:.*\$_)?(?:eco_)?spare_[gd][0-9]+_([a-z0-9]+)_} [$inst getName] -> kind
        lassign [$inst getLocation] x y
        puts $report [format "%-6s %-8s %-24s %-22s %10.2f %10.2f %-3s" $group $kind [$inst getName] [$master getName] \
                          [um $x] [um $y] [$inst getOrient]]
        dict incr kind_count $kind
        if {[dict exists $leakage_pw [$master getName]]} {
            set total_leakage [expr {$total_leakage + [dict get $leakage_pw [$master getName]]}]
        }
        set total_area [expr {$total_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts $report ""
puts $report [format "%-8s %6s" kind cells]
foreach kind [lsort [dict keys $kind_count]] {
    puts $report [format "%-8s %6d" $kind [dict get $kind_count $kind]]
}
puts $report ""
puts $report [format "groups                  %10d" $groups]
puts $report [format "cells                   %10d" [llength $spares]]
puts $report [format "area (um2)              %10.2f" $total_area]
puts $report [format "share of cell area (%%)  %10.2f" [expr {100.0 * $total_area / $cell_area}]]
puts $report [format "leakage, typical (nW)   %10.2f" [expr {$total_leakage / 1000.0}]]
puts $report [format "largest distance (um)   %10.1f" [um $worst]]
close $report
puts "spare cells listed in $report_path"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
