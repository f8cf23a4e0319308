# ============================================================================
# eco_rev2_final.tcl  Revision 2: final database with the spliced wiring
# ============================================================================

# Reads the connected database of flow/eco_rev2.tcl, which is release 1.1's
# with the spares joined and the routed nets' wires removed, and gives each
# routed net and the cut ID select the wiring of the spliced DEF
# (eco_rev2_wires.tcl, from flow/eco_rev2_def.py wires), encoded as a DEF
# reader would. Every other net keeps release 1.1's wire object, and the
# database keeps its module hierarchy, which a database read from DEF loses
# (the flow's own parasitics then fail to annotate names under a module).
# Checks placement, routing and antennas, and writes the revision's final
# database, DEF and netlists.

source [file join [file dirname [info script]] stage.tcl]

read_db $results_dir/eco_rev2_connected.odb
set block [ord::get_db_block]
set tech [$block getTech]

proc eco_wire {name statements} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "ECO final: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach statement $statements {
        set layer [$::tech findLayer [lindex $statement 0]]
        if {$layer eq "NULL"} {
            error "ECO final: $name: no layer [lindex $statement 0]"
        }
        $encoder newPath $layer ROUTED
        foreach item [lrange $statement 1 end] {
            switch -- [lindex $item 0] {
                p {
                    $encoder addPoint [lindex $item 1] [lindex $item 2]
                }
                pe {
                    $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
                }
                v {
                    set via [$::tech findVia [lindex $item 1]]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$::block findVia [lindex $item 1]]
                        if {$via eq "NULL"} {
                            error "ECO final: $name: no via [lindex $item 1]"
                        }
                        $encoder addVia $via
                    }
                }
                r {
                    $encoder addRect {*}[lrange $item 1 4]
                }
                default {
                    error "ECO final: $name: unknown item $item"
                }
            }
        }
    }
    $encoder end
    incr ::wired
}

set wired 0
source $results_dir/eco_rev2_wires.tcl
puts "ECO final: wiring of $wired nets from the spliced DEF"

check_placement -verbose
if {![design_is_routed]} {
    error "design has unrouted nets"
}
check_antennas -report_file $reports_dir/eco_rev2_antennas.txt
set report [open $reports_dir/eco_rev2_antennas.txt]
set over [regexp -all -line {^Net: } [read $report]]
close $report
if {$over} {
    error "ECO final: $over nets over the antenna ratio ($reports_dir/eco_rev2_antennas.txt)"
}

save_stage 6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v
