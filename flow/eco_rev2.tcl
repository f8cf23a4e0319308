# ============================================================================
# eco_rev2.tcl  Revision 2 metal-only ECO on the release 1.1 database
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

# The base is release 1.1's final database, and the chain listing that its
# scan stage wrote. Both stay where release 1.1 built them.
set base_database $::env(ECO_BASE)
set base_chains   $::env(ECO_BASE_CHAINS)

define_corners slow fast
foreach corner {slow fast} {
    foreach library $corner_libs($corner) {
        read_liberty -corner $corner $library
    }
}
read_db $base_database
set_dont_use $dont_use_cells
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
source [file join $flow_script_dir layer_rc.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout_limit 8
file mkdir $results_dir
set eco_log [open $reports_dir/eco_rev2.txt w]

proc note {text} {
    puts $text
    puts $::eco_log $text
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc only {what matches} {
    if {[llength $matches] != 1} {
        error "ECO: $what matches [llength $matches] objects, not one: [lrange $matches 0 3]"
    }
    return [lindex $matches 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fanout {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A register by its RTL name; synthesis appends the flop type after a $
proc register {name} {
    set matches {}
    foreach inst [$::block getInsts] {
        if {[string first "${name}\$_" [string map {\\ ""} [$inst getName]]] == 0} {
            lappend matches $inst
        }
    }
    return [only "register $name" $matches]
}

# The net behind an input port's buffer, and the net in front of an output
# port's buffer
proc input_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "ECO: no port $port"
    }
    set buffer [[only "buffer of input $port" [[$bterm getNet] getITerms]] getInst]
    return [[$buffer findITerm X] getNet]
}

proc output_net {port} {
    set bterm [$::block findBTerm $port]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq ""} {
        error "ECO: output $port has no buffer"
    }
    return [[[$driver getInst] findITerm A] getNet]
}

# The port that a net reaches through buffers alone, or nothing
proc source_port {net} {
    for {set step 0} {$step < 20} {incr step} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Layers above Metal4 that a net's wire uses. Their masks are reused, so a
# net with shapes there is not taken where another serves.
set held_layers {Metal5 TopMetal1 TopMetal2}
proc upper_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in $::held_layers} {
            lappend layers [$layer getName]
        }
    }
    return [lsort -unique $layers]
}

# Wires of other nets over the spares' pins. A new net lands a Via1 and a
# Metal2 pad on the pin of a spare that it joins, so a held wire of another
# net on Metal1, Via1 or Metal2 within a Metal2 spacing of the pin blocks
# it. Metal3 and above cross nearly every spare and leave the pad free, so
# they are not counted. Release 1.1's wires are indexed once, in bins of
# 5 um, against every spare's signal pins.
set cover_layers {Metal1 Via1 Metal2}
set cover_margin 210
set upper_cuts {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
proc wire_boxes {net} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $boxes
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
                lappend boxes [list [[$via_box getTechLayer] getName] \
                                   [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                   [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
            }
        }
    }
    return $boxes
}
# The wire path iterator leaves out the RECT patches (the pads that meet the
# minimum area at a via); they come from release 1.1's DEF
# (flow/eco_rev2_def.py patches) and count like the other shapes.
set base_patches [dict create]
proc eco_patch {name layer x0 y0 x1 y1} {
    dict lappend ::base_patches $name [list $layer $x0 $y0 $x1 $y1]
}
source $::env(ECO_BASE_PATCHES)
set cover_bin 5000
set cover_targets [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set target [list "[$inst getName]/[[$iterm getMTerm] getName]" \
                        [expr {[$box xMin] - $cover_margin}] [expr {[$box yMin] - $cover_margin}] \
                        [expr {[$box xMax] + $cover_margin}] [expr {[$box yMax] + $cover_margin}]]
        for {set bx [expr {[lindex $target 1] / $cover_bin}]} {$bx <= [lindex $target 3] / $cover_bin} {incr bx} {
            for {set by [expr {[lindex $target 2] / $cover_bin}]} {$by <= [lindex $target 4] / $cover_bin} {incr by} {
                dict lappend cover_targets $bx,$by $target
            }
        }
    }
}
# covers: spare pin -> nets over it; upper_nets: nets with shapes on Via4
# and above in release 1.1
set covers [dict create]
set upper_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set boxes [wire_boxes $net]
    if {[dict exists $base_patches [$net getName]]} {
        lappend boxes {*}[dict get $base_patches [$net getName]]
    }
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer in $upper_cuts} {
            dict set upper_nets [$net getName] 1
        }
        if {$layer ni $cover_layers} continue
        for {set bx [expr {$x0 / $cover_bin}]} {$bx <= $x1 / $cover_bin} {incr bx} {
            for {set by [expr {$y0 / $cover_bin}]} {$by <= $y1 / $cover_bin} {incr by} {
                if {![dict exists $cover_targets $bx,$by]} continue
                foreach target [dict get $cover_targets $bx,$by] {
                    lassign $target pin tx0 ty0 tx1 ty1
                    if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0} {
                        dict set covers $pin [$net getName] 1
                    }
                }
            }
        }
    }
}

