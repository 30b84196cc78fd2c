# ============================================================================
# eco1.mk  First functional ECO on the routed top of release 1.1
# ============================================================================

ECO1_FLOW      := $(FLOW_BUILD)/eco1
ECO1_RESULTS   := $(ECO1_FLOW)/work/results/asap7/gulch_idb/base
ECO1_HOOKS      = flow/eco1/config.mk flow/eco1/eco.tcl flow/eco1/eco_procs.tcl tools/pnr_eco.tcl $(TOP_HOOKS)

.PHONY: eco1 eco1-cone eco1-route

# ----------------------------------------------------------------------------
# Cones of the changed registers in the patched netlist
# ----------------------------------------------------------------------------

ECO1_CONE_INPUTS = $(ECO1_DIR)/synth/synth.v $(SYNTH_DIR)/gulch_idb/synth.v eco/eco1/registers.txt scripts/eco_cone.py
$(ECO1_DIR)/cone.tcl $(ECO1_DIR)/cone.json &: $(call content,$(ECO1_CONE_INPUTS))
	$(PYTHON) scripts/eco_cone.py --netlist $(ECO1_DIR)/synth/synth.v \
		--reference $(SYNTH_DIR)/gulch_idb/synth.v --registers eco/eco1/registers.txt \
		--tcl $(ECO1_DIR)/cone.tcl --json $(ECO1_DIR)/cone.json

eco1-cone: $(ECO1_DIR)/cone.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO starts from the release's routed database and leaves it unchanged
$(ECO1_FLOW)/eco.def: $(call content,$(FLOW_BUILD)/top/eco.def $(ECO1_DIR)/cone.tcl $(ECO1_HOOKS))
	mkdir -p $(ECO1_RESULTS) $(ECO1_FLOW)/reports
	cp $(TOP_RESULTS)/5_route.odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(ECO1_RESULTS)/eco1_start.sdc
	$(call flow_make,eco1) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco1/eco.tcl RUN_LOG_NAME_STEM=5_5_eco1 \
		ECO_CONE=$(abspath $(ECO1_DIR))/cone.tcl ECO_REPORT_DIR=$(ECO1_FLOW)/reports
	$(call flow_def,eco1,gulch_idb/base/5_route.odb,eco.def)

$(ECO1_FLOW)/final.def: $(call content,$(ECO1_FLOW)/eco.def $(TOP_HOOKS))
	$(call flow_make,eco1) NUM_CORES=$(ROUTE_THREADS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ECO1_RESULTS)/6_final.def $@

$(ECO1_FLOW)/final.gds: $(call content,$(ECO1_FLOW)/final.def $(FLOW_BUILD)/bank/final.gds)
	$(call flow_make,eco1) NUM_CORES=$(ROUTE_THREADS) do-gds
	cp $(ECO1_RESULTS)/6_final.gds $@

eco1-route: $(ECO1_FLOW)/eco.def

eco1: $(ECO1_FLOW)/final.gds

# ----------------------------------------------------------------------------
# Cell use, picture, views and own checks of the ECO'd top
# ----------------------------------------------------------------------------

.PHONY: eco1-cell-use eco1-picture eco1-views eco1-views-check eco1-checks

eco1-cell-use: $(ECO1_FLOW)/final.def
	$(PYTHON) scripts/cell_use.py --netlist $(ECO1_RESULTS)/6_final.v --approved $(BUILD)/lib/approved_cells.txt \
		--macro crossing_bank --macro fakeram7_2048x39 --json $(ECO1_FLOW)/cell_use.json \
		| tee $(ECO1_FLOW)/cell_use.txt

eco1-picture: $(ECO1_FLOW)/final.def
	$(PYTHON_EXE) scripts/layout_png.py --def $(ECO1_FLOW)/final.def \
		--lef $(FLOW_BUILD)/bank/crossing_bank.lef --lef $(TABLE_LEF_TOP) \
		--width 1600 --bins 320 --zoom 240,0,460,111.24 --out $(ECO1_FLOW)/final.png

# The views and own checks of the release, pointed at the ECO's layout, its
# sign-off run and its views; the bank's are those of release 1.1
ECO1_VIEWS      = $(abspath $(BUILD))/views/gulch_idb_eco1
ECO1_CHECK_VARS = VIEW_TOP_LEVEL=eco1 TOP_OUT=$(ECO1_VIEWS) CHECK_TOP_LEVEL=eco1 \
                  CHECKS=$(BUILD)/checks/eco1 FLAT_TOP_RUN=$(BUILD)/signoff/eco1_full

eco1-views:
	$(MAKE) -j $(SIGNOFF_JOBS) $(ECO1_CHECK_VARS) views

eco1-views-check:
	$(MAKE) -j $(SIGNOFF_JOBS) $(ECO1_CHECK_VARS) views-check

eco1-checks:
	status=0; \
	for check in scan-check-top x-check-final flat-timing; do \
		$(MAKE) $(ECO1_CHECK_VARS) $$check || { echo "own check $$check on the ECO FAILED"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# The rebuilt release against its recorded digests
# ----------------------------------------------------------------------------

RELEASE_DIGESTS = eco/release_1_1.digests
release_digest  = $$(awk '$$1 == "$(1)" { print $$2 }' $(RELEASE_DIGESTS))

# $(1) name in the digest file, $(2) digest command, $(3) file
define release_compare
want=$(call release_digest,$(1)); got=$$($(2) $(3) | cut -d' ' -f1); \
	test -n "$$want" && test "$$want" = "$$got" \
	|| { echo "RELEASE FAIL  $(1): $(3) gives $$got, release 1.1 $$want"; exit 1; }; \
	echo "RELEASE SAME  $(1) $$got"
endef

.PHONY: release-check release-check-bad
release-check: $(FLOW_BUILD)/top/final.def $(FLOW_BUILD)/top/final.gds $(FLOW_BUILD)/bank/final.gds
	$(call release_compare,top_final_def,sha256sum,$(FLOW_BUILD)/top/final.def)
	$(call release_compare,top_final_gds,$(PYTHON) scripts/gds_digest.py,$(FLOW_BUILD)/top/final.gds)
	$(call release_compare,bank_final_gds,$(PYTHON) scripts/gds_digest.py,$(FLOW_BUILD)/bank/final.gds)

# The bank's GDS held against the top's digest must fail
release-check-bad: $(FLOW_BUILD)/bank/final.gds
	! ( $(call release_compare,top_final_gds,$(PYTHON) scripts/gds_digest.py,$(FLOW_BUILD)/bank/final.gds) )
	@echo "RELEASE BAD CASE FAILS AS EXPECTED  bank GDS against the top's digest"
