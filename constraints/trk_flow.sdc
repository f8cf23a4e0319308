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
