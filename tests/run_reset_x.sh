#!/bin/bash
# Four-state simulation of the control outputs after reset
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb/reset_x
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# List the sources
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f"
ls macros/*.v >> "$build/files.f"
echo "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" >> "$build/files.f"
echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> "$build/files.f"
echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$build/files.f"
echo tests/reset_x_tb.sv >> "$build/files.f"

echo "reset_x: simulating in four states"
${CELL_SIM_CMD:?run from make, which sets CELL_SIM_CMD} -f "$build/files.f" --top reset_x_tb \
  ${SIM_CACHE_OPTION:?run from make, which sets SIM_CACHE_OPTION} "$build/cache" \
  | tee "$build/run.log"
grep -q "^RESET X PASS" "$build/run.log"
