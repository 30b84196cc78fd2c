# =============================================================================
# crossing_bank.toml  Sign-off configuration of the crossing bank partition
# =============================================================================

include = ["signoff/crossing_bank.limits.toml", "signoff/crossing_bank.common.toml"]
design  = "designs/crossing_bank.json"

[vars]
build = "build"

[files]
synth = "build/synth/crossing_bank/synth.v"
def   = "build/flow/bank/final.def"
gds   = "build/flow/bank/final.gds"

# -----------------------------------------------------------------------------
# Release 2.0 goals
# -----------------------------------------------------------------------------
# The faster speed grade: clk_a at 833 ps in functional mode
[[goal]]
figure = "period_ns"
max    = 0.833

# The grade may spend what release 1.3's recovery saved and no more: the
# cell area of release 1.2 (3,360.0 um2)
[[goal]]
figure = "cell_area_um2"
max    = 3360.0
