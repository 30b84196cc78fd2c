# =============================================================================
# gulch_idb.toml  Sign-off configuration of the top level
# =============================================================================

include = ["signoff/gulch_idb.limits.toml", "signoff/gulch_idb.common.toml"]
design  = "designs/gulch_idb.json"

# Views of the placed crossing bank; an early run may point them at the
# bank's budget view.
[vars]
bank_views = "build/flow/bank"

[files]
synth = "build/synth/gulch_idb/synth.v"
def   = "build/flow/top/final.def"
gds   = "build/flow/top/final.gds"

# -----------------------------------------------------------------------------
# Release 1.3 goals
# -----------------------------------------------------------------------------
# Area and power recovery against release 1.2 (8,406.7 um2, 208.65 mW)
[[goal]]
figure = "cell_area_um2"
max    = 7800.0

[[goal]]
figure = "power_mw"
max    = 207.0
