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

.PHONY: formal-mutant98 formal-mutant98-bad formal-mutant98-open mutant98-sources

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
# Runs
# ----------------------------------------------------------------------------

# $(1) task, with its log beside the task folder
define mutant98_run
	(cd $(MUTANT98_WORK) && timeout $$(( $(FORMAL_LIMIT) + 60 )) \
		$(SBY) -f -j $(FORMAL_JOBS) -d ../$(1) mutant98.sby $(1)) > $(MUTANT98)/$(1).log 2>&1; \
	echo $$? > $(MUTANT98)/$(1).status
endef

# Only a finished proof passes. A time-out, an unknown result or a missing
# summary fails.
define mutant98_proved
	@status=$$(cat $(MUTANT98)/$(1).status); \
	if [ "$$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' $(MUTANT98)/$(1).log; then \
	    grep -E 'summary: (Elapsed clock|engine_0 .* returned)' $(MUTANT98)/$(1).log; \
	    echo "mutant98 $(1): proved"; \
	else \
	    echo "mutant98 $(1): NOT PROVED (exit $$status), see $(MUTANT98)/$(1).log"; exit 1; \
	fi
endef

# Both cover statements must be reached, so the proof does not stand on an
# environment that never lets the seen registers part.
define mutant98_reached
	@status=$$(cat $(MUTANT98)/$(1).status); \
	if [ "$$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' $(MUTANT98)/$(1).log \
	   && grep -q 'reached cover statement mutant98_miter.seen_parted' $(MUTANT98)/$(1).log \
	   && grep -q 'reached cover statement mutant98_miter.freed_after' $(MUTANT98)/$(1).log; then \
	    grep -E 'summary:   reached' $(MUTANT98)/$(1).log; \
	    echo "mutant98 $(1): covered"; \
	else \
	    echo "mutant98 $(1): NOT COVERED (exit $$status), see $(MUTANT98)/$(1).log"; exit 1; \
	fi
endef

# A run that is meant to fail must end with a trace on the output miter.
define mutant98_refuted
	@status=$$(cat $(MUTANT98)/$(1).status); \
	if [ "$$status" = 2 ] && grep -q 'DONE (FAIL, rc=2)' $(MUTANT98)/$(1).log \
	   && grep -q 'failed assertion mutant98_miter.equal_outputs' $(MUTANT98)/$(1).log \
	   && test -s $(MUTANT98)/$(1)/engine_0/trace.vcd; then \
	    grep -E 'summary: (Elapsed clock|counterexample|  failed)' $(MUTANT98)/$(1).log; \
	    echo "mutant98 $(1): fails as expected"; \
	else \
	    echo "mutant98 $(1): NOT FAILING as expected (exit $$status), see $(MUTANT98)/$(1).log"; exit 1; \
	fi
endef

# The miter of the writer and mutant 98 under the flush protocol: reach of
# the mutation, then k-induction with the strengthening assertions and PDR
# without them
formal-mutant98: mutant98-sources
	$(call mutant98_run,reach)
	$(call mutant98_reached,reach)
	$(call mutant98_run,prove)
	$(call mutant98_proved,prove)
	$(call mutant98_run,pdr)
	$(call mutant98_proved,pdr)

# The same miter with seen stuck at its old value must give a counterexample
formal-mutant98-bad: mutant98-sources
	$(call mutant98_run,bad)
	$(call mutant98_refuted,bad)

# Without the flush protocol mutant 98 is told apart at the writer's outputs
formal-mutant98-open: mutant98-sources
	$(call mutant98_run,open)
	$(call mutant98_refuted,open)
