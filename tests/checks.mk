# ============================================================================
# checks.mk  Scan shift, reset X and flat timing checks
# ============================================================================

include tools/checks_tools.mk

BUILD          ?= build
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
PYTHON         ?= python3
CHECKS         := $(BUILD)/checks
CHECK_CELLS    := $(CHECKS)/cells/asap7_cells.v

.PHONY: scan-check scan-check-bank scan-check-top scan-check-placed
.PHONY: x-check x-check-rtl x-check-netlist x-check-final flat-timing flat-timing-placed
.PHONY: checks-bad scan-check-bad x-check-bad flat-timing-bad

$(CHECK_CELLS): scripts/sim_cells.py
	$(PYTHON) scripts/sim_cells.py --platform $(PLATFORM_DIR) --out $@

# ----------------------------------------------------------------------------
# Netlists of the final and placed databases
# ----------------------------------------------------------------------------

CHECK_RESULTS   = $(BUILD)/flow/$(1)/work/results/asap7/$(2)/base

# The final DEF marks a finished level, and the netlist comes from its
# database. A missing level fails here rather than starting the flow.
# $(1) level folder, $(2) design
define final_netlist
$(CHECKS)/netlist/$(2).final.v: $(wildcard $(BUILD)/flow/$(1)/final.def)
	@test -f $(BUILD)/flow/$(1)/final.def || { echo "CHECK FAIL  missing $(BUILD)/flow/$(1)/final.def"; exit 1; }
	mkdir -p $$(@D)
	STAGE_ODB=$(call CHECK_RESULTS,$(1),$(2))/6_final.odb STAGE_NETLIST=$$@ \
		$$(PNR_SHELL) flow/write_netlist.tcl > $$@.log
endef

$(eval $(call final_netlist,bank,crossing_bank))
$(eval $(call final_netlist,top,gulch_idb))

$(CHECKS)/netlist/crossing_bank.placed.v: $(call CHECK_RESULTS,bank,crossing_bank)/3_place.odb
	mkdir -p $(@D)
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_SHELL) flow/write_netlist.tcl > $@.log

$(CHECKS)/netlist/gulch_idb.placed.v: $(call CHECK_RESULTS,top,gulch_idb)/3_place.odb
	mkdir -p $(@D)
	STAGE_ODB=$< STAGE_NETLIST=$@ $(PNR_SHELL) flow/write_netlist.tcl > $@.log

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_BANK_NETLIST ?= $(CHECKS)/netlist/crossing_bank.final.v
SCAN_TOP_NETLIST  ?= $(CHECKS)/netlist/gulch_idb.final.v
SCAN_SIM_ARGS     ?= --runner $(SCAN_SIM)
SCAN_MODELS        = --model macros/sram_2clk_128x64.v --model macros/fakeram7_2048x39.v

# $(1) work folder, $(2) top, $(3) chains, $(4) netlists, top first
define scan_shift
$(PYTHON) scripts/scan_shift.py --work $(CHECKS)/scan/$(1) --top $(2) --chains $(3) \
	$(foreach netlist,$(4),--netlist $(netlist)) --cells $(CHECK_CELLS) $(SCAN_MODELS) \
	--bench tests/scan/scan_shift_tb.sv $(SCAN_SIM_ARGS)
endef

scan-check: scan-check-bank scan-check-top

scan-check-bank: $(SCAN_BANK_NETLIST) $(CHECK_CELLS)
	$(call scan_shift,bank,crossing_bank,0-1,$(SCAN_BANK_NETLIST))

scan-check-top: $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) $(CHECK_CELLS)
	$(call scan_shift,top,gulch_idb,0-10,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST))

scan-check-placed: $(CHECKS)/netlist/crossing_bank.placed.v $(CHECKS)/netlist/gulch_idb.placed.v $(CHECK_CELLS)
	$(call scan_shift,bank_placed,crossing_bank,0-1,$(CHECKS)/netlist/crossing_bank.placed.v)
	$(call scan_shift,top_placed,gulch_idb,0-10,$(CHECKS)/netlist/gulch_idb.placed.v $(CHECKS)/netlist/crossing_bank.placed.v)

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

