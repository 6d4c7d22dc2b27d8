# REVISION B0
# B0 is A0 with the anti-starvation rule. A0's RTL and bench stay as they are. make b0-rtl copies them under $(B0),
# applies the patches in eco/, and writes the design description that signoff/hekla_aob_b0.toml reads, with B0's own
# list of bench runs when eco/b0_runs.txt is present.
B0 ?= $(BUILD)/../b0
B0_RTL_PATCH = eco/b0_rtl.patch
B0_TB_PATCH = $(wildcard eco/b0_tb.patch)
B0_RUNS = $(wildcard eco/b0_runs.txt)
B0_RTL_FILES = $(patsubst rtl/%,$(B0)/rtl/%,$(RTL_FILES))

.PHONY: b0-rtl b0-synth b0-reset-x

b0-rtl: $(B0)/design_b0.json

# The copy is made afresh, so a patch that no longer applies fails here rather than leaving an old copy.
$(B0)/design_b0.json: $(B0_RTL_PATCH) $(B0_TB_PATCH) $(B0_RUNS) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) design.json eco/design_b0.py
	rm -rf $(B0)/rtl $(B0)/tb
	mkdir -p $(B0)
	cp -r rtl $(B0)/rtl
	patch -p1 --no-backup-if-mismatch -d $(B0) < $(B0_RTL_PATCH)
	$(if $(B0_TB_PATCH),cp -r tb $(B0)/tb && patch -p1 --no-backup-if-mismatch -d $(B0) < $(B0_TB_PATCH))
	python3 eco/design_b0.py --rtl $(B0)/rtl $(if $(B0_TB_PATCH),--tb $(B0)/tb) $(if $(B0_RUNS),--runs $(B0_RUNS)) --out $@

# B0's RTL through the flow's own synthesis, for the cell count and for the equivalence check of the ECO
b0-synth: $(B0)/flow/1_synth.v

