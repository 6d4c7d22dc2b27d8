# NEXT-STATE PROOFS

POINTS_BUILD   ?= build/formal/points
POINTS_A0_RTL  ?= rtl
POINTS_A0_GATE ?= $(BUILD)/1_synth.v
POINTS_B0_RTL  ?= $(BUILD)/../b0/rtl
POINTS_B0_GATE ?= $(BUILD)/../b0/flow/1_synth.v
POINTS_TIMEOUT ?= 1200
POINTS_RESET   ?= data_rst_n=0

# The netlist keeps window_q[3] under the name of the wire it drives, window_filled[156:0].
POINTS := u_drain.window_filled[0]=u_drain.window_q[3][0] \
          $(foreach place,0 1 2 3 4 5 6 7,u_ingress.ahead_q[$(place)][6]=u_ingress.ahead_q[$(place)][6])

.PHONY: prove-points prove-points-a0 prove-points-b0 test-prove-points test-prove-points-lemma points-tool

points-tool:
	@command -v yosys >/dev/null || { echo "prove-points: FAIL, yosys not found"; exit 1; }
	@command -v yosys-abc >/dev/null || { echo "prove-points: FAIL, yosys-abc not found"; exit 1; }
	@[ -n "$$FLOW_HOME" ] || { echo "prove-points: FAIL, FLOW_HOME is not set"; exit 1; }

# These registers were left to random cycles by the rtl check. Each next-state function of the netlist is proved equal
# to the RTL's, given equal register states. An RTL register that synthesis merged into another or tied to a constant
# is tied the same way in the miter only after its lemma is proved in the same run.
# $(1) revision, $(2) RTL folder, $(3) netlist
define points_run
	@rm -rf $(POINTS_BUILD)/$(1)
	timeout $(POINTS_TIMEOUT) python3 formal/points/prove_points.py --rtl $(2) --netlist $(3) --macros formal/macros.v \
	  --reset $(POINTS_RESET) --build $(POINTS_BUILD)/$(1) $(foreach point,$(POINTS),'$(point)')
endef

prove-points: prove-points-a0 prove-points-b0
	@echo "prove-points: PASS"

prove-points-a0: points-tool $(POINTS_A0_GATE)
	$(call points_run,a0,$(POINTS_A0_RTL),$(POINTS_A0_GATE))

prove-points-b0: points-tool $(POINTS_B0_GATE)
	$(call points_run,b0,$(POINTS_B0_RTL),$(POINTS_B0_GATE))

# One gate in front of ahead_q[0][6] is inverted in a copy of the A0 netlist. The proof must end with that point found
# different. A crash or a time-out leaves no such line and fails.
test-prove-points: points-tool $(POINTS_A0_GATE)
	@rm -rf $(POINTS_BUILD)/spoiled; mkdir -p $(POINTS_BUILD)
	@if timeout $(POINTS_TIMEOUT) python3 formal/points/prove_points.py --rtl $(POINTS_A0_RTL) --netlist $(POINTS_A0_GATE) \
	    --macros formal/macros.v --reset $(POINTS_RESET) --build $(POINTS_BUILD)/spoiled --spoil 'u_ingress.ahead_q[0][6]' \
	    'u_ingress.ahead_q[0][6]=u_ingress.ahead_q[0][6]' > $(POINTS_BUILD)/spoiled.log 2>&1; then \
	  cat $(POINTS_BUILD)/spoiled.log; echo "test-prove-points: FAIL, the spoiled netlist was proved"; exit 1; fi
	@cat $(POINTS_BUILD)/spoiled.log
	@grep -q "u_ingress.ahead_q\[0\]\[6\] (RTL u_ingress.ahead_q\[0\]\[6\]) differs" $(POINTS_BUILD)/spoiled.log || \
	  { echo "test-prove-points: FAIL, the spoiled point was not found different"; exit 1; }
	@echo "test-prove-points: the proof failed on the spoiled netlist, as it must"

# In a copy of the A0 RTL, written_slot steps by 3, so the A0 netlist's constant bit 0 of each written_slot pointer is
# wrong. Both lemmas must fail and window_q[3].passed must be found different. A sed that misses its line fails the
# target.
test-prove-points-lemma: points-tool $(POINTS_A0_GATE)
	@rm -rf $(POINTS_BUILD)/lemma; mkdir -p $(POINTS_BUILD)/lemma
	@cp -r $(POINTS_A0_RTL) $(POINTS_BUILD)/lemma/rtl
	@sed -i -e 's/\(written_slot\[group\] <= written_slot\[group\] + 10.d\)2;/\13;/' $(POINTS_BUILD)/lemma/rtl/aob_ingress.sv
	@grep -q "written_slot\[group\] + 10.d3;" $(POINTS_BUILD)/lemma/rtl/aob_ingress.sv || \
	  { echo "test-prove-points-lemma: FAIL, the RTL copy was not changed"; exit 1; }
	@if timeout $(POINTS_TIMEOUT) python3 formal/points/prove_points.py --rtl $(POINTS_BUILD)/lemma/rtl \
	    --netlist $(POINTS_A0_GATE) --macros formal/macros.v --reset $(POINTS_RESET) --build $(POINTS_BUILD)/lemma/run \
	    'u_drain.window_filled[0]=u_drain.window_q[3][0]' > $(POINTS_BUILD)/lemma.log 2>&1; then \
	  cat $(POINTS_BUILD)/lemma.log; echo "test-prove-points-lemma: FAIL, the changed RTL was proved"; exit 1; fi
	@cat $(POINTS_BUILD)/lemma.log
	@grep -q "u_ingress.written_slot\[0\]\[0\] has no netlist flop and no proved lemma" $(POINTS_BUILD)/lemma.log && \
	  grep -q "u_ingress.written_slot\[1\]\[0\] has no netlist flop and no proved lemma" $(POINTS_BUILD)/lemma.log || \
	  { echo "test-prove-points-lemma: FAIL, a lemma did not fail"; exit 1; }
	@grep -q "u_drain.window_filled\[0\] (RTL u_drain.window_q\[3\]\[0\]) differs" $(POINTS_BUILD)/lemma.log || \
	  { echo "test-prove-points-lemma: FAIL, window_q[3].passed was not found different"; exit 1; }
	@echo "test-prove-points-lemma: the lemmas and the proof failed on the changed RTL, as they must"
