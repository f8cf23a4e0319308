# ============================================================================
# trk.toml  Sign-off configuration of the trk block
# ============================================================================

include = "signoff/trk.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"
