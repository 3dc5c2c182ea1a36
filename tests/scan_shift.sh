#!/bin/bash
# Scan shift simulation
set -eu -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:-}
corner=${SCAN_CORNER:-fast}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
build=build/checks/scan/$level${SCAN_CUT:+_cut}_$corner

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

[ -n "${SIM_CMD:-}" ] || fail "no simulator, SIM_CMD is not set"
[ -n "${PNR_CMD:-}" ] || fail "no layout tool to write the delays, PNR_CMD is not set"
case "$level" in
  port) netlists="${SCAN_PORT_NETLIST:?}"; spefs="${SCAN_PORT_SPEF:?}"; defines="" ;;
  noc) netlists="${SCAN_PORT_NETLIST:?} ${SCAN_TOP_NETLIST:?}"; spefs="${SCAN_PORT_SPEF:?} ${SCAN_TOP_SPEF:?}"
       defines="+define+SCAN_TOP" ;;
  *) fail "give the level, port or noc" ;;
esac
case "$corner" in
  slow|fast) ;;
  *) fail "SCAN_CORNER is slow or fast, not $corner" ;;
esac
for file in $netlists $spefs; do
  [ -r "$file" ] || fail "$file is missing"
done
rm -rf "$build"
mkdir -p "$build"
echo "scan_shift: $level at the $corner corner, in $build"

# Trace the chains through the netlists
# With SCAN_CUT the lengths stay those of the whole netlist, so the simulation alone must find the cut.
tracer_options="--port $SCAN_PORT_NETLIST"
spare_prefix=$(sed -n -E 's/^set spare_prefix ([A-Za-z0-9_]+)$/\1/p' flow/spare_plan.tcl)
[ -n "$spare_prefix" ] || fail "flow/spare_plan.tcl gives no spare prefix"
tracer_options="$tracer_options --spare-prefix $spare_prefix"
[ "$level" = noc ] && tracer_options="$tracer_options --top $SCAN_TOP_NETLIST"
[ -n "${SCAN_CUT:-}" ] && tracer_options="$tracer_options --cut $build/cut.v"
python3 tests/scan_chains.py $tracer_options --order "$build/chains.txt" --plusargs "$build/plusargs.txt" \
  || fail "the chains could not be traced"
[ -n "${SCAN_CUT:-}" ] && netlists="$build/cut.v ${netlists#"$SCAN_PORT_NETLIST"}"

# Write the routed delays at the corner
echo "scan_shift: writing the delays"
env FLOW_DIR="$root/flow" SDF_LEVEL="$level" SDF_CORNER="$corner" SDF_OUTPUT="$build/$level.sdf" \
  SDF_PORT_NETLIST="$SCAN_PORT_NETLIST" SDF_PORT_SPEF="$SCAN_PORT_SPEF" \
  SDF_TOP_NETLIST="${SCAN_TOP_NETLIST:-}" SDF_TOP_SPEF="${SCAN_TOP_SPEF:-}" \
  $PNR_CMD tests/write_sdf.tcl > "$build/sdf.log" 2>&1 || { tail -5 "$build/sdf.log"; fail "no delays, see $build/sdf.log"; }
grep '^write_sdf:' "$build/sdf.log"

# Give every threshold flavor the kit's models, with the scan flops' D checks released
source tests/cell_models.sh
write_cell_models "$cells" "$build" release
for flavor in R L SL; do
  released=$(grep -c -E '\$setuphold \([a-z]*edge CLK[^,]*, [a-z]*edge D( &&& [a-z0-9]*)?, [^,]*, [^,]*, ,' "$build/cells_$flavor.v" || true)
  [ "$released" -gt 0 ] || fail "no D check of the scan flop models was found to release"
done
echo "scan_shift: released $released D checks of the scan flop models of each flavor"

# Stub the physical cells, of which a netlist may hold none
{ cat $netlists | grep -o -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' || true; } | sort -u \
  | awk '{ print "module " $1 "; endmodule" }' > "$build/physical.v"

# List the sources
printf '%s\n' "$build/cells_R.v" "$build/cells_L.v" "$build/cells_SL.v" \
  "$build/physical.v" macros/*.v $netlists tests/scan_shift_tb.sv > "$build/files.f"

# Simulate with the routed delays
echo "scan_shift: simulating"
status=0
$SIM_CMD -f "$build/files.f" --top scan_shift_tb $defines $(cat "$build/plusargs.txt") +sdf="$build/$level.sdf" \
  > "$build/run.log" 2>&1 || status=$?
grep -E '^scan_shift:|^SCAN' "$build/run.log" | grep -v ': cycle ' || true
[ "$status" -eq 0 ] || { tail -20 "$build/run.log"; fail "the simulator ended with $status, see $build/run.log"; }
grep -q "^SCAN PASS" "$build/run.log" || fail "see $build/run.log and the chain order in $build/chains.txt"
echo "scan_shift: $level $corner PASS"
