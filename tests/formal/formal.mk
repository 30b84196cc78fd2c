# ============================================================================
# formal.mk  Formal equivalence of the writer and its mutants
# ============================================================================

BUILD          ?= build
SBY            ?= sby
FORMAL_LIMIT   ?= 1800
FORMAL_JOBS    ?= 2
MUTANT98_SRC   := tests/formal/mutant98
MUTANT98       := $(BUILD)/formal/mutant98
MUTANT98_WORK  := $(MUTANT98)/src
FLUSH          := $(BUILD)/formal/mutant98_flush
FLUSH_WORK     := $(FLUSH)/src
FLUSH_RTL      := rtl/common/gulch_pkg.sv rtl/common/sync_2ff.sv rtl/common/reset_bypass.sv \
                  rtl/common/reset_sync.sv rtl/top/reset_control.sv rtl/common/sram_buffer.sv \
                  rtl/bank/pointer_sync.sv rtl/bank/bank_arbiter.sv rtl/bank/bank_credit.sv \
                  rtl/bank/bank_reader.sv rtl/bank/bank_writer.sv rtl/bank/crossing_bank.sv
FLUSH_BENCH    := sram_free.v flush_clocks.v count_quiet.sv flush_check.sv mutant98_flush.sv

.PHONY: formal-mutant98 formal-mutant98-bad formal-mutant98-open mutant98-sources
.PHONY: formal-mutant98-assumptions formal-mutant98-assumptions-reach formal-mutant98-assumptions-counts
.PHONY: formal-mutant98-assumptions-bad
.PHONY: mutant98-flush-sources

# ----------------------------------------------------------------------------
# Writer copies for the miter
# ----------------------------------------------------------------------------

# The writer's own concurrent assertions are cut from both copies, because
# the SystemVerilog reader of the formal tools refuses them. Each mutant is
# a patch on that copy, and a patch that no longer applies stops the run.
mutant98-sources:
	rm -rf $(MUTANT98_WORK)
	mkdir -p $(MUTANT98_WORK)/bad
	grep -q '^  // Assertions$$' rtl/bank/bank_writer.sv
	sed '/^  \/\/ Assertions$$/,/^endmodule$$/{/^endmodule$$/!d}' rtl/bank/bank_writer.sv \
		> $(MUTANT98_WORK)/bank_writer_gold.sv
	! grep -q 'assert' $(MUTANT98_WORK)/bank_writer_gold.sv
	patch --quiet --fuzz=0 -o - $(MUTANT98_WORK)/bank_writer_gold.sv $(MUTANT98_SRC)/mutant98.patch \
		> $(MUTANT98_WORK)/bank_writer_gate.sv
	patch --quiet --fuzz=0 -o - $(MUTANT98_WORK)/bank_writer_gold.sv $(MUTANT98_SRC)/mutant98_bad.patch \
		> $(MUTANT98_WORK)/bad/bank_writer_gate.sv
	cp rtl/common/gulch_pkg.sv $(MUTANT98_SRC)/mutant98_miter.sv $(MUTANT98_WORK)/
	sed 's/^timeout .*/timeout $(FORMAL_LIMIT)/' $(MUTANT98_SRC)/mutant98.sby > $(MUTANT98_WORK)/mutant98.sby
	grep -q '^timeout $(FORMAL_LIMIT)$$' $(MUTANT98_WORK)/mutant98.sby

# ----------------------------------------------------------------------------
# Bank copies for the flush proof
# ----------------------------------------------------------------------------

# The same reader refuses the concurrent assertions of the bank and the
# reset control, so every such statement is cut from the copies. The memory
# macros are replaced by a model with free read data.
mutant98-flush-sources:
	rm -rf $(FLUSH_WORK)
	mkdir -p $(FLUSH_WORK)
	for file in $(FLUSH_RTL); do \
	    copy=$(FLUSH_WORK)/$$(basename $$file); \
	    perl -0pe 's/^[ \t]*assert property\s*\(.*?\);[ \t]*\n//gms' $$file > $$copy || exit 1; \
	    test $$(grep -c -E 'always|assign|endmodule' $$file) = $$(grep -c -E 'always|assign|endmodule' $$copy) \
	        || { echo "$$file: the cut took more than assertions"; exit 1; }; \
	done
	! grep -q 'assert property' $(FLUSH_WORK)/*.sv
	for file in $(FLUSH_BENCH); do \
	    cat $(MUTANT98_SRC)/$$file > $(FLUSH_WORK)/$$file || exit 1; \
	done
	sed 's/^timeout .*/timeout $(FORMAL_LIMIT)/' $(MUTANT98_SRC)/mutant98_flush.sby > $(FLUSH_WORK)/mutant98_flush.sby
	grep -q '^timeout $(FORMAL_LIMIT)$$' $(FLUSH_WORK)/mutant98_flush.sby

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1) check folder, $(2) script, $(3) task, with its log beside the task folder
define formal_run
	(cd $(1)/src && timeout $$(( $(FORMAL_LIMIT) + 60 )) \
		$(SBY) -f -j $(FORMAL_JOBS) -d ../$(3) $(2) $(3)) > $(1)/$(3).log 2>&1; \
	echo $$? > $(1)/$(3).status
endef

