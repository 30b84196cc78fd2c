# ============================================================================
# config.mk  Gulch-IDB top settings for the stock flow
# ============================================================================

PROJECT_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export GULCH_FLOW_DIR     := $(PROJECT_DIR)/flow
BUILD_DIR          ?= $(PROJECT_DIR)/build

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------

export DESIGN_NAME          = gulch_idb
export DESIGN_NICKNAME      = gulch_idb
export PLATFORM             = asap7

TOP_NETLIST                ?= $(BUILD_DIR)/synth/gulch_idb/synth.v
TOP_SDC                    ?= $(PROJECT_DIR)/constraints/gulch_idb.func.sdc
BANK_VIEW_DIR              ?= $(BUILD_DIR)/flow/bank
BANK_LEF                   ?= $(BANK_VIEW_DIR)/crossing_bank.lef
BANK_GDS                   ?= $(BANK_VIEW_DIR)/final.gds
TABLE_LEF                   = $(BUILD_DIR)/flow/top/fakeram7_2048x39.lef
TABLE_LIB                   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

export SYNTH_NETLIST_FILES  = $(TOP_NETLIST)
export SDC_FILE             = $(TOP_SDC)
export ADDITIONAL_LEFS      = $(BANK_LEF) $(TABLE_LEF)
export ASAP7_USE_VT        ?= LVT RVT SLVT