XCHECK_NETLIST  ?= $(BUILD)/synth/gulch_idb/synth.v

x-check: x-check-rtl x-check-netlist x-check-final

x-check-rtl:
	scripts/xcheck.sh --sim $(XCHECK_SIM) --work $(CHECKS)/xcheck/rtl --rtl

x-check-netlist: $(CHECK_CELLS)
	scripts/xcheck.sh --sim $(XCHECK_SIM) --work $(CHECKS)/xcheck/netlist \
		--netlist $(XCHECK_NETLIST) --cells $(CHECK_CELLS)

# Final netlists of both levels, scan outputs included
x-check-final: $(CHECK_CELLS) $(CHECKS)/netlist/gulch_idb.final.v $(CHECKS)/netlist/crossing_bank.final.v
	scripts/xcheck.sh --sim $(XCHECK_SIM) --work $(CHECKS)/xcheck/final \
		--netlist $(CHECKS)/netlist/gulch_idb.final.v --block $(CHECKS)/netlist/crossing_bank.final.v \
		--cells $(CHECK_CELLS)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The whole sign-off runs of both levels give the netlists and parasitics.
FLAT_BANK_RUN   ?= $(BUILD)/signoff/bank_full
FLAT_TOP_RUN    ?= $(BUILD)/signoff/top_full
FLAT_BANKS      := u_bank0 u_bank1 u_bank2 u_bank3
STA             ?= sta -no_init -exit
LIB_NLDM         = $(PLATFORM_DIR)/lib/NLDM
CHECK_VTS       := RVT LVT SLVT

# $(1) SS or FF
flat_liberty = $(foreach vt,$(CHECK_VTS),\
	$(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(LIB_NLDM)/fakeram7_2048x39.lib $(BUILD)/lib/sram_2clk_128x64.lib

flat_kit_corner = $(if $(filter slow,$(1)),SS,FF)

# $(1) mode, $(2) corner, $(3) log, $(4) top netlist, $(5) bank netlist,
# $(6) instance and SPEF pairs, $(7) 1 to run without parasitics,
# $(8) constraints (default: the mode's own)
define flat_run
( FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(if $(strip $(8)),$(strip $(8)),constraints/gulch_idb.$(1).sdc) \
	FLAT_LIBERTY="$(call flat_liberty,$(call flat_kit_corner,$(2)))" \
	FLAT_TOP_NETLIST=$(strip $(4)) FLAT_BANK_NETLIST=$(strip $(5)) FLAT_SPEF="$(strip $(6))" FLAT_NO_PARASITICS=$(strip $(7)) \
	$(STA) scripts/flat_timing.tcl > $(3) 2>&1; status=$$?; grep '^FLAT' $(3); exit $$status )
endef

flat_spef = - $(FLAT_TOP_RUN)/parasitics/$(1).spef $(foreach bank,$(FLAT_BANKS),$(bank) $(FLAT_BANK_RUN)/parasitics/$(1).spef)

FLAT_RUNS := func-slow func-fast shift-slow shift-fast

# The routed runs read the top's hand-off constraints (make views), whose
# port delays count from the reference pins that the chip is given. The
# mode's own constraints choose the register nearest the mean clock arrival
# when they are read; read flat, that mean takes in the banks' registers as
# well and moves the reference off the hand-off's: on the layout of run r12
# it came 10 ps earlier at the fast corner, and the hold of input
# a_rx_tdata[93] read -1.7 ps where sign-off read +8.1 ps.
FLAT_HANDOFF_SDC = $(TOP_OUT)/gulch_idb.$(1).sdc

flat-timing: $(call FLAT_HANDOFF_SDC,func) $(call FLAT_HANDOFF_SDC,shift)
	$(MAKE) $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%:
	mkdir -p $(CHECKS)/flat
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECKS)/flat/$*.log,\
		$(FLAT_TOP_RUN)/layout/final.v,$(FLAT_BANK_RUN)/layout/final.v,\
		$(call flat_spef,$(call flat_kit_corner,$(word 2,$(subst -, ,$*)))),,\
		$(call FLAT_HANDOFF_SDC,$(word 1,$(subst -, ,$*))))

