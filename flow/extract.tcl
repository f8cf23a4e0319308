# ============================================================================
# extract.tcl  Parasitics of a routed database by corner
# ============================================================================

source [file join [file dirname [info script]] stage.tcl]

# Extraction drops the router's patches, so it runs in a session of its own
# and only the SPEF files leave it.
set extract_stage $::env(EXTRACT_STAGE)
read_db $results_dir/$extract_stage.odb

# The kit's rules are nominal. The slow and fast corners take the spread of
# its other rule sets, 12% either way.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules

adjust_rc -res_factor 1.12 -cc_factor 1.12 -gndc_factor 1.12
write_spef $results_dir/${extract_stage}_slow.spef

# Scaled from the slow figures back to nominal and down to the fast ones
set fast_factor [expr {0.88 / 1.12}]
adjust_rc -res_factor $fast_factor -cc_factor $fast_factor -gndc_factor $fast_factor
write_spef $results_dir/${extract_stage}_fast.spef
