# ============================================================================
# trk_mission.sdc  Functional clocks, crossings and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name sample_clk -period  8.0 [get_ports sample_clk]
create_clock -name hclk       -period 10.0 [get_ports hclk]
create_clock -name tck        -period 50.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [get_clocks sample_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {hclk tck}]
set_clock_uncertainty -hold  0.05 [get_clocks {sample_clk hclk tck}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The three clocks are asynchronous. Every crossing ends in a synchronizer or
# in a register qualified by a synchronized handshake, so each direction is
# bounded to one sample period instead of being cut, and hold is not checked.
# hclk and tck meet only through the sample_clk domain.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks tck]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk]       -to [get_clocks sample_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck]        -to [get_clocks sample_clk]

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks sample_clk]  -to [get_clocks {hclk tck}]
set_false_path -hold -from [get_clocks {hclk tck}]  -to [get_clocks sample_clk]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal edge before.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival sample_clk]
set bus_clock    [at_mean_arrival hclk]
set tap_clock    [at_mean_arrival tck]

# Mode input, west
set mode_inputs [get_ports {mode_valid mode_data[*]}]
set_input_delay  {*}$sample_clock -max 3.2 $mode_inputs
set_input_delay  {*}$sample_clock -min 0.0 $mode_inputs

# Sum input, east
set sum_inputs [get_ports {sum_valid sum_data[*] sum_tag[*]}]
set_input_delay  {*}$sample_clock -max 4.0 $sum_inputs
set_input_delay  {*}$sample_clock -min 0.0 $sum_inputs

# Pass-through bus, west to east
set_input_delay  {*}$sample_clock -max 3.6 [get_ports {bus_in[*]}]
set_input_delay  {*}$sample_clock -min 0.0 [get_ports {bus_in[*]}]
set_output_delay {*}$sample_clock -max 3.6 [get_ports {bus_out[*]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {bus_out[*]}]

# AHB-Lite slave
# hresetn is the hclk domain's own asynchronous reset without a synchronizer,
# so it carries the bus budget and its recovery and removal are timed.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay  {*}$bus_clock -max 4.5 $ahb_inputs
set_input_delay  {*}$bus_clock -min 0.0 $ahb_inputs
set_output_delay {*}$bus_clock -max 4.5 $ahb_outputs
set_output_delay {*}$bus_clock -min 0.0 $ahb_outputs

# Interrupt
set_output_delay {*}$bus_clock -max 5.0 [get_ports irq]
set_output_delay {*}$bus_clock -min 0.0 [get_ports irq]

# TAP
# tdo is launched on the falling edge, which leaves 5 ns of the 20 MHz period
# inside the block.
set tap_inputs [get_ports {tms tdi}]
set_input_delay  {*}$tap_clock -max 20.0 $tap_inputs
set_input_delay  {*}$tap_clock -min  0.0 $tap_inputs
set_output_delay {*}$tap_clock -max 20.0 [get_ports tdo]
set_output_delay {*}$tap_clock -min  0.0 [get_ports tdo]

# Scan chains, a quarter of each chain's period
# Chains 0 to 5 are clocked by sample_clk, chain 6 by hclk and chain 7 by tck.
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay  {*}$sample_clock -max  2.0 $sample_scan_in
set_input_delay  {*}$sample_clock -min  0.0 $sample_scan_in
set_input_delay  {*}$bus_clock    -max  2.5 [get_ports {scan_in[6]}]
set_input_delay  {*}$bus_clock    -min  0.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$tap_clock    -max 12.5 [get_ports {scan_in[7]}]
set_input_delay  {*}$tap_clock    -min  0.0 [get_ports {scan_in[7]}]

set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$sample_clock -max  2.0 $sample_scan_out
set_output_delay {*}$sample_clock -min  0.0 $sample_scan_out
set_output_delay {*}$bus_clock    -max  2.5 [get_ports {scan_out[6]}]
set_output_delay {*}$bus_clock    -min  0.0 [get_ports {scan_out[6]}]
set_output_delay {*}$tap_clock    -max 12.5 [get_ports {scan_out[7]}]
set_output_delay {*}$tap_clock    -min  0.0 [get_ports {scan_out[7]}]

# Test controls carry the sample_clk budget. Their paths into the hclk and
# tck domains are then bounded by the crossing limit, which a second input
# delay against those clocks would exceed on its own.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$sample_clock -max  2.0 $test_controls
set_input_delay  {*}$sample_clock -min  0.0 $test_controls