# The nets of other cells over a spare's signal pins
proc covering_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        # A taken spare is looked up by its name in release 1.1
        regexp {(spare_g[0-9]+_[a-z0-9_]+)$} [$inst getName] spare_name
        set pin "$spare_name/[[$iterm getMTerm] getName]"
        if {![dict exists $::covers $pin]} continue
        foreach name [dict keys [dict get $::covers $pin]] {
            set own 0
            foreach own_iterm [$inst getITerms] {
                if {[$own_iterm getNet] ne "NULL" && [[$own_iterm getNet] getName] eq $name} {
                    set own 1
                }
            }
            if {!$own} {
                lappend nets $name
            }
        }
    }
    return [lsort -unique $nets]
}

# A spare is taken only where no net over its pins has shapes on Via4 or
# above, since such a net cannot move without changing those masks.
proc spare_is_free {inst} {
    foreach name [covering_nets $inst] {
        if {[dict exists $::upper_nets $name]} {
            return 0
        }
    }
    return 1
}

# Registers in the fan-in of a net, up to the first flops
proc fanin_registers {net} {
    set registers {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend registers [$inst getName]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $registers
}

# ----------------------------------------------------------------------------
# Nets that the change joins
# ----------------------------------------------------------------------------

# The one-hot state machine of the bus slave: state[0] is OKAY (reset 1, so
# held inverted), state[2] ERROR_FIRST, state[3] WAIT. ERROR_SECOND
# (state[1]) always follows ERROR_FIRST, which identifies the two.
set state_okay        [register {u_ahb_regs/state[0]}]
set state_error_first [register {u_ahb_regs/state[2]}]
set state_error_next  [register {u_ahb_regs/state[1]}]
set state_wait        [register {u_ahb_regs/state[3]}]
if {[[$state_error_next findITerm D] getNet] ne [[$state_error_first findITerm Q] getNet]} {
    error "ECO: state\[1\] does not follow state\[2\]; the state coding is not the one planned"
}

# Each register that an IRQ_TEST access must leave as after an idle cycle,
# whatever the other state bits hold. The two that reset to 1 are held
# inverted, so every one of them is forced to a D of 0.
set held_registers [dict create \
    state_okay         [list $state_okay        PN1] \
    state_error_first  [list $state_error_first PN0] \
    state_error_second [list $state_error_next  PN0] \
    state_wait         [list $state_wait        PN0] \
    hresp             [list [register u_ahb_regs/hresp]     PN0] \
    hreadyout         [list [register u_ahb_regs/hreadyout] PN1]]
dict for {name entry} $held_registers {
    lassign $entry inst reset
    if {![string match "*_${reset}*" [$inst getName]]} {
        error "ECO: [$inst getName] is not a flop with reset type $reset"
    }
}

# The read select that ID uses: ID has bit 30 set and bit 31 clear, so its
# select bit reaches hrdata[30] and not hrdata[31].
set id_select {}
set upper [fanin_registers [output_net {hrdata[31]}]]
foreach name [fanin_registers [output_net {hrdata[30]}]] {
    if {[string match {u_ahb_regs/read_select*} $name] && $name ni $upper} {
        lappend id_select $name
    }
}
set id_select [$block findInst [only "read select of ID" $id_select]]
note "ID read select: [$id_select getName]"

# The input through which the ID select sets hrdata[0]: the one of its loads
# whose output reaches hrdata[0]
proc fanin_nets {net} {
    set nets [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getInst] findITerm CLK] ne "NULL"} continue
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $nets
}
set bit0_nets [fanin_nets [output_net {hrdata[0]}]]
set id_bit0_pins {}
foreach iterm [[[$id_select findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} continue
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $bit0_nets [[$output getNet] getName]]} {
            lappend id_bit0_pins $iterm
        }
    }
}
set id_bit0_pin [only "ID select input of hrdata\[0\]" $id_bit0_pins]
note "ID select enters hrdata\[0\] at [[$id_bit0_pin getInst] getName]/[[$id_bit0_pin getMTerm] getName]"

