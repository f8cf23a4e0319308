# ============================================================================
# settings.tcl  Implementation settings of trk by stage
# ============================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set buffer_sram   RM_IHPSG13_1P_512x16_c2_bm_bist
set store_sram    RM_IHPSG13_1P_256x64_c2_bm_bist
set flow_threads  8

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set corner_libs(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${buffer_sram}_slow_1p08V_125C.lib \
    $sram_dir/lib/${store_sram}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${buffer_sram}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${store_sram}_fast_1p32V_m55C.lib]

set flow_sdc constraints/trk_flow.sdc

# Platform cells kept out of mapping and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 52% utilization for the 825,815 um2 of macros and the 665,634 um2
# of cells from the first synthesis at NTAPS 3, near 2:1 on the site grid.
# The margin is a whole number of sites and rows.
set core_width          2393.76
set core_height         1198.26
set core_margin           30.24
set site                CoreSite

# Macro places, against the core edges
set macro_gap              4.8
set macro_halo            12.0
# Store: taps 0 and 1 in a row at mid-height that faces south, split by a
# channel kept free of cells; tap 2 on the south edge and the spare macro 3
# on the north edge, both flush with the east edge. Every tap's macro then
# faces the south band, and no macro pins face each other across a row.
set store_row_fraction     0.50
set store_east_clearance 145.0
set store_channel        100.0

# Pin edges by interface (die edges: left, right, top)
set pin_layer_horizontal  Metal3
set pin_layer_vertical    Metal4
set west_ports  {mode_valid mode_data[*] bus_in[*]}
set east_ports  {sum_valid sum_data[*] sum_tag[*] bus_out[*]}
set north_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp
                 irq tms tdi tdo trst_n test_mode scan_en scan_in[*] scan_out[*]
                 sample_clk sample_rst_n hclk hresetn tck}

# Metal1 carries the rails and the cells' own pins, so signal routing starts
# at Metal2. TopMetal2 is kept for power.
set signal_bottom_layer   Metal2
set signal_top_layer      TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains        {sample_clk 6 hclk 1 tck 1}
set scan_in_ports      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set scan_out_ports     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
set scan_enable_port   scan_en

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width             0.44
set strap_pitch           75.6
set vertical_strap_width   4.0
set horizontal_strap_width 8.0
set macro_stripe_width     4.0
set macro_stripe_pitch    24.0

# Feed points as fractions of the core, one near each corner and the centre
set tap_points {{0.04 0.06} {0.96 0.06} {0.04 0.94} {0.96 0.94} {0.50 0.50}}
set tap_length 10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.62

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A logic group is two rows of cells and a delay group one. Each tie cell
# feeds the cells after it in its row, up to Liberty's fanout limit of 8.
set spare_logic_rows {
    {tielo sdfrbpq_1 mux2_1 tielo xor2_1 dlygate4sd3_1}
    {tielo buf_4 buf_4 inv_1 inv_1 nand2_1 nand2_1 tielo nor2_1 nor2_1 a21oi_1 tielo o21ai_1}
}
set spare_delay_rows {
    {tielo dlygate4sd3_1 dlygate4sd3_1 dlygate4sd3_1 dlygate4sd3_1
     tielo dlygate4sd3_1 dlygate4sd3_1 dlygate4sd3_1 dlygate4sd3_1}
}
set spare_grid_columns 8
set spare_grid_rows    4
set spare_focus        {u_ahb_regs u_sample_regs u_mbist u_tap}
set spare_focus_offset 60.0
set spare_clearance    4.8
# Middle of the address and control pins of the store macro, from its origin
set spare_store_pins_x 392.0
