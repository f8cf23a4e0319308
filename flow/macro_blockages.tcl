# ============================================================================
# macro_blockages.tcl  Metal4 blockages over the macros while routing
# ============================================================================

# The memories obstruct Metal4 only between their supply stripes, and the
# router ran wires into those gaps, where they shorted to the stripes and to
# the macros' own metal. Metal4 is blocked over every macro while the router
# runs, but for the pin edge, and the blockages are removed before the
# database is written.
proc block_macro_metal4 {} {
    set block [ord::get_db_block]
    set metal4 [[$block getTech] findLayer Metal4]
    set pin_edge_margin 1000
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {[$inst getOrient] eq "R0"} {
            incr y0 $pin_edge_margin
        } else {
            incr y1 -$pin_edge_margin
        }
        lappend blockages [odb::dbObstruction_create $block $metal4 [$box xMin] $y0 [$box xMax] $y1]
    }
    return $blockages
}

proc remove_blockages {blockages} {
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}
