SHELL := /bin/bash
BUILD ?= build/flow
THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

RTL_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)
LIBRARIES = flow/libraries.tcl
SDC = constraints/hekla_aob_func.sdc
LOGS = $(BUILD)/logs

export BUILD_DIR = $(BUILD)
export THREADS

.PHONY: FORCE synth floorplan pdn scan gpl place check-floorplan test-check-floorplan check-placed test-check-placed early landing-points \
	bench function test-cfg ci picture

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/3_scan.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/4_place.odb

# CONTENT STAMPS
# A stage runs again when the content of its own scripts and sources changes, not their dates. Each stamp holds
# their checksums and is rewritten only when one differs.
STAMPS = $(BUILD)/stamps
define stamp
$$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $$(STAMPS); sha256sum $(2) > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(LIBRARIES)))
$(eval $(call stamp,pdn,flow/pdn.tcl))
$(eval $(call stamp,scan,flow/scan.tcl))
$(eval $(call stamp,gpl,flow/place_global.tcl flow/port_buffers.tcl $(LIBRARIES) $(SDC)))
$(eval $(call stamp,place,flow/place_detail.tcl flow/scan_enable_tree.tcl flow/mirror.tcl $(LIBRARIES) $(SDC)))
$(eval $(call stamp,cts,flow/cts.tcl flow/clock_groups.tcl flow/scan_order.tcl flow/cts_shift.tcl flow/margins.tcl flow/mirror.tcl $(LIBRARIES) $(SDC) constraints/hekla_aob_shift.sdc))
$(eval $(call stamp,groute,flow/groute.tcl flow/margins.tcl flow/layer_rc.tcl $(LIBRARIES) $(SDC)))
$(eval $(call stamp,route,flow/route.tcl $(LIBRARIES) $(SDC)))
$(eval $(call stamp,eco,flow/eco.tcl flow/clock_groups.tcl flow/eco_route.tcl flow/margins.tcl flow/layer_rc.tcl flow/port_buffers.tcl scripts/extract_spef.tcl scripts/corner_timing.tcl $(SDC) constraints/hekla_aob_shift.sdc))
$(eval $(call stamp,close,flow/eco_close.tcl flow/port_registers.tcl flow/eco_route.tcl flow/margins.tcl flow/layer_rc.tcl scripts/extract_spef.tcl scripts/corner_timing.tcl $(SDC) constraints/hekla_aob_shift.sdc))
$(eval $(call stamp,hold,flow/eco_hold.tcl flow/eco_route.tcl flow/margins.tcl flow/layer_rc.tcl scripts/extract_spef.tcl scripts/corner_timing.tcl $(SDC) constraints/hekla_aob_shift.sdc))
$(eval $(call stamp,fix,flow/route_fix.tcl flow/drc_fix.tcl flow/eco_route.tcl flow/layer_rc.tcl flow/libraries.tcl))
$(eval $(call stamp,final,flow/finish.tcl flow/m8_pads.tcl $(LIBRARIES) $(SDC)))
$(eval $(call stamp,gds,scripts/stream_gds.py))
$(eval $(call stamp,views_abstract,flow/views_abstract.tcl $(LIBRARIES)))
$(eval $(call stamp,views_spef,scripts/extract_spef.tcl))
$(eval $(call stamp,views_liberty,flow/views_liberty.tcl $(SDC)))
$(eval $(call stamp,views_sdc,flow/views_sdc.tcl $(SDC) constraints/hekla_aob_shift.sdc))
FORCE:

# STAGES
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@awk '$$NF ~ /_ASAP7_75t_|^fakeram/ { all += $$1; if ($$NF !~ /^(BUF|TIE|fakeram)/) logic += $$1; if ($$NF ~ /^fakeram/) srams += $$1 } \
	  END { printf "synth: %d cells, %d logic cells without buffers and ties, %d SRAMs\n", all, logic, srams }' \
	  $(BUILD)/reports/synth_stat.txt | tee $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(STAMPS)/floorplan.sum
	$(OPENROAD) -no_init -exit flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@grep "^floorplan:" $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(STAMPS)/pdn.sum
	$(OPENROAD) -no_init -exit flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(BUILD)/3_scan.odb: $(BUILD)/3_pdn.odb $(STAMPS)/scan.sum
	$(OPENROAD) -no_init -exit flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || (tail -20 $(LOGS)/3_scan.log; exit 1)
	@grep "^scan:" $(LOGS)/3_scan.log

$(BUILD)/4_gpl.odb: $(BUILD)/3_scan.odb $(STAMPS)/gpl.sum
	$(OPENROAD) -no_init -exit -threads $(THREADS) flow/place_global.tcl > $(LOGS)/4_gpl.log 2>&1 || (tail -20 $(LOGS)/4_gpl.log; exit 1)
	@grep "^scan:" $(LOGS)/4_gpl.log

