# ============================================================================
# flow.mk  Floorplan and placement of both levels
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
FLOW_THREADS   ?= 4
FLOW_BUILD     := $(abspath $(BUILD))/flow

# The approved list, plus DFFHQx4, which synthesis must not use because it has
# no scan twin. The platform sets DONT_USE_CELLS itself, so it goes on make's
# command line.
DONT_USE_FILE  ?= $(BUILD)/lib/dont_use_cells.txt
FLOW_DONT_USE   = $(sort $(shell cat $(DONT_USE_FILE)) DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL)

# One stock-flow call per level and step
# $(1) level folder (bank, top)
define flow_make
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1)/work \
	BUILD_DIR=$(abspath $(BUILD)) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	VARIANT=$(VARIANT) \
	$(PNR_FLOW_VARS)
endef

# $(1) level folder, $(2) stage database, $(3) DEF
define flow_def
STAGE_ODB=$(FLOW_BUILD)/$(1)/work/results/asap7/$(2) STAGE_DEF=$(FLOW_BUILD)/$(1)/$(3) \
	$(PNR_SHELL) $(CURDIR)/flow/write_def.tcl > $(FLOW_BUILD)/$(1)/$(3).log
endef

flow_results = $(FLOW_BUILD)/$(1)/work/results/asap7/$(2)/base

# Run-time copy of the platform's KLayout technology
# The stream-out reads the DEF's placement blockages, the soft halos around
# the memories, onto a layer that the platform's map does not name, and
# KLayout numbers it 31/0. They draw nothing on a mask, so the copy leaves
# them out and the GDS of both levels carries the platform's layers alone.
GDS_TECH_KIT    = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_TECH        = $(FLOW_BUILD)/asap7.lyt

$(GDS_TECH): $(call content,$(GDS_TECH_KIT))
	mkdir -p $(dir $@)
	sed 's|<produce-placement-blockages>true</produce-placement-blockages>|<produce-placement-blockages>false</produce-placement-blockages>|' \
		$(GDS_TECH_KIT) > $@
	grep -q '<produce-placement-blockages>false</produce-placement-blockages>' $@

.PHONY: flow-bank-floorplan flow-bank-global flow-bank-place flow-bank-report
.PHONY: flow-bank-cts flow-bank-grt flow-bank-route flow-bank-final bank-views
.PHONY: flow-top-floorplan flow-top-global flow-top-place flow-top-report
.PHONY: flow-top-cts flow-top-grt flow-top-route flow-top-final
.PHONY: place ci-place ci-place-bank ci-bank-checks check-floorplan check-floorplan-case check-floorplan-vertical-case flow-clean

place: flow-bank-place flow-bank-report flow-top-place flow-top-report

# Floorplan targets and flow settings of the outline
FLOORPLAN_TARGETS  = flow/floorplan_targets$(VARIANT_TAG).toml
BANK_CONFIGS       = flow/bank/config.mk $(wildcard flow/$(VARIANT)/bank.mk)
TOP_CONFIGS        = flow/top/config.mk $(wildcard flow/$(VARIANT)/top.mk)
BANK_CHECK_LEFS    = $(BUILD)/lib/sram_2clk_128x64.lef
TOP_CHECK_LEFS     = $(FLOW_BUILD)/bank/crossing_bank.lef $(TABLE_LEF_TOP)

# $(1) level, $(2) targets, $(3) DEF, $(4) flow configs, $(5) LEFs
check_floorplan = $(PYTHON) scripts/check_floorplan.py --level $(1) --targets $(2) --def $(3) \
	$(addprefix --config ,$(4)) $(addprefix --lef ,$(5))

# CI: the bank through global placement, its constraints, macros and
# supplies, both levels against the floorplan targets, and the early sign-off
# of both levels
ci-place: flow-bank-global ci-bank-checks check-floorplan-case $(if $(VARIANT_TAG),check-floorplan-vertical-case) \
          flow-top-global
	$(call check_floorplan,bank,$(FLOORPLAN_TARGETS),$(FLOW_BUILD)/bank/3_3_place_gp.def,$(BANK_CONFIGS),$(BANK_CHECK_LEFS))
	$(call check_floorplan,top,$(FLOORPLAN_TARGETS),$(FLOW_BUILD)/top/3_3_place_gp.def,$(TOP_CONFIGS),$(TOP_CHECK_LEFS))
	signoff run $(BANK_TOML) --early $(FLOW_BUILD)/bank/3_3_place_gp.def \
		--out $(abspath $(BUILD))/signoff_early_bank
	signoff run $(TOP_TOML) --early $(FLOW_BUILD)/top/3_3_place_gp.def \
		--out $(abspath $(BUILD))/signoff_early_top

