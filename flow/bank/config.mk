# ============================================================================
# config.mk  Crossing bank settings for the stock flow
# ============================================================================

PROJECT_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export GULCH_FLOW_DIR     := $(PROJECT_DIR)/flow
BUILD_DIR          ?= $(PROJECT_DIR)/build

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------

export DESIGN_NAME          = crossing_bank
export DESIGN_NICKNAME      = crossing_bank
export PLATFORM             = asap7

BANK_NETLIST               ?= $(BUILD_DIR)/synth/crossing_bank/synth.v
BANK_SDC                   ?= $(PROJECT_DIR)/constraints/crossing_bank.func.sdc
SRAM_LEF                   ?= $(BUILD_DIR)/lib/sram_2clk_128x64.lef
SRAM_LIB                   ?= $(BUILD_DIR)/lib/sram_2clk_128x64.lib
SRAM_SLOW_LIB              ?= $(BUILD_DIR)/lib/sram_2clk_128x64_ss_copy_of_tt.lib
SRAM_FAST_LIB              ?= $(BUILD_DIR)/lib/sram_2clk_128x64_ff_copy_of_tt.lib

export SYNTH_NETLIST_FILES  = $(BANK_NETLIST)
export SDC_FILE             = $(BANK_SDC)
export ADDITIONAL_LEFS      = $(SRAM_LEF)
export ADDITIONAL_LIBS      = $(SRAM_LIB)
export ASAP7_USE_VT        ?= LVT RVT SLVT

# Corners
# The buffer view is typical only: each corner reads a copy of it, and the
# constraints derate it.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(SRAM_SLOW_LIB)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(SRAM_FAST_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, about 2:1 with the long side along the strip (netlist of 16,527
# cells, 4,900 registers, at PATHS = 8)
#   standard cells     2627.4 um2 (4003.4 less the buffer macros' Liberty area)
#   scan swap        +  357.2     4,900 flops, DFFHQNx1 to SDFHx1 (+0.0729 each)
#   taps             +   34       about 0.4% of the core
#   buffer macros    + 1444.6     4 x 16.72 x 21.6 (LEF footprint)
#   placed area        4463 um2
#   core at 53%        8421 um2, 2:1: 129.8 x 64.9
#                      129.60 x 64.80 (2400 sites of 0.054, 240 rows of 0.27),
#                      8398 um2, 53.1%
#   macro row          two pairs of 53.44 (16.72 + 20 + 16.72) leave 22.72 between
#                      them, and 21.6 of rows above and below
#   die                core + 1.08 on every side: 131.76 x 66.96
BANK_DIE_WIDTH     ?= 131.76
BANK_DIE_HEIGHT    ?= 66.96
BANK_MARGIN        := 1.08
export DIE_AREA             = 0 0 $(BANK_DIE_WIDTH) $(BANK_DIE_HEIGHT)
export CORE_AREA            = $(BANK_MARGIN) $(BANK_MARGIN) \
                              $(shell echo "$(BANK_DIE_WIDTH) - $(BANK_MARGIN)" | bc) \
                              $(shell echo "$(BANK_DIE_HEIGHT) - $(BANK_MARGIN)" | bc)

