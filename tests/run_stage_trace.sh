#!/bin/bash
# Stage times of the built chain
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
variant=${1:-rtl}
build=${STAGE_TRACE_BUILD:-build/checks/stage-trace}/$variant
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "stage_trace: FAIL, $*"
  exit 1
}

[ -n "${UNIT_SIM_CMD:-}" ] || fail "no simulator, UNIT_SIM_CMD is not set"
mkdir -p "$build" || fail "cannot make $build"
rm -f "$build/run.log"

# List the sources
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f" \
  || fail "cannot read the file list of design.json"
ls macros/*.v >> "$build/files.f"
printf '%s\n' "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/stage_trace_tb.sv >> "$build/files.f"
# Load the tx beat register one core cycle late, or copy the token counts one clk_half cycle late,
# in the bad variants
case "$variant" in
  rtl) ;;
  late-tx)
    tx=rtl/port/monsoon_port_tx_link.v
    sed 's/assign step = phase == 2.d0;/assign step = phase == 2'"'"'d1;/' "$tx" > "$build/monsoon_port_tx_link.v"
    cmp -s "$tx" "$build/monsoon_port_tx_link.v" && fail "the late-tx variant changed nothing in $tx"
    sed -i "s|^$tx\$|$build/monsoon_port_tx_link.v|" "$build/files.f"
    grep -q "^$build/monsoon_port_tx_link.v\$" "$build/files.f" || fail "the late-tx variant is not in the file list"
    ;;
  late-token)
    ring=rtl/port/monsoon_port_ring.v
    sed -e 's/^\( *\)reg \[23:0\] token_seen;/&\n\1reg [23:0] token_late;/' \
        -e "s/^\( *\)token_seen <= 24'd0;/&\n\1token_late <= 24'd0;/" \
        -e 's/^\( *\)token_seen <= token_raised;/\1token_late <= token_raised;\n\1token_seen <= token_late;/' \
        "$ring" > "$build/monsoon_port_ring.v"
    grep -q "token_seen <= token_late;" "$build/monsoon_port_ring.v" || fail "the late-token variant changed nothing in $ring"
    sed -i "s|^$ring\$|$build/monsoon_port_ring.v|" "$build/files.f"
    grep -q "^$build/monsoon_port_ring.v\$" "$build/files.f" || fail "the late-token variant is not in the file list"
    ;;
  *) fail "unknown variant $variant" ;;
esac
for file in $(cat "$build/files.f"); do
  [ -f "$file" ] || fail "$file is missing"
done

# Simulate and show the trace as it comes
echo "stage_trace: simulating the die ($variant) from its pins, one trace at a time"
$UNIT_SIM_CMD -f "$build/files.f" --top stage_trace_tb 2>&1 | tee "$build/run.log" \
  | grep --line-buffered -E '^(stage_trace|TRACE|LOOP|STREAM|SUMMARY|ERROR|STAGE TRACE)'
status=${PIPESTATUS[0]}
[ "$status" = 0 ] || fail "the simulator ended with $status, see $build/run.log"

# Judge the run
verdict=$(grep -E '^STAGE TRACE (PASS|FAIL)' "$build/run.log" | tail -1)
[ -n "$verdict" ] || fail "the run did not finish, see $build/run.log"
[ "${verdict#STAGE TRACE PASS}" != "$verdict" ] || fail "${verdict#STAGE TRACE FAIL, }"
traces=$(grep -c '^TRACE ' "$build/run.log")
[ "$traces" = 248 ] || fail "$traces stage lines, expected 248"
loops=$(grep -c '^LOOP .* total ' "$build/run.log")
[ "$loops" = 3 ] || fail "$loops credit loops, expected 3"
streams=$(grep -c '^STREAM ' "$build/run.log")
[ "$streams" = 18 ] || fail "$streams stream rates, expected 18"
echo "stage_trace: PASS, $traces stage events, $loops credit loops, $streams stream rates"