# Only a finished proof passes. A time-out, an unknown result or a missing
# summary fails.
define formal_proved
	@status=$$(cat $(1)/$(2).status); \
	if [ "$$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' $(1)/$(2).log; then \
	    grep -E 'summary: (Elapsed clock|engine_0 .* returned)' $(1)/$(2).log; \
	    echo "$(notdir $(1)) $(2): proved"; \
	else \
	    echo "$(notdir $(1)) $(2): NOT PROVED (exit $$status), see $(1)/$(2).log"; exit 1; \
	fi
endef

# A bounded run passes only when it has reached its whole depth.
define formal_bounded
	@status=$$(cat $(1)/$(2).status); \
	if [ "$$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' $(1)/$(2).log; then \
	    grep -E 'summary: (Elapsed clock|engine_0 .* returned)' $(1)/$(2).log; \
	    echo "$(notdir $(1)) $(2): no failure up to depth $(3), bounded, not a proof"; \
	else \
	    echo "$(notdir $(1)) $(2): BOUND NOT REACHED (exit $$status), see $(1)/$(2).log"; exit 1; \
	fi
endef

# $(3) the cover statements that must all be reached
define formal_reached
	@status=$$(cat $(1)/$(2).status); \
	missing=; \
	for name in $(3); do \
	    grep -q "reached cover statement .*$$name" $(1)/$(2).log || missing="$$missing $$name"; \
	done; \
	if [ "$$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' $(1)/$(2).log && [ -z "$$missing" ]; then \
	    grep -E 'summary:   reached' $(1)/$(2).log; \
	    echo "$(notdir $(1)) $(2): covered"; \
	else \
	    echo "$(notdir $(1)) $(2): NOT COVERED (exit $$status,$$missing), see $(1)/$(2).log"; exit 1; \
	fi
endef

# $(3) the assertion that a run meant to fail must end on, with a trace
define formal_refuted
	@status=$$(cat $(1)/$(2).status); \
	if [ "$$status" = 2 ] && grep -q 'DONE (FAIL, rc=2)' $(1)/$(2).log \
	   && grep -q 'failed assertion $(3)' $(1)/$(2).log \
	   && test -s $(1)/$(2)/engine_0/trace.vcd; then \
	    grep -E 'summary: (Elapsed clock|counterexample|  failed)' $(1)/$(2).log; \
	    echo "$(notdir $(1)) $(2): fails as expected"; \
	else \
	    echo "$(notdir $(1)) $(2): NOT FAILING as expected (exit $$status), see $(1)/$(2).log"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Writer miter
# ----------------------------------------------------------------------------

# The miter of the writer and mutant 98 under the flush protocol: reach of
# the mutation, then k-induction with the strengthening assertions and PDR
# without them. Both cover statements must be reached, so the proof does not
# stand on an environment that never lets the seen registers part.
formal-mutant98: mutant98-sources
	$(call formal_run,$(MUTANT98),mutant98.sby,reach)
	$(call formal_reached,$(MUTANT98),reach,mutant98_miter.seen_parted mutant98_miter.freed_after)
	$(call formal_run,$(MUTANT98),mutant98.sby,prove)
	$(call formal_proved,$(MUTANT98),prove)
	$(call formal_run,$(MUTANT98),mutant98.sby,pdr)
	$(call formal_proved,$(MUTANT98),pdr)

# The same miter with seen stuck at its old value must give a counterexample
formal-mutant98-bad: mutant98-sources
	$(call formal_run,$(MUTANT98),mutant98.sby,bad)
	$(call formal_refuted,$(MUTANT98),bad,mutant98_miter.equal_outputs)

# Without the flush protocol mutant 98 is told apart at the writer's outputs
formal-mutant98-open: mutant98-sources
	$(call formal_run,$(MUTANT98),mutant98.sby,open)
	$(call formal_refuted,$(MUTANT98),open,mutant98_miter.equal_outputs)

# ----------------------------------------------------------------------------
# Flush assumptions on the bank
# ----------------------------------------------------------------------------

# Reach of the end of a late flush at both writers, with the clocks at the
# release ratio
formal-mutant98-assumptions-reach: mutant98-flush-sources
	$(call formal_run,$(FLUSH),mutant98_flush.sby,flush_reach)
	$(call formal_reached,$(FLUSH),flush_reach,u_ab_check.flush_ended u_ab_check.counts_cleared u_ba_check.flush_ended u_ba_check.counts_cleared)

# The miter's two flush assumptions, asserted at both writers of the bank
# under the top's reset control: reach of the end of a late flush, then the
# clear before the end and the zero flags of the crossed counts on the whole
# bank, then the counts at the end, bounded, with the count registers cut to
# free values and the proved flags assumed in their place.
formal-mutant98-assumptions: formal-mutant98-assumptions-reach
	$(call formal_run,$(FLUSH),mutant98_flush.sby,flush_quiet)
	$(call formal_proved,$(FLUSH),flush_quiet)
	$(call formal_run,$(FLUSH),mutant98_flush.sby,flush_bounded)
	$(call formal_bounded,$(FLUSH),flush_bounded,100)

# The counts at the end without a bound, on the same cut model, which stands
# only on the flags that flush_quiet proves. PDR has not finished within the
# limit, so this target fails until it does.
formal-mutant98-assumptions-counts: mutant98-flush-sources
	$(call formal_run,$(FLUSH),mutant98_flush.sby,flush_quiet)
	$(call formal_proved,$(FLUSH),flush_quiet)
	$(call formal_run,$(FLUSH),mutant98_flush.sby,flush_counts)
	$(call formal_proved,$(FLUSH),flush_counts)

# With the peer's acknowledge left free, or with power-on resets that need not
# overlap, the peer's counts are still set when a late flush ends.
formal-mutant98-assumptions-bad: mutant98-flush-sources
	$(call formal_run,$(FLUSH),mutant98_flush.sby,flush_open)
	$(call formal_refuted,$(FLUSH),flush_open,mutant98_flush.*ends_counts_cleared)
	$(call formal_run,$(FLUSH),mutant98_flush.sby,flush_short)
	$(call formal_refuted,$(FLUSH),flush_short,mutant98_flush.*ends_counts_cleared)
