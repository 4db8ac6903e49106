#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/latency}
mkdir -p "$out"

rtl="rtl/pce_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/pce_pkg.sv$')"
bench="tb/pce_tb_pkg.sv tb/pce_tb_idx_source.sv tb/pce_tb_vtx_source.sv tb/pce_tb_axi_slave.sv tb/pce_tb_scoreboard.sv"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module pce_latency_tb -Mdir "$out/obj" -Itb \
  $rtl macros/fakeram7_64x256.sv macros/fakeregfile_64x64.sv tests/latency/ICGx1_ASAP7_75t_L.sv \
  $bench tests/latency/pce_latency_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/Vpce_latency_tb" +period_ns=0.943 > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log"

# the verdict is the last line before the simulator's own report
verdict=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if grep -q '%Error' "$out/run.log" || [ "$verdict" != "LATENCY PASS" ]; then
  exit 1
fi
