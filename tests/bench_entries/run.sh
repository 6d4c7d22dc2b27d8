#!/bin/bash
set -u -o pipefail

out=$1
entries=$2
shift 2
fail() {
  echo "bench_entries: FAIL $*"
  exit 1
}

# TOOLS AND FILES
for tool in python3 verilator; do
  command -v $tool > /dev/null || fail "tool $tool is missing"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ $# -gt 0 ] || fail "no run given"
for file in design.json rtl/hekla_aob.sv tb/aob_tb_pkg.sv tb/hekla_aob_tb.sv; do
  [ -f "$file" ] || fail "file $file is missing"
done
rm -rf $out
mkdir -p $out

# RTL COPY
# The bench may not override the design's parameters, so the copy changes the default of RANGE_ENTRIES
cp -r rtl $out/rtl
sed -i "s/^\( *parameter int RANGE_ENTRIES = \)128$/\1$entries/" $out/rtl/hekla_aob.sv
grep -q "parameter int RANGE_ENTRIES = $entries$" $out/rtl/hekla_aob.sv || fail "could not set RANGE_ENTRIES to $entries"
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name.split("/")[-1] for name in json.load(open("design.json"))["files"]))' $out/rtl)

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

# BUILD AND RUNS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j ${THREADS:-4} -Mdir $out/obj \
  --top-module hekla_aob_tb -o bench $models $files tb/aob_tb_pkg.sv tb/hekla_aob_tb.sv \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; fail "the bench does not build"; }
status=0
for run in "$@"; do
  log=$out/run_$(echo $run | tr -c 'a-z0-9=\n' '_').log
  $out/obj/bench $run +period_ns=1.25 > $log 2>&1
  if ! grep -q "^INFO test .* range entries $entries$" $log; then
    echo "bench_entries: FAIL $run: the ID register does not report $entries range entries ($log)"
    status=1
  elif grep -q "^BENCH PASS" $log && ! grep -q "^BENCH FAIL" $log; then
    echo "bench_entries: PASS $run at $entries range entries"
  else
    echo "bench_entries: FAIL $run at $entries range entries: $(grep -m1 '^BENCH FAIL\|%Error' $log) ($log)"
    status=1
  fi
done
exit $status
