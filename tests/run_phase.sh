#!/bin/bash
# Divider phase simulation
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/phase
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

echo "phase: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -j 4 --Mdir "$build/obj" --top-module phase_tb -o phase \
  $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  macros/*.v "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/phase_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "phase: build failed"
  exit 1
}

echo "phase: running"
"$build/obj/phase" | tee "$build/run.log"
grep -q "^PHASE PASS" "$build/run.log"
