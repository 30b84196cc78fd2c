# ============================================================================
# views.mk  Hand-off views of both levels and their read-back
# ============================================================================

VIEWS          := $(abspath $(BUILD))/views
BANK_OUT       := $(VIEWS)/crossing_bank
TOP_OUT        ?= $(VIEWS)/gulch_idb
VIEW_LOGS      := $(VIEWS)/logs
VIEW_CORNERS   := slow typical fast
VIEW_MODES     := func shift

# One thread a session, so that make -j4 keeps to four
VIEW_THREADS   ?= 1

# One session in a level's flow environment, logged to FOLDER/STEM.log
# $(1) level folder (bank, top), $(2) log folder, $(3) log stem, $(4) script and settings
define view_session
$(call flow_make,$(1)) NUM_CORES=$(VIEW_THREADS) LOG_DIR=$(2) RUN_LOG_NAME_STEM=$(3) \
	run RUN_SCRIPT=$(CURDIR)/flow/$(strip $(4)) > /dev/null || { tail -n 5 $(2)/$(3).log; exit 1; }
endef

.PHONY: views views-check views-check-arcs views-check-bad

# ----------------------------------------------------------------------------
# Crossing bank
# ----------------------------------------------------------------------------

# Layout, abstract and timing views are those the top was built with
$(BANK_OUT)/crossing_bank.gds: $(call content,$(FLOW_BUILD)/bank/final.gds)
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/bank/final.gds $@

$(BANK_OUT)/crossing_bank.lef: $(call content,$(FLOW_BUILD)/bank/crossing_bank.lef)
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/bank/crossing_bank.lef $@

define bank_liberty
$(BANK_OUT)/crossing_bank_$(1).lib: $(call content,$(FLOW_BUILD)/bank/crossing_bank_$(1).lib)
	mkdir -p $$(@D)
	cp $(FLOW_BUILD)/bank/crossing_bank_$(1).lib $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call bank_liberty,$(corner))))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The flow's GDS has the banks merged in
$(TOP_OUT)/gulch_idb.gds: $(call content,$(FLOW_BUILD)/top/final.gds)
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/top/final.gds $@

$(TOP_OUT)/gulch_idb.lef: $(call content,$(FLOW_BUILD)/top/final.def flow/write_abstract.tcl)
	mkdir -p $(@D) $(VIEW_LOGS)
	STAGE_ODB=$(call flow_results,top,gulch_idb)/6_final.odb STAGE_LEF=$@ \
		$(PNR_SHELL) $(CURDIR)/flow/write_abstract.tcl > $(VIEW_LOGS)/gulch_idb.lef.log

# Timing views, one corner a session, from constraints without the driving
# cell and on OpenROAD's extraction of the final layout. The top's flow has
# no typical corner, so its list is given here.
BANK_SPEF       = $(FLOW_BUILD)/bank/final.spef
TOP_SPEF        = $(FLOW_BUILD)/top/final.spef
TOP_VIEW_SDC    = $(VIEWS)/work/gulch_idb.view.sdc
TOP_TYPICAL     = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(BANK_VIEW_DIR)/crossing_bank_typical.lib $$(TABLE_LIB)'

$(TOP_VIEW_SDC): $(call content,$(TOP_SDC))
	mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SDC) > $@

define top_liberty
$(TOP_OUT)/gulch_idb_$(1).lib: $(call content,$(FLOW_BUILD)/top/final.def $(TOP_SPEF) $(TOP_VIEW_SDC) flow/write_views.tcl \
                                 $(FLOW_BUILD)/bank/crossing_bank_$(1).lib)
	mkdir -p $$(@D) $(VIEW_LOGS)
	$$(call view_session,top,$(VIEW_LOGS),gulch_idb_$(1).lib,write_views.tcl \
		VIEW_CORNER=$(1) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_SPEF=$(TOP_SPEF) VIEW_LIB=$$@ $(if $(filter typical,$(1)),$$(TOP_TYPICAL)))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_liberty,$(corner))))

