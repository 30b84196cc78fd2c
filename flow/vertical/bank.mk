# ============================================================================
# bank.mk  Crossing bank outline of the vertical derivative
# ============================================================================

# Outline, about 1:2 with the long side along the strip: the strip bank's
# core turned, 64.80 x 129.60 (1200 sites, 480 rows), 53.1%
#   macro bands    two pairs, each 16.72 + 31.36 + 16.72 = 64.80 across the
#                  core; AB flush with the south core edge, BA right above it
#                  past both keep-outs (4.0), so the bands end at 48.28 and
#                  no row lies between them; the clusters start 18.6 um
#                  higher (run r23: with rows between the bands, the read
#                  side's output logic sat there and its port wires ran up
#                  the 1.08 um margin beside the BA macros, one M5 track
#                  over on 2 to 12 gcell edges, and the outputs missed by up
#                  to 15 ps)
#   die            core + 1.08 on every side: 66.96 x 131.76
BANK_DIE_WIDTH              = 66.96
BANK_DIE_HEIGHT             = 131.76
export IO_CONSTRAINTS       = $(GULCH_FLOW_DIR)/vertical/bank_io.tcl

export BUFFER_ARRANGEMENT   = stacked
export BUFFER_PIN_CHANNEL   = 31.36
export BUFFER_BAND_GAP      = 4.0
# Pin clusters: 360 pins from 66.88 um to 1 um short of the north corner,
# 0.177 um a pin. Stopping them 6 um short instead did not clear the top's
# corners and left the bank's input paths 4.8 ps after its hold repair
# (run r23).
export PIN_CLUSTER_START    = 66.88
export PIN_CLUSTER_END      = 130.76

# The buffer memories' clock pins get tree cells of their own. The registers
# lie far from the stacked memories here, and pins hung on register leaves
# up to 37 um away slowed those leaves' edges (93 ps at TT) and made their
# port registers late by up to 66 ps (run r25).
export MEMORY_CLOCK_BUFFERS = 1
