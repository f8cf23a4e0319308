# ============================================================================
# macro_diodes.tcl  Antenna diodes at the memories' inputs and at the gates
#                   that the memories drive
# ============================================================================

# check_antennas and repair_antennas see neither the metal nor the gates
# inside a macro, and a memory's own wire takes up to 41% of the technology
# LEF's ratio limit on an input. The routes are measured on the GDS, with
# the macros' metal and gates, by scripts/antenna_gds.py.
#
# Every signal input of a macro therefore has a diode of its own, placed in
# the first row outside the macro's halo in front of the pin, and every
# standard-cell input on a net that a macro output drives has one beside its
# cell. A diode joined to the net near the pin protects the gate from the
# first metal that reaches it, wherever the rest of the route goes.
#
# Each diode holds the pin it protects in its property macro_diode_pin, as
# "instance/pin". A later stage whose repair splits a net calls
# macro_diodes again: each diode is joined again to the net of its pin, and
# a pin that became a target (a new buffer driven by a macro, say) gets a
# new diode. Diodes are named macro_diode_<n>.

set macro_diode_cell   sg13g2_antennanp
set macro_diode_prefix macro_diode_
set macro_diode_property macro_diode_pin

proc macro_diode_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins that need a diode, as a dict of key -> {kind iterm}
proc macro_diode_targets {} {
    global macro_diode_cell
    set block [ord::get_db_block]
    set targets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$mterm getIoType] eq "INPUT"} {
                dict set targets [macro_diode_key $iterm] [list pin $iterm]
            } elseif {[$mterm getIoType] eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {[$load_master isBlock]} continue
                    if {[$load_master getName] eq $macro_diode_cell} continue
                    if {![$load isInputSignal]} continue
                    dict set targets [macro_diode_key $load] [list load $load]
                }
            }
        }
    }
    return $targets
}

# Location of a new diode in database units: in front of a macro pin, just
# outside the halo, or beside a load cell. Detailed placement makes it legal.
proc macro_diode_location {kind iterm} {
    global macro_halo
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set diode_width  1440
    set diode_height 3780
    if {$kind eq "load"} {
        return [list [$box xMax] [$box yMin]]
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $diode_width / 2}]
    set halo [expr {round($macro_halo * 1000)}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
        set y [expr {[$box yMax] + $halo + 500}]
    } else {
        set y [expr {[$box yMin] - $halo - $diode_height - 500}]
    }
    return [list $x $y]
}

# Adds the missing diodes and joins every diode to the net of its pin.
# Returns {added joined total}.
proc macro_diodes {} {
    global macro_diode_cell macro_diode_prefix macro_diode_property
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_diode_cell]
    if {$master eq "NULL"} {
        error "macro_diodes: no master $macro_diode_cell"
    }
    set targets [macro_diode_targets]

    # Diodes of earlier calls, by the pin they protect
    set existing [dict create]
    set next 0
    set prefix_length [string length $macro_diode_prefix]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $macro_diode_prefix $name] != 0} continue
        set property [odb::dbStringProperty_find $inst $macro_diode_property]
        if {$property eq "NULL"} {
            error "macro_diodes: $name has no property $macro_diode_property"
        }
        dict lappend existing [$property getValue] $inst
        set index [string range $name $prefix_length end]
        if {[string is integer -strict $index] && $index >= $next} {
            set next [expr {$index + 1}]
        }
    }

    set added 0
    set joined 0
    dict for {key target} $targets {
        lassign $target kind iterm
        set net [$iterm getNet]
        if {[dict exists $existing $key]} {
            foreach diode [dict get $existing $key] {
                set pin [$diode findITerm A]
                set diode_net [$pin getNet]
                if {$diode_net eq "NULL" || [$diode_net getId] != [$net getId]} {
                    if {$diode_net ne "NULL"} {
                        $pin disconnect
                    }
                    $pin connect $net
                    incr joined
                }
            }
            continue
        }
        set diode [odb::dbInst_create $block $master $macro_diode_prefix$next]
        incr next
        odb::dbStringProperty_create $diode $macro_diode_property $key
        [$diode findITerm A] connect $net
        $diode setLocation {*}[macro_diode_location $kind $iterm]
        $diode setPlacementStatus PLACED
        incr added
    }

    # A diode whose pin is no longer a target stays on the net of that pin
    dict for {key diodes} $existing {
        if {[dict exists $targets $key]} continue
        set slash [string last / $key]
        set inst [$block findInst [string range $key 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $key [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach diode $diodes {
            set pin [$diode findITerm A]
            set diode_net [$pin getNet]
            if {$diode_net eq "NULL" || [$diode_net getId] != [$net getId]} {
                if {$diode_net ne "NULL"} {
                    $pin disconnect
                }
                $pin connect $net
                incr joined
            }
        }
    }
    if {$added} {
        global_connect
    }
    puts "macro diodes: [dict size $targets] pins, $added added, $joined joined again"
    return [list $added $joined [dict size $targets]]
}
