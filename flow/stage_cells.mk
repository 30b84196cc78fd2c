# ============================================================================
# stage_cells.mk  Cell counts of both levels after each stage
# ============================================================================

.PHONY: stage-cells

# Stage rows: label, database, view (see flow/count_cells.tcl). The floorplan
# stage runs its repair before the scan swap, and the clock tree stage its
# hold repair after the tree, so each of these databases gives two rows.
STAGE_ROWS := synthesis:1_synth:plain \
              floorplan_repair:2_1_floorplan:plain_flops \
              scan_swap:2_1_floorplan:plain \
              global_placement:3_3_place_gp:plain \
              placement_repair:3_4_place_resized:plain \
              clock_tree:4_1_cts:no_hold \
              hold_repair:4_1_cts:plain \
              global_route:5_1_grt:plain \
              detailed_route:5_2_route:plain \
              eco:5_route:plain \
              final:6_final:plain

# The target reads the stage databases as they stand and never starts the
# layout flow; a missing database fails it.
# $(1) level folder, $(2) results folder
define stage_cells
	rm -f $(FLOW_BUILD)/$(1)/stage_cells.txt $(FLOW_BUILD)/$(1)/stage_cells.counts \
		$(FLOW_BUILD)/$(1)/stage_cells.areas $(FLOW_BUILD)/$(1)/stage_cells.log
	for row in $(STAGE_ROWS); do \
		IFS=: read -r label stage view <<< "$$row"; \
		STAGE_ODB=$(2)/$$stage.odb STAGE_LABEL=$$label STAGE_VIEW=$$view \
		CELL_COUNTS=$(FLOW_BUILD)/$(1)/stage_cells.counts CELL_AREAS=$(FLOW_BUILD)/$(1)/stage_cells.areas \
			$(PNR_SHELL) -threads 1 $(CURDIR)/flow/count_cells.tcl >> $(FLOW_BUILD)/$(1)/stage_cells.log 2>&1 \
			|| { tail -5 $(FLOW_BUILD)/$(1)/stage_cells.log; exit 1; }; \
	done
	test $$(grep -c 'FLW-1045' $(FLOW_BUILD)/$(1)/stage_cells.log) -eq $(words $(STAGE_ROWS))
	{ echo "Cells of $(1) after each stage (fill, taps and macros left out)"; echo; \
	  cat $(FLOW_BUILD)/$(1)/stage_cells.counts; echo; \
	  echo "Cell area in um2 (LEF footprint)"; echo; \
	  cat $(FLOW_BUILD)/$(1)/stage_cells.areas; } > $(FLOW_BUILD)/$(1)/stage_cells.txt
	cat $(FLOW_BUILD)/$(1)/stage_cells.txt
endef

stage-cells:
	$(call stage_cells,bank,$(BANK_RESULTS))
	$(call stage_cells,top,$(TOP_RESULTS))

# ----------------------------------------------------------------------------
# Placed and routed totals against the release's bars
# ----------------------------------------------------------------------------

.PHONY: cell-bars cell-bars-bad

cell-bars:
	$(PYTHON) scripts/cell_bars.py --bank $(FLOW_BUILD)/bank/stage_cells.txt --top $(FLOW_BUILD)/top/stage_cells.txt

# Totals over both bars, and a table with a line that is not read
cell-bars-bad:
	! $(PYTHON) scripts/cell_bars.py --bank tests/cases/cell_bars_over/bank.txt \
		--top tests/cases/cell_bars_over/top.txt > $(FLOW_BUILD)/cell_bars_over.log
	grep -q '^placed .* OVER$$' $(FLOW_BUILD)/cell_bars_over.log
	grep -q '^routed .* OVER$$' $(FLOW_BUILD)/cell_bars_over.log
	! $(PYTHON) scripts/cell_bars.py --bank tests/cases/cell_bars_over/bank.txt \
		--top tests/cases/cell_bars_cut/top.txt > $(FLOW_BUILD)/cell_bars_cut.log
	grep -q 'not read: global_route *n/a' $(FLOW_BUILD)/cell_bars_cut.log
	@echo "CELL BARS BAD CASES FAIL AS EXPECTED  totals over both bars, a line that is not read"

# ----------------------------------------------------------------------------
# Cells that the layout added, by cause
# ----------------------------------------------------------------------------

.PHONY: added-cells

# $(1) level folder, $(2) results folder, $(3) design
define added_cells
	STAGE_ODB=$(2)/6_final.odb ADDED_CELLS_TSV=$(FLOW_BUILD)/$(1)/added_cells.tsv \
		$(PNR_SHELL) -threads 1 $(CURDIR)/flow/added_cells.tcl > $(FLOW_BUILD)/$(1)/added_cells.log 2>&1 \
		|| { tail -5 $(FLOW_BUILD)/$(1)/added_cells.log; exit 1; }
	grep -q 'FLW-1000' $(FLOW_BUILD)/$(1)/added_cells.log
	$(PYTHON) scripts/added_cells.py --rows $(FLOW_BUILD)/$(1)/added_cells.tsv --def $(FLOW_BUILD)/$(1)/final.def \
		--level $(3) > $(FLOW_BUILD)/$(1)/added_cells.txt
	cat $(FLOW_BUILD)/$(1)/added_cells.txt
endef

added-cells:
	$(call added_cells,bank,$(BANK_RESULTS),crossing_bank)
	$(call added_cells,top,$(TOP_RESULTS),gulch_idb)
