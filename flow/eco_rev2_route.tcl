# ============================================================================
# eco_rev2_route.tcl  Revision 2: route of the changed and freed nets
# ============================================================================

# A scratch session on the patched DEF of the ECO (flow/eco_rev2.tcl, then
# flow/eco_rev2_def.py cut). Every net that the plan does not route is held
# as special wires of its own routed shapes, so that the router can neither
# move nor rip it; the plan's nets are routed on Metal2 to Metal4, with
# their pins reached on Metal1. Only their wiring is taken from this
# session's DEF (flow/eco_rev2_def.py splice).
#
# With ECO_ANTENNA_NETS set, the session is the antenna pass instead: it
# reads the first pass's DEF, holds every net but those named in that file,
# and routes them on Metal2 and Metal3 only. A routed net whose driver the
# router reached through Metal4 can leave a long Metal3 run on gates alone
# while Metal3 is etched (eco_rev2_irq_d read 225 and net3490 249 of 200 in
# the first routes; the global router's jumper repair saw neither). On
# Metal2 and Metal3 the run joins the driver's diffusion before it is
# etched. No cell is added.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] macro_blockages.tcl]

foreach lef $::env(STREAM_LEFS) {
    read_lef $lef
}
set pass route
set route_top Metal4
if {[info exists ::env(ECO_ANTENNA_NETS)]} {
    set pass antenna
    set route_top Metal3
    read_def $results_dir/eco_rev2_route.def
} else {
    read_def $results_dir/eco_rev2_patched.def
}
set block [ord::get_db_block]

set routes [dict create]
if {$pass eq "route"} {
    set plan [open $results_dir/eco_rev2_plan.txt]
    foreach line [split [read $plan] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq "route"} {
            dict set routes [lindex $fields 1] 1
        }
    }
    close $plan
} else {
    set names [open $::env(ECO_ANTENNA_NETS)]
    foreach name [split [read $names] "\n"] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            error "ECO antenna pass: $name is not a routed net of the first pass"
        }
        odb::dbWire_destroy [$net getWire]
        dict set routes $name 1
    }
    close $names
}
# Held nets that an earlier route of the plan left in violation with a
# routed net (flow/eco_rev2.sh) are routed again too
set freed {}
if {$pass eq "route" && [info exists ::env(ECO_FREE)] && [file exists $::env(ECO_FREE)]} {
    set free_file [open $::env(ECO_FREE)]
    foreach name [split [read $free_file] "\n"] {
        if {$name eq "" || [dict exists $routes $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO route: no net $name to free"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set routes $name 1
        lappend freed $name
    }
    close $free_file
}
puts "ECO route: freed after earlier routes: [llength $freed] $freed"
set routes_file [open $results_dir/eco_rev2_${pass}_nets.txt w]
foreach name [dict keys $routes] {
    puts $routes_file $name
}
close $routes_file

# A held net's wire becomes special wires of the same shapes: segments and
# patches as boxes, vias as the boxes of their layers
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {![$shape isVia]} {
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set x_low {}
            set y_low {}
            foreach via_box [$via getBoxes] {
                lappend x_low [$via_box xMin]
                lappend y_low [$via_box yMin]
            }
            set x [expr {[$box xMin] - [tcl::mathfunc::min {*}$x_low]}]
            set y [expr {[$box yMin] - [tcl::mathfunc::min {*}$y_low]}]
            foreach via_box [$via getBoxes] {
                odb::dbSBox_create $swire [$via_box getTechLayer] \
                    [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                    [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] NONE
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set ::held_swires [$net getName] $swire
}

# The wire path iterator leaves out the wires' RECT patches (the pads that
# meet the minimum area at a via), so they come from the DEF that this
# session read (flow/eco_rev2_def.py patches) and join the held net's
# special wires. A patch of a net that is routed here is dropped with its
# wire.
proc eco_patch {name layer x0 y0 x1 y1} {
    if {![dict exists $::held_swires $name]} {
        return
    }
    odb::dbSBox_create [dict get $::held_swires $name] [$::tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    incr ::patched
}

set held 0
set routed 0
set patched 0
set held_swires [dict create]
set tech [$block getTech]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $routes [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "ECO route: [$net getName] is to be routed but has wiring in the patched DEF"
        }
        incr routed
        continue
    }
    if {[$net getWire] eq "NULL"} continue
    hold_net $net
    incr held
}
if {$routed != [dict size $routes]} {
    error "ECO route: the plan names [dict size $routes] nets, the DEF holds $routed of them"
}
source $results_dir/eco_rev2_${pass}_patches.tcl
puts "ECO route: $routed nets to route, $held nets held as special wires with $patched patches"

set route_bottom Metal2
set_routing_layers -signal $route_bottom-$route_top -clock $route_bottom-$route_top
global_route -verbose
set macro_blockages [block_macro_metal4]
set iterations 30
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set iterations $::env(ECO_ROUTE_ITERATIONS)
}
detailed_route -output_drc $reports_dir/eco_rev2_${pass}_drc.rpt -verbose 1 -droute_end_iter $iterations

remove_blockages $macro_blockages
check_antennas -report_file $reports_dir/eco_rev2_${pass}_antennas.txt
set antenna_nets {}
set handle [open $reports_dir/eco_rev2_${pass}_antennas.txt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
        lappend antenna_nets $name
    }
}
close $handle
set antenna_nets [lsort -unique $antenna_nets]
set handle [open $results_dir/eco_rev2_${pass}_antenna_nets.txt w]
foreach name $antenna_nets {
    puts $handle $name
}
close $handle
puts "ECO route: nets over the antenna ratio: [llength $antenna_nets] $antenna_nets"
write_def $results_dir/eco_rev2_${pass}.def
