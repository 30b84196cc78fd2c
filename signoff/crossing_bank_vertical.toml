# =============================================================================
# crossing_bank_vertical.toml  Crossing bank of the vertical derivative
# =============================================================================

include = ["signoff/crossing_bank.limits.toml", "signoff/crossing_bank.common.toml"]
design  = "designs/crossing_bank.json"

[vars]
build = "build/vertical"

[files]
synth = "build/vertical/synth/crossing_bank/synth.v"
def   = "build/vertical/flow/bank/final.def"
gds   = "build/vertical/flow/bank/final.gds"

# -----------------------------------------------------------------------------
# Goals of the vertical derivative, release 2.0's
# -----------------------------------------------------------------------------
# The speed grade of release 2.0: clk_a at 833 ps in functional mode
[[goal]]
figure = "period_ns"
max    = 0.833

# The grade may spend what release 1.3's recovery saved and no more: the
# cell area of release 1.2 (3,360.0 um2)
[[goal]]
figure = "cell_area_um2"
max    = 3360.0
