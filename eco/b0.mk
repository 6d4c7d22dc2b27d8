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
b0-synth: $(B0)/design_b0.json
	$(MAKE) synth BUILD=$(B0)/flow RTL_FILES="$(B0_RTL_FILES)"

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

# B0 BENCH ON BAD INPUTS
# The atomics run of the B0 bench must pass on B0's RTL and fail on copies of its drain with the rule broken: a
# threshold that is never reached, a count kept across the issue, a pass while the rule is active, and a drain that
# stops while it is active
B0_BAD_VARIANTS = none threshold no_clear pass pause
.PHONY: test-b0-bench
test-b0-bench: $(B0)/design_b0.json
	tests/cases/b0_bench_bad/run.sh $(B0) $(B0)/bad $(B0_BAD_VARIANTS)