$(BUILD)/4_place.odb: $(BUILD)/4_gpl.odb $(STAMPS)/place.sum
	$(OPENROAD) -no_init -exit -threads $(THREADS) flow/place_detail.tcl > $(LOGS)/4_place.log 2>&1 || (tail -20 $(LOGS)/4_place.log; exit 1)
	@tail -12 $(BUILD)/reports/place_timing.rpt

# CHECKS
CHECK_STAGE ?= 4_place
check-floorplan: $(BUILD)/1_synth.v $(BUILD)/$(CHECK_STAGE).odb
	SYNTH_NETLIST=$(BUILD)/1_synth.v PLACED_ODB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a floorplan with a turned SRAM, a moved pin and too many SLVT cells
test-check-floorplan: $(BUILD)/1_synth.v $(BUILD)/$(CHECK_STAGE).odb
	PLACED_ODB=$(BUILD)/$(CHECK_STAGE).odb SPOILED_ODB=$(BUILD)/floorplan_bad.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_bad/spoil.tcl > $(LOGS)/floorplan_bad.log 2>&1 || (tail -20 $(LOGS)/floorplan_bad.log; exit 1)
	@if SYNTH_NETLIST=$(BUILD)/1_synth.v PLACED_ODB=$(BUILD)/floorplan_bad.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else for item in sram_pins pin_sides slvt_share; do grep "^FAIL $$item" $(LOGS)/check_floorplan_bad.log || { echo "check_floorplan missed the spoiled $$item"; exit 1; }; done; \
	  turned=$$(sed -n 's/^spoiled: \(.*\) turned to R0$$/\1/p' $(LOGS)/floorplan_bad.log); \
	  test -n "$$turned" || { echo "the spoiler turned no bank"; exit 1; }; \
	  test "$$(grep -c '^FAIL sram_pins/' $(LOGS)/check_floorplan_bad.log)" = 1 && \
	  grep -qF "FAIL sram_pins/$$turned:" $(LOGS)/check_floorplan_bad.log || \
	  { echo "check_floorplan did not fail the turned bank alone on sram_pins"; exit 1; }; \
	  for item in bank_levels channel; do grep "^PASS $$item" $(LOGS)/check_floorplan_bad.log || \
	  { echo "the spoiler moved a bank as well as turning it ($$item)"; exit 1; }; done; \
	  echo "check_floorplan rejected the spoiled floorplan as expected"; fi

# Landing points of the drop analysis, from the grid, for the [power] table of signoff/hekla_aob.toml
landing-points: $(BUILD)/3_pdn.odb
	PDN_ODB=$(BUILD)/3_pdn.odb $(OPENROAD) -no_init -exit scripts/landing_points.tcl 2>&1 | sed -n '/^sources/,/^]/p'

early: $(BUILD)/4_place.odb
	signoff run signoff/hekla_aob.toml -j $(THREADS) --early $(BUILD)/4_place.odb --out $(BUILD)/signoff-early

# Constraints that match nothing, unconstrained endpoints, illegal macros and open supplies, in each mode
check-placed: $(BUILD)/4_gpl.odb
	CHECK_SDC=constraints/hekla_aob_func.sdc $(OPENROAD) -no_init -exit flow/check_placed.tcl 2>&1 | grep "^check_placed"; test $${PIPESTATUS[0]} -eq 0
	CHECK_SDC=constraints/hekla_aob_shift.sdc $(OPENROAD) -no_init -exit flow/check_placed.tcl 2>&1 | grep "^check_placed"; test $${PIPESTATUS[0]} -eq 0

# The check must fail on constraints that name a missing port, and on a shift mode whose clock gates have SE held
test-check-placed: $(BUILD)/4_gpl.odb tests/cases/check_placed_bad/unmatched.sdc
	@if CHECK_SDC=tests/cases/check_placed_bad/unmatched.sdc $(OPENROAD) -no_init -exit flow/check_placed.tcl > $(LOGS)/check_placed_bad.log 2>&1; then \
	  echo "check_placed passed constraints that match nothing"; exit 1; \
	else grep "^check_placed: FAIL.*tl_hdr_nothing" $(LOGS)/check_placed_bad.log || { echo "check_placed failed for another reason"; exit 1; }; \
	  echo "check_placed rejected the bad constraints as expected"; fi
	@mkdir -p $(BUILD)/check_placed_bad
	@{ cat constraints/hekla_aob_shift.sdc; echo "set_case_analysis 1 [get_ports scan_en]"; } > $(BUILD)/check_placed_bad/shift_gates_held.sdc
	@if CHECK_SDC=$(BUILD)/check_placed_bad/shift_gates_held.sdc $(OPENROAD) -no_init -exit flow/check_placed.tcl > $(LOGS)/check_placed_gates_held.log 2>&1; then \
	  echo "check_placed passed a shift mode in which the gated registers have no check"; exit 1; \
	else grep "^check_placed: FAIL.*registers have no hold check" $(LOGS)/check_placed_gates_held.log || { echo "check_placed failed for another reason"; exit 1; }; \
	  echo "check_placed rejected the shift mode with its clock gates held as expected"; fi