set irq_register [register u_ahb_regs/irq]

set signals [dict create]
foreach {signal port} {
    hsel    hsel        hready  hready      htrans1 htrans[1]   hwrite  hwrite
    hwdata0 hwdata[0]   hsize0  hsize[0]    hsize1  hsize[1]    hsize2  hsize[2]
    haddr0  haddr[0]    haddr1  haddr[1]    haddr2  haddr[2]    haddr3  haddr[3]
    haddr4  haddr[4]    haddr5  haddr[5]    haddr6  haddr[6]    haddr7  haddr[7]
    haddr8  haddr[8]    haddr9  haddr[9]    haddr10 haddr[10]   haddr11 haddr[11]
} {
    dict set signals $signal [input_net $port]
}
dict set signals okay_n       [[$state_okay findITerm Q] getNet]
dict set signals error_second [[$state_error_next findITerm Q] getNet]
dict set signals id_select   [[$id_select findITerm Q] getNet]
set id_select_inverters {}
foreach iterm [[dict get $signals id_select] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend id_select_inverters [$iterm getInst]
    }
}
set id_select_inverter [only "inverter of the ID select" $id_select_inverters]
dict set signals id_select_n [[$id_select_inverter findITerm Y] getNet]
note "ID select inverse: [[dict get $signals id_select_n] getName] from [$id_select_inverter getName]"
dict set signals hrdata0_old [output_net {hrdata[0]}]
dict set signals hrdata1_old [output_net {hrdata[1]}]
dict set signals irq_old     [[$irq_register findITerm D] getNet]
dict for {name entry} $held_registers {
    dict set signals ${name}_old [[[lindex $entry 0] findITerm D] getNet]
}

# ----------------------------------------------------------------------------
# Connections before the ECO
# ----------------------------------------------------------------------------

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
# Spare cells
# ----------------------------------------------------------------------------

# A gate of each kind is the free logic-group spare nearest to the cells that
# it joins. An aoi21 with both AND inputs joined serves as a nor2, an oai21
# with both OR inputs joined as a nand2.
set spare_kinds {
    nor  {sg13g2_nor2_1 sg13g2_a21oi_1}
    nand {sg13g2_nand2_1 sg13g2_o21ai_1}
    inv  {sg13g2_inv_1}
    mux2 {sg13g2_mux2_1}
    xor2 {sg13g2_xor2_1}
    flop {sg13g2_sdfrbpq_1}
}
set input_pins {
    sg13g2_nor2_1    {A B}
    sg13g2_a21oi_1   {{A1 A2} B1}
    sg13g2_nand2_1   {A B}
    sg13g2_o21ai_1   {{A1 A2} B1}
    sg13g2_inv_1     {A}
    sg13g2_mux2_1    {S A0 A1}
    sg13g2_xor2_1    {A B}
    sg13g2_sdfrbpq_1 {D}
}
set output_pins {sg13g2_nor2_1 Y sg13g2_a21oi_1 Y sg13g2_nand2_1 Y sg13g2_o21ai_1 Y
                 sg13g2_inv_1 Y sg13g2_mux2_1 X sg13g2_xor2_1 X sg13g2_sdfrbpq_1 Q}

set tie_nets [dict create]
set taken {}
set spares_passed_over [dict create]