# ----------------------------------------------------------------------------
# Shift mode timing views
# ----------------------------------------------------------------------------
# The same script writes them from the shift constraints, again one corner a
# session and without the driving cell. A view named shift_CORNER gives its
# library that name (crossing_bank_shift_slow) and reads the list
# SHIFT_CORNER_LIB_FILES, which is set here from the flow's own lists. The top
# links the bank's shift view.
BANK_SHIFT_SDC  = $(VIEWS)/work/crossing_bank.shift.view.sdc
TOP_SHIFT_SDC   = $(VIEWS)/work/gulch_idb.shift.view.sdc

view_upper      = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))
kit_libraries   = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))_NLDM_LIB_FILES
bank_shift_libraries = SHIFT_$(call view_upper,$(1))_LIB_FILES='$$($(call view_upper,$(1))_LIB_FILES)'
top_shift_libraries  = SHIFT_$(call view_upper,$(1))_LIB_FILES='$$($(call kit_libraries,$(1))) \
                       $(BANK_OUT)/crossing_bank_shift_$(1).lib $$(TABLE_LIB)'

$(BANK_SHIFT_SDC): $(call content,constraints/crossing_bank.shift.sdc)
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/crossing_bank.shift.sdc > $@

$(TOP_SHIFT_SDC): $(call content,constraints/gulch_idb.shift.sdc)
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/gulch_idb.shift.sdc > $@

define shift_liberty
$(BANK_OUT)/crossing_bank_shift_$(1).lib: $(call content,$(FLOW_BUILD)/bank/final.def $(BANK_SPEF) $(BANK_SHIFT_SDC) \
                                            flow/write_views.tcl)
	mkdir -p $$(@D) $(VIEW_LOGS)
	$$(call view_session,bank,$(VIEW_LOGS),crossing_bank_shift_$(1).lib,write_views.tcl \
		VIEW_CORNER=shift_$(1) $$(call bank_shift_libraries,$(1)) VIEW_SDC=$(BANK_SHIFT_SDC) VIEW_SPEF=$(BANK_SPEF) VIEW_LIB=$$@)

$(TOP_OUT)/gulch_idb_shift_$(1).lib: $(call content,$(FLOW_BUILD)/top/final.def $(TOP_SPEF) $(TOP_SHIFT_SDC) flow/write_views.tcl \
                                       $(BANK_OUT)/crossing_bank_shift_$(1).lib)
	mkdir -p $$(@D) $(VIEW_LOGS)
	$$(call view_session,top,$(VIEW_LOGS),gulch_idb_shift_$(1).lib,write_views.tcl \
		VIEW_CORNER=shift_$(1) $$(call top_shift_libraries,$(1)) VIEW_SDC=$(TOP_SHIFT_SDC) VIEW_SPEF=$(TOP_SPEF) VIEW_LIB=$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call shift_liberty,$(corner))))

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints of both levels
# ----------------------------------------------------------------------------

# The parasitics are those the timing views were written from.
# $(1) level folder, $(2) design, $(3) output folder
define level_views
$(3)/$(2).v $(3)/$(2).supply.v &: $(call content,$(FLOW_BUILD)/$(1)/final.def flow/handoff_netlist.tcl)
	mkdir -p $(3) $(VIEW_LOGS)
	$$(call view_session,$(1),$(VIEW_LOGS),$(2).netlist,handoff_netlist.tcl VIEW_DIR=$(3))

$(3)/$(2).spef: $(call content,$(FLOW_BUILD)/$(1)/final.spef)
	mkdir -p $(3)
	cp $(FLOW_BUILD)/$(1)/final.spef $$@
endef
$(eval $(call level_views,bank,crossing_bank,$(BANK_OUT)))
$(eval $(call level_views,top,gulch_idb,$(TOP_OUT)))

