# ============================================================================
# tools.mk  Synthesis and equivalence rules
# ============================================================================

PLATFORM       ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(BUILD)/lib
SYNTH_DIR      := $(BUILD)/synth
EQUIV_DIR      := $(BUILD)/equiv

SYNTH_EXE      ?= gatesyn

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The package comes first. The clock gate wrapper is read in its cell form,
# so that each instance becomes one ICG cell.
COMMON_RTL     := rtl/common/gulch_pkg.sv \
                  $(filter-out rtl/common/gulch_pkg.sv rtl/common/clock_gate.sv rtl/common/reset_bypass.sv,$(sort $(wildcard rtl/common/*.sv))) \
                  scripts/clock_gate_cell.sv scripts/reset_bypass_cell.sv
BANK_RTL       := $(COMMON_RTL) $(sort $(wildcard rtl/bank/*.sv))
TOP_RTL        := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))

SRAM_LIB       := $(LIB_DIR)/sram_2clk_128x64.lib
TABLE_LIB      := $(PLATFORM)/lib/NLDM/fakeram7_2048x39.lib
BANK_STUB_LIB  := $(LIB_DIR)/crossing_bank_budget.lib
DONT_USE       := $(LIB_DIR)/dont_use_cells.txt
APPROVED       := $(LIB_DIR)/approved_cells.txt

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# synth_level TOP,SDC,SOURCES,MACRO_LIBS,MACRO_NAMES
define synth_level
$(SYNTH_DIR)/$(1)/synth.v: $(call content,$(3) $(2) tools/synth.tcl $(DONT_USE) $(APPROVED) $(4) \
                          scripts/icg_test_enable.py scripts/cell_use.py)
	@mkdir -p $(SYNTH_DIR)/$(1)
	printf '%s\n' $(abspath $(3)) > $(SYNTH_DIR)/$(1)/files.txt
	set -o pipefail; $(SYNTH_EXE) --run-record $(SYNTH_DIR)/$(1)/run_record.txt tools/synth.tcl \
	    $(1) $(SYNTH_DIR)/$(1) $(2) $(SYNTH_DIR)/$(1)/files.txt $(DONT_USE) "$(4)" \
	    2>&1 | tee $(SYNTH_DIR)/$(1)/synth.log
	mv $(SYNTH_DIR)/$(1)/synth.v $(SYNTH_DIR)/$(1)/synth_tied.v
	python3 scripts/icg_test_enable.py --netlist $(SYNTH_DIR)/$(1)/synth_tied.v \
	    --out $(SYNTH_DIR)/$(1)/synth.v
	set -o pipefail; python3 scripts/cell_use.py --netlist $(SYNTH_DIR)/$(1)/synth.v --top $(1) \
	    --approved $(APPROVED) $(addprefix --macro ,$(5)) \
	    --json $(SYNTH_DIR)/$(1)/cell_use.json | tee $(SYNTH_DIR)/$(1)/cell_use.txt
endef

$(eval $(call synth_level,crossing_bank,constraints/crossing_bank.func.sdc,$(BANK_RTL),$(SRAM_LIB),sram_2clk_128x64))
$(eval $(call synth_level,gulch_idb,constraints/gulch_idb.func.sdc,$(TOP_RTL),$(TABLE_LIB) $(BANK_STUB_LIB),fakeram7_2048x39 crossing_bank))

# Ports of the bank for its budget view at the top
$(LIB_DIR)/crossing_bank.ports.json: $(call content,$(BANK_RTL))
	@mkdir -p $(LIB_DIR)
	$(SYNTH_EXE) ports --top crossing_bank -o $@ $(BANK_RTL)

synth: $(SYNTH_DIR)/crossing_bank/synth.v $(SYNTH_DIR)/gulch_idb/synth.v

# Cell counts at other sizes: the top's default stays, the override is for
# the count only.
PATHS_COUNTS   ?= 8 16 24
synth-paths:
	for paths in $(PATHS_COUNTS); do \
	    out=$(SYNTH_DIR)/crossing_bank_paths$$paths; mkdir -p $$out; \
	    printf '%s\n' $(abspath $(BANK_RTL)) > $$out/files.txt; \
	    $(SYNTH_EXE) tools/synth.tcl crossing_bank $$out constraints/crossing_bank.func.sdc \
	        $$out/files.txt $(DONT_USE) "$(SRAM_LIB)" PATHS=$$paths > $$out/synth.log 2>&1 || exit 1; \
	    grep -E '^(cells|registers|area)' $$out/results.txt | sed "s/^/PATHS=$$paths /"; \
	done

# ----------------------------------------------------------------------------
# Equivalence of the bank netlist with its RTL
# ----------------------------------------------------------------------------
# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs one folder below.
equiv-bank: $(SYNTH_DIR)/crossing_bank/synth.v tools/equiv.sh
	tools/equiv.sh crossing_bank $(SYNTH_DIR)/crossing_bank $(EQUIV_DIR)/crossing_bank \
	    "$(SRAM_LIB)" $(BANK_RTL)

.PHONY: synth synth-paths equiv-bank

# ----------------------------------------------------------------------------
# Equivalence of the bank's globally placed netlist with its RTL
# ----------------------------------------------------------------------------
# The last netlist of the CI flow carries the stitched scan chains; the job
# holds scan_en and scan_mode at 0 and leaves the scan outputs out.
BANK_PLACED_ODB := $(BUILD)/flow/bank/work/results/asap7/crossing_bank/base/3_3_place_gp.odb
$(BUILD)/flow/bank/3_3_place_gp.v: $(BUILD)/flow/bank/3_3_place_gp.def flow/write_netlist.tcl
	STAGE_ODB=$(BANK_PLACED_ODB) STAGE_NETLIST=$(abspath $@) \
	    $(PNR_EXE) -exit -no_splash -threads 4 flow/write_netlist.tcl > $@.log 2>&1

equiv-placed: $(BUILD)/flow/bank/3_3_place_gp.v tools/equiv.sh
	NETLIST=$(BUILD)/flow/bank/3_3_place_gp.v \
	    tools/equiv.sh crossing_bank $(SYNTH_DIR)/crossing_bank $(EQUIV_DIR)/crossing_bank_placed \
	    "$(SRAM_LIB)" $(BANK_RTL)

.PHONY: equiv-placed
