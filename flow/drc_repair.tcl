# ============================================================================
# drc_repair.tcl  Reroute or patch the nets under the deck's markers
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] macro_blockages.tcl]
set drc_input  $::env(DRC_INPUT)
set drc_output $::env(DRC_OUTPUT)
open_stage $drc_input.odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Markers and their nets
# ----------------------------------------------------------------------------

set patches {}
set reroute {}
if {[info exists ::env(DRC_NETS)]} {
    set file [open $::env(DRC_NETS)]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} continue
        set fields [split $line]
        switch [lindex $fields 0] {
            patch   { lappend patches [lrange $fields 1 end] }
            reroute { lappend reroute [lindex $fields 1] }
            marker  {}
            default { error "DRC repair: unparsed line: $line" }
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Notch patches
# ----------------------------------------------------------------------------

# A gap between two shapes of one net is a notch to the deck but not to the
# router, which checks no notch rule of the technology LEF. The gap is filled
# with the net's own metal, as a patch on its wire.
foreach patch $patches {
    lassign $patch net_name layer_name x0 y0 x1 y1
    set net [$block findNet $net_name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} {
        error "DRC repair: net $net_name or layer $layer_name not found"
    }
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
    $encoder end
    puts "DRC repair: $layer_name patch on $net_name at ($x0 $y0) ($x1 $y1)"
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

if {[llength $reroute]} {
    remove_fillers
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                       -clock  $signal_bottom_layer-$signal_top_layer
    global_route -start_incremental
    foreach net_name $reroute {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "DRC repair: net $net_name not found"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "DRC repair: [llength $reroute] nets to route"
    global_route -end_incremental

    set macro_blockages [block_macro_metal4]
    set route_arguments [list -output_drc $reports_dir/${drc_output}_route_drc.rpt -verbose 1]
    detailed_route {*}$route_arguments
    set antenna_round 0
    while {[check_antennas] && $antenna_round < 3} {
        incr antenna_round
        repair_antennas sg13g2_antennanp -iterations 1
        detailed_route {*}$route_arguments
    }
    remove_blockages $macro_blockages

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

# ----------------------------------------------------------------------------
# Antenna pins that repair_antennas left
# ----------------------------------------------------------------------------

# repair_antennas puts its diode where the router's tree allows, which can be
# far from the gate: in run S a diode 375 um from its inverter left the
# inverter at 314 of 200 on Metal4 after three rounds. A pin still over the
# ratio gets a diode beside its own cell, and its net is routed again.
proc antenna_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/$x/$y/[$inst getOrient]"
    }
    return [lsort $pins]
}

set antenna_report $reports_dir/${drc_output}_antennas.txt
set antenna_pass 0
while {[check_antennas -report_file $antenna_report] && $antenna_pass < 2} {
    incr antenna_pass
    set handle [open $antenna_report]
    set net_name ""
    set pin_name ""
    set over [dict create]
    while {[gets $handle line] >= 0} {
        regexp {^Net: (\S+)} $line -> net_name
        regexp {^\s+Pin:\s+(\S+)} $line -> pin_name
        if {[string match "*(VIOLATED)*" $line]} {
            if {$pin_name eq ""} {
                error "DRC repair: a violation without its pin in $antenna_report"
            }
            dict set over $pin_name $net_name
        }
    }
    close $handle
    if {![dict size $over]} {
        error "DRC repair: check_antennas found violations that $antenna_report does not name"
    }
    remove_fillers
    set_routing_layers -signal $signal_bottom_layer-$signal_top_layer \
                       -clock  $signal_bottom_layer-$signal_top_layer
    set signature [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set signature [$net getName] [antenna_signature $net]
        }
    }
    global_route -start_incremental
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    dict for {pin_name net_name} $over {
        set slash [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "DRC repair: pin $pin_name or net $net_name not found"
        }
        set diode [odb::dbInst_create $block $diode_master antenna_pin_${antenna_pass}_$count]
        [$diode findITerm A] connect $net
        set box [$inst getBBox]
        $diode setLocation [$box xMax] [$box yMin]
        $diode setPlacementStatus PLACED
        puts "DRC repair: antenna_pin_${antenna_pass}_$count beside $pin_name (net $net_name)"
        incr count
    }
    global_connect
    detailed_placement
    check_placement -verbose
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $signature $name] && [dict get $signature $name] eq [antenna_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "DRC repair: antenna pass $antenna_pass: $count diodes, $touched nets to route"
    global_route -end_incremental
    set macro_blockages [block_macro_metal4]
    detailed_route -output_drc $reports_dir/${drc_output}_antenna_drc_$antenna_pass.rpt -verbose 1
    remove_blockages $macro_blockages
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
}

if {![design_is_routed]} {
    error "design has unrouted nets"
}
save_stage $drc_output.odb
write_def $results_dir/$drc_output.def