# Corners
export CORNERS              = slow fast
# The routed bank's own view at each corner
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(BANK_VIEW_DIR)/crossing_bank_slow.lib $(TABLE_LIB)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(BANK_VIEW_DIR)/crossing_bank_fast.lib $(TABLE_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Strip of 8:1, north long edge toward core A
#   height     bank die 66.96 + north and south corridors of 22.14 (82 rows
#              each) = 111.24 (404 rows in the core)
#   width      8 x 111.24 = 889.92 (16440 sites in the core)
#   center     889.92 - 2 x 1.08 - 4 x 131.76 - 2 x 12.0 = 336.72 wide,
#              holds the two tables (166.6 long after R90) and the logic
# Corridor at the center's west mouth: banks 0 and 1 take 359 clk_a signals
# each, of which 187 (the write bus, resets, flush and status select) are
# shared, so 531 signals pass, plus about 10 for scan. 22.14 um gives 461 M4
# tracks (0.048) and 346 M6 tracks (0.064), of which the M6 straps take 14%,
# so 758 in all and the buses fill 71%.
# Top logic (31,521 cells, banks and tables aside)
#   standard cells     5537.7 um2 (49237.4 less 4 x 9248 and 2 x 3353.9)
#   scan swap        +  856.6     11,751 flops (+0.0729 each)
#   repair, about 10% + 640
#   placed logic       7034 um2
#   center rows       28,400 um2 after the tables and their halos (25%), plus
#                     about 23,000 um2 of corridor rows over the banks (14%
#                     over both)
TOP_DIE_WIDTH      ?= 889.92
TOP_DIE_HEIGHT     ?= 111.24
TOP_MARGIN         := 1.08
export DIE_AREA             = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA            = $(TOP_MARGIN) $(TOP_MARGIN) \
                              $(shell echo "$(TOP_DIE_WIDTH) - $(TOP_MARGIN)" | bc) \
                              $(shell echo "$(TOP_DIE_HEIGHT) - $(TOP_MARGIN)" | bc)

export BANK_CHANNEL         = 12.0
export CORRIDOR_WIDTH       = 22.14

# The approved list holds for the floorplan's timing repair too (see the hook)
export FOOTPRINT_TCL        = $(GULCH_FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(GULCH_FLOW_DIR)/top/floorplan.tcl
export IO_CONSTRAINTS       = $(GULCH_FLOW_DIR)/top/io.tcl
# Pin edges of domain A and domain B, and the region of ring, scan and clk_cfg
export PINS_A_EDGE          = top
export PINS_B_EDGE          = bottom
export PINS_OTHER_REGION    = left:*
export PINS_CLEAR_OF_TABLES = 0
# Distance in um from the inner banks to the domain pins
export PINS_BANK_CLEARANCE  = 2.0
export PDN_TCL              = $(GULCH_FLOW_DIR)/top/pdn.tcl
# Offsets of each rail's four M9 straps under its bump pads
export M9_STRAP_OFFSETS     = 5.3 8.3 11.3 14.3
export POST_PDN_TCL         = $(GULCH_FLOW_DIR)/top/pads.tcl
# Rows stop 6 um beside every macro, so the 12 um channels between banks hold
# no row, tap or endcap at all.
export MACRO_ROWS_HALO_X    = 6
export MACRO_ROWS_HALO_Y    = 2
export MACRO_PLACE_HALO     = 2 2

# Routing layers: signals M1 to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Port buffers: the smallest plain RVT buffer, which adds a few ps to
# input hold and leaks less than the flow's choice, the strongest SLVT one
# of the smallest size.
export BUFFER_PORTS_ARGS    = -buffer_cell BUFx2_ASAP7_75t_R

export PLACE_DENSITY        = 0.55
# Timing-driven placement weighs nets only. Its repair passes buffer at
# overflows of 0.3 and 0.18, where cells still move by tens of um, and left
# stacked repeaters on the strip's buses. Buffers come from the repair after
# placement, on the cells' final places.
export GPL_KEEP_OVERFLOW    = 0
# Repeaters on long wires: BUFx4 and larger, at most 150 um apart (see
# repeaters.tcl). A BUFx4 stage of 150 um on M4 and M6 takes about 75 ps at
# SS with an edge of about 120 ps, against the 200 ps that the slew margin
# leaves of the 250 ps limit.
export PRE_RESIZE_TCL       = $(GULCH_FLOW_DIR)/repeaters.tcl
export REPEATER_SPACING     = 150
export REPEATER_BARRED_CELLS = INVx1_* INVx2_* INVx3_* INVx4_* BUFx2_* BUFx3_*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GULCH_FLOW_DIR)/top/place.tcl

# Scan chains of the top's own flops (clock port, chain index)
export SCAN_CHAINS          = clk_a 8 clk_b 9 clk_cfg 10
export SCAN_OUT_BUFFER      = BUFx2_ASAP7_75t_R
# Reset pins and their active values: a chain ends on a flop that reset sets
export SCAN_RESET_PINS      = {*bypass.u_select/Y} 0
# Inputs known after reset: every port, which the chip drives
export SCAN_KNOWN_INPUTS    = *
# Top segments ahead of the banks' chains (port, bank, bank chain), so that
# the five chains of clk_a and of clk_b are about equal. A bank chain holds
# 2,452 flops (run r08).
export SCAN_FEEDS           = clk_a {0 u_bank0 0 2 u_bank1 0 4 u_bank2 0 6 u_bank3 0} \
                              clk_b {1 u_bank0 1 3 u_bank1 1 5 u_bank2 1 7 u_bank3 1}
export SCAN_BLOCK_LENGTH    = 2452

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only. The banks' clock pins are sinks at the latency of their
# views, and the tables hang on the register tree.
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_MAX_SKEW       = 30
# Slew aim at register clock pins in ps. The tree's estimate reads about
# 25 ps under the routed tree at the typical corner, where the limit is 60.
export CLOCK_MAX_SLEW       = 30
export MEMORY_CLOCK_PINS    = fakeram7_2048x39/clk
export PRE_CTS_TCL          = $(GULCH_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL         = $(GULCH_FLOW_DIR)/cts_post.tcl
export LEVEL_SDC            = $(TOP_SDC)
export SKIP_CTS_REPAIR_TIMING = 1

# Repair margins in ps. Extraction moved the hold of the repaired ends by at
# most 2.9 ps from the global-route estimate near the margin (run r08), and
# the ECO stage mends what extraction leaves below 5 ps.
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 5

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1

# Layer adjustments of global routing alone (see the hook)
export PRE_GLOBAL_ROUTE_TCL = $(GULCH_FLOW_DIR)/top/grt.tcl

# Slew and load margins in percent. Extraction reads long nets slower than
# the global route's estimate.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

# The grid's M8 and M9 have no resistance in the platform, which stops the
# final drop analysis. They get the extraction rules' values.
export PRE_FINAL_REPORT_TCL = $(GULCH_FLOW_DIR)/top/final.tcl

# The banks' layout is merged in; the tables and the banks' buffer macros
# have none of their own.
export ADDITIONAL_GDS       = $(BANK_GDS)
export GDS_ALLOW_EMPTY      = fakeram.*|sram_2clk_128x64

# ECO on the routed database: hold aim in ps
export ECO_HOLD_MARGIN      = 5

# The ECO times on OpenROAD's extraction of its DEF, with the platform's via
# resistance, which is the extraction that sign-off runs (see
# extract_open.tcl). The router's own extraction departs from it both ways. A
# write-bus bit read 19 ps better there than at sign-off in run r20, and in
# run r22 the egress class read 10.4 ps worse, on about 9% more wire
# capacitance.
export ECO_OPEN_EXTRACTION  = 1
export OPEN_EXTRACTION_EXE ?= openroad

# Recovery on the routed database (run r20): cells on paths with setup slack
# take a higher threshold or a smaller size, and every path keeps the setup
# margin of the repairs in hand (ps). ECO_RECOVER is the share of the paths
# with slack that give it up, in percent.
export ECO_RECOVER          = 100
export ECO_SETUP_AIM        = $(SETUP_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A derivative's own floorplan settings replace the strip's above
VARIANT                    ?= strip
ifneq ($(VARIANT),strip)
include $(GULCH_FLOW_DIR)/$(VARIANT)/top.mk
endif