# The constraints measure the routed tree and read the sign-off helper, so
# each mode is written out in a session on the final layout.
# $(1) level folder, $(2) design, $(3) output folder, $(4) mode
define level_sdc
$(3)/$(2).$(4).sdc: $(call content,$(FLOW_BUILD)/$(1)/final.def $(3)/$(2).spef constraints/$(2).$(4).sdc \
                      flow/handoff_sdc.tcl /opt/signoff/sdc.tcl)
	mkdir -p $(3) $(VIEW_LOGS)
	$$(call view_session,$(1),$(VIEW_LOGS),$(2).$(4).sdc,handoff_sdc.tcl VIEW_SPEF=$(3)/$(2).spef \
		VIEW_MODE_SDC=$(CURDIR)/constraints/$(2).$(4).sdc VIEW_SDC=$$@)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call level_sdc,bank,crossing_bank,$(BANK_OUT),$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call level_sdc,top,gulch_idb,$(TOP_OUT),$(mode))))

view_files = $(addprefix $(2)/$(1),.gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _shift_$(corner).lib) \
                                   .v .supply.v .spef $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

views: $(call view_files,crossing_bank,$(BANK_OUT)) $(call view_files,gulch_idb,$(TOP_OUT))

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view is read once in a fresh session, whose log is kept beside the
# views. A read-back fails on an error, on a constraint that names nothing,
# or on a log that lacks the read of a view or the script's summary line.
READBACK_FAULTS = \[ERROR |^Error|$(UNMATCHED)

# A hand-off SDC must not source a file or read the environment
MACHINE_READS   = (^|[;{[:space:]])source[[:space:]]|::env|/opt/

# $(1) level folder, $(2) log, $(3) script and settings, $(4) expected lines, quoted
define readback
( $(call view_session,$(1),$(dir $(2)),$(basename $(notdir $(2))),$(3)) \
	&& ! grep -nE '$(READBACK_FAULTS)' $(2) \
	&& for line in $(4); do grep -qF -- "$$line" $(2) || { echo "$(2) lacks: $$line"; exit 1; }; done )
endef
read_of         = 'read $(1) generated-by'

# Every session that reads a netlist of the top links it against the bank's
# hand-off LEF and Liberty.
AT_TOP          = BANK_VIEW_DIR=$(BANK_OUT)

# $(1) corner
define readback_corner
views-check-bank-$(1): views
	$$(call readback,top,$(BANK_OUT)/readback_$(1).log,readback_netlist.tcl $(AT_TOP) \
		$(if $(filter typical,$(1)),$$(TOP_TYPICAL)) VIEW_CORNER=$(1) VIEW_FILE=$(TOP_OUT)/gulch_idb.v \
		VIEW_SPEF=$(TOP_OUT)/gulch_idb.spef VIEW_SDC=$(TOP_OUT)/gulch_idb.func.sdc,\
		$$(call read_of,$(BANK_OUT)/crossing_bank.lef) $$(call read_of,$(BANK_OUT)/crossing_bank_$(1).lib) \
		'VIEW NETLIST gulch_idb' 'VIEW SPEF' 'VIEW SDC')

views-check-top-$(1): views
	$$(call readback,top,$(TOP_OUT)/readback_$(1).log,readback_liberty.tcl \
		VIEW_FILE=$(TOP_OUT)/gulch_idb_$(1).lib VIEW_CELL=gulch_idb,\
		$$(call read_of,$(TOP_OUT)/gulch_idb_$(1).lib) 'VIEW LIBERTY gulch_idb_$(1)/gulch_idb')
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call readback_corner,$(corner))))

# The shift views, read as the functional ones are, the bank's with the
# top's shift constraints
define readback_shift_corner
views-check-bank-shift-$(1): views
	$$(call readback,top,$(BANK_OUT)/readback_shift_$(1).log,readback_netlist.tcl $(AT_TOP) \
		$$(call top_shift_libraries,$(1)) VIEW_CORNER=shift_$(1) VIEW_FILE=$(TOP_OUT)/gulch_idb.v \
		VIEW_SPEF=$(TOP_OUT)/gulch_idb.spef VIEW_SDC=$(TOP_OUT)/gulch_idb.shift.sdc,\
		$$(call read_of,$(BANK_OUT)/crossing_bank.lef) $$(call read_of,$(BANK_OUT)/crossing_bank_shift_$(1).lib) \
		'VIEW NETLIST gulch_idb' 'VIEW SPEF' 'VIEW SDC')

