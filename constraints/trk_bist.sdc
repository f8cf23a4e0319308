# ============================================================================
# trk_bist.sdc  Memory BIST mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# BIST runs with scan and the reset bypass off, at the functional clocks.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable is a register inside the block, so the mode is held at the
# macros instead. While BIST owns the memories, the functional memory enable
# of every macro is held low, which disables the functional port's setup and
# hold arcs and leaves the BIST port, read data and all other logic timed.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_case_analysis 0 [get_pins -of_objects $memories -filter "lib_pin_name == A_MEN"]

source [file join [file dirname [info script]] trk_mission.sdc]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# sample_rst_n is asynchronous and reaches only the reset synchronizer in this
# mode. Its release is bounded to one sample period and its removal is not
# checked, because the synchronizer absorbs a release near the clock edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports sample_rst_n]
set_false_path -hold -from [get_ports sample_rst_n]

# trst_n resets the TAP directly and has the TAP port budget, like hresetn
# in the hclk domain, so recovery and removal at the TAP registers are timed.
set_input_delay {*}$tap_clock -max 20.0 [get_ports trst_n]
set_input_delay {*}$tap_clock -min  0.0 [get_ports trst_n]