# CI for a second outline: its bank through global placement with the same
# checks, its floorplan check and its early sign-off
ci-place-bank: flow-bank-global ci-bank-checks
	$(call check_floorplan,bank,$(FLOORPLAN_TARGETS),$(FLOW_BUILD)/bank/3_3_place_gp.def,$(BANK_CONFIGS),$(BANK_CHECK_LEFS))
	signoff run $(BANK_TOML) --early $(FLOW_BUILD)/bank/3_3_place_gp.def \
		--out $(abspath $(BUILD))/signoff_early_bank

# Both placed levels of the outline; each level is checked even when the
# other fails
check-floorplan: $(FLOW_BUILD)/bank/placed.def $(FLOW_BUILD)/top/placed.def $(BANK_CHECK_LEFS)
	set -o pipefail; status=0; \
	$(call check_floorplan,bank,$(FLOORPLAN_TARGETS),$(FLOW_BUILD)/bank/placed.def,$(BANK_CONFIGS),$(BANK_CHECK_LEFS)) \
		| tee $(FLOW_BUILD)/check_floorplan_bank.log || status=1; \
	$(call check_floorplan,top,$(FLOORPLAN_TARGETS),$(FLOW_BUILD)/top/placed.def,$(TOP_CONFIGS),$(TOP_CHECK_LEFS)) \
		| tee $(FLOW_BUILD)/check_floorplan_top.log || status=1; \
	exit $$status

# Unconstrained endpoints, names that match nothing, illegal macros and open
# supplies stop CI. The timer only warns of an unmatched name, so the log is
# searched for those warnings.
UNMATCHED := STA-[0-9]+\] .* not found|does nothing

ci-bank-checks: $(FLOW_BUILD)/bank/3_3_place_gp.def
	$(call flow_make,bank) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl > $(FLOW_BUILD)/bank/ci_checks.log 2>&1 \
		|| { grep -E 'FLW-1|ERROR' $(FLOW_BUILD)/bank/ci_checks.log; exit 1; }
	! grep -E '$(UNMATCHED)' $(FLOW_BUILD)/bank/ci_checks.log

# The floorplan check must fail on its bad cases with the findings listed
# beside them. $(1) log, $(2) expected findings
expect_findings = while read -r line; do grep -qF -- "$$line" $(1) || { echo "missing finding: $$line"; exit 1; }; \
	done < $(2)

STRIP_CASE         = tests/cases/check_floorplan_bad

check-floorplan-case: $(BANK_CHECK_LEFS)
	mkdir -p $(FLOW_BUILD)
	! $(call check_floorplan,bank,flow/floorplan_targets.toml,$(STRIP_CASE)/bank.def,$(STRIP_CASE)/config.mk,$(BANK_CHECK_LEFS)) \
		> $(FLOW_BUILD)/check_floorplan_case.log
	$(call expect_findings,$(FLOW_BUILD)/check_floorplan_case.log,$(STRIP_CASE)/expected.txt)

# The derivative's top against the strip's targets, and a stacked bank with
# its bands swapped, a clock pin below the cluster and a scan pin beside the
# channel against the derivative's. The top's DEF comes from the derivative's
# build, which a strip build reaches in its vertical folder.
VERTICAL_CASE      = tests/cases/check_floorplan_vertical
VERTICAL_BUILD     = $(if $(VARIANT_TAG),$(abspath $(BUILD)),$(abspath $(BUILD))/vertical)
VERTICAL_TOP_DEF   = $(VERTICAL_BUILD)/flow/top/3_3_place_gp.def
VERTICAL_TOP_LEFS  = $(VERTICAL_BUILD)/flow/bank/crossing_bank.lef $(VERTICAL_BUILD)/flow/top/fakeram7_2048x39.lef
VERTICAL_LOGS      = $(FLOW_BUILD)/check_floorplan_vertical_case

check-floorplan-vertical-case: $(VERTICAL_TOP_DEF) $(BANK_CHECK_LEFS)
	mkdir -p $(VERTICAL_LOGS)
	! $(call check_floorplan,top,flow/floorplan_targets.toml,$(VERTICAL_TOP_DEF),flow/top/config.mk flow/vertical/top.mk,$(VERTICAL_TOP_LEFS)) \
		> $(VERTICAL_LOGS)/top.log
	$(call expect_findings,$(VERTICAL_LOGS)/top.log,$(VERTICAL_CASE)/expected_top.txt)
	! $(call check_floorplan,bank,flow/floorplan_targets_vertical.toml,$(VERTICAL_CASE)/bank.def,flow/bank/config.mk flow/vertical/bank.mk,$(BANK_CHECK_LEFS)) \
		--no-chains > $(VERTICAL_LOGS)/bank.log
	$(call expect_findings,$(VERTICAL_LOGS)/bank.log,$(VERTICAL_CASE)/expected_bank.txt)

PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python

# ----------------------------------------------------------------------------
# Crossing bank
# ----------------------------------------------------------------------------