# The four-state reset simulation on B0, with the ID value that B0 answers. Its script reads its files relative to the
# project's root, so it runs inside the copy.
$(B0)/tests/reset_x/run.sh: eco/b0_tests.patch $(wildcard tests/reset_x/*)
	rm -rf $(B0)/tests
	mkdir -p $(B0)/tests
	cp -r tests/reset_x $(B0)/tests/reset_x
	patch -p1 --no-backup-if-mismatch -d $(B0) < eco/b0_tests.patch

b0-reset-x: $(B0)/design_b0.json $(B0)/tests/reset_x/run.sh
	cp design.json $(B0)/design.json
	cd $(B0) && tests/reset_x/run.sh reset-x $(RTL_FILES)

# The drain pass proof on B0's RTL (tasks proof_b0 and cover_b0 of formal/drain_pass.sby). B0's rule only turns
# passing off, so the drain must still never start a range other than the oldest one. The order check's new head_held
# into the drain is cut and left free, as every other signal into the drain from another unit is.
.PHONY: prove-drain-b0
prove-drain-b0: formal-tool $(B0)/design_b0.json
	$(call sby_task,proof_b0,$(B0)/rtl,PASS)
	@grep -q "summary: successful proof by k-induction" $(FORMAL_BUILD)/drain_pass_proof_b0.log || \
	  { echo "prove-drain-b0: FAIL, no k-induction proof in the log"; exit 1; }
	$(call sby_task,cover_b0,$(B0)/rtl,PASS)
	@echo "prove-drain-b0: PASS"

# The same on a copy of B0's RTL with test-prove-drain's break in the ingress: the proof must fail from reset
FORMAL_BAD_B0 := $(FORMAL_BUILD)/bad_b0/rtl
.PHONY: test-prove-drain-b0
test-prove-drain-b0: formal-tool $(B0)/design_b0.json
	@rm -rf $(FORMAL_BAD_B0); mkdir -p $(FORMAL_BAD_B0); cp $(B0)/rtl/*.sv $(FORMAL_BAD_B0)/
	@sed -i 's/assign hold_write\[group\] = hold_valid_q\[group\] & ~drain_read\[group\];/assign hold_write[group] = hold_valid_q[group] \& ~drain_read[group] \& ~input_group[1 - group];/' \
	  $(FORMAL_BAD_B0)/aob_ingress.sv
	@if cmp -s $(B0)/rtl/aob_ingress.sv $(FORMAL_BAD_B0)/aob_ingress.sv; then echo "test-prove-drain-b0: the edit changed nothing"; exit 1; fi
	$(call sby_task,broken_b0,$(FORMAL_BAD_B0),FAIL)
	@grep -q "summary: counterexample trace \[basecase\]" $(FORMAL_BUILD)/drain_pass_broken_b0.log || \
	  { echo "test-prove-drain-b0: FAIL, the broken copy gave no counterexample from reset"; exit 1; }
	@echo "test-prove-drain-b0: the proof failed on the broken copy, as it must"

# B0 BENCH ON BAD INPUTS
# The atomics run of the B0 bench must pass on B0's RTL and fail on copies of its drain with the rule broken: a
# threshold that is never reached, a count kept across the issue, a pass while the rule is active, and a drain that
# stops while it is active
B0_BAD_VARIANTS = none threshold no_clear pass pause
.PHONY: test-b0-bench
test-b0-bench: $(B0)/design_b0.json
	tests/cases/b0_bench_bad/run.sh $(B0) $(B0)/bad $(B0_BAD_VARIANTS)

# B0 ECO ON A0'S ROUTED DATABASE
# The patch comes from B0's synthesis against the netlist of the start database (eco/cone_patch.py), and
# flow/eco_b0.tcl places it with every other cell locked. The route takes a route lock, since a detailed route of
# this block needs about 35 GB. The lock file lies in the build folder, which a new machine starts empty; ROUTE_LOCK
# may name one file that several build folders on one machine share.
B0_FROM ?= $(BUILD)/6_final.odb
B0_FROM_SPEF ?= $(BUILD)/handoff/hekla_aob_ss.spef
B0_FROM_FAST_SPEF ?= $(BUILD)/handoff/hekla_aob_ff.spef
B0_ECO = $(BUILD)/b0
# B0's ECO placement, route, final stage and extraction run at their own pinned thread count, the one at which its
# ECO was closed, since a route repeats exactly only at a fixed count and A0's stages keep THREADS
B0_THREADS ?= 12
ROUTE_LOCK ?= $(BUILD)/route.lock
B0_ECO_TIMING = $(B0_ECO)/reports/timing
B0_STAMPS = $(B0_ECO)/stamps

# As for A0, a B0 stage runs again when the content of its inputs changes, not their dates: the patch and the
# start database are regenerated or copied with new dates by a clean checkout, so each stamp holds checksums.
define b0_stamp
$$(B0_STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $$(B0_STAMPS); sha256sum $(2) > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call b0_stamp,b0_eco,$(B0_ECO)/b0_patch.tcl $(B0_FROM) $(B0_FROM_SPEF) $(B0_FROM_FAST_SPEF) flow/eco_b0.tcl \
  flow/eco_route.tcl flow/libraries.tcl constraints/hekla_aob_func.sdc,$(B0_ECO)/b0_patch.tcl))
$(eval $(call b0_stamp,b0_route,flow/eco_b0_route.tcl flow/eco_route.tcl flow/drc_fix.tcl flow/libraries.tcl))
$(eval $(call b0_stamp,b0_final,flow/finish.tcl flow/m8_pads.tcl flow/libraries.tcl $(SDC)))
$(eval $(call b0_stamp,b0_gds,scripts/stream_gds.py))
$(eval $(call b0_stamp,b0_timing,scripts/extract_spef.tcl scripts/corner_timing.tcl constraints/hekla_aob_func.sdc \
  constraints/hekla_aob_shift.sdc))

.PHONY: b0 b0-timing b0-handoff
# The views are made by the flow's own rules with B0's database marked old (-o), so that the sub-make does not
# rebuild it by A0's rules; since -o also hides its date from the views, the views older than it are removed first
b0: $(B0_ECO)/6_final.gds b0-timing
	@mkdir -p $(B0_ECO)/handoff; find $(B0_ECO)/handoff -type f ! -newer $(B0_ECO)/6_final.odb -print -delete
	$(MAKE) views BUILD=$(B0_ECO) -o $(B0_ECO)/6_final.odb -o $(B0_ECO)/6_final.gds

# B0's small views are kept in handoff/b0/, beside A0's; the copy does not rebuild anything
b0-handoff:
	@for view in $(COMMITTED_VIEWS); do test -f $(B0_ECO)/handoff/$$view || { echo "b0-handoff: $(B0_ECO)/handoff/$$view is missing (make b0)"; exit 1; }; done
	mkdir -p handoff/b0
	cp $(addprefix $(B0_ECO)/handoff/,$(COMMITTED_VIEWS)) handoff/b0/

# B0's synthesis runs under the flow's own content stamps, so that it is repeated only when B0's RTL changes
$(B0)/flow/1_synth.v: $(B0)/design_b0.json
	$(MAKE) synth BUILD=$(B0)/flow RTL_FILES="$(B0_RTL_FILES)"

$(B0_ECO)/a0_netlist.v: $(B0_FROM)
	@mkdir -p $(B0_ECO)/logs
	echo "read_db $(B0_FROM); write_verilog $@" > $(B0_ECO)/a0_netlist.tcl
	$(OPENROAD) -no_init -exit $(B0_ECO)/a0_netlist.tcl > $(B0_ECO)/logs/a0_netlist.log 2>&1 || { tail -20 $(B0_ECO)/logs/a0_netlist.log; exit 1; }

$(B0_ECO)/b0_patch.tcl: $(B0)/flow/1_synth.v $(B0_ECO)/a0_netlist.v eco/cone_patch.py eco/netlist.py
	@$(STAGE_START); python3 eco/cone_patch.py --new $(B0)/flow/1_synth.v --old $(B0_ECO)/a0_netlist.v \
	  --out $(B0_ECO)/b0_patch.json --tcl $@ --cache $(B0_ECO)/cells.pkl > $(B0_ECO)/logs/b0_patch.log 2>&1 || { tail -20 $(B0_ECO)/logs/b0_patch.log; exit 1; }; $(STAGE_TIME)
	@grep -v "still differs" $(B0_ECO)/logs/b0_patch.log | tail -4

$(B0_ECO)/6_eco_unrouted.odb: $(B0_STAMPS)/b0_eco.sum
	@$(STAGE_START); B0_DIR=$(B0_ECO) B0_FROM=$(B0_FROM) B0_PATCH=$(B0_ECO)/b0_patch.tcl B0_SPEF=$(B0_FROM_SPEF) \
	  B0_FAST_SPEF=$(B0_FROM_FAST_SPEF) choom -n 1000 -- $(OPENROAD) -no_init -exit -threads $(B0_THREADS) flow/eco_b0.tcl \
	  > $(B0_ECO)/logs/6_eco_b0.log 2>&1 || { tail -20 $(B0_ECO)/logs/6_eco_b0.log; exit 1; }; $(STAGE_TIME)
	@grep "^eco_b0:" $(B0_ECO)/logs/6_eco_b0.log | grep -v " on leaf "

$(B0_ECO)/6_eco.odb: $(B0_ECO)/6_eco_unrouted.odb $(B0_STAMPS)/b0_route.sum
	@mkdir -p $(dir $(ROUTE_LOCK)); $(STAGE_START); B0_DIR=$(B0_ECO) flock $(ROUTE_LOCK) choom -n 1000 -- $(OPENROAD) -no_init -exit -threads $(B0_THREADS) \
	  flow/eco_b0_route.tcl > $(B0_ECO)/logs/6_eco_b0_route.log 2>&1 || { tail -20 $(B0_ECO)/logs/6_eco_b0_route.log; exit 1; }; $(STAGE_TIME)
	@grep "^eco_b0:" $(B0_ECO)/logs/6_eco_b0_route.log

$(B0_ECO)/6_final.odb: $(B0_ECO)/6_eco.odb $(B0_STAMPS)/b0_final.sum
	@$(STAGE_START); BUILD_DIR=$(B0_ECO) FINAL_FROM=6_eco $(OPENROAD) -no_init -exit -threads $(B0_THREADS) flow/finish.tcl \
	  > $(B0_ECO)/logs/6_final.log 2>&1 || { tail -20 $(B0_ECO)/logs/6_final.log; exit 1; }; $(STAGE_TIME)

$(B0_ECO)/6_final.gds: $(B0_ECO)/6_final.odb $(B0_STAMPS)/b0_gds.sum
	@$(STAGE_START); $(PYTHON_EXE) scripts/stream_gds.py --def $(B0_ECO)/6_final.def --out $@ > $(B0_ECO)/logs/6_gds.log 2>&1 || { tail -20 $(B0_ECO)/logs/6_gds.log; exit 1; }; $(STAGE_TIME)

# Each mode and corner in a session of its own from the final extraction
b0-timing: $(B0_ECO_TIMING)/summary.txt
$(B0_ECO_TIMING)/summary.txt: $(B0_ECO)/6_final.odb $(B0_STAMPS)/b0_timing.sum
	@mkdir -p $(B0_ECO_TIMING)
	@$(STAGE_START); EXTRACT_ODB=$< EXTRACT_SPEF=$(B0_ECO)/6_final_timing.spef \
	  $(OPENROAD) -no_init -exit -threads $(B0_THREADS) scripts/extract_spef.tcl > $(B0_ECO)/logs/b0_extract.log 2>&1 || { tail -20 $(B0_ECO)/logs/b0_extract.log; exit 1; }; \
	for mode in func shift; do for corner in SS FF TT; do \
	  TIMING_ODB=$< TIMING_SPEF=$(B0_ECO)/6_final_timing.spef TIMING_SDC=constraints/hekla_aob_$$mode.sdc TIMING_CORNER=$$corner \
	    TIMING_REPORT=$(B0_ECO_TIMING)/$${mode}_$$corner.rpt $(OPENROAD) -no_init -exit scripts/corner_timing.tcl \
	    > $(B0_ECO)/logs/b0_timing_$${mode}_$$corner.log 2>&1 & \
	done; done; wait; \
	for mode in func shift; do for corner in SS FF TT; do \
	  grep -q "^corner_timing: .* slew violators" $(B0_ECO)/logs/b0_timing_$${mode}_$$corner.log || { tail -20 $(B0_ECO)/logs/b0_timing_$${mode}_$$corner.log; exit 1; }; \
	  grep "^corner_timing:" $(B0_ECO)/logs/b0_timing_$${mode}_$$corner.log; \
	done; done > $@.new; mv $@.new $@; cat $@; $(STAGE_TIME)
