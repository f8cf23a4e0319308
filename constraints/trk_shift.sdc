# ============================================================================
# trk_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the chains are selected, the clock gates are open and the reset
# synchronizer is bypassed, so sample_rst_n reaches every sample_clk register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name sample_clk -period 40.0 [get_ports sample_clk]
create_clock -name hclk       -period 40.0 [get_ports hclk]
create_clock -name tck        -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.25 [get_clocks sample_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {hclk tck}]
set_clock_uncertainty -hold  0.05 [get_clocks {sample_clk hclk tck}]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# No chain mixes clocks, and the three shift clocks are treated as unrelated,
# like the functional ones. A path left between domains keeps the functional
# bound and no hold check. hclk and tck meet only through the sample_clk domain.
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

# Every port gets a quarter of the 40 ns period against its own domain's
# clock, since the functional budgets belong to the functional clocks.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival sample_clk]
set bus_clock    [at_mean_arrival hclk]
set tap_clock    [at_mean_arrival tck]

# sample_clk domain
set sample_inputs [get_ports {mode_valid mode_data[*] sum_valid sum_data[*] sum_tag[*] bus_in[*] sample_rst_n
                              scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set sample_outputs [get_ports {bus_out[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay  {*}$sample_clock -max 10.0 $sample_inputs
set_input_delay  {*}$sample_clock -min  0.0 $sample_inputs
set_output_delay {*}$sample_clock -max 10.0 $sample_outputs
set_output_delay {*}$sample_clock -min  0.0 $sample_outputs

# hclk domain
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn scan_in[6]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[6]}]
set_input_delay  {*}$bus_clock -max 10.0 $bus_inputs
set_input_delay  {*}$bus_clock -min  0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 10.0 $bus_outputs
set_output_delay {*}$bus_clock -min  0.0 $bus_outputs

# tck domain
# tdo is launched on the falling edge, which leaves 10 ns inside the block.
set tap_inputs [get_ports {tms tdi trst_n scan_in[7]}]
set tap_outputs [get_ports {tdo scan_out[7]}]
set_input_delay  {*}$tap_clock -max 10.0 $tap_inputs
set_input_delay  {*}$tap_clock -min  0.0 $tap_inputs
set_output_delay {*}$tap_clock -max 10.0 $tap_outputs
set_output_delay {*}$tap_clock -min  0.0 $tap_outputs

# Test controls are held by case analysis and carry the sample_clk budget.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$sample_clock -max 10.0 $test_controls
set_input_delay  {*}$sample_clock -min  0.0 $test_controls
