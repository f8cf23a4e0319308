# ============================================================================
# clock_tree.tcl  Clock trees, post-tree constraints and repair
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
open_stage 3_4_place.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced only coarsely
# against the registers. Their clock pins are taken off the clock here and
# hung on leaves of the register tree once it is built.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set memory_clocks {}
foreach pin [get_pins -of_objects $memories -filter "is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend memory_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}
puts "[llength $memory_clocks] memory clock pins taken off the clock"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

repair_clock_inverters

# Liberty's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# at most 8 sinks. Trunk buffers every 200 um gave 0.2 ns less insertion
# delay than every 100 um, and met the crossing bounds that 100 missed.
set cts_cluster_size     8
set cts_buffer_distance  200
clock_tree_synthesis \
    -sink_clustering_enable \
    -sink_clustering_size      $cts_cluster_size \
    -distance_between_buffers  $cts_buffer_distance \
    -repair_clock_nets

# Each memory clock pin joins the nearest register leaf of its own clock's
# tree that still has room under the fanout limit. Leaves that feed only
# clock gates belong to the gates' own branch and are passed over.
proc tree_of {net root} {
    while {$net ne $root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set cell [get_lib_cells -quiet */[[$driver getMaster] getName]]
        if {![llength $cell] || ![get_property [lindex $cell 0] is_buffer]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 1
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set report [open $reports_dir/memory_clock_pins.txt w]
foreach entry $memory_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set best ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [load_count $net] >= $cts_cluster_size} continue
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
                && [[$load getInst] findITerm Q] ne "NULL"} {
                set leaf 1
            }
        }
        if {!$leaf || ![tree_of $net $root]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] -> driver_x driver_y
            set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no leaf of [$root getName] has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts $report [format "%-52s %-28s %3d %8.1f" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                      [$best getName] [load_count $best] [expr {$best_distance / 1000.0}]]
}
close $report

detailed_placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists, so
# the SDC is read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

report_stage_timing 4_cts_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placement leaves slew misses on the BIST and mask nets that fan out to the
# delay buffer rows along both die edges, against the macros' 0.595 ns pin
# limit. A second repair_design pass clears them.
repair_design

# Setup binds at the slow corner and hold at the fast one. The hold margin
# leaves room for the change from placement to routed parasitics.
set cts_hold_margin 0.05
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_stage_timing 4_cts_timing

report_cts -out_file $reports_dir/4_cts_tree.txt
foreach corner {slow fast} {
    report_clock_skew -setup -scenes $corner -digits 3 > $reports_dir/4_cts_skew_$corner.txt
    report_clock_skew -hold -scenes $corner -digits 3 >> $reports_dir/4_cts_skew_$corner.txt
    report_clock_latency -scenes $corner -digits 3 > $reports_dir/4_cts_latency_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
    > $reports_dir/4_cts_electrical.txt

# Setup at the fast corner and hold at the slow one
report_checks -path_delay max -scenes fast -format slack_only -digits 3 > $reports_dir/4_cts_other_corners.txt
report_checks -path_delay min -scenes slow -format slack_only -digits 3 >> $reports_dir/4_cts_other_corners.txt

save_stage 4_1_cts.odb