# FUNCTION
# Lock, design description and every bench run, then mutants
function:
	signoff run signoff/hekla_aob.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	signoff run signoff/hekla_aob.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# The atomic bursts at the largest table the specification allows, on a copy of the RTL with RANGE_ENTRIES at 256
BENCH_ENTRIES = build/bench-256
BENCH_ENTRIES_RUNS ?= "+test=atomic_burst +seed=4"
.PHONY: bench-256
bench-256:
	tests/bench_entries/run.sh $(BENCH_ENTRIES) 256 $(BENCH_ENTRIES_RUNS)

CFG_BENCH = build/cfg-bench
test-cfg:
	@mkdir -p $(CFG_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Mdir $(CFG_BENCH) --top-module aob_cfg_tb \
	  rtl/aob_cfg.sv tests/cfg/aob_cfg_tb.sv > $(CFG_BENCH)/build.log 2>&1 || (tail -20 $(CFG_BENCH)/build.log; exit 1)
	$(CFG_BENCH)/Vaob_cfg_tb > $(CFG_BENCH)/run.log 2>&1
	grep -qx "BENCH PASS" $(CFG_BENCH)/run.log && ! grep -q "BENCH FAIL" $(CFG_BENCH)/run.log && echo "cfg bench passed"
	@if $(CFG_BENCH)/Vaob_cfg_tb +wrong_expect > $(CFG_BENCH)/wrong.log 2>&1; then echo "cfg bench passed a wrong expectation"; exit 1; \
	else echo "cfg bench failed on a wrong expectation, as it must"; fi

# FOUR-STATE RESET
# Registers and SRAMs start unknown, and no valid or ready output may be X or Z from the reset on
RESET_X = build/reset-x
.PHONY: reset-x test-reset-x
reset-x:
	tests/reset_x/run.sh $(RESET_X) $(RTL_FILES)

# The check must fail on a copy of the RTL in which fab_own_valid has lost its reset
test-reset-x:
	tests/cases/reset_x_bad/spoil.sh $(RESET_X)/bad/rtl $(RTL_FILES)
	@if tests/reset_x/run.sh $(RESET_X)/bad $(addprefix $(RESET_X)/bad/rtl/,$(notdir $(RTL_FILES))) > $(RESET_X)/bad.log 2>&1; then \
	  echo "reset_x passed an RTL without the reset of fab_own_valid"; exit 1; \
	else grep "^reset_x: FAIL fab_own_valid is X" $(RESET_X)/bad.log || { tail -20 $(RESET_X)/bad.log; echo "reset_x failed for another reason"; exit 1; }; \
	  echo "reset_x rejected the RTL without the reset of fab_own_valid as expected"; fi

# CONTINUOUS INTEGRATION
# The flow runs through global placement, and the checks read that database
ci: function test-cfg reset-x test-reset-x prove-drain test-prove-drain gpl check-placed test-check-placed early-gpl scan-shift test-scan-shift \
  prove-points-a0 test-prove-points test-prove-points-lemma
	$(MAKE) check-floorplan test-check-floorplan CHECK_STAGE=4_gpl

early-gpl: $(BUILD)/4_gpl.odb
	signoff run signoff/hekla_aob.toml -j $(THREADS) --early $(BUILD)/4_gpl.odb --out $(BUILD)/signoff-early

# LAYOUT AFTER PLACEMENT
HANDOFF = $(BUILD)/handoff
PYTHON_EXE ?= python3
SHIFT_SDC = constraints/hekla_aob_shift.sdc
# Each stage prints its wall time, from the shell clock
STAGE_START = start=$$(date +%s)
STAGE_TIME = echo "$@: $$(( $$(date +%s) - start )) s"

.PHONY: cts groute route eco eco2 close final views handoff port-skew test-port-skew signoff figures

cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds views

# Functional repair on the new tree, then hold repair in shift mode in a session of its own
$(BUILD)/5_cts.odb: $(BUILD)/4_place.odb $(STAMPS)/cts.sum
	@mkdir -p $(LOGS)
	@$(STAGE_START); $(OPENROAD) -no_init -exit -threads $(THREADS) flow/cts.tcl > $(LOGS)/5_1_cts.log 2>&1 || { tail -20 $(LOGS)/5_1_cts.log; exit 1; }; $(STAGE_TIME)
	@grep "^cts:" $(LOGS)/5_1_cts.log
	@$(STAGE_START); $(OPENROAD) -no_init -exit -threads $(THREADS) flow/cts_shift.tcl > $(LOGS)/5_2_cts_shift.log 2>&1 || { tail -20 $(LOGS)/5_2_cts_shift.log; exit 1; }; $(STAGE_TIME)

$(BUILD)/6_groute.odb: $(BUILD)/5_cts.odb $(STAMPS)/groute.sum
	@$(STAGE_START); $(OPENROAD) -no_init -exit -threads $(THREADS) flow/groute.tcl > $(LOGS)/6_groute.log 2>&1 || { tail -20 $(LOGS)/6_groute.log; exit 1; }; $(STAGE_TIME)
	@grep "^route:" $(LOGS)/6_groute.log

$(BUILD)/6_route.odb: $(BUILD)/6_groute.odb $(STAMPS)/route.sum
	@$(STAGE_START); $(OPENROAD) -no_init -exit -threads $(THREADS) flow/route.tcl > $(LOGS)/6_route.log 2>&1 || { tail -20 $(LOGS)/6_route.log; exit 1; }; $(STAGE_TIME)
	@grep "^route:" $(LOGS)/6_route.log

# Timing and slew repair on the routed database with its extracted wires, and routing of what it changed.
# A second round (make eco2) repairs again with the routed wires of what the first changed. After each
# round every mode and corner is timed in a session of its own from a fresh extraction (six sessions side
# by side).
ECO_TIMING = $(BUILD)/reports/eco
define eco_round
$$(BUILD)/$(2).odb: $$(BUILD)/$(1).odb $(3) $$(STAMPS)/$(6).sum
	@$$(STAGE_START); $(4) \
	  ECO_FROM=$(1) ECO_OUT=$(2) $$(OPENROAD) -no_init -exit -threads $$(THREADS) $(5) > $$(LOGS)/$(2).log 2>&1 || { tail -20 $$(LOGS)/$(2).log; exit 1; }; $$(STAGE_TIME)
	@grep "^\(eco\|fix\|drc_fix\|close\|hold\):" $$(LOGS)/$(2).log
	@$$(STAGE_START); mkdir -p $$(ECO_TIMING); EXTRACT_ODB=$$@ EXTRACT_SPEF=$$(BUILD)/$(2).spef \
	  $$(OPENROAD) -no_init -exit -threads $$(THREADS) scripts/extract_spef.tcl > $$(LOGS)/$(2)_extract.log 2>&1 || { tail -20 $$(LOGS)/$(2)_extract.log; exit 1; }; \
	for mode in func shift; do for corner in SS FF TT; do \
	  TIMING_ODB=$$@ TIMING_SPEF=$$(BUILD)/$(2).spef TIMING_SDC=constraints/hekla_aob_$$$$mode.sdc TIMING_CORNER=$$$$corner \
	    TIMING_REPORT=$$(ECO_TIMING)/$(2)_$$$${mode}_$$$$corner.rpt $$(OPENROAD) -no_init -exit scripts/corner_timing.tcl \
	    > $$(LOGS)/$(2)_timing_$$$${mode}_$$$$corner.log 2>&1 & \
	done; done; wait; \
	for mode in func shift; do for corner in SS FF TT; do \
	  grep -q "^corner_timing: .* slew violators" $$(LOGS)/$(2)_timing_$$$${mode}_$$$$corner.log || { tail -20 $$(LOGS)/$(2)_timing_$$$${mode}_$$$$corner.log; exit 1; }; \
	  grep "^corner_timing:" $$(LOGS)/$(2)_timing_$$$${mode}_$$$$corner.log; \
	done; done; $$(STAGE_TIME)
endef
$(eval $(call eco_round,6_route,6_eco,,EXTRACT_ODB=$$(BUILD)/6_route.odb EXTRACT_SPEF=$$(BUILD)/6_route.spef \
  $$(OPENROAD) -no_init -exit -threads $$(THREADS) scripts/extract_spef.tcl > $$(LOGS)/6_eco_extract_route.log 2>&1 || { tail -20 $$(LOGS)/6_eco_extract_route.log; exit 1; };,flow/eco.tcl,eco))
# Nets that the ECO's route left with a violation are routed again on their own, then timed as after a round
$(eval $(call eco_round,6_eco,6_fix,,,flow/route_fix.tcl,fix))
# The second round starts from the first round's rerouted database and its extraction, and is rerouted the same way
$(eval $(call eco_round,6_fix,6_eco2,,,flow/eco.tcl,eco))
$(eval $(call eco_round,6_eco2,6_fix2,,,flow/route_fix.tcl,fix))
eco2: $(BUILD)/6_fix2.odb
# The closing round (flow/eco_close.tcl) moves the inputs of clock leaves whose port registers lie far from the mean
# arrival, and repairs the endpoints that the second round's estimates left short, then is rerouted the same way
$(eval $(call eco_round,6_fix2,6_close,,,flow/eco_close.tcl,close))
$(eval $(call eco_round,6_close,6_fix3,,,flow/route_fix.tcl,fix))
# The hold round (flow/eco_hold.tcl) repairs hold alone on the closing round's routed extraction, and is rerouted
$(eval $(call eco_round,6_fix3,6_hold,,,flow/eco_hold.tcl,hold))
$(eval $(call eco_round,6_hold,6_fix4,,,flow/route_fix.tcl,fix))
close: $(BUILD)/6_fix4.odb

# Fill, the database and DEF, and a timing report. FINAL_FROM=6_route finishes the routed database without
# the ECO, FINAL_FROM=6_fix after the first round only and FINAL_FROM=6_fix2 after the two repair rounds.
# The first round of the 1.1 release run repaired to +20.6 ps of setup slack on its estimates and timed -8.9 ps
# at SS, with one port-buffer input at 326 ps of slew, after its route (run record Release 1.1 run). On the
# atomic-send layout the second round left -24.1 ps at SS and 22 port registers over the skew limit, and the
# closing round one hold miss (run record Atomic send priority and timed gated flops in shift), so the final stage
# starts from the hold round.
FINAL_FROM ?= 6_fix4
$(BUILD)/6_final.odb: $(BUILD)/$(FINAL_FROM).odb $(STAMPS)/final.sum
	@$(STAGE_START); FINAL_FROM=$(FINAL_FROM) $(OPENROAD) -no_init -exit -threads $(THREADS) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }; $(STAGE_TIME)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(STAMPS)/gds.sum
	@$(STAGE_START); $(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/6_final.def --out $@ > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }; $(STAGE_TIME)
	@tail -1 $(LOGS)/6_gds.log