proc take_spare {kind x y} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_g[0-9]+_} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ni [dict get $::spare_kinds $kind]} continue
        if {![spare_is_free $inst]} {
            dict set ::spares_passed_over [$inst getName] [covering_nets $inst]
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no free spare of kind $kind"
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $net setDoNotTouch 0
        dict set ::tie_nets [$net getName] $net
        $iterm disconnect
    }
    $best rename eco_[$best getName]
    lappend ::taken $best
    return $best
}

# A new signal's net is made when it is first named
proc signal_net {signal} {
    if {![dict exists $::signals $signal]} {
        dict set ::signals $signal [odb::dbNet_create $::block eco_rev2_$signal]
    }
    return [dict get $::signals $signal]
}

# Takes the spare of a gate: KIND, its output signal and its input signals
# in pin order. The spare is looked for nearest the cells already on its
# nets: the drivers of its inputs and the loads of its output, or ANCHOR.
proc gate {kind output inputs {anchor ""}} {
    set points {}
    if {$anchor ne ""} {
        lappend points $anchor
    }
    foreach signal $inputs {
        set driver [driver_of [signal_net $signal]]
        if {$driver ne ""} {
            lappend points [centre [$driver getInst]]
        }
    }
    foreach iterm [[signal_net $output] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [centre [$iterm getInst]]
        }
    }
    if {![llength $points]} {
        error "ECO: gate $output has no placed neighbour"
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set inst [take_spare $kind [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set master [[$inst getMaster] getName]
    foreach pins [dict get $::input_pins $master] signal $inputs {
        foreach pin $pins {
            [$inst findITerm $pin] connect [signal_net $signal]
        }
    }
    [$inst findITerm [dict get $::output_pins $master]] connect [signal_net $output]
    lassign [centre $inst] cx cy
    note [format "%-26s %-44s %-16s at %8.2f %8.2f  inputs %s" $output [$inst getName] $master \
              [expr {double($cx) / $::units}] [expr {double($cy) / $::units}] $inputs]
    return $inst
}

# The flops: each named like a synthesized register, by its RTL name, then
# $_ and its name as a taken spare, so that equivalence pairs it with the
# RTL's
proc flop {name anchor} {
    set inst [take_spare flop {*}$anchor]
    $inst rename "u_ahb_regs/$name\$_[$inst getName]"
    [$inst findITerm Q] connect [signal_net $name]
    [$inst findITerm D] connect [signal_net ${name}_d]
    dict set ::flops $name $inst
    lassign [centre $inst] cx cy
    note [format "%-26s %-44s %-16s at %8.2f %8.2f" $name [$inst getName] sg13g2_sdfrbpq_1 \
              [expr {double($cx) / $::units}] [expr {double($cy) / $::units}]]
    return $inst
}

proc mean_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        incr x [lindex [centre $inst] 0]
        incr y [lindex [centre $inst] 1]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

# The D pins that the change rewrites and the inputs of the two read data
# buffers move to new nets first, so that the gates are taken near them.
foreach name [dict keys $held_registers] {
    set d [[lindex [dict get $held_registers $name] 0] findITerm D]
    $d disconnect
    $d connect [signal_net ${name}_d]
}
set d [$irq_register findITerm D]
$d disconnect
$d connect [signal_net irq_d]
foreach bit {0 1} {
    set a [[[driver_of [[$block findBTerm "hrdata\[$bit\]"] getNet]] getInst] findITerm A]
    $a disconnect
    $a connect [signal_net hrdata$bit]
}

# ----------------------------------------------------------------------------
# Gates, longest path first
# ----------------------------------------------------------------------------

# hit = transfer to 0x014, word sized, in OKAY or ERROR_SECOND. Every gate
# from the bus inputs to the state flops is on the one long path, so each is
# taken nearest the point between the inputs' buffers and the state flops,
# in the order of the path from its end.
set path_cells [list $state_okay $state_error_first $state_error_next $state_wait]
foreach signal {hsel hready htrans1 hsize0 hsize1 hsize2 haddr0 haddr1 haddr2 haddr3 haddr4 haddr5} {
    lappend path_cells [[driver_of [signal_net $signal]] getInst]
}
set path_centre [mean_centre $path_cells]
gate nor  hit          {hit_a_n hit_b_n} $path_centre
gate inv  hit_n        {hit}             $path_centre
foreach name [dict keys $held_registers] {
    gate nand ${name}_keep_n [list ${name}_old hit_n] $path_centre
    gate inv  ${name}_d      [list ${name}_keep_n]
}
gate nand hit_a_n      {request word_size}         $path_centre
gate nand hit_b_n      {area idle}                 $path_centre
gate nor  request      {select_n transfer_n}       $path_centre
gate nor  word_size    {word_n size_n}             $path_centre
gate nor  area         {addr_low_n addr_high_n}    $path_centre
gate nand idle         {okay_n error_second_n}     $path_centre
gate nand select_n     {hsel hready}               $path_centre
gate nand transfer_n   {htrans1 hsize1}            $path_centre
gate nand word_n       {haddr2 haddr4}             $path_centre
gate nand size_n       {size_low align}            $path_centre
gate nand addr_low_n   {addr_3_5 addr_6_7}         $path_centre
gate nand addr_high_n  {addr_8_9 addr_10_11}       $path_centre
gate nor  size_low     {hsize2 hsize0}             $path_centre
gate nor  align        {haddr0 haddr1}             $path_centre
gate nor  addr_3_5     {haddr3 haddr5}             $path_centre
gate nor  addr_6_7     {haddr6 haddr7}             $path_centre
gate nor  addr_8_9     {haddr8 haddr9}             $path_centre
gate nor  addr_10_11   {haddr10 haddr11}           $path_centre
gate inv  error_second_n {error_second}

# ----------------------------------------------------------------------------
# IRQ_TEST registers, irq and read data
# ----------------------------------------------------------------------------

set flops [dict create]
flop test_write [centre [[driver_of [signal_net hit]] getInst]]
flop test_read  [centre [[driver_of [signal_net hit]] getInst]]
flop irq_force  [centre $irq_register]

gate inv  write_n      {hwrite}
gate nor  test_write_d {hit_n write_n}
gate mux2 test_read_d  {hit hit write_n}
gate mux2 irq_force_d  {test_write irq_force hwdata0}

# irq = old term or FORCE
gate inv irq_d {irq_n}
gate nor irq_n {irq_old irq_force}

# ID bits [1:0] go from 01 to 10. The ID select's input to hrdata[0] is
# tied low further down, and an IRQ_TEST read returns FORCE in bit 0. Bit 1
# is the old term or the ID select, made as a nand2 of both inverted. The
# ID select's net carries Metal5 in release 1.1 and gains no load: its
# inverse is taken from the inverter that it already drives.
gate mux2 hrdata0       {test_read hrdata0_old irq_force}
gate nand hrdata1       {hrdata1_old_n id_select_n}
gate inv  hrdata1_old_n {hrdata1_old}

# ----------------------------------------------------------------------------
# Clock, reset and scan of the new flops
# ----------------------------------------------------------------------------

# Each takes the net of its kind from the nearest hclk register that has
# room under the fanout limit: a clock leaf (register clocks only) that
# reaches hclk through buffers alone, the reset that reaches hresetn, the
# enable that reaches scan_en. A net without wires above Metal4 is taken
# where one has room.
set chain_file [open $base_chains]
set chains {}
foreach line [split [read $chain_file] "\n"] {
    if {$line ne ""} {
        lappend chains $line
    }
}
close $chain_file
set chain_index -1
for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex [lindex $chains $index] 2] eq "hclk"} {
        set chain_index $index
    }
}
if {$chain_index < 0} {
    error "ECO: no hclk chain in $base_chains"
}
set chain [lindex $chains $chain_index]
set order [lrange $chain 3 end]

