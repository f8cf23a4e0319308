# ============================================================================
# trk_flow.sdc  Implementation constraints covering every mode
# ============================================================================

# scan_en and test_mode are left free, so that scan shift paths and the reset
# bypass are timed at the functional clocks and get hold repair. Both memory
# ports stay timed for the same reason.
source [file join [file dirname [info script]] trk_mission.sdc]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode sample_rst_n drives every sample_clk register directly, so the
# flow times both resets as clocked inputs, sample_rst_n with the scan budget
# and trst_n with the TAP budget, and their removal gets hold repair.
set_input_delay {*}$sample_clock -max  2.0 [get_ports sample_rst_n]
set_input_delay {*}$sample_clock -min  0.0 [get_ports sample_rst_n]
set_input_delay {*}$tap_clock    -max 20.0 [get_ports trst_n]
set_input_delay {*}$tap_clock    -min  0.0 [get_ports trst_n]

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------

# Each chain reaches scan_out through an AND gate with scan_en. No sign-off
# mode has a path from scan_en to scan_out, because every mode holds scan_en
# constant (0 in func and bist, 1 in shift). Here scan_en is free, and its
# path into the hclk and tck outputs cannot meet the crossing bound, so the
# path is not timed in the flow.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
