# =============================================================================
# gulch_idb_eco1.toml  Sign-off configuration of the first top ECO
# =============================================================================

include = ["signoff/gulch_idb.limits.toml", "signoff/gulch_idb.common.toml",
           "signoff/gulch_idb_eco1.removed.toml"]
name    = "gulch_idb-eco1"
design  = "designs/gulch_idb_eco1.json"

# Views of the crossing bank of release 1.1
[vars]
bank_views = "build/flow/bank"

[files]
synth = "build/eco1/synth/synth.v"
def   = "build/flow/eco1/final.def"
gds   = "build/flow/eco1/final.gds"

# -----------------------------------------------------------------------------
# Frozen release layout
# -----------------------------------------------------------------------------
# The ECO starts from the routed top of release 1.1. Its logic changes, so
# logic and netlist are not kept.
[frozen]
start  = "build/flow/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# -----------------------------------------------------------------------------
# Size of the change
# -----------------------------------------------------------------------------
# From the synthesized cones of the 224 drop-counter bits (eco_cone.py): in
# the patched netlist they hold 1,259 cells and read 508 nets of the design,
# in the release netlist 1,351 cells. Added cells are the new cones with 5%
# for repair buffers (1,322). No more cells go than the release's cones held
# (1,351). Rerouted nets are the new cones' nets, the nets that they read and
# the release cones' nets, with 10% for nets that the router moves aside:
# 1.1 x (1,259 + 508 + 1,351) = 3,430. Cells of the release keep their size.
[[goal]]
figure = "cells_added"
max    = 1322

[[goal]]
figure = "cells_removed"
max    = 1351

[[goal]]
figure = "nets_rerouted"
max    = 3430

[[goal]]
figure = "cells_resized"
max    = 0
