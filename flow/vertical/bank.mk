# ============================================================================
# bank.mk  Crossing bank outline of the vertical derivative
# ============================================================================

# Outline, about 1:2 with the long side along the strip: the strip bank's
# core turned, 64.80 x 129.60 (1200 sites, 480 rows), 53.1%
#   macro bands    two pairs, each 16.72 + 31.36 + 16.72 = 64.80 across the
#                  core; AB flush with the south core edge, BA 10.8 above it,
#                  so the bands end at 55.08, 11.8 um below the pin clusters
#                  (run r23: with the bands up to the clusters' first pin,
#                  the data pins' wires ran down the 1.08 um margin beside
#                  the BA macros, one M5 track over on 9 gcell edges)
#   die            core + 1.08 on every side: 66.96 x 131.76
BANK_DIE_WIDTH              = 66.96
BANK_DIE_HEIGHT             = 131.76
export IO_CONSTRAINTS       = $(GULCH_FLOW_DIR)/vertical/bank_io.tcl

export BUFFER_ARRANGEMENT   = stacked
export BUFFER_PIN_CHANNEL   = 31.36
export BUFFER_BAND_GAP      = 10.8
export PIN_CLUSTER_START    = 66.88
