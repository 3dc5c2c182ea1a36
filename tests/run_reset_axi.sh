#!/bin/bash
# AXI reset of the clock unit after a one-cycle synchronizer low
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
variant=${1:-rtl}
build=${RESET_AXI_BUILD:-build/checks/reset-axi}/$variant
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
clocks=rtl/top/monsoon_noc_clocks.v

fail() {
  echo "reset_axi: $variant FAIL, $*"
  exit 1
}

[ -n "${UNIT_SIM_CMD:-}" ] || fail "no simulator, UNIT_SIM_CMD is not set"
mkdir -p "$build" || fail "cannot make $build"
rm -f "$build/run.log"

# Take the clock unit as it is, or as release 1.4 had it
case "$variant" in
  rtl) ;;
  release-1.4)
    git show 0150d3989a9c6bc1baf460bc66c3b95c33a49bf4:$clocks > "$build/monsoon_noc_clocks.v" \
      || fail "release 1.4's $clocks is not in this clone's history"
    clocks=$build/monsoon_noc_clocks.v
    ;;
  *) fail "give the variant, rtl or release-1.4" ;;
esac

# List the sources
printf '%s\n' "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  rtl/cells/monsoon_clock_mux.v rtl/cells/monsoon_clock_buffer.v rtl/cells/monsoon_sync.v rtl/top/monsoon_noc_handover.v \
  "$clocks" tests/reset_axi_tb.sv > "$build/files.f"
for file in $(cat "$build/files.f"); do
  [ -f "$file" ] || fail "$file is missing"
done

# Simulate and judge
echo "reset_axi: simulating the clock unit, $variant"
status=0
$UNIT_SIM_CMD -f "$build/files.f" --top reset_axi_tb > "$build/run.log" 2>&1 || status=$?
grep -E '^(reset_axi|ERROR)' "$build/run.log" || true
[ "$status" = 0 ] || fail "the simulator ended with $status, see $build/run.log"
verdict=$(grep -E '^RESET AXI (PASS|FAIL)' "$build/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $build/run.log"
[ "$verdict" = "RESET AXI PASS" ] || fail "${verdict#RESET AXI FAIL, }"
echo "reset_axi: $variant PASS"