# HAND-OFF VIEWS
# Every view is written from 6_final.odb alone, so that make views can be run again on a closed database
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEWS = $(HANDOFF)/hekla_aob.gds $(HANDOFF)/hekla_aob.v $(HANDOFF)/hekla_aob.lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/hekla_aob_$(corner).spef $(HANDOFF)/hekla_aob_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF)/hekla_aob_$(mode).sdc)
views: $(VIEWS)

$(HANDOFF)/hekla_aob.gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/hekla_aob.v $(HANDOFF)/hekla_aob.lef &: $(BUILD)/6_final.odb $(STAMPS)/views_abstract.sum
	@mkdir -p $(HANDOFF) $(LOGS)
	@$(STAGE_START); $(OPENROAD) -no_init -exit flow/views_abstract.tcl > $(LOGS)/6_views_abstract.log 2>&1 || { tail -20 $(LOGS)/6_views_abstract.log; exit 1; }; $(STAGE_TIME)

# The kit has one set of extraction rules, so the three corners' SPEF are copies of one extraction
$(HANDOFF)/hekla_aob_ss.spef: $(BUILD)/6_final.odb $(STAMPS)/views_spef.sum
	@mkdir -p $(HANDOFF) $(LOGS)
	@$(STAGE_START); EXTRACT_ODB=$< EXTRACT_SPEF=$@ $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/extract_spef.tcl \
	  > $(LOGS)/6_views_spef.log 2>&1 || { tail -20 $(LOGS)/6_views_spef.log; exit 1; }; $(STAGE_TIME)

