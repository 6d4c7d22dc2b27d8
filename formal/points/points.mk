# NEXT-STATE PROOFS

POINTS_BUILD   ?= build/formal/points
POINTS_A0_RTL  ?= rtl
POINTS_A0_GATE ?= $(BUILD)/1_synth.v
POINTS_B0_RTL  ?= $(BUILD)/../b0/rtl
POINTS_B0_GATE ?= $(BUILD)/../b0/flow/1_synth.v
POINTS_TIMEOUT ?= 1200

# The netlist keeps window_q[3] under the name of the wire it drives, window_filled[156:0].
POINTS := u_drain.window_filled[0]=u_drain.window_q[3][0] \
          $(foreach place,0 1 2 3 4 5 6 7,u_ingress.ahead_q[$(place)][6]=u_ingress.ahead_q[$(place)][6])

.PHONY: prove-points prove-points-a0 prove-points-b0 test-prove-points points-tool

points-tool:
	@command -v yosys >/dev/null || { echo "prove-points: FAIL, yosys not found"; exit 1; }
	@[ -n "$$FLOW_HOME" ] || { echo "prove-points: FAIL, FLOW_HOME is not set"; exit 1; }

# These registers were left to random cycles by the rtl check. Each next-state function of the netlist is proved equal
# to the RTL's, given equal register states.
# $(1) revision, $(2) RTL folder, $(3) netlist
define points_run
	@rm -rf $(POINTS_BUILD)/$(1)
	timeout $(POINTS_TIMEOUT) python3 formal/points/prove_points.py --rtl $(2) --netlist $(3) --macros formal/macros.v \
	  --build $(POINTS_BUILD)/$(1) $(foreach point,$(POINTS),'$(point)')
endef

prove-points: prove-points-a0 prove-points-b0
	@echo "prove-points: PASS"

prove-points-a0: points-tool
	$(call points_run,a0,$(POINTS_A0_RTL),$(POINTS_A0_GATE))

prove-points-b0: points-tool
	$(call points_run,b0,$(POINTS_B0_RTL),$(POINTS_B0_GATE))

# One gate in front of ahead_q[0][6] is inverted in a copy of the A0 netlist. The proof must end with that point found
# different. A crash or a time-out leaves no such line and fails.
test-prove-points: points-tool
	@rm -rf $(POINTS_BUILD)/spoiled; mkdir -p $(POINTS_BUILD)
	@if timeout $(POINTS_TIMEOUT) python3 formal/points/prove_points.py --rtl $(POINTS_A0_RTL) --netlist $(POINTS_A0_GATE) \
	    --macros formal/macros.v --build $(POINTS_BUILD)/spoiled --spoil 'u_ingress.ahead_q[0][6]' \
	    'u_ingress.ahead_q[0][6]=u_ingress.ahead_q[0][6]' > $(POINTS_BUILD)/spoiled.log 2>&1; then \
	  cat $(POINTS_BUILD)/spoiled.log; echo "test-prove-points: FAIL, the spoiled netlist was proved"; exit 1; fi
	@cat $(POINTS_BUILD)/spoiled.log
	@grep -q "u_ingress.ahead_q\[0\]\[6\] (RTL u_ingress.ahead_q\[0\]\[6\]) differs" $(POINTS_BUILD)/spoiled.log || \
	  { echo "test-prove-points: FAIL, the spoiled point was not found different"; exit 1; }
	@echo "test-prove-points: the proof failed on the spoiled netlist, as it must"