views-check-top-shift-$(1): views
	$$(call readback,top,$(TOP_OUT)/readback_shift_$(1).log,readback_liberty.tcl \
		VIEW_FILE=$(TOP_OUT)/gulch_idb_shift_$(1).lib VIEW_CELL=gulch_idb,\
		$$(call read_of,$(TOP_OUT)/gulch_idb_shift_$(1).lib) 'VIEW LIBERTY gulch_idb_shift_$(1)/gulch_idb')
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call readback_shift_corner,$(corner))))

# $(1) level folder, $(2) design, $(3) output folder, $(4) settings
define readback_level
views-check-$(1)-lef: views
	$$(call readback,$(1),$(3)/readback_lef.log,readback_lef.tcl VIEW_FILE=$(3)/$(2).lef VIEW_CELL=$(2),\
		$$(call read_of,$(3)/$(2).lef) 'VIEW LEF $(2)')

views-check-$(1)-supply: views
	$$(call readback,$(1),$(3)/readback_supply.log,readback_netlist.tcl $(4) \
		VIEW_CORNER=slow VIEW_FILE=$(3)/$(2).supply.v,\
		$$(call read_of,$(3)/$(2).supply.v) 'VIEW NETLIST $(2)')
endef
$(eval $(call readback_level,bank,crossing_bank,$(BANK_OUT)))
$(eval $(call readback_level,top,gulch_idb,$(TOP_OUT),$(AT_TOP)))

# $(1) level folder, $(2) design, $(3) output folder, $(4) settings, $(5) mode
define readback_mode
views-check-$(1)-$(5): views
	! grep -nE '$(MACHINE_READS)' $(3)/$(2).$(5).sdc
	$$(call readback,$(1),$(3)/readback_$(5).log,readback_netlist.tcl $(4) VIEW_CORNER=slow \
		VIEW_FILE=$(3)/$(2).v VIEW_SPEF=$(3)/$(2).spef VIEW_SDC=$(3)/$(2).$(5).sdc,\
		$$(call read_of,$(3)/$(2).v) $$(call read_of,$(3)/$(2).spef) $$(call read_of,$(3)/$(2).$(5).sdc) \
		'VIEW NETLIST $(2)' 'VIEW SPEF' 'VIEW SDC')
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call readback_mode,bank,crossing_bank,$(BANK_OUT),,$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call readback_mode,top,gulch_idb,$(TOP_OUT),$(AT_TOP),$(mode))))

READBACKS = $(foreach level,bank top,$(addprefix views-check-$(level)-,lef supply $(VIEW_MODES) $(VIEW_CORNERS) \
                                                  $(addprefix shift-,$(VIEW_CORNERS))))
.PHONY: $(READBACKS)

# With several corners in one session the fast view takes the slow corner's
# clock to output, which hides hold misses at the top. Outputs of every
# interface are compared between the slow and fast views of each level.
TOP_ARC_PORTS   = a_tx_tvalid a_crd_valid a_rx_tready b_tx_tvalid b_crd_valid ring_out_valid
BANK_ARC_PORTS  = a_push_valid a_rec_valid a_flush_idle b_push_valid b_rec_valid
TOP_SCAN_PORTS  = 'scan_out[0]' 'scan_out[9]' 'scan_out[10]'
BANK_SCAN_PORTS = 'scan_out[0]' 'scan_out[1]'
clock_to_output = $(PYTHON) scripts/clock_to_output.py --slow $(1) --fast $(2) $(3)