proc clock_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}

# A net that carries shapes on Via4 or above in release 1.1 is never
# loaded, since its wiring would have to change. The clock and scan enable
# come from the hclk chain's members. The reset comes from any net of the
# buffer tree of hresetn, since every buffered copy is logically the same
# net: the nets from the port's buffer on that feed registers or buffers.
set reset_nets {}
set queue [list [[$block findBTerm hresetn] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $reset_nets} continue
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}
proc nearest_reset_net {inst} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach net $::reset_nets {
        if {[llength [$net getBTerms]] || [dict exists $::upper_nets [$net getName]]} continue
        if {[fanout $net] >= $::fanout_limit} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [centre [$iterm getInst]] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no net of the hresetn tree without shapes on Via4 or above has room for a load"
    }
    return $best
}

proc nearest_net {inst pin port} {
    lassign [centre $inst] x y
    if {$pin eq "RESET_B"} {
        return [nearest_reset_net $inst]
    }
    set candidates $::order
    set best ""
    set best_distance 0
    foreach name $candidates {
        set other [$::block findInst $name]
        if {$other eq $inst} continue
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $::upper_nets [$net getName]]} continue
        if {[fanout $net] >= $::fanout_limit || [source_port $net] ne $port} continue
        if {$pin eq "CLK" && ![clock_leaf $net]} continue
        lassign [centre $other] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no $pin net without shapes on Via4 or above reaches $port with room for a load"
    }
    return $best
}

