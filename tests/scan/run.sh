#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
level=${1:-}
out=${2:-build/scan/$level}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# netlists and chain tables of the final layouts
lane_netlist=${LANE_NETLIST:-build/pce_lane/14_final.v}
lane_chains=${LANE_CHAINS:-build/pce_lane/reports/scan_chains.txt}
top_netlist=${TOP_NETLIST:-build/pce_top/14_final.v}
top_chains=${TOP_CHAINS:-build/pce_top/reports/scan_chains.txt}

case $level in
  pce_lane)
    chains=4
    netlists=$lane_netlist
    tables="pce_lane=$lane_chains"
    defines=
    ;;
  pce_top)
    chains=20
    netlists="$top_netlist $lane_netlist"
    tables="pce_top=$top_chains pce_lane=$lane_chains"
    defines=-DSCAN_TOP
    ;;
  *)
    fail "level must be pce_lane or pce_top"
    ;;
esac
mkdir -p "$out"
for file in $netlists; do
  [ -s "$file" ] || fail "no netlist $file"
done

# chains traced from SI to QN
trace_args=
for file in $netlists; do
  trace_args="$trace_args --netlist $file"
done
for table in $tables; do
  [ -s "${table#*=}" ] || fail "no chain table ${table#*=}"
  trace_args="$trace_args --report $table"
done
traced=yes
rm -f "$out/chains.txt"
python3 tests/scan/trace_chains.py --top "$level" --chains "$chains" --out "$out/chains.txt" $trace_args \
  > "$out/trace.log" 2>&1 || traced=no
cat "$out/trace.log"
[ -s "$out/chains.txt" ] || fail "chain trace"

# cell models from the kit's typical Liberty. The clock gate has no
# function there, so it comes from the project's own model.
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=
for vt in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    lib=$(ls $kit/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$lib" ] || fail "no $group $vt Liberty in the kit"
    libs="$libs $lib"
  done
done
yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -20 "$out/cells.log"; fail "cell models"; }

# fillers, decaps and taps have no pins
cat $netlists | grep -oE '^ *(DECAP|FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' | sort -u \
  | awk '{ print "module " $1 ";\nendmodule" }' > "$out/physical_cells.v"

# the clock gate's model is written for the first flavour; repair may swap
# a gate to SLVT, which behaves alike
cat > "$out/clock_gates.v" <<'MODEL'
module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
MODEL

# the shift run is short, so the C++ is compiled without optimization, and
# the lane is compiled once rather than inlined four times at the top
rm -rf "$out/obj"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_shift_tb -DSCAN_CHAINS="$chains" $defines -Mdir "$out/obj" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" tests/scan/scan.vlt \
  "$out/cells.v" "$out/physical_cells.v" tests/latency/ICGx1_ASAP7_75t_L.sv "$out/clock_gates.v" macros/fakeregfile_64x64.sv macros/fakeram7_64x256.sv \
  $netlists tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build"; }

# the macros take scan data on their ports during shift, so their
# read-write collision check is switched off
lengths=$(awk '{ printf "+length_%d=%d ", $1, $2 }' "$out/chains.txt")
"$out/obj/Vscan_shift_tb" +verilator+noassert $lengths > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log"

verdict=$(grep '^SHIFT ' "$out/run.log" | tail -n 1)
if grep -q '%Error' "$out/run.log" || [ "${verdict#SHIFT PASS}" = "$verdict" ]; then
  fail "$level shift simulation"
fi
if [ "$traced" = no ]; then
  fail "$level chain trace"
fi
echo "SCAN PASS: $level, ${verdict#SHIFT PASS: }"
