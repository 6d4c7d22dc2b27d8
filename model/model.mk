# MURPHI MODELS
# make model checks the ordering protocol with rumur. It runs outside CI.

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_TIMEOUT := 300
MODEL_CC      := cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR_FLAGS   := --threads 2 --pack-state off

# Each run names its model, the deadlock check, the edits that make it from
# the model file, and the result it must give: pass, or the error text of the
# counterexample that a variant has to reproduce.

messages_two_ports.source   := aob_messages
messages_two_ports.deadlock := stuck
messages_two_ports.edits    :=
messages_two_ports.expect   := pass

messages_one_port.source   := aob_messages
messages_one_port.deadlock := stuck
messages_one_port.edits    := 's/^\(\s*PORTS\s*:\s*\)2;/\11;/' \
                              's/^\(\s*REQUESTS\s*:\s*\)2;/\15;/' \
                              's/^\(\s*ATOMICS\s*:\s*\)2;/\14;/' \
                              '/^cover "crossed ownership/,/;$$/d'
messages_one_port.expect   := pass

messages_own_hold.source   := aob_messages
messages_own_hold.deadlock := stuck
messages_own_hold.edits    := 's/^\(\s*OWN_HOLD\s*:\s*\)false;/\1true;/'
messages_own_hold.expect   := deadlock

messages_no_credit.source   := aob_messages
messages_no_credit.deadlock := stuck
messages_no_credit.edits    := $(messages_one_port.edits) \
                               's/^\(\s*ATOMIC_CREDIT\s*:\s*\)true;/\1false;/'
messages_no_credit.expect   := deadlock

messages_shared_sequence.source   := aob_messages
messages_shared_sequence.deadlock := stuck
messages_shared_sequence.edits    := $(messages_one_port.edits) \
                                     's/^\(\s*WRITE_ORDER\s*:\s*\)true;/\1false;/'
messages_shared_sequence.expect   := deadlock

pipeline.source   := aob_pipeline
pipeline.deadlock := stuttering
pipeline.edits    :=
pipeline.expect   := pass

pipeline_no_complete_valid.source   := aob_pipeline
pipeline_no_complete_valid.deadlock := stuttering
pipeline_no_complete_valid.edits    := 's/^\(\s*COMPLETE_VALID\s*:\s*\)true;/\1false;/'
pipeline_no_complete_valid.expect   := atomic sent before an earlier write was acknowledged

pipeline_no_pass_limit.source   := aob_pipeline
pipeline_no_pass_limit.deadlock := stuttering
pipeline_no_pass_limit.edits    := 's/^\(\s*PASS_LIMITED\s*:\s*\)true;/\1false;/'
pipeline_no_pass_limit.expect   := deadlock

# Revision B0: the anti-starvation rule, and the same counter with the pass
# enable left open, which the rule's check must catch.
pipeline_b0.source   := aob_pipeline
pipeline_b0.deadlock := stuttering
pipeline_b0.edits    := 's/^\(\s*ANTI_STARVATION\s*:\s*\)false;/\1true;/'
pipeline_b0.expect   := pass

pipeline_b0_no_gate.source   := aob_pipeline
pipeline_b0_no_gate.deadlock := stuttering
pipeline_b0_no_gate.edits    := $(pipeline_b0.edits) \
                                's/^\(\s*STARVE_GATE\s*:\s*\)true;/\1false;/'
pipeline_b0_no_gate.expect   := younger range started while the anti-starvation rule is active

MODEL_RUNS := messages_two_ports messages_one_port messages_own_hold \
              messages_no_credit messages_shared_sequence \
              pipeline pipeline_no_complete_valid pipeline_no_pass_limit \
              pipeline_b0 pipeline_b0_no_gate

.PHONY: model model-tool model-force
.NOTPARALLEL: model

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.result)
	@cat $^

model-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

# MODEL VARIANTS
# Every edit must change the file, so a renamed constant fails here.
$(MODEL_BUILD)/%.m: $(wildcard $(MODEL_SOURCE)/*.m) model/model.mk | model-tool
	@mkdir -p $(@D)
	cp $(MODEL_SOURCE)/$($*.source).m $@.tmp
	@for edit in $($*.edits); do \
	  cp $@.tmp $@.before; \
	  sed -i -e "$$edit" $@.tmp; \
	  if cmp -s $@.tmp $@.before; then \
	    echo "model: edit $$edit changed nothing in $*"; rm -f $@.tmp $@.before; exit 1; \
	  fi; \
	done
	@rm -f $@.before
	mv $@.tmp $@

# VERIFIERS
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --deadlock-detection $($*.deadlock) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# RUNS
# The verifier exits 0 with "No error found" on a pass and 1 with a trace
# on an error. A run that times out fails, whatever it expects.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier model-force
	@rm -f $@
	@echo "model: running $*"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | cut -d' ' -f1); \
	found=$$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$*.log | sed -n 3p | sed 's/^\s*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* FAIL, no result within $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ "$($*.expect)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model: $* FAIL: $${found:-see $(MODEL_BUILD)/$*.log}"; exit 1; \
	  fi; \
	  verdict="pass"; \
	else \
	  if [ $$status -ne 1 ] || ! printf '%s\n' "$$found" | grep -qF "$($*.expect)"; then \
	    echo "model: $* FAIL, expected \"$($*.expect)\", got \"$$found\" (exit $$status)"; exit 1; \
	  fi; \
	  verdict="fails as expected: $$found"; \
	fi; \
	printf '%-28s %-52s %10s states %4s s\n' "$*" "$$verdict" "$$states" "$$seconds" > $@

model-force:

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
