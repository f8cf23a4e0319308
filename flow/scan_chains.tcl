# ============================================================================
# scan_chains.tcl  Scan chains stitched by location within each clock
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
open_stage 3_1_global_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of every scan flop
# ----------------------------------------------------------------------------

# Follows a clock pin back through inverters, buffers and clock gates to its
# port, and counts the inversions on the way.
proc clock_source {iterm} {
    set inversions 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" 0]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inversions % 2}]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list "" 0]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(inv|buf|clkinv|clkbuf)_} $master -> kind]} {
            if {[string match *inv $kind]} {
                incr inversions
            }
            set iterm [$inst findITerm A]
        } else {
            return [list "" 0]
        }
    }
}

# A chain must not end on a synchronizer's first stage, so such a flop never
# goes last: one that captures a port, a constant or another clock's register.
proc captures_across {inst clock} {
    global flop_clock
    if {[string match *stage1* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
        set name [$driver getName]
        if {[info exists flop_clock($name)] && $flop_clock($name) ne $clock} {
            return 1
        }
    }
    return 0
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
        lassign [clock_source [$inst findITerm CLK]] clock inverted
        if {![dict exists $scan_chains $clock]} {
            error "scan flop [$inst getName] has clock '$clock', which has no chain"
        }
        set flop_clock([$inst getName]) $clock
        set flop_inverted([$inst getName]) $inverted
        lappend flops $inst
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Nearest neighbour from a start point, over {name x y} entries
proc nearest_order {entries x y} {
    set order {}
    while {[llength $entries]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $entries $best]
        lappend order [lindex $entry 0]
        lassign $entry -> x y
        set entries [lreplace $entries $best $best]
    }
    return $order
}

set chains {}
set port_index 0
dict for {clock count} $scan_chains {
    set members {}
    foreach inst $flops {
        set name [$inst getName]
        if {$flop_clock($name) eq $clock} {
            set box [$inst getBBox]
            lappend members [list $name [expr {([$box xMin] + [$box xMax]) / 2}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2}] $flop_inverted($name)]
        }
    }

    # Strips of equal count from west to east, one a chain
    set members [lsort -integer -index 1 $members]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set scan_in [lindex $scan_in_ports $port_index]
        set pin_box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]

        # Falling-edge flops shift first, so that no rising-edge flop feeds
        # one half a cycle later.
        set falling {}
        set rising {}
        foreach entry $strip {
            if {[lindex $entry 3]} {
                lappend falling [lrange $entry 0 2]
            } else {
                lappend rising [lrange $entry 0 2]
            }
        }
        set order [nearest_order $falling [$pin_box xMin] [$pin_box yMin]]
        if {[llength $order]} {
            set last [$block findInst [lindex $order end]]
            set box [$last getBBox]
            set order [concat $order [nearest_order $rising [$box xMin] [$box yMin]]]
        } else {
            set order [nearest_order $rising [$pin_box xMin] [$pin_box yMin]]
        }

        # Move a first stage off the end
        set position [expr {[llength $order] - 1}]
        while {$position > 0 && [captures_across [$block findInst [lindex $order $position]] $clock]} {
            incr position -1
        }
        if {$position < [llength $order] - 1} {
            set safe [lindex $order $position]
            set order [concat [lreplace $order $position $position] [list $safe]]
        }

        lappend chains [list $clock $scan_in [lindex $scan_out_ports $port_index] $order]
        incr port_index
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set report [open $reports_dir/scan_chains.txt w]

foreach chain $chains {
    lassign $chain clock scan_in scan_out order
    set previous [[$block findBTerm $scan_in] getNet]
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low. The chain reaches the port through an AND
    # with scan_en, so the port stays low in functional mode.
    set last [$block findInst [lindex $order end]]
    set gate_name scan_out_gate_[string map {[ "" ] ""} [string range $scan_out [string first {[} $scan_out] end]]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $gate_name]
    lassign [$last getLocation] last_x last_y
    $gate setLocation $last_x $last_y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set gated_net [odb::dbNet_create $block ${gate_name}_out]
    [$gate findITerm X] connect $gated_net

    set bterm [$block findBTerm $scan_out]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $gated_net
    if {[llength [$old_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }

    puts $report [format "%-12s %-12s %-11s %6d  %s .. %s" $scan_in $scan_out $clock [llength $order] \
                      [lindex $order 0] [lindex $order end]]
}
close $report

set listing [open $results_dir/scan_chains.txt w]
foreach chain $chains {
    lassign $chain clock scan_in scan_out order
    puts $listing "$scan_in $scan_out $clock $order"
}
close $listing

save_stage 3_2_scan_chains.odb