# The chain opens after the nearest member, never after a synchronizer's
# first stage and never at its end, so the chain keeps its last flop. The
# member's output keeps its fanout, since the successor moves to the spare.
dict for {name inst} $flops {
    [$inst findITerm CLK]     connect [nearest_net $inst CLK hclk]
    [$inst findITerm RESET_B] connect [nearest_net $inst RESET_B hresetn]
    [$inst findITerm SCE]     connect [nearest_net $inst SCE scan_en]
    note "flop [$inst getName]: CLK on [[[$inst findITerm CLK] getNet] getName],\
          RESET_B on [[[$inst findITerm RESET_B] getNet] getName], SCE on [[[$inst findITerm SCE] getNet] getName]"

    lassign [centre $inst] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set member [$block findInst [lindex $order $index]]
        if {[string match *stage1* [$member getName]]} continue
        lassign [centre $member] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "ECO: no place in the hclk chain for $name"
    }
    set member [$block findInst [lindex $order $best]]
    set successor [$block findInst [lindex $order [expr {$best + 1}]]]
    [$inst findITerm SCD] connect [[$member findITerm Q] getNet]
    set scd [$successor findITerm SCD]
    if {[$scd getNet] ne [[$member findITerm Q] getNet]} {
        error "ECO: [$successor getName] does not follow [$member getName] in the netlist"
    }
    $scd disconnect
    $scd connect [dict get $signals $name]
    set order [linsert $order [expr {$best + 1}] [$inst getName]]
    note "scan: [$inst getName] between [$member getName] and [$successor getName]"
}

# Chain listing and report with the new lengths
set chains [lreplace $chains $chain_index $chain_index [concat [lrange $chain 0 2] $order]]
set listing [open $results_dir/scan_chains.txt w]
foreach line $chains {
    puts $listing $line
}
close $listing
set report [open $reports_dir/scan_chains.txt w]
foreach line $chains {
    set members [lrange $line 3 end]
    puts $report [format "%-12s %-12s %-11s %6d  %s .. %s" [lindex $line 0] [lindex $line 1] [lindex $line 2] \
                      [llength $members] [lindex $members 0] [lindex $members end]]
}
close $report

# ----------------------------------------------------------------------------
# Checks of the new connections
# ----------------------------------------------------------------------------

foreach inst $taken {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
    $inst setDoNotTouch 1
}
set over {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} continue
    if {[fanout $net] > $fanout_limit} {
        lappend over "$name ([fanout $net])"
    }
}
if {[llength $over]} {
    error "ECO: nets over the fanout limit: $over"
}

# Tie nets that still hold spare inputs stay dont_touch; a tie net left
# without loads is removed, so its tie cell has an open output like every
# other spare.
dict for {name net} $tie_nets {
    if {[fanout $net] > 0} {
        $net setDoNotTouch 1
        continue
    }
    set tie [[driver_of $net] getInst]
    $tie setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
    $tie setDoNotTouch 1
    note "tie net $name removed"
}

# ----------------------------------------------------------------------------
# Constant for the ID bit
# ----------------------------------------------------------------------------

