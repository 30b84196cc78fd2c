# ============================================================================
# top.mk  Top outline of the vertical derivative
# ============================================================================

# Strip of 1:8 (width to height), west long edge toward core A
#   width      bank die 66.96 + west and east corridors of 22.14 = 111.24
#   height     8 x 111.24 = 889.92 (3288 rows of 0.27 in the core)
#   banks      pitch 140.40 (13 x 10.8), so the plain channels are 8.64 um
#              and the M6 supply rows and M4 pins of banks 0 and 1 keep one
#              phase; banks 2 and 3 (MX) are moved onto bank 0's row phase
#   center     about 339 um high between banks 1 and 2, holds the two tables
#              (166.6 long, unturned) and the logic
TOP_DIE_WIDTH               = 111.24
TOP_DIE_HEIGHT              = 889.92
export BANK_CHANNEL         = 8.64
export POST_FLOORPLAN_TCL   = $(GULCH_FLOW_DIR)/vertical/top_floorplan.tcl
export PINS_A_EDGE          = left
export PINS_B_EDGE          = right
# Ring, scan and clk_cfg keep to the south end of the west corridor. Bank 0
# stands 1.1 um from the south edge, and pins under it sent their wires along
# that margin, 15 gcell edges over at the first global route (run r23).
export PINS_OTHER_REGION    = bottom:1.0-21.0

# Rows stop 6 um above and below every macro, so the channels between banks
# hold no row, tap or endcap; the corridors beside the banks keep rows from
# 2 um off them.
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 6

# M9 runs along the strip here, and two bundles of each rail fit across it.
# The strip's offsets left a fifth VSS strap by the east edge without a pad and
# the east edge 47.9 um from a padded VSS strap. Bundles centred at about 17
# and 67 um (VSS) and 42 and 92 um (VDD) give every bundle a pad and bring
# the farthest point within about 41 um of each rail.
export M9_STRAP_OFFSETS     = 12.6 15.6 18.6 21.6

# The banks' west edge lies on a gcell line of the global route (0.57 um), so
# the corridor's inner column keeps its whole capacity beside the banks. At
# 22.176 um the bank took 54 nm of that column and five of its tracks, and the
# corridor's traffic past bank 2's corner overflowed there (run r23).
export CORRIDOR_WIDTH       = 22.23

# The tables' backs face the domain pins' edges. Pins behind them climbed to
# M5 in the 1.1 um margin and crossed the tables over their dense M6 and M7
# straps, and the gcells over the AB table's pin edge ended one track over
# after the global route's repairs (run r23). The pins keep off the tables'
# span: 86 um before and after them, 0.45 um to a pin.
export PINS_CLEAR_OF_TABLES = 1

# The domain pins stop 10 um from the inner banks. Ending 2 um from bank 2,
# their wires met the corridor's traffic north past its corner, one track
# over on one gcell edge (run r23).
export PINS_BANK_CLEARANCE  = 10.0
