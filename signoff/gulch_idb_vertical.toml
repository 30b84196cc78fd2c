# =============================================================================
# gulch_idb_vertical.toml  Top level of the vertical derivative
# =============================================================================

include = ["signoff/gulch_idb.limits.toml", "signoff/gulch_idb.common.toml"]
design  = "designs/gulch_idb.json"

# Views of the placed crossing bank; an early run may point them at the
# bank's budget view.
[vars]
build      = "build/vertical"
bank_views = "build/vertical/flow/bank"

[files]
synth = "build/vertical/synth/gulch_idb/synth.v"
def   = "build/vertical/flow/top/final.def"
gds   = "build/vertical/flow/top/final.gds"

# -----------------------------------------------------------------------------
# Goals of the vertical derivative, release 2.0's
# -----------------------------------------------------------------------------
# The faster speed grade: clk_a at 833 ps in functional mode
[[goal]]
figure = "period_ns"
max    = 0.833

# The grade may spend what release 1.3's recovery saved and no more: the
# cell area of release 1.2 (8,406.7 um2)
[[goal]]
figure = "cell_area_um2"
max    = 8406.7

# The A side's first burst at the bench's clk_a of 833 ps
[[goal]]
figure = "bench_a_burst_gbps"
min    = 152.0
