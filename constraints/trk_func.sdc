# ============================================================================
# trk_func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation: scan and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The memory BIST controller holds the BIST port's memory enable low while it
# is idle, which disables that port's setup and hold arcs in every macro. Those
# ports are timed in the bist mode.
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set_case_analysis 0 [get_pins -of_objects $memories -filter "lib_pin_name == A_BIST_MEN"]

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