# Placed netlists have no parasitics or clock trees: an estimate only
flat-timing-placed: $(addprefix flat-timing-placed-,$(FLAT_RUNS))

flat-timing-placed-%: $(CHECKS)/netlist/crossing_bank.placed.v $(CHECKS)/netlist/gulch_idb.placed.v
	mkdir -p $(CHECKS)/flat
	$(call flat_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(CHECKS)/flat/placed-$*.log,\
		$(CHECKS)/netlist/gulch_idb.placed.v,$(CHECKS)/netlist/crossing_bank.placed.v,,1)

# ----------------------------------------------------------------------------
# Bad inputs: every check must fail on them
# ----------------------------------------------------------------------------

CASE_BANK_NETLIST ?= $(SCAN_BANK_NETLIST)
CASES             := $(CHECKS)/cases

checks-bad: scan-check-bad x-check-bad flat-timing-bad views-check-bad routed-reports-bad

# A chain cut in the middle and two scan inputs swapped
scan-check-bad: $(CASE_BANK_NETLIST) $(CHECK_CELLS)
	mkdir -p $(CASES)
	$(PYTHON) tests/cases/scan_bad/make_bad.py $(CASE_BANK_NETLIST) $(CASES)/bank_cut.v --cut 1000
	$(PYTHON) tests/cases/scan_bad/make_bad.py $(CASE_BANK_NETLIST) $(CASES)/bank_swap.v --swap
	! $(call scan_shift,case_cut,crossing_bank,0-1,$(CASES)/bank_cut.v) > $(CASES)/scan_cut.log
	grep -q '^SCAN FAIL' $(CASES)/scan_cut.log
	grep -q 'pattern not seen' $(CASES)/scan_cut.log
	! $(call scan_shift,case_swap,crossing_bank,0-1,$(CASES)/bank_swap.v) > $(CASES)/scan_swap.log
	grep -q 'chain 0: ends at scan_out\[1\]' $(CASES)/scan_swap.log
	grep -q 'chain 0: pattern not seen' $(CASES)/scan_swap.log
	@echo "SCAN BAD CASES FAIL AS EXPECTED  cut and swapped chains"

# The clear walk's busy flag without its reset
x-check-bad:
	mkdir -p $(CASES)/xcheck
	cp rtl/top/path_table.sv $(CASES)/xcheck/path_table.sv
	patch -s $(CASES)/xcheck/path_table.sv tests/cases/xcheck_no_reset/path_table.patch
	! scripts/xcheck.sh --sim $(XCHECK_SIM) --work $(CASES)/xcheck --rtl \
		--replace rtl/top/path_table.sv=$(CASES)/xcheck/path_table.sv > $(CASES)/xcheck.log
	grep -q 'UNKNOWN a_rx_tready' $(CASES)/xcheck.log
	@echo "X BAD CASE FAILS AS EXPECTED  a_rx_tready unknown"

# One bank without parasitics, and a top netlist with a cell that has no view
flat-timing-bad: $(CHECKS)/netlist/crossing_bank.placed.v $(CHECKS)/netlist/gulch_idb.placed.v
	mkdir -p $(CASES)
	! $(call flat_run,func,slow,$(CASES)/flat_spef.log,$(CHECKS)/netlist/gulch_idb.placed.v,\
		$(CHECKS)/netlist/crossing_bank.placed.v,\
		- $(FLAT_TOP_RUN)/parasitics/SS.spef $(foreach bank,u_bank0 u_bank1 u_bank3,$(bank) $(FLAT_BANK_RUN)/parasitics/SS.spef))
	grep -q 'no parasitics given for u_bank2' $(CASES)/flat_spef.log
	sed '0,/ SDFHx1_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_UNKNOWN /' $(CHECKS)/netlist/gulch_idb.placed.v > $(CASES)/top_unlinked.v
	! $(call flat_run,func,slow,$(CASES)/flat_link.log,$(CASES)/top_unlinked.v,\
		$(CHECKS)/netlist/crossing_bank.placed.v,,1)
	grep -q 'does not link' $(CASES)/flat_link.log
	@echo "FLAT TIMING BAD CASES FAIL AS EXPECTED  missing bank parasitics and unlinked netlist"
