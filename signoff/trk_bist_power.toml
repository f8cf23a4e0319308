# ============================================================================
# trk_bist_power.toml  Power of the trk layout during memory BIST
# ============================================================================

# Run only the power and ir checks from this file. The [power] table of
# trk.toml names the sustained workload, and an including file cannot set it
# again, so the design, files, scan holds and BIST mode are repeated here.

include = "signoff/trk.limits.toml"
design  = "$design"

# Release 1.1 by default; revision 2 with -D design=build/rev2/design.json
# -D results=build/rev2/flow/results
[vars]
stage   = "6_final"
design  = "design.json"
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "bist"
sdc  = ["constraints/trk_bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and the chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "bist"
workload = "test=bist"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"
# Feed points: the five VDD and five VSS taps on TopMetal2, as the power
# grid stage places them (build/flow/reports/power_taps.txt)
sources.VDD = [["TopMetal2", 125.99, 78.04], ["TopMetal2", 2328.25, 78.04], ["TopMetal2", 125.99, 1136.44], ["TopMetal2", 2328.25, 1136.44], ["TopMetal2", 1227.12, 607.24]]
sources.VSS = [["TopMetal2", 125.99, 115.84], ["TopMetal2", 2328.25, 115.84], ["TopMetal2", 125.99, 1174.24], ["TopMetal2", 2328.25, 1174.24], ["TopMetal2", 1227.12, 645.04]]