$(HANDOFF)/hekla_aob_tt.spef $(HANDOFF)/hekla_aob_ff.spef: $(HANDOFF)/hekla_aob_ss.spef
	cp $< $@

# One timing model a session and a corner, from the functional constraints
$(HANDOFF)/hekla_aob_%.lib: $(HANDOFF)/hekla_aob_%.spef $(BUILD)/6_final.odb $(STAMPS)/views_liberty.sum
	@$(STAGE_START); VIEW_CORNER=$* $(OPENROAD) -no_init -exit flow/views_liberty.tcl > $(LOGS)/6_views_$*.log 2>&1 || { tail -20 $(LOGS)/6_views_$*.log; exit 1; }; $(STAGE_TIME)

# Each mode's constraints as the timer holds them, with every corner loaded
$(HANDOFF)/hekla_aob_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/hekla_aob_$(corner).spef) $(BUILD)/6_final.odb $(STAMPS)/views_sdc.sum
	@$(STAGE_START); VIEW_MODE=$* $(OPENROAD) -no_init -exit flow/views_sdc.tcl > $(LOGS)/6_views_$*.log 2>&1 || { tail -20 $(LOGS)/6_views_$*.log; exit 1; }; $(STAGE_TIME)

# COMMITTED VIEWS
# The abstract, the timing models and the constraints are kept in handoff/, and sign-off's rebuilt check
# holds them equal to the ones that make views writes
COMMITTED_VIEWS = hekla_aob.lef $(foreach corner,$(VIEW_CORNERS),hekla_aob_$(corner).lib) $(foreach mode,$(VIEW_MODES),hekla_aob_$(mode).sdc)
handoff: $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS))
	@mkdir -p handoff
	cp $^ handoff/

