#!/bin/bash
set -u -o pipefail

b0=$1
out=$2
shift 2
fail() {
  echo "b0_bench_bad: FAIL $*"
  exit 1
}

# TOOLS AND FILES
for tool in python3 verilator; do
  command -v $tool > /dev/null || fail "tool $tool is missing"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ $# -gt 0 ] || fail "no variant given"
for file in design.json $b0/rtl/aob_drain.sv $b0/tb/hekla_aob_tb.sv $b0/tb/aob_tb_pkg.sv; do
  [ -f "$file" ] || fail "file $file is missing"
done
mkdir -p $out

# MACRO MODELS
# Our own models replace the kit's stubs, and the kit's fakeram models write plainly instead of ORing into the old word
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') || fail "design.json has no macros"
models=""
for macro in $macros; do
  if [ -f rtl/models/$macro.sv ]; then
    models="$models rtl/models/$macro.sv"
    continue
  fi
  kit=$FLOW_HOME/platforms/asap7/verilog/$macro.v
  [ -f $kit ] || fail "no model for $macro"
  sed -e '/^ *specify/,/endspecify/d' -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    $kit > $out/$macro.v
  grep -q 'mem\[addr_in\] <= wd_in;' $out/$macro.v || fail "could not correct the write in $kit"
  models="$models $out/$macro.v"
done

# The kit's clock gate times its latch through specify-delayed nets, which Verilator leaves undriven, so a plain latch
# of the same function stands in for it
cat > $out/clock_gate.sv <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic open_q;
  always_latch if (!CLK) open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule
MODEL
models="$models $out/clock_gate.sv"

# VARIANTS
# The atomics run must pass on the copy as built, and fail with the matching message on each copy with the rule broken
for variant in "$@"; do
  case $variant in
    none) expected="" ;;
    threshold) expected="STATUS.starve reads 0" ;;
    no_clear) expected="STATUS.starve reads 1" ;;
    pass) expected="starts ahead of write #[0-9]+ while the anti-starvation rule is active" ;;
    pause) expected="while the (anti-starvation )?rule was active" ;;
    *) fail "unknown variant $variant" ;;
  esac
  copy=$out/$variant
  rm -rf $copy
  mkdir -p $copy
  cp -r $b0/rtl $copy/rtl
  python3 tests/cases/b0_bench_bad/spoil.py $variant $copy/rtl/aob_drain.sv || fail "$variant could not be planted"
  files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open("design.json"))["files"]))' $copy/rtl)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j ${THREADS:-4} -Mdir $copy/obj \
    --top-module hekla_aob_tb -o bench $models $files $b0/tb/aob_tb_pkg.sv $b0/tb/hekla_aob_tb.sv \
    > $copy/build.log 2>&1 || { tail -20 $copy/build.log; fail "$variant does not build"; }
  $copy/obj/bench +test=atomics +seed=4 +period_ns=1.25 > $copy/run.log 2>&1
  if [ -z "$expected" ]; then
    grep -q "^BENCH PASS" $copy/run.log && ! grep -q "^BENCH FAIL" $copy/run.log || \
      fail "the atomics run fails on B0's RTL as built: $(grep -m1 '^BENCH FAIL\|%Error' $copy/run.log)"
    echo "b0_bench_bad: the atomics run passes on B0's RTL as built"
    continue
  fi
  grep -q "^BENCH PASS" $copy/run.log && fail "$variant passed the atomics run"
  grep -m1 "^BENCH FAIL" $copy/run.log | grep -qE "$expected" || \
    fail "$variant failed for another reason: $(grep -m1 '^BENCH FAIL\|%Error' $copy/run.log)"
  echo "b0_bench_bad: $variant caught: $(grep -m1 '^BENCH FAIL' $copy/run.log)"
done