views-check-arcs: views
	set -o pipefail; $(call clock_to_output,$(TOP_OUT)/gulch_idb_slow.lib,$(TOP_OUT)/gulch_idb_fast.lib,$(TOP_ARC_PORTS)) \
		| tee $(TOP_OUT)/clock_to_output.txt
	set -o pipefail; $(call clock_to_output,$(BANK_OUT)/crossing_bank_slow.lib,$(BANK_OUT)/crossing_bank_fast.lib,$(BANK_ARC_PORTS)) \
		| tee $(BANK_OUT)/clock_to_output.txt
	set -o pipefail; $(call clock_to_output,$(TOP_OUT)/gulch_idb_shift_slow.lib,$(TOP_OUT)/gulch_idb_shift_fast.lib,\
		$(TOP_ARC_PORTS) $(TOP_SCAN_PORTS)) | tee $(TOP_OUT)/clock_to_output_shift.txt
	set -o pipefail; $(call clock_to_output,$(BANK_OUT)/crossing_bank_shift_slow.lib,$(BANK_OUT)/crossing_bank_shift_fast.lib,\
		$(BANK_ARC_PORTS) $(BANK_SCAN_PORTS)) | tee $(BANK_OUT)/clock_to_output_shift.txt

# ----------------------------------------------------------------------------
# Layout read-back
# ----------------------------------------------------------------------------

# Top cell, outline against the LEF, merged banks, memories without layout,
# and layers against the platform's KLayout map. The flow's list of cells
# that may stay empty comes from each level's settings.
VIEW_LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
gds_allow_empty = $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' flow/$(1)/config.mk)

# $(1) level folder, $(2) design, $(3) output folder, $(4) GDS, $(5) macros
define gds_check
$(PYTHON_EXE) scripts/gds_check.py --gds $(4) --lef $(3)/$(2).lef --cell $(2) --tech $(VIEW_LAYER_TECH) \
	--netlist $(3)/$(2).v --allow-empty '$(call gds_allow_empty,$(1))' $(5)
endef
BANK_GDS_MACROS = --empty sram_2clk_128x64
TOP_GDS_MACROS  = --block crossing_bank=$(BANK_OUT)/crossing_bank.gds --empty fakeram7_2048x39

.PHONY: views-check-bank-gds views-check-top-gds
views-check-bank-gds: views
	set -o pipefail; $(call gds_check,bank,crossing_bank,$(BANK_OUT),$(BANK_OUT)/crossing_bank.gds,$(BANK_GDS_MACROS)) \
		| tee $(BANK_OUT)/gds_check.txt

views-check-top-gds: views
	set -o pipefail; $(call gds_check,top,gulch_idb,$(TOP_OUT),$(TOP_OUT)/gulch_idb.gds,$(TOP_GDS_MACROS)) \
		| tee $(TOP_OUT)/gds_check.txt

views-check: $(READBACKS) views-check-arcs views-check-bank-gds views-check-top-gds

# ----------------------------------------------------------------------------
# Bad inputs: every view check must fail on them
# ----------------------------------------------------------------------------

VIEW_CASES      = $(VIEWS)/cases

