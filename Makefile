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

.PHONY: synth floorplan pdn scan gpl place check-floorplan test-check-floorplan early

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/3_scan.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/4_place.odb

# STAGES
$(BUILD)/1_synth.v: $(RTL_FILES) flow/synth.tcl
	@mkdir -p $(LOGS)
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@awk '$$NF ~ /_ASAP7_75t_|^fakeram/ { all += $$1; if ($$NF !~ /^(BUF|TIE|fakeram)/) logic += $$1; if ($$NF ~ /^fakeram/) srams += $$1 } \
	  END { printf "synth: %d cells, %d logic cells without buffers and ties, %d SRAMs\n", all, logic, srams }' \
	  $(BUILD)/reports/synth_stat.txt | tee $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(LIBRARIES)
	$(OPENROAD) -no_init -exit flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@grep "^floorplan:" $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl
	$(OPENROAD) -no_init -exit flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(BUILD)/3_scan.odb: $(BUILD)/3_pdn.odb flow/scan.tcl
	$(OPENROAD) -no_init -exit flow/scan.tcl > $(LOGS)/3_scan.log 2>&1 || (tail -20 $(LOGS)/3_scan.log; exit 1)
	@grep "^scan:" $(LOGS)/3_scan.log

$(BUILD)/4_gpl.odb: $(BUILD)/3_scan.odb flow/place_global.tcl $(LIBRARIES) $(SDC)
	$(OPENROAD) -no_init -exit -threads $(THREADS) flow/place_global.tcl > $(LOGS)/4_gpl.log 2>&1 || (tail -20 $(LOGS)/4_gpl.log; exit 1)
	@grep "^scan:" $(LOGS)/4_gpl.log

$(BUILD)/4_place.odb: $(BUILD)/4_gpl.odb flow/place_detail.tcl $(LIBRARIES) $(SDC)
	$(OPENROAD) -no_init -exit -threads $(THREADS) flow/place_detail.tcl > $(LOGS)/4_place.log 2>&1 || (tail -20 $(LOGS)/4_place.log; exit 1)
	@tail -12 $(BUILD)/reports/place_timing.rpt

# CHECKS
check-floorplan: $(BUILD)/1_synth.v $(BUILD)/4_place.odb
	SYNTH_NETLIST=$(BUILD)/1_synth.v PLACED_ODB=$(BUILD)/4_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a floorplan with a turned SRAM and a moved pin
test-check-floorplan: $(BUILD)/1_synth.v $(BUILD)/4_place.odb
	PLACED_ODB=$(BUILD)/4_place.odb SPOILED_ODB=$(BUILD)/floorplan_bad.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_bad/spoil.tcl > $(LOGS)/floorplan_bad.log 2>&1 || (tail -20 $(LOGS)/floorplan_bad.log; exit 1)
	@if SYNTH_NETLIST=$(BUILD)/1_synth.v PLACED_ODB=$(BUILD)/floorplan_bad.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else grep "FAIL" $(LOGS)/check_floorplan_bad.log; echo "check_floorplan rejected the spoiled floorplan as expected"; fi

early: $(BUILD)/4_place.odb
	signoff run signoff/hekla_aob.toml -j $(THREADS) --early $(BUILD)/4_place.odb --out $(BUILD)/signoff-early
