#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/reset}
mkdir -p "$out"

fail() {
  echo "RESET FAIL: $*"
  exit 1
}

rtl=${RTL_FILES:-$(ls rtl/*.sv)}
traffic=${RESET_CASE:-tests/cases/random}
[ -s "$traffic.idx.hex" ] || fail "no case $traffic"

# Icarus does not take some of the RTL's constructs, so the RTL is
# elaborated by Yosys first and simulated as a netlist of word-level
# operators. Only proc runs, so no register and no unknown value is
# optimized away. Clock gates and macros stay black boxes here and are
# simulated from the project's models. Assertions are left out here, as
# in synthesis, and run in the Verilator benches.
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
for lib in $kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $kit/fakeregfile_64x64.lib $kit/fakeram7_64x256.lib; do
  [ -s "$lib" ] || fail "no $lib"
done
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $kit/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $kit/fakeregfile_64x64.lib $kit/fakeram7_64x256.lib
  read_slang --top pce_top --ignore-assertions $(echo $rtl)
  hierarchy -check -top pce_top
  proc
  bwmuxmap
  write_verilog -noattr $out/pce_top_rtl.v" > /dev/null 2>&1 || { tail -20 "$out/elaborate.log"; fail "elaboration"; }

iverilog -g2012 -o "$out/reset.vvp" -s reset_tb "$out/pce_top_rtl.v" \
  macros/fakeregfile_64x64.sv macros/fakeram7_64x256.sv tests/latency/ICGx1_ASAP7_75t_L.sv \
  tests/reset/reset_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build"; }

vvp -n "$out/reset.vvp" +case="$traffic" > "$out/run.log" 2>&1 || true
grep -v '^VCD\|finish called' "$out/run.log" || true

verdict=$(grep '^RESET ' "$out/run.log" | tail -n 1)
if [ "${verdict#RESET PASS}" = "$verdict" ]; then
  [ -n "$verdict" ] || fail "no verdict from the simulation"
  exit 1
fi
