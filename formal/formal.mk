# FORMAL PROOFS
# make prove-drain proves with SymbiYosys that the drain never starts a range other than the oldest one.
# make test-prove-drain runs the same proof on a copy of the RTL whose hold registers no longer absorb every
# bank-group collision, and must see it fail.

FORMAL_BUILD   := build/formal
FORMAL_TIMEOUT := 1200
SBY            ?= sby

.PHONY: prove-drain test-prove-drain formal-tool

formal-tool:
	@command -v $(SBY) >/dev/null || { echo "prove-drain: FAIL, $(SBY) not found"; exit 1; }
	@command -v yices-smt2 >/dev/null || { echo "prove-drain: FAIL, yices-smt2 not found"; exit 1; }

# Runs one task of the proof file on an RTL folder and checks the status that SymbiYosys wrote. A time-out, an
# error or an undecided induction leaves another status and fails.
# $(1) task, $(2) RTL folder, $(3) status that the task must end in
define sby_task
	@rm -rf $(FORMAL_BUILD)/drain_pass_$(1)
	@mkdir -p $(FORMAL_BUILD)
	@start=$$(date +%s); \
	PROOF_RTL=$(2) timeout $(FORMAL_TIMEOUT) $(SBY) --prefix $(FORMAL_BUILD)/drain_pass formal/drain_pass.sby $(1) \
	  > $(FORMAL_BUILD)/drain_pass_$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(FORMAL_BUILD)/drain_pass_$(1)/status 2>/dev/null); \
	grep -E "summary: +(successful|failed assertion|reached|unreached)" $(FORMAL_BUILD)/drain_pass_$(1).log | sed 's/^.*summary: */  /'; \
	echo "prove-drain: task $(1) ended $${status:-without a status} in $$(( $$(date +%s) - start )) s (log $(FORMAL_BUILD)/drain_pass_$(1).log)"; \
	[ "$$status" = "$(3)" ] || { echo "prove-drain: FAIL, task $(1) must end $(3)"; exit 1; }
endef

prove-drain: formal-tool
	$(call sby_task,proof,rtl,PASS)
	@grep -q "summary: successful proof by k-induction" $(FORMAL_BUILD)/drain_pass_proof.log || \
	  { echo "prove-drain: FAIL, no k-induction proof in the log"; exit 1; }
	$(call sby_task,cover,rtl,PASS)
	@echo "prove-drain: PASS"

# The broken copy lets a full hold register wait while the other group takes a direct write, so a later slot can be
# written before an earlier one. The full proof must fail in its base case, and the pass alone must be reached.
FORMAL_BAD := $(FORMAL_BUILD)/bad/rtl
test-prove-drain: formal-tool
	@rm -rf $(FORMAL_BAD); mkdir -p $(FORMAL_BAD); cp rtl/*.sv $(FORMAL_BAD)/
	@sed -i 's/assign hold_write\[group\] = hold_valid_q\[group\] & ~drain_read\[group\];/assign hold_write[group] = hold_valid_q[group] \& ~drain_read[group] \& ~input_group[1 - group];/' \
	  $(FORMAL_BAD)/aob_ingress.sv
	@if cmp -s rtl/aob_ingress.sv $(FORMAL_BAD)/aob_ingress.sv; then echo "test-prove-drain: the edit changed nothing"; exit 1; fi
	$(call sby_task,broken,$(FORMAL_BAD),FAIL)
	@grep -q "summary: counterexample trace \[basecase\]" $(FORMAL_BUILD)/drain_pass_broken.log || \
	  { echo "test-prove-drain: FAIL, the broken copy gave no counterexample from reset"; exit 1; }
	$(call sby_task,broken_pass,$(FORMAL_BAD),FAIL)
	@grep -q "summary: *failed assertion drain_pass.no_pass " $(FORMAL_BUILD)/drain_pass_broken_pass.log || \
	  { echo "test-prove-drain: FAIL, the broken copy did not reach a pass"; exit 1; }
	@echo "test-prove-drain: the proof failed on the broken copy, as it must"