# Clock arrival at the registers on port paths, against the mean, at each corner and in each mode.
# An earlier stage (SKEW_STAGE=5_cts) is read with estimated parasitics.
SKEW_STAGE ?= 6_final
SKEW_SPEF_FILES = $(if $(filter 6_final,$(SKEW_STAGE)),$(HANDOFF)/hekla_aob_ss.spef $(HANDOFF)/hekla_aob_ff.spef)
SKEW_SPEF = $(if $(SKEW_SPEF_FILES),SKEW_SPEF_SLOW=$(HANDOFF)/hekla_aob_ss.spef SKEW_SPEF_FAST=$(HANDOFF)/hekla_aob_ff.spef)
SKEW_INPUTS = SKEW_ODB=$(BUILD)/$(SKEW_STAGE).odb $(SKEW_SPEF)
port-skew: $(BUILD)/$(SKEW_STAGE).odb $(SKEW_SPEF_FILES)
	$(SKEW_INPUTS) SKEW_SDC=$(SDC) $(OPENROAD) -no_init -exit scripts/port_skew.tcl 2>&1 | grep "^port_skew"; test $${PIPESTATUS[0]} -eq 0
	$(SKEW_INPUTS) SKEW_SDC=$(SHIFT_SDC) $(OPENROAD) -no_init -exit scripts/port_skew.tcl 2>&1 | grep "^port_skew"; test $${PIPESTATUS[0]} -eq 0

# The check must fail when the limit is tighter than the tree's spread
test-port-skew: $(BUILD)/$(SKEW_STAGE).odb $(SKEW_SPEF_FILES)
	@if $(SKEW_INPUTS) SKEW_SDC=$(SDC) SKEW_LIMIT_PS=1 $(OPENROAD) -no_init -exit scripts/port_skew.tcl > $(LOGS)/port_skew_bad.log 2>&1; then \
	  echo "port_skew passed a 1 ps limit"; exit 1; \
	else grep -E "^port_skew: FAIL (slow|fast):" $(LOGS)/port_skew_bad.log || { echo "port_skew failed without measuring"; exit 1; }; \
	  echo "port_skew rejected the 1 ps limit as expected"; fi

# Shift through all 16 chains in a gate-level simulation of a stage's netlist
SCAN_STAGE ?= 4_gpl
SCAN_SHIFT = build/scan-shift
.PHONY: scan-shift test-scan-shift
scan-shift: $(BUILD)/$(SCAN_STAGE).odb
	SCAN_ODB=$(BUILD)/$(SCAN_STAGE).odb SCAN_DIR=$(SCAN_SHIFT)/$(SCAN_STAGE) OPENROAD=$(OPENROAD) python3 scripts/scan_shift.py

# The shift must fail on a copy with chain 3 shortened by one flop and chain 11 open
test-scan-shift: $(BUILD)/$(SCAN_STAGE).odb
	@mkdir -p $(SCAN_SHIFT)
	PLACED_ODB=$(BUILD)/$(SCAN_STAGE).odb SPOILED_ODB=$(SCAN_SHIFT)/scan_bad.odb \
	  $(OPENROAD) -no_init -exit tests/cases/scan_bad/spoil.tcl > $(SCAN_SHIFT)/spoil.log 2>&1 || (tail -20 $(SCAN_SHIFT)/spoil.log; exit 1)
	@if SCAN_ODB=$(SCAN_SHIFT)/scan_bad.odb SCAN_DIR=$(SCAN_SHIFT)/scan_bad OPENROAD=$(OPENROAD) python3 scripts/scan_shift.py \
	  > $(SCAN_SHIFT)/scan_bad.log 2>&1; then echo "scan_shift passed a shortened and an open chain"; exit 1; \
	else grep -E "^scan_shift: FAIL chain (3 length|11 scan_out)" $(SCAN_SHIFT)/scan_bad.log; \
	  for chain in "3 length" "11 scan_out"; do grep -q "^scan_shift: FAIL chain $$chain" $(SCAN_SHIFT)/scan_bad.log || \
	    { echo "scan_shift missed the fault on chain $$chain"; exit 1; }; done; \
	  echo "scan_shift rejected the spoiled chains as expected"; fi

# From a clean checkout to GDS, the project's own checks, then every sign-off check
# A failing check does not stop the others; the target fails at the end if any did
# SIGNOFF_FLAGS=--release gives both sign-off runs the release bars, under which nothing may be open
# B0's ECO runs first and alone, since its detailed route needs more than 35 GB. A0's sign-off then runs in the
# background on SIGNOFF_JOBS cores while B0's own checks run, and B0's sign-off starts when A0's has ended, because
# the routing checks of the two side by side ran out of memory (one rule-check tile killed at 14 GB).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff: final
	@status=0; \
	for target in check-placed test-check-placed port-skew test-port-skew reset-x test-reset-x prove-drain test-prove-drain; do $(MAKE) $$target || status=1; done; \
	$(MAKE) check-floorplan test-check-floorplan CHECK_STAGE=6_final || status=1; \
	$(MAKE) scan-shift test-scan-shift SCAN_STAGE=6_final || status=1; \
	$(MAKE) b0 || status=1; \
	mkdir -p build/signoff; rm -f build/signoff/full.log build/signoff/full.rc; \
	{ signoff run signoff/hekla_aob.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff/full \
	  > build/signoff/full.log 2>&1; echo $$? > build/signoff/full.rc; } & a0_signoff=$$!; \
	$(MAKE) b0-reset-x test-b0-bench prove-drain-b0 test-prove-drain-b0 prove-points-b0 || status=1; \
	$(MAKE) scan-shift BUILD=$(BUILD)/b0 SCAN_STAGE=6_final SCAN_SHIFT=build/scan-shift-b0 -o $(BUILD)/b0/6_final.odb || status=1; \
	wait $$a0_signoff; echo "A0 sign-off (build/signoff/full.log):"; cat build/signoff/full.log; \
	test "$$(cat build/signoff/full.rc 2>/dev/null)" = 0 || { echo "A0 sign-off failed or did not finish"; status=1; }; \
	signoff run signoff/hekla_aob_b0.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) -D eco=$(BUILD)/b0 $(SIGNOFF_FLAGS) --out build/signoff/full-b0 || status=1; \
	exit $$status