BANK_RESULTS    = $(call flow_results,bank,crossing_bank)
BANK_NETLIST   ?= $(BUILD)/synth/crossing_bank/synth.v
BANK_SDC       ?= constraints/crossing_bank.func.sdc
VARIANT_HOOKS   = $(wildcard flow/$(VARIANT)/*)
BANK_HOOKS      = $(wildcard flow/bank/*.tcl flow/bank/config.mk) $(VARIANT_HOOKS) flow/pins.tcl flow/scan.tcl flow/dont_use.tcl tools/pnr_setup.tcl tools/pnr_rc.tcl

$(FLOW_BUILD)/bank/2_floorplan.def: $(call content,$(BANK_NETLIST) $(BANK_SDC) $(BANK_HOOKS) $(DONT_USE_FILE))
	mkdir -p $(BANK_RESULTS)
	cp $(BANK_NETLIST) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_SDC) $(BANK_RESULTS)/1_2_yosys.sdc
	$(call flow_make,bank) BANK_NETLIST=$(abspath $(BANK_NETLIST)) BANK_SDC=$(abspath $(BANK_SDC)) \
		do-1_synth do-floorplan
	$(call flow_def,bank,crossing_bank/base/2_floorplan.odb,2_floorplan.def)

$(FLOW_BUILD)/bank/3_3_place_gp.def: $(call content,$(FLOW_BUILD)/bank/2_floorplan.def $(BANK_HOOKS))
	$(call flow_make,bank) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_def,bank,crossing_bank/base/3_1_place_gp_skip_io.odb,3_1_place_gp_skip_io.def)
	$(call flow_def,bank,crossing_bank/base/3_3_place_gp.odb,3_3_place_gp.def)

$(FLOW_BUILD)/bank/placed.def: $(call content,$(FLOW_BUILD)/bank/3_3_place_gp.def $(BANK_HOOKS))
	$(call flow_make,bank) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_def,bank,crossing_bank/base/3_4_place_resized.odb,3_4_place_resized.def)
	$(call flow_def,bank,crossing_bank/base/3_place.odb,placed.def)

flow-bank-floorplan: $(FLOW_BUILD)/bank/2_floorplan.def
flow-bank-global: $(FLOW_BUILD)/bank/3_3_place_gp.def
flow-bank-place: $(FLOW_BUILD)/bank/placed.def

flow-bank-report: $(FLOW_BUILD)/bank/placed.def
	$(call flow_make,bank) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
		REPORT_FILE=$(FLOW_BUILD)/bank/placed_timing.rpt > $(FLOW_BUILD)/bank/placed_timing.log
	$(PYTHON_EXE) scripts/layout_png.py --def $(FLOW_BUILD)/bank/placed.def \
		--lef $(BUILD)/lib/sram_2clk_128x64.lef --out $(FLOW_BUILD)/bank/placed.png

# Clock tree, routing and finishing
ROUTE_THREADS  ?= 8
ROUTE_HOOKS     = flow/cts_pre.tcl flow/cts_post.tcl tools/pnr_cts.tcl

$(FLOW_BUILD)/bank/cts.def: $(call content,$(FLOW_BUILD)/bank/placed.def $(ROUTE_HOOKS) $(BANK_HOOKS))
	$(call flow_make,bank) do-4_1_cts do-4_cts
	$(call flow_def,bank,crossing_bank/base/4_cts.odb,cts.def)

$(FLOW_BUILD)/bank/grt.def: $(call content,$(FLOW_BUILD)/bank/cts.def $(BANK_HOOKS))
	$(call flow_make,bank) do-5_1_grt
	$(call flow_def,bank,crossing_bank/base/5_1_grt.odb,grt.def)

$(FLOW_BUILD)/bank/route.def: $(call content,$(FLOW_BUILD)/bank/grt.def $(BANK_HOOKS))
	$(call flow_make,bank) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell
	$(call flow_def,bank,crossing_bank/base/5_3_fillcell.odb,route.def)

# The ECO stage always runs; with nothing left to mend it passes the routed
# database on unchanged.
$(FLOW_BUILD)/bank/eco.def: $(call content,$(FLOW_BUILD)/bank/route.def flow/bank/eco.tcl flow/eco.tcl flow/extract_open.tcl $(BANK_HOOKS))
	$(call flow_make,bank) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/bank/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco
	$(call flow_def,bank,crossing_bank/base/5_route.odb,eco.def)

$(FLOW_BUILD)/bank/final.def: $(call content,$(FLOW_BUILD)/bank/eco.def $(BANK_HOOKS))
	$(call flow_make,bank) NUM_CORES=$(ROUTE_THREADS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(BANK_RESULTS)/6_final.def $@

$(FLOW_BUILD)/bank/final.gds: $(call content,$(FLOW_BUILD)/bank/final.def $(GDS_TECH))
	$(call flow_make,bank) KLAYOUT_TECH_FILE=$(GDS_TECH) do-gds
	cp $(BANK_RESULTS)/6_final.gds $@

flow-bank-cts: $(FLOW_BUILD)/bank/cts.def
flow-bank-grt: $(FLOW_BUILD)/bank/grt.def
flow-bank-route: $(FLOW_BUILD)/bank/route.def
flow-bank-final: $(FLOW_BUILD)/bank/final.gds

# Parasitics of the final layout for the views and the hand-off
# The final DEF is extracted in OpenROAD with the platform's via resistance,
# as the ECO and sign-off extract (see extract_open.tcl).
# $(1) level folder
define final_spef
$(FLOW_BUILD)/$(1)/final.spef: $(call content,$(FLOW_BUILD)/$(1)/final.def flow/extract_open.tcl)
	rm -f $$@
	$$(call flow_make,$(1)) NUM_CORES=1 OPENROAD_EXE='$$$$(OPEN_EXTRACTION_EXE)' run RUN_SCRIPT=$(CURDIR)/flow/extract_open.tcl \
		RUN_LOG_NAME_STEM=6_extract EXTRACT_LEFS='$$$$(TECH_LEF) $$$$(SC_LEF) $$$$(ADDITIONAL_LEFS)' \
		EXTRACT_DEF=$(FLOW_BUILD)/$(1)/final.def EXTRACT_SPEF=$$@ > $$@.log
	grep -qF 'extract_open: wrote $$@' $$@.log
	test -s $$@
endef
$(foreach level,bank top,$(eval $(call final_spef,$(level))))

# Hand-off views of the routed bank
# Each timing view is written in a session of its own, from constraints
# without the driving cell, which the model would otherwise count into every
# arc.
BANK_VIEW_SDC   = $(FLOW_BUILD)/bank/crossing_bank.view.sdc
BANK_VIEWS      = $(foreach corner,slow typical fast,$(FLOW_BUILD)/bank/crossing_bank_$(corner).lib)

$(BANK_VIEW_SDC): $(call content,$(BANK_SDC))
	grep -v set_driving_cell $(BANK_SDC) > $@

# One explicit rule per corner: a pattern rule here would chain with the
# stamp rule twice, which make refuses.
define bank_view
$(FLOW_BUILD)/bank/crossing_bank_$(1).lib: $(call content,$(FLOW_BUILD)/bank/final.def $(FLOW_BUILD)/bank/final.spef \
                                             $(BANK_VIEW_SDC) flow/write_views.tcl)
	$$(call flow_make,bank) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=view_$(1) \
		VIEW_CORNER=$(1) VIEW_SDC=$(abspath $(BANK_VIEW_SDC)) VIEW_SPEF=$(FLOW_BUILD)/bank/final.spef VIEW_LIB=$$@
endef
$(foreach corner,slow typical fast,$(eval $(call bank_view,$(corner))))

# Abstract of the routed bank for the top
$(FLOW_BUILD)/bank/crossing_bank.lef: $(call content,$(FLOW_BUILD)/bank/final.def)
	STAGE_ODB=$(BANK_RESULTS)/6_final.odb STAGE_LEF=$@ \
		$(PNR_SHELL) $(CURDIR)/flow/write_abstract.tcl > $@.log

bank-views: $(FLOW_BUILD)/bank/crossing_bank.lef $(BANK_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_RESULTS     = $(call flow_results,top,gulch_idb)
TOP_NETLIST    ?= $(BUILD)/synth/gulch_idb/synth.v
TOP_SDC        ?= constraints/gulch_idb.func.sdc
# Every stage of the top times the banks through their views, so a new view
# redoes the stages even where the floorplan comes out the same.
TOP_HOOKS       = $(wildcard flow/top/*.tcl flow/top/config.mk) $(VARIANT_HOOKS) flow/pins.tcl flow/tracks.tcl flow/scan.tcl flow/repeaters.tcl flow/dont_use.tcl tools/pnr_setup.tcl tools/pnr_rc.tcl \
                  $(FLOW_BUILD)/bank/crossing_bank.lef $(BANK_VIEWS)

# Run-time copy of the table's abstract
# The kit's abstract draws its M4 obstruction flush with the 24 nm pins on
# the long edge, and its M4 supply rails start 24 nm behind them. Turned R90,
# as the strip needs, the pins can only be reached by vias from M5, and the
# M4 enclosure of VIA45 reaches 11 nm past a pin along the edge, into the
# obstruction and within corner spacing of the rails. The copy keeps M4 clear
# in a 0.1 um band along the pin edge and starts the rails behind it. The kit
# has no layout for the macro, so nothing drawn is changed.
TABLE_LEF_KIT   = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef
TABLE_LEF_TOP   = $(FLOW_BUILD)/top/fakeram7_2048x39.lef

$(TABLE_LEF_TOP): $(call content,$(TABLE_LEF_KIT))
	mkdir -p $(dir $@)
	sed -e '/^  OBS/,/^  END/{/LAYER M4/{n;s/RECT 0 0 /RECT 0.100 0 /}}' \
		-e 's/RECT 0\.048 \([0-9.]*\) 20\.282 /RECT 0.100 \1 20.282 /' $(TABLE_LEF_KIT) > $@
	grep -q 'RECT 0.100 0 20.330' $@
	! grep -q 'RECT 0.048 [0-9.]* 20.282' $@

$(FLOW_BUILD)/top/2_floorplan.def: $(call content,$(TOP_NETLIST) $(TOP_SDC) $(TOP_HOOKS) $(DONT_USE_FILE) $(FLOW_BUILD)/bank/crossing_bank.lef $(BANK_VIEWS) $(TABLE_LEF_TOP))
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow_make,top) TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC=$(abspath $(TOP_SDC)) \
		do-1_synth do-floorplan
	$(call flow_def,top,gulch_idb/base/2_floorplan.odb,2_floorplan.def)

$(FLOW_BUILD)/top/3_3_place_gp.def: $(call content,$(FLOW_BUILD)/top/2_floorplan.def $(TOP_HOOKS))
	$(call flow_make,top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_def,top,gulch_idb/base/3_3_place_gp.odb,3_3_place_gp.def)

$(FLOW_BUILD)/top/placed.def: $(call content,$(FLOW_BUILD)/top/3_3_place_gp.def $(TOP_HOOKS))
	$(call flow_make,top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call flow_def,top,gulch_idb/base/3_place.odb,placed.def)

$(FLOW_BUILD)/top/cts.def: $(call content,$(FLOW_BUILD)/top/placed.def $(ROUTE_HOOKS) $(TOP_HOOKS))
	$(call flow_make,top) do-4_1_cts do-4_cts
	$(call flow_def,top,gulch_idb/base/4_cts.odb,cts.def)

# The router writes its congestion reports only for a route with overflow,
# so the stage's earlier reports go first.
$(FLOW_BUILD)/top/grt.def: $(call content,$(FLOW_BUILD)/top/cts.def $(TOP_HOOKS))
	rm -f $(FLOW_BUILD)/top/work/reports/asap7/gulch_idb/base/congestion*.rpt
	$(call flow_make,top) do-5_1_grt
	$(call flow_def,top,gulch_idb/base/5_1_grt.odb,grt.def)

$(FLOW_BUILD)/top/route.def: $(call content,$(FLOW_BUILD)/top/grt.def $(TOP_HOOKS))
	$(call flow_make,top) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell
	$(call flow_def,top,gulch_idb/base/5_3_fillcell.odb,route.def)

$(FLOW_BUILD)/top/eco.def: $(call content,$(FLOW_BUILD)/top/route.def flow/top/eco.tcl flow/eco.tcl flow/extract_open.tcl $(TOP_HOOKS))
	$(call flow_make,top) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco
	$(call flow_def,top,gulch_idb/base/5_route.odb,eco.def)

$(FLOW_BUILD)/top/final.def: $(call content,$(FLOW_BUILD)/top/eco.def $(TOP_HOOKS))
	$(call flow_make,top) NUM_CORES=$(ROUTE_THREADS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(TOP_RESULTS)/6_final.def $@

$(FLOW_BUILD)/top/final.gds: $(call content,$(FLOW_BUILD)/top/final.def $(FLOW_BUILD)/bank/final.gds $(GDS_TECH))
	$(call flow_make,top) KLAYOUT_TECH_FILE=$(GDS_TECH) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

flow-top-cts: $(FLOW_BUILD)/top/cts.def
flow-top-grt: $(FLOW_BUILD)/top/grt.def
flow-top-route: $(FLOW_BUILD)/top/route.def
flow-top-final: $(FLOW_BUILD)/top/final.gds

flow-top-floorplan: $(FLOW_BUILD)/top/2_floorplan.def
flow-top-global: $(FLOW_BUILD)/top/3_3_place_gp.def
flow-top-place: $(FLOW_BUILD)/top/placed.def

# Picture arguments by outline
# The tall derivative has its zoom beside the die, as tall as the die, and
# --width spans both, which keeps the picture near 400 x 1100 pixels.
ifeq ($(VARIANT),vertical)
TOP_PICTURE_ARGS = --width 400 --bins 320 --zoom 0,138,111.24,612
CONGESTION_ARGS  = --mouth u_bank1 --width 640 --zoom 0,138,111.24,612
else
TOP_PICTURE_ARGS = --width 1600 --bins 320 --zoom 240,0,460,111.24
CONGESTION_ARGS  = --mouth u_bank1 --zoom 90,0,470,111.24
endif

flow-top-report: $(FLOW_BUILD)/top/placed.def
	$(call flow_make,top) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl \
		REPORT_FILE=$(FLOW_BUILD)/top/placed_timing.rpt > $(FLOW_BUILD)/top/placed_timing.log
	$(PYTHON_EXE) scripts/layout_png.py --def $(FLOW_BUILD)/top/placed.def \
		--lef $(FLOW_BUILD)/bank/crossing_bank.lef \
		--lef $(TABLE_LEF_TOP) $(TOP_PICTURE_ARGS) --out $(FLOW_BUILD)/top/placed.png

# Worst setup slack by path class: after placement, after the tree and its
# repair (both on placement's estimate) and after routing. The routed stage
# reads the router's own extraction of the final database, which reads more
# wire capacitance than sign-off's (run r22). A SPEF on make's command line
# (BANK_CLASS_SPEF, TOP_CLASS_SPEF) replaces it. The top's final.spef matched
# sign-off's parasitics line for line in run r22.
.PHONY: path-classes
path-classes: $(foreach level,bank top,$(foreach stage,placed repaired routed,$(FLOW_BUILD)/$(level)/classes_$(stage).txt))

# $(1) level folder, $(2) stage name, $(3) stage database, $(4) input, $(5) SPEF
define path_class_rule
$(FLOW_BUILD)/$(1)/classes_$(2).txt: $$(call content,$(4) flow/path_classes.tcl)
	$$(call flow_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl CLASS_STAGE=$(3) \
		CLASS_SPEF=$(5) CLASS_REPORT=$$@ > $$@.log
endef
$(eval $(call path_class_rule,bank,placed,3_place,$(FLOW_BUILD)/bank/placed.def,))
$(eval $(call path_class_rule,top,placed,3_place,$(FLOW_BUILD)/top/placed.def,))
$(eval $(call path_class_rule,bank,repaired,4_cts,$(FLOW_BUILD)/bank/cts.def,))
$(eval $(call path_class_rule,top,repaired,4_cts,$(FLOW_BUILD)/top/cts.def,))
$(eval $(call path_class_rule,bank,routed,6_final,$(FLOW_BUILD)/bank/final.def,$(or $(BANK_CLASS_SPEF),$(BANK_RESULTS)/6_final.spef)))
$(eval $(call path_class_rule,top,routed,6_final,$(FLOW_BUILD)/top/final.def,$(or $(TOP_CLASS_SPEF),$(TOP_RESULTS)/6_final.spef)))

flow-clean:
	rm -rf $(FLOW_BUILD)/bank $(FLOW_BUILD)/top

# ----------------------------------------------------------------------------
# Routed levels: cell use, pictures, utilization and clock trees
# ----------------------------------------------------------------------------

.PHONY: routed-reports routed-reports-bad
routed-reports: $(FLOW_BUILD)/bank/final.def $(FLOW_BUILD)/top/final.def
	$(call flow_make,bank) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl RUN_LOG_NAME_STEM=report_routed \
		REPORT_FILE=$(FLOW_BUILD)/bank/routed.rpt > $(FLOW_BUILD)/bank/routed_report.log
	$(call flow_make,top) run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl RUN_LOG_NAME_STEM=report_routed \
		REPORT_FILE=$(FLOW_BUILD)/top/routed.rpt > $(FLOW_BUILD)/top/routed_report.log
	$(call routed_check,$(FLOW_BUILD)/bank/routed.rpt,crossing_bank,clk_a clk_b)
	$(call routed_check,$(FLOW_BUILD)/top/routed.rpt,gulch_idb,clk_a clk_b clk_cfg)

# Every line of a report is read, the areas must give the utilization, each
# clock port must drive only tree buffers, and each clock needs its insertion
# delay and skews at both corners.
routed_check = $(PYTHON) scripts/routed_report.py --report $(1) --level $(2) --clocks '$(3)'

# A bank report cut before its fast corner, one whose first setup skew is not
# a number, and the report of the placed bank, which has no clock tree,
# written by the same script in a work folder of its own. Extraction refuses
# the placed bank's unrouted nets, so that session fails after the area and
# clock port lines.
ROUTED_CASES    = $(FLOW_BUILD)/routed_cases
NO_TREE_RESULTS = $(ROUTED_CASES)/work/results/asap7/crossing_bank/base

routed-reports-bad: $(FLOW_BUILD)/bank/routed.rpt $(BANK_RESULTS)/3_place.odb
	mkdir -p $(NO_TREE_RESULTS)
	sed '/^corner fast/,$$d' $(FLOW_BUILD)/bank/routed.rpt > $(ROUTED_CASES)/cut.rpt
	! $(call routed_check,$(ROUTED_CASES)/cut.rpt,crossing_bank,clk_a clk_b) > $(ROUTED_CASES)/cut.log
	grep -qF 'ROUTED FAIL  crossing_bank: corner sections slow, where slow fast are expected' $(ROUTED_CASES)/cut.log
	grep -qF 'ROUTED FAIL  crossing_bank: no rise insertion delay of clk_a at the fast corner' $(ROUTED_CASES)/cut.log
	sed '0,/ setup skew$$/s/^ *[-0-9.]* setup skew$$/    n\/a setup skew/' $(FLOW_BUILD)/bank/routed.rpt \
		> $(ROUTED_CASES)/garbled.rpt
	! $(call routed_check,$(ROUTED_CASES)/garbled.rpt,crossing_bank,clk_a clk_b) > $(ROUTED_CASES)/garbled.log
	grep -qE '^ROUTED FAIL  crossing_bank: line [0-9]+ not read: n/a setup skew$$' $(ROUTED_CASES)/garbled.log
	grep -qF 'ROUTED FAIL  crossing_bank: no setup skew of clk_a at the slow corner' $(ROUTED_CASES)/garbled.log
	cp $(BANK_RESULTS)/3_place.odb $(NO_TREE_RESULTS)/6_final.odb
	cp $(BANK_RESULTS)/3_place.sdc $(NO_TREE_RESULTS)/6_final.sdc
	! $(call flow_make,bank) WORK_HOME=$(ROUTED_CASES)/work run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl \
		RUN_LOG_NAME_STEM=report_routed REPORT_FILE=$(ROUTED_CASES)/no_tree.rpt > $(ROUTED_CASES)/no_tree_session.log
	! $(call routed_check,$(ROUTED_CASES)/no_tree.rpt,crossing_bank,clk_a clk_b) > $(ROUTED_CASES)/no_tree.log
	grep -qF 'ROUTED FAIL  crossing_bank: clk_a has no clock tree' $(ROUTED_CASES)/no_tree.log
	grep -qF 'ROUTED FAIL  crossing_bank: clk_b has no clock tree' $(ROUTED_CASES)/no_tree.log
	@echo "ROUTED REPORT BAD CASES FAIL AS EXPECTED  report without its fast corner, skew that is not a number," \
		"placed bank without a clock tree"

# The final netlists hold every cell the flow added, hold and ECO buffers
# included; fill and taps are left out.
.PHONY: cell-use routed-pictures
cell-use: $(FLOW_BUILD)/bank/final.def $(FLOW_BUILD)/top/final.def
	$(PYTHON) scripts/cell_use.py --netlist $(BANK_RESULTS)/6_final.v --approved $(BUILD)/lib/approved_cells.txt \
		--macro sram_2clk_128x64 --json $(FLOW_BUILD)/bank/cell_use.json | tee $(FLOW_BUILD)/bank/cell_use.txt
	$(PYTHON) scripts/cell_use.py --netlist $(TOP_RESULTS)/6_final.v --approved $(BUILD)/lib/approved_cells.txt \
		--macro crossing_bank --macro fakeram7_2048x39 --json $(FLOW_BUILD)/top/cell_use.json \
		| tee $(FLOW_BUILD)/top/cell_use.txt

routed-pictures: $(FLOW_BUILD)/bank/final.def $(FLOW_BUILD)/top/final.def
	$(PYTHON_EXE) scripts/layout_png.py --def $(FLOW_BUILD)/bank/final.def \
		--lef $(BUILD)/lib/sram_2clk_128x64.lef --out $(FLOW_BUILD)/bank/final.png
	$(PYTHON_EXE) scripts/layout_png.py --def $(FLOW_BUILD)/top/final.def \
		--lef $(FLOW_BUILD)/bank/crossing_bank.lef --lef $(TABLE_LEF_TOP) \
		$(TOP_PICTURE_ARGS) --out $(FLOW_BUILD)/top/final.png
	$(MAKE) --no-print-directory top-congestion

# ----------------------------------------------------------------------------
# Layout digests
# ----------------------------------------------------------------------------

# Digests of both levels' final DEF and GDS, the GDS without the stream-out's
# dates, to show that a change leaves a layout as it was
.PHONY: layout-digests layout-digests-bad
layout-digests: $(FLOW_BUILD)/bank/final.gds $(FLOW_BUILD)/top/final.gds
	$(PYTHON) scripts/layout_digest.py --def $(FLOW_BUILD)/bank/final.def --gds $(FLOW_BUILD)/bank/final.gds \
		--def $(FLOW_BUILD)/top/final.def --gds $(FLOW_BUILD)/top/final.gds \
		| sed 's|$(FLOW_BUILD)/||' | tee $(FLOW_BUILD)/layout_digests.txt

# A bank GDS with one coordinate byte changed gives another digest, and one
# cut short fails
DIGEST_CASES    = $(FLOW_BUILD)/digest_cases

layout-digests-bad: $(FLOW_BUILD)/bank/final.gds
	mkdir -p $(DIGEST_CASES)
	$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); \
		at = data.find(bytes([0x00, 0x0c, 0x10, 0x03])); assert at > 0; data[at + 7] ^= 1; \
		open(sys.argv[2], "wb").write(data)' $(FLOW_BUILD)/bank/final.gds $(DIGEST_CASES)/moved.gds
	head -c 100000 $(FLOW_BUILD)/bank/final.gds > $(DIGEST_CASES)/cut.gds
	test "$$($(PYTHON) scripts/layout_digest.py --gds $(FLOW_BUILD)/bank/final.gds | cut -c1-64)" != \
		"$$($(PYTHON) scripts/layout_digest.py --gds $(DIGEST_CASES)/moved.gds | cut -c1-64)"
	! $(PYTHON) scripts/layout_digest.py --gds $(DIGEST_CASES)/cut.gds > $(DIGEST_CASES)/cut.log 2>&1
	grep -q 'no ENDLIB record\|cut at byte\|bytes at byte' $(DIGEST_CASES)/cut.log
	@echo "LAYOUT DIGEST BAD CASES FAIL AS EXPECTED  moved coordinate, file cut short"

# ----------------------------------------------------------------------------
# Global route overflow
# ----------------------------------------------------------------------------

# The derivative's goal: no gcell edge over capacity in the route that
# detailed routing starts from, read from the top's congestion list
.PHONY: grt-overflow grt-overflow-bad

# $(1) congestion list
grt_overflow = line=$$(grep -E '^final: [0-9]+ gcell edges over capacity' $(1)) \
		|| { echo "GRT OVERFLOW FAIL  no line of the final route in $(1)"; exit 1; }; \
	echo "$$line"; edges=$$(echo "$$line" | awk '{ print $$2 }'); \
	test "$$edges" -eq 0 || { echo "GRT OVERFLOW FAIL  $$edges gcell edges over capacity before detailed routing"; exit 1; }; \
	echo "GRT OVERFLOW PASS"

grt-overflow: $(FLOW_BUILD)/top/congestion.txt
	@$(call grt_overflow,$<)

# Release 2.0's list (45 edges) and the same list without its final route
grt-overflow-bad:
	mkdir -p $(FLOW_BUILD)
	! ( $(call grt_overflow,tests/cases/grt_overflow/strip.txt) ) > $(FLOW_BUILD)/grt_overflow_strip.log
	grep -q 'FAIL  45 gcell edges' $(FLOW_BUILD)/grt_overflow_strip.log
	! ( $(call grt_overflow,tests/cases/grt_overflow/cut.txt) ) > $(FLOW_BUILD)/grt_overflow_cut.log
	grep -q 'FAIL  no line of the final route' $(FLOW_BUILD)/grt_overflow_cut.log
	@echo "GRT OVERFLOW BAD CASES FAIL AS EXPECTED  45 edges over, list without its final route"

# ----------------------------------------------------------------------------
# Congestion map of the top's global route
# ----------------------------------------------------------------------------

.PHONY: top-congestion
top-congestion: $(FLOW_BUILD)/top/congestion.png

# Gcell usage and guides of the first route (routed again from the clock tree
# database) and of the route that detailed routing starts from
$(FLOW_BUILD)/top/gcell_first.txt $(FLOW_BUILD)/top/gcell_final.txt &: $(call content,$(FLOW_BUILD)/top/grt.def flow/gcell_usage.tcl)
	rm -f $(FLOW_BUILD)/top/gcell_first_congestion*.rpt
	$(call flow_make,top) run RUN_SCRIPT=$(CURDIR)/flow/gcell_usage.tcl RUN_LOG_NAME_STEM=gcell_first \
		GCELL_ROUTE=first GCELL_FILE=$(FLOW_BUILD)/top/gcell_first.txt > $(FLOW_BUILD)/top/gcell_first.log
	$(call flow_make,top) run RUN_SCRIPT=$(CURDIR)/flow/gcell_usage.tcl RUN_LOG_NAME_STEM=gcell_final \
		GCELL_ROUTE=final GCELL_FILE=$(FLOW_BUILD)/top/gcell_final.txt > $(FLOW_BUILD)/top/gcell_final.log

CONGESTION_INPUTS = $(FLOW_BUILD)/top/gcell_first.txt $(FLOW_BUILD)/top/gcell_final.txt $(FLOW_BUILD)/top/grt.def \
	$(FLOW_BUILD)/bank/crossing_bank.lef $(TABLE_LEF_TOP) scripts/congestion_png.py scripts/layout_png.py

$(FLOW_BUILD)/top/congestion.png $(FLOW_BUILD)/top/congestion.txt &: $(call content,$(CONGESTION_INPUTS))
	$(PYTHON_EXE) scripts/congestion_png.py --first $(FLOW_BUILD)/top/gcell_first.txt \
		--final $(FLOW_BUILD)/top/gcell_final.txt \
		--stage-report $(FLOW_BUILD)/top/work/reports/asap7/gulch_idb/base/congestion.rpt \
		--def $(FLOW_BUILD)/top/grt.def --lef $(FLOW_BUILD)/bank/crossing_bank.lef --lef $(TABLE_LEF_TOP) \
		$(CONGESTION_ARGS) --out $(FLOW_BUILD)/top/congestion.png --list $(FLOW_BUILD)/top/congestion.txt