# The approved list holds for the floorplan's timing repair too (see the hook)
export FOOTPRINT_TCL        = $(GULCH_FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL   = $(GULCH_FLOW_DIR)/bank/floorplan.tcl
export IO_CONSTRAINTS       = $(GULCH_FLOW_DIR)/bank/io.tcl
export PDN_TCL              = $(GULCH_FLOW_DIR)/bank/pdn.tcl
export POST_PDN_TCL         = $(GULCH_FLOW_DIR)/grid_check.tcl

# Buffer macros
#   pin channel    20 um between facing pin edges, so its rows (16 um after
#                  the 2 um keep-outs) are long enough to get taps
#   keep-out       2 um of cut rows around every macro
export BUFFER_PIN_CHANNEL   = 20.0
export BUFFER_ARRANGEMENT   = row
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export MACRO_PLACE_HALO     = 2 2

# Routing layers
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Port buffers: the smallest plain RVT buffer, which adds a few ps to
# input hold and leaks less than the flow's choice, the strongest SLVT one
# of the smallest size.
export BUFFER_PORTS_ARGS    = -buffer_cell BUFx2_ASAP7_75t_R

export PLACE_DENSITY        = 0.62
# Timing-driven placement weighs nets only. Its repair passes buffer at
# overflows of 0.3 and 0.18, where cells still move by tens of um, and left
# stacked repeaters on the strip's buses. Buffers come from the repair after
# placement, on the cells' final places.
export GPL_KEEP_OVERFLOW    = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(GULCH_FLOW_DIR)/bank/place.tcl

# Scan chains, one per clock (clock port, chain index)
export SCAN_CHAINS          = clk_a 0 clk_b 1
export SCAN_OUT_BUFFER      = BUFx2_ASAP7_75t_R
# Reset pins and their active values: a chain ends on a flop that reset sets
export SCAN_RESET_PINS      = {a_reset_n*/QN} 1 {b_reset_n*/QN} 1
# Inputs known after reset: the bank's data and control inputs come from
# top logic that may still be unknown
export SCAN_KNOWN_INPUTS    = a_rst_n b_rst_n
# No blocks inside the bank
export SCAN_FEEDS           =

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# LVT buffers only; the register tree also clocks the four buffer macros.
export CTS_BUF_LIST         = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_MAX_SKEW       = 30
# Slew aim at register clock pins in ps. The tree's estimate reads about
# 25 ps under the routed tree at the typical corner, where the limit is 60.
export CLOCK_MAX_SLEW       = 30
export MEMORY_CLOCK_PINS    = sram_2clk_128x64/clk0 sram_2clk_128x64/clk1
# The write port has inputs only, so its clock can come early for their hold
export MEMORY_EARLY_CLOCK_PINS = sram_2clk_128x64/clk0
export PRE_CTS_TCL          = $(GULCH_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL         = $(GULCH_FLOW_DIR)/cts_post.tcl
export LEVEL_SDC            = $(BANK_SDC)

# Port budgets follow the tree, so repair waits for the constraints that
# POST_CTS_TCL reads again.
export SKIP_CTS_REPAIR_TIMING = 1

# Shift mode leaves the scan ports the bank's 200 ps share, as the
# functional ports get, while the functional constraints cut their setup.
# The flow times them in functional terms so that repair sees them.
export TIME_SCAN_PORTS      = 1

# Repair margins in ps. The routed ECO mends every end under 6 ps on
# extracted wires, and the placed repair aims at that too, where a 15 ps aim
# padded every short path and scan link of the bank. The bank's worst hold
# ends are its input ports, which flat timing reads from the top's own
# launch rather than from the mean arrival (run r16: +3.5 ps alone, +7.4 ps
# flat).
export SETUP_SLACK_MARGIN   = 10
export HOLD_SLACK_MARGIN    = 6

# ----------------------------------------------------------------------------
# Routing and finishing
# ----------------------------------------------------------------------------

export SKIP_REPORT_METRICS  = 1

# Slew and load margins in percent. Extraction reads long nets slower than
# the global route's estimate.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20

# The buffer macro has no layout of its own.
export GDS_ALLOW_EMPTY      = sram_2clk_128x64

# Timing views at the three corners, one session each
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)

# ECO on the routed database: hold aim in ps
export ECO_HOLD_MARGIN      = 6

# The ECO times on OpenROAD's extraction of its DEF, with the platform's via
# resistance, as the top's does and as sign-off extracts (see
# extract_open.tcl).
export ECO_OPEN_EXTRACTION  = 1
export OPEN_EXTRACTION_EXE ?= openroad

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A derivative's own floorplan settings replace the strip's above
VARIANT                    ?= strip
ifneq ($(VARIANT),strip)
include $(GULCH_FLOW_DIR)/$(VARIANT)/bank.mk
endif