# ESTIMATE AGAINST EXTRACTION
# Parasitics estimated from the guides and from placement against the extraction of a routed database, at SS in
# func mode. The layer RC is fitted to the guides, tried once, scaled to extraction's totals and tried again.
RC_GAP_STAGE ?= 6_route
RC_GAP = $(BUILD)/rc-gap
RC_GAP_SESSION = RC_GAP_ODB=$(BUILD)/$(RC_GAP_STAGE).odb $(OPENROAD) -no_init -exit scripts/rc_gap.tcl
RC_GAP_FIT = $$PYTHON_EXE scripts/rc_gap.py --wires $(RC_GAP)/wires.csv --extracted $(BUILD)/$(RC_GAP_STAGE).spef \
	--setrc $(FLOW_HOME)/platforms/asap7/setRC.tcl
.PHONY: rc-gap
rc-gap:
	@test -f $(BUILD)/$(RC_GAP_STAGE).odb -a -f $(BUILD)/$(RC_GAP_STAGE).spef || \
	  { echo "rc_gap: FAIL $(BUILD)/$(RC_GAP_STAGE).odb or .spef is missing"; exit 1; }
	@mkdir -p $(RC_GAP)
	RC_GAP_ODB=$(BUILD)/$(RC_GAP_STAGE).odb RC_GAP_WIRES=$(RC_GAP)/wires.csv $(OPENROAD) -python -no_init scripts/rc_gap_wires.py \
	  > $(RC_GAP)/wires.log 2>&1 || { tail -20 $(RC_GAP)/wires.log; exit 1; }
	RC_GAP_PARASITICS=$(BUILD)/$(RC_GAP_STAGE).spef RC_GAP_OUT=$(RC_GAP)/extraction $(RC_GAP_SESSION) > $(RC_GAP)/extraction.log 2>&1 \
	  || { tail -20 $(RC_GAP)/extraction.log; exit 1; }
	for source in global_routing placement; do RC_GAP_PARASITICS=$$source RC_GAP_OUT=$(RC_GAP)/$$source $(RC_GAP_SESSION) \
	  > $(RC_GAP)/$$source.log 2>&1 || { tail -20 $(RC_GAP)/$$source.log; exit 1; }; done
	$(RC_GAP_FIT) --proposal $(RC_GAP)/fit.tcl > $(RC_GAP)/fit.txt
	RC_GAP_PARASITICS=global_routing RC_GAP_RC=$(RC_GAP)/fit.tcl RC_GAP_OUT=$(RC_GAP)/fit $(RC_GAP_SESSION) \
	  > $(RC_GAP)/fit.log 2>&1 || { tail -20 $(RC_GAP)/fit.log; exit 1; }
	$(RC_GAP_FIT) --estimated fit=$(RC_GAP)/fit.spef --scale-from fit --proposal $(RC_GAP)/proposed.tcl > $(RC_GAP)/scale.txt
	RC_GAP_PARASITICS=global_routing RC_GAP_RC=$(RC_GAP)/proposed.tcl RC_GAP_OUT=$(RC_GAP)/proposed $(RC_GAP_SESSION) \
	  > $(RC_GAP)/proposed.log 2>&1 || { tail -20 $(RC_GAP)/proposed.log; exit 1; }
	$(RC_GAP_FIT) --physical $(RC_GAP)/routed.tcl --paths $(RC_GAP)/extraction.paths.rpt \
	  $(foreach run,global_routing placement fit proposed,--estimated $(run)=$(RC_GAP)/$(run).spef) \
	  $(foreach run,extraction global_routing placement proposed,--slacks $(run)=$(RC_GAP)/$(run).slacks) | tee $(RC_GAP)/rc_gap.txt
	@grep -h "^rc_gap:" $(RC_GAP)/*.log
	@cat $(RC_GAP)/proposed.tcl

# README picture of the placed database
PICTURE_STAGE ?= 4_place
picture: $(BUILD)/$(PICTURE_STAGE).odb scripts/layout_picture.py
	echo "read_db $(BUILD)/$(PICTURE_STAGE).odb; write_def $(BUILD)/$(PICTURE_STAGE).def" > $(BUILD)/picture.tcl
	$(OPENROAD) -no_init -exit $(BUILD)/picture.tcl > $(LOGS)/picture.log 2>&1
	$$PYTHON_EXE scripts/layout_picture.py $(BUILD)/$(PICTURE_STAGE).def doc/images/placement.png --width 280 --height 1000

# README picture of the routed database: signal wires of 8 um or more on M2 to M7 over the placed cells
ROUTED_DEF ?= $(BUILD)/6_final.def
.PHONY: picture-routed
picture-routed:
	@test -f $(ROUTED_DEF) || { echo "routed_picture: FAIL $(ROUTED_DEF) is missing"; exit 1; }
	$$PYTHON_EXE scripts/routed_picture.py $(ROUTED_DEF) doc/images/routed.png

include model/model.mk
include formal/formal.mk
include formal/points/points.mk
include eco/b0.mk

# Section checksums of a stage's database (its DEF's pins, components, special nets and nets with their wires), for
# comparing two builds of one stage: make stage-digest DIGEST_STAGE=5_cts BUILD=... in each build folder
DIGEST_STAGE ?= 6_final
.PHONY: stage-digest
stage-digest:
	@mkdir -p $(BUILD)/digest
	DIGEST_ODB=$(BUILD)/$(DIGEST_STAGE).odb DIGEST_DEF=$(BUILD)/digest/$(DIGEST_STAGE).def $(OPENROAD) -no_init -exit \
	  scripts/stage_digest.tcl 2>&1 | grep "^stage_digest"; test $${PIPESTATUS[0]} -eq 0

# Cells, area, utilization and the hold, clock, port and scan_en buffers of a stage
FIGURES_STAGE ?= 6_final
figures: $(BUILD)/$(FIGURES_STAGE).odb
	FIGURES_ODB=$(BUILD)/$(FIGURES_STAGE).odb $(OPENROAD) -no_init -exit scripts/stage_figures.tcl 2>&1 | grep "^figures"; test $${PIPESTATUS[0]} -eq 0

# Hold delay cells of each stage by the kind of endpoint they serve, from the databases alone
HOLD_STAGES ?= 5_1_cts 5_cts 6_groute
.PHONY: hold-classes
hold-classes:
	@for stage in $(HOLD_STAGES); do test -f $(BUILD)/$$stage.odb || { echo "hold_classes: FAIL $(BUILD)/$$stage.odb is missing"; exit 1; }; \
	  HOLD_ODB=$(BUILD)/$$stage.odb $(OPENROAD) -no_init -exit scripts/hold_classes.tcl 2>&1 | grep "^hold_classes"; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; done

# Instance power and cell area by class, hold cells by the endpoint they serve, and the clock tree's leaves, from a
# routed database and a sign-off run of it. It reads files only, so it has no prerequisites and builds nothing.
CLASSES_ODB ?= $(BUILD)/6_final.odb
CLASSES_SPEF ?= $(HANDOFF)/hekla_aob_ss.spef
CLASSES_STAGES ?= $(foreach stage,5_1_cts 5_cts 6_groute 6_eco,$(BUILD)/$(stage).odb)
CLASSES_SIGNOFF ?= build/signoff/full
CLASSES_OUT ?= build/power-classes
CLASSES_TIMING = $(foreach corner,SS TT FF,$(CLASSES_SIGNOFF)/timing/func/$(corner)/sta.tsv)
.PHONY: power-classes
power-classes:
	@for file in $(CLASSES_SIGNOFF)/power/instances.tsv $(CLASSES_SIGNOFF)/report.json $(CLASSES_TIMING); do \
	  test -f $$file || { echo "power_classes: FAIL $$file is missing"; exit 1; }; done
	@mkdir -p $(CLASSES_OUT)
	CLASSES_ODB=$(CLASSES_ODB) CLASSES_SPEF=$(CLASSES_SPEF) CLASSES_SDC=$(SDC) CLASSES_STAGES="$(CLASSES_STAGES)" CLASSES_OUT=$(CLASSES_OUT) \
	  $(OPENROAD) -no_init -exit scripts/power_classes.tcl > $(CLASSES_OUT)/power_classes.log 2>&1 || \
	  { grep "^power_classes" $(CLASSES_OUT)/power_classes.log || tail -20 $(CLASSES_OUT)/power_classes.log; exit 1; }
	@grep "^power_classes" $(CLASSES_OUT)/power_classes.log
	$(PYTHON_EXE) scripts/power_classes.py --tables $(CLASSES_OUT) --power $(CLASSES_SIGNOFF)/power/instances.tsv \
	  --report $(CLASSES_SIGNOFF)/report.json --limits signoff/hekla_aob.limits.toml \
	  --signoff-timing $(CLASSES_TIMING) | tee $(CLASSES_OUT)/power_classes.txt; \
	  test $${PIPESTATUS[0]} -eq 0
