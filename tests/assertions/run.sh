#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/assertions}
mkdir -p "$out"

fail() {
  echo "ASSERTIONS FAIL: $*"
  exit 1
}

now() {
  date +%s.%N
}

since() {
  awk -v start="$1" -v end="$(now)" 'BEGIN { printf "%.1f s", end - start }'
}

command -v verilator > /dev/null || fail "no verilator on PATH"

rtl=${RTL_FILES:-"rtl/pce_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/pce_pkg.sv$')"}
macros=${MACRO_FILES:-"macros/fakeregfile_64x64.sv macros/fakeram7_64x256.sv"}
gate=tests/latency/ICGx1_ASAP7_75t_L.sv
bench="tb/pce_tb_pkg.sv tb/pce_tb_idx_source.sv tb/pce_tb_vtx_source.sv tb/pce_tb_axi_slave.sv tb/pce_tb_scoreboard.sv tb/pce_tb.sv"
harness="tests/assertions/pce_lane_harness.sv tests/assertions/pce_lane_assertions_tb.sv"
for file in $rtl $macros $gate $bench $harness; do
  [ -s "$file" ] || fail "no $file"
done

# builds
# The testbench's main process becomes a single coroutine of about 170,000
# lines of C++. It takes five minutes to compile at Verilator's default -Os
# and under one minute at -O0, where the runs are still short.
flags="--binary --timing --assert --x-initial unique --x-assign unique -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"

build() {
  name=$1
  shift
  build_start=$(now)
  if verilator $flags "$@" > "$out/$name.build.log" 2>&1; then
    echo "build $name: done ($(since "$build_start"))" > "$out/$name.build.verdict"
  else
    echo "build $name: FAIL ($(since "$build_start")), see $out/$name.build.log" > "$out/$name.build.verdict"
  fi
}

rm -f "$out"/*.build.verdict
build lane -j 1 --top-module pce_lane_assertions_tb -Mdir "$out/lane" -o lane_sim \
  $rtl $macros $gate $harness &
lane_build=$!
build bench -j 3 --top-module pce_tb -Mdir "$out/bench" -o bench_sim -Itb \
  $rtl $macros $gate $bench &
bench_build=$!
wait $lane_build || true
wait $bench_build || true
for name in lane bench; do
  [ -s "$out/$name.build.verdict" ] || fail "build $name gave no verdict"
  cat "$out/$name.build.verdict"
done
grep -q FAIL "$out"/*.build.verdict && fail "build"

failed=""

# random start, no assertion may fire
passing_run() {
  name=$1
  pass_line=$2
  shift 2
  log="$out/$name.log"
  run_start=$(now)
  status=0
  "$@" > "$log" 2>&1 || status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && ! grep -q '%Error' "$log" && [ "$last" = "$pass_line" ]; then
    echo "$name: pass ($(since "$run_start"))"
  else
    reason=$(grep -m 1 'Assertion failed\|%Error\|FAIL' "$log" || echo "$last")
    echo "$name: FAIL ($(since "$run_start")): $reason"
    failed="$failed $name"
  fi
}

random="+verilator+rand+reset+2"

for seed in 1 2; do
  passing_run lane_seed$seed "LANE PASS" \
    "$out/lane/lane_sim" $random +verilator+seed+$seed
done

# rst_n itself random for two edges, as pce_top's reset registers give it
for seed in 1 2; do
  passing_run lane_random_reset_seed$seed "LANE PASS" \
    "$out/lane/lane_sim" $random +verilator+seed+$seed +random_reset_edges=2
done

# assertions off until every lane's first reset is over
for seed in 1 2; do
  passing_run lane_after_reset_seed$seed "LANE PASS" \
    "$out/lane/lane_sim" $random +verilator+seed+$seed +assertions_after_reset
done

# a guard armed by one low edge fails bench_reset on seeds 5 and 8
for seed in 1 2 3 4 5 6 7 8; do
  passing_run bench_reset_seed$seed "BENCH PASS" \
    "$out/bench/bench_sim" $random +verilator+seed+$seed +period_ns=0.943 +test=reset
done
for seed in 1 2; do
  passing_run bench_random_seed$seed "BENCH PASS" \
    "$out/bench/bench_sim" $random +verilator+seed+$seed +period_ns=0.943 +test=random +seed=1
done

# one rule broken, exactly its assertion must fire and stop the run
violation_run() {
  violation=$1
  depth=$2
  instance=$3
  message=$4
  control=${5:-}
  name=violate_${violation}_$depth${control:+_$control}
  log="$out/$name.log"
  run_start=$(now)
  status=0
  "$out/lane/lane_sim" $random +verilator+seed+1 +violate="$violation" +violate_depth="$depth" \
    ${control:++assertions_$control} > "$log" 2>&1 || status=$?
  errors=$(grep -c 'Assertion failed' "$log" || true)
  broken=$(grep -n -m 1 "^VIOLATION $violation depth $depth " "$log" | cut -d: -f1)
  caught=$(grep -n -m 1 'Assertion failed' "$log" | cut -d: -f1)
  found=$(grep -m 1 'Assertion failed' "$log" | sed 's/.*Assertion failed in //')
  expected="pce_lane_assertions_tb.g_depth[$depth].u_harness.$instance: $message"
  if [ -z "$broken" ]; then
    reason="rule never broken"
  elif [ "$errors" -eq 0 ]; then
    reason="no assertion fired: $(grep -m 1 'FAIL\|%Error' "$log" || tail -n 1 "$log")"
  elif [ $status -eq 0 ]; then
    reason="run passed"
  elif [ "$caught" -lt "$broken" ]; then
    reason="assertion before the rule was broken: $found"
  elif [ "$errors" -ne 1 ] || [ "$found" != "$expected" ]; then
    reason="wrong assertion: $found"
  else
    echo "$name: caught ($(since "$run_start")): $message"
    return
  fi
  echo "$name: FAIL ($(since "$run_start")): $reason"
  failed="$failed $name"
}

violation_run credit 8 u_lane "pce_lane: result credit returned beyond 12"
violation_run full 4 u_lane.u_tri_queue "pce_tri_queue: push into a full queue"
violation_run full 16 u_lane.u_tri_queue "pce_tri_queue: push into a full queue"
violation_run collision 8 u_lane.u_position_cache "pce_position_cache: read and write of word 5 at one edge, corner 0"
violation_run pop 8 u_lane.u_tri_queue "pce_tri_queue: pop from an empty queue"

# the same with assertions off through the first reset
violation_run credit 8 u_lane "pce_lane: result credit returned beyond 12" after_reset
violation_run full 4 u_lane.u_tri_queue "pce_tri_queue: push into a full queue" after_reset
violation_run full 16 u_lane.u_tri_queue "pce_tri_queue: push into a full queue" after_reset
violation_run collision 8 u_lane.u_position_cache "pce_position_cache: read and write of word 5 at one edge, corner 0" after_reset
violation_run pop 8 u_lane.u_tri_queue "pce_tri_queue: pop from an empty queue" after_reset

if [ -n "$failed" ]; then
  fail "$(echo $failed)"
fi
echo "ASSERTIONS PASS"