# A bank timing view cut off in its first pin and read at the top, a fast
# view that carries the slow figures, the source constraints, which read the
# sign-off helper, and small GDS files written here: a top of the wrong
# outline with a layer outside the kit, empty banks and no table, a top whose
# bank is not the bank's GDS and is placed once too few, the bank's layout
# handed off as the top, and the bank's GDS with a placement blockage on 31/0
views-check-bad: views
	mkdir -p $(VIEW_CASES)/truncated
	cp tests/cases/views_truncated_liberty/crossing_bank_slow.lib $(BANK_OUT)/crossing_bank.lef $(VIEW_CASES)/truncated/
	! $(call readback,top,$(VIEW_CASES)/readback_truncated.log,readback_netlist.tcl \
		BANK_VIEW_DIR=$(VIEW_CASES)/truncated VIEW_CORNER=slow VIEW_FILE=$(TOP_OUT)/gulch_idb.v,\
		'VIEW NETLIST gulch_idb')
	grep -q '^\[ERROR .*truncated/crossing_bank_slow.lib line' $(VIEW_CASES)/readback_truncated.log
	! grep -q '^VIEW NETLIST' $(VIEW_CASES)/readback_truncated.log
	! $(call clock_to_output,$(BANK_OUT)/crossing_bank_slow.lib,$(BANK_OUT)/crossing_bank_slow.lib,$(BANK_ARC_PORTS)) \
		> $(VIEW_CASES)/clock_to_output_equal.txt
	grep -q '^CLOCK TO OUTPUT FAIL  a_push_valid: fast view not below slow view' $(VIEW_CASES)/clock_to_output_equal.txt
	grep -qE '$(MACHINE_READS)' constraints/gulch_idb.func.sdc
	$(PYTHON_EXE) tests/cases/views_bad_gds/make_gds.py --out $(VIEW_CASES)/gds --bank $(BANK_OUT)/crossing_bank.gds \
		--top-size $$(sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1,\2/p' $(TOP_OUT)/gulch_idb.lef | head -n 1)
	! $(call gds_check,top,gulch_idb,$(TOP_OUT),$(VIEW_CASES)/gds/damaged.gds,$(TOP_GDS_MACROS)) \
		> $(VIEW_CASES)/gds_damaged.txt
	grep -qF 'GDS FAIL  gulch_idb: bounding box (0, 0) to (100, 50) um' $(VIEW_CASES)/gds_damaged.txt
	grep -qF 'GDS FAIL  gulch_idb: die outline on 235/0 is (0, 0) to (100, 50)' $(VIEW_CASES)/gds_damaged.txt
	grep -qF 'GDS FAIL  gulch_idb: layer 63/0 is not in the platform' $(VIEW_CASES)/gds_damaged.txt
	grep -qF 'GDS FAIL  gulch_idb: crossing_bank has no layout' $(VIEW_CASES)/gds_damaged.txt
	grep -qF 'GDS FAIL  gulch_idb: no cell fakeram7_2048x39' $(VIEW_CASES)/gds_damaged.txt
	! $(call gds_check,top,gulch_idb,$(TOP_OUT),$(VIEW_CASES)/gds/stale_bank.gds,$(TOP_GDS_MACROS)) \
		> $(VIEW_CASES)/gds_stale_bank.txt
	grep -qF 'GDS FAIL  gulch_idb: crossing_bank is placed 3 times in gulch_idb, the netlist has 4' \
		$(VIEW_CASES)/gds_stale_bank.txt
	grep -qF 'GDS FAIL  gulch_idb: crossing_bank differs from $(BANK_OUT)/crossing_bank.gds' $(VIEW_CASES)/gds_stale_bank.txt
	grep -qF 'GDS OK    gulch_idb: fakeram7_2048x39 placed 2 times without layout' $(VIEW_CASES)/gds_stale_bank.txt
	! grep -q 'bounding box\|die outline\|layer map' $(VIEW_CASES)/gds_stale_bank.txt
	! $(call gds_check,top,gulch_idb,$(TOP_OUT),$(VIEW_CASES)/gds/wrong_level.gds,$(TOP_GDS_MACROS)) \
		> $(VIEW_CASES)/gds_wrong_level.txt
	grep -qF 'GDS FAIL  gulch_idb: top cell is crossing_bank, not gulch_idb' $(VIEW_CASES)/gds_wrong_level.txt
	! $(call gds_check,bank,crossing_bank,$(BANK_OUT),$(VIEW_CASES)/gds/blockage.gds,$(BANK_GDS_MACROS)) \
		> $(VIEW_CASES)/gds_blockage.txt
	grep -qF 'GDS FAIL  crossing_bank: layer 31/0 is not in the platform' $(VIEW_CASES)/gds_blockage.txt
	test $$(grep -c '^GDS FAIL' $(VIEW_CASES)/gds_blockage.txt) -eq 1
	@echo "VIEW BAD CASES FAIL AS EXPECTED  truncated bank Liberty, fast view with slow figures, SDC that sources," \
		"damaged GDS, stale bank in the GDS, GDS of the wrong level, bank GDS with a blockage layer"
