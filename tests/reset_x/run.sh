#!/bin/bash
set -u -o pipefail

build=$1
shift
fail() {
  echo "reset_x: FAIL $*"
  exit 1
}

# TOOLS AND FILES
for tool in python3 yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "tool $tool is missing"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ $# -gt 0 ] || fail "no RTL files given"
for file in "$@" design.json tests/reset_x/reset_x_tb.sv tests/reset_x/convert.tcl; do
  [ -f "$file" ] || fail "file $file is missing"
done
mkdir -p $build

# MACRO MODELS
# Our own models replace the kit's stubs. The kit's fakeram models OR each write into the old word, which would keep an
# unknown start unknown, so their run-time copies write plainly. Their specify blocks are dropped because Icarus cannot
# parse the edge-sensitive path.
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
    $kit > $build/$macro.v
  grep -q 'mem\[addr_in\] <= wd_in;' $build/$macro.v || fail "could not correct the write in $kit"
  models="$models $build/$macro.v"
done

# The clock gate is the kit's cell with its latch primitive
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f $cells ] || fail "file $cells is missing"
{
  awk '/^primitive altos_latch /{p=1} p{print} p&&/^endprimitive/{exit}' $cells
  awk '/^module ICGx1_ASAP7_75t_R /{p=1} p{print} p&&/^endmodule/{exit}' $cells
} > $build/clock_gate.v
grep -q "^endmodule" $build/clock_gate.v || fail "no ICGx1_ASAP7_75t_R in $cells"

# CONVERSION AND COMPILE
MACROS="$macros" RTL_FILES="$*" NETLIST=$build/hekla_aob_x.v yosys -c tests/reset_x/convert.tcl > $build/convert.log 2>&1 \
  || { tail -20 $build/convert.log; fail "yosys could not convert the RTL"; }
iverilog -g2012 -gspecify -o $build/reset_x.vvp -s reset_x_tb tests/reset_x/reset_x_tb.sv $build/hekla_aob_x.v $models \
  $build/clock_gate.v > $build/compile.log 2>&1 || { grep -v "Timing checks are not supported" $build/compile.log | tail -20; fail "iverilog could not compile"; }

# RUNS
# Both resets at the minimum of 4 edges, then each one longer than the other
status=0
for lengths in "4 4" "12 4" "4 12"; do
  set -- $lengths
  log=$build/run_$1_$2.log
  timeout 120 vvp -n $build/reset_x.vvp +data_reset=$1 +cfg_reset=$2 > $log 2>&1
  grep "^reset_x:" $log
  if ! grep -q "^reset_x: PASS" $log || grep -q "^reset_x: FAIL" $log; then
    grep -q "^reset_x:" $log || echo "reset_x: FAIL run with rst_n $1 and cfg_rst_n $2 edges ended without a verdict"
    status=1
  fi
done
exit $status