# A tie cell that the ECO freed gives the 0. The nearest one to the pin is
# taken and renamed like the other cells the ECO takes.
lassign [centre [$id_bit0_pin getInst]] x y
set best ""
set best_distance 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_g[0-9]+_tie_} [$inst getName]]} continue
    if {[[$inst findITerm L_LO] getNet] ne "NULL" || ![spare_is_free $inst]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "ECO: no free tie cell"
}
$best setDoNotTouch 0
$best rename eco_[$best getName]
set zero [odb::dbNet_create $block eco_rev2_id_bit0_low]
[$best findITerm L_LO] connect $zero
$id_bit0_pin disconnect
$id_bit0_pin connect $zero
$best setDoNotTouch 1
$zero setDoNotTouch 1
lappend taken $best
lassign [centre $best] cx cy
note [format "%-20s %-28s %-16s at %8.2f %8.2f  drives %s" id_bit0_low [$best getName] sg13g2_tielo \
          [expr {double($cx) / $units}] [expr {double($cy) / $units}] \
          "[[$id_bit0_pin getInst] getName]/[[$id_bit0_pin getMTerm] getName]"]

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# A net whose pins changed is routed again, unless it has shapes on Via4 or
# above in release 1.1: such a net may only lose loads, and keeps its wiring
# less the branch to each pin that it lost (flow/eco_rev2_def.py cut).
set touched {}
set cuts {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $signature $name] && [dict get $signature $name] eq [net_signature $net]} continue
    if {[dict exists $upper_nets $name]} {
        set old [dict get $signature $name]
        set new [net_signature $net]
        set gained {}
        foreach pin $new {
            if {$pin ni $old} {
                lappend gained $pin
            }
        }
        if {[llength $gained]} {
            error "ECO: $name has shapes on Via4 or above and gains the loads $gained"
        }
        foreach pin $old {
            if {$pin in $new} continue
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            set box [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getBBox]
            lappend cuts [list $name $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            note "cut: $name keeps its wiring less the branch to $pin"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend touched $name
}

# Nets freed: every other net whose wires on Metal1, Via1 or Metal2 lie on a
# taken spare's signal pins or within a Metal2 spacing of them is routed
# again with the changed nets. None has shapes on Via4 or above, since such
# spares are passed over.
set freed {}
foreach inst $taken {
    foreach name [covering_nets $inst] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $name in $touched || $name in $freed} continue
        if {[lsearch -exact -index 0 $cuts $name] >= 0} continue
        if {[dict exists $upper_nets $name]} {
            error "ECO: $name lies on [$inst getName] and has shapes on Via4 or above"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend freed $name
        note "freed: $name (on the pins of [$inst getName])"
    }
}
dict for {name nets} $spares_passed_over {
    set upper {}
    foreach net $nets {
        if {[dict exists $upper_nets $net]} {
            lappend upper $net
        }
    }
    note "spare passed over: $name (nets with shapes on Via4 or above on its pins: $upper)"
}
note "spare cells taken: [llength $taken]"
note "nets to route: [llength $touched] changed, [llength $freed] freed"
note "nets that keep their wiring less a branch: [llength [lsort -unique [lmap cut $cuts {lindex $cut 0}]]]"
foreach name [lsort $touched] {
    puts $eco_log "  net $name"
}
foreach name [lsort $freed] {
    puts $eco_log "  freed $name"
}
close $eco_log

# ----------------------------------------------------------------------------
# Connected database and the route's plan
# ----------------------------------------------------------------------------

# The route runs in a separate session on this DEF (flow/eco_rev2_route.tcl)
# with every other net held as special wires; its wiring of the routed nets
# is spliced back into the DEF (flow/eco_rev2_def.py), and the final
# database is this connected one with the spliced wiring encoded into the
# routed nets (flow/eco_rev2_final.tcl).
write_db $results_dir/eco_rev2_connected.odb
write_def $results_dir/eco_rev2_connected.def
set plan [open $results_dir/eco_rev2_plan.txt w]
foreach name [lsort $touched] {
    puts $plan "route\t$name"
}
foreach name [lsort $freed] {
    puts $plan "route\t$name"
    puts $plan "freed\t$name"
}
foreach cut $cuts {
    puts $plan "cut\t[join $cut \t]"
}
close $plan
