#!/bin/bash
# Scan shift simulation
#
# Usage: tests/scan_shift.sh port|noc
# SCAN_PORT_NETLIST and SCAN_PORT_CHAINS name the partition's netlist and its chain report, and
# SCAN_TOP_NETLIST and SCAN_TOP_CHAINS the top's, for noc. SCAN_CUT=1 cuts one chain in a copy
# of the netlist first, to show that the check fails.
set -eu -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${1:-}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
build=build/checks/scan/$level${SCAN_CUT:+_cut}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

case "$level" in
  port) netlists="${SCAN_PORT_NETLIST:?}"; defines="" ;;
  noc) netlists="${SCAN_PORT_NETLIST:?} ${SCAN_TOP_NETLIST:?}"; defines="+define+SCAN_TOP" ;;
  *) fail "give the level, port or noc" ;;
esac
for file in $netlists "${SCAN_PORT_CHAINS:?}" ${SCAN_TOP_CHAINS:-}; do
  [ -r "$file" ] || fail "$file is missing"
done
rm -rf "$build"
mkdir -p "$build"

# Read the chain lengths from the stage reports
port_lengths=$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/\2/p' "$SCAN_PORT_CHAINS")
[ "$(echo "$port_lengths" | wc -w)" -eq 4 ] || fail "$SCAN_PORT_CHAINS does not list four chains"
plusargs=""
chain=0
if [ "$level" = port ]; then
  for length in $port_lengths; do
    plusargs="$plusargs +length$chain=$length"
    chain=$((chain + 1))
  done
else
  [ -r "${SCAN_TOP_CHAINS:-}" ] || fail "SCAN_TOP_CHAINS is not set"
  for port in 0 1 2 3 4 5 6 7; do
    for length in $port_lengths; do
      plusargs="$plusargs +length$chain=$length"
      chain=$((chain + 1))
    done
  done
  top_lengths=$(sed -n 's/^chain \(3[23]\): \([0-9]*\) flops.*/\2/p' "$SCAN_TOP_CHAINS")
  [ "$(echo "$top_lengths" | wc -w)" -eq 2 ] || fail "$SCAN_TOP_CHAINS does not list chains 32 and 33"
  for length in $top_lengths; do
    plusargs="$plusargs +length$chain=$length"
    chain=$((chain + 1))
  done
fi

# Check that the chains hold every scan flop
flops=0
for netlist in $netlists; do
  count=$(grep -c -E '^ *SDF[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) ' "$netlist" || true)
  if [ "$netlist" = "$SCAN_PORT_NETLIST" ] && [ "$level" = noc ]; then
    count=$((count * 8))
  fi
  flops=$((flops + count))
done
listed=$(echo "$plusargs" | tr ' ' '\n' | sed -n 's/.*=//p' | awk '{ sum += $1 } END { print sum }')
echo "scan_shift: $level, $chain chains, $listed flops listed, $flops scan flops in the netlist"
[ "$listed" -eq "$flops" ] || fail "the chains list $listed flops, the netlist has $flops"

# Cut one chain halfway along, in a copy
if [ -n "${SCAN_CUT:-}" ]; then
  port_flops=$(grep -c -E '^ *SDF' "$SCAN_PORT_NETLIST")
  victim=$(grep -n -E '^ *SDF' "$SCAN_PORT_NETLIST" | sed -n "$((port_flops / 2))p" | cut -d: -f1)
  [ -n "$victim" ] || fail "no scan flop to cut"
  awk -v start="$victim" 'NR >= start && !done && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' \
    "$SCAN_PORT_NETLIST" > "$build/cut.v"
  cmp -s "$build/cut.v" "$SCAN_PORT_NETLIST" && fail "the cut did not change the netlist"
  echo "scan_shift: cut the scan input of the flop at line $victim of $SCAN_PORT_NETLIST"
  netlists="$build/cut.v ${netlists#"$SCAN_PORT_NETLIST"}"
fi

# Give every threshold flavor the kit's models
# The kit has models of the regular threshold only, and the flavors differ in timing alone.
for flavor in L SL; do
  for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file"
  done > "$build/cells_$flavor.v"
done
# Stub the physical cells, of which a netlist may hold none
{ cat $netlists | grep -o -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' || true; } | sort -u \
  | awk '{ print "module " $1 "; endmodule" }' > "$build/physical.v"

echo "scan_shift: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-PINMISSING -j 4 --x-initial unique --x-assign unique $defines \
  --Mdir "$build/obj" --top-module scan_shift_tb -o scan_shift \
  "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$build/cells_L.v" "$build/cells_SL.v" "$build/physical.v" \
  macros/*.v $netlists tests/scan_shift_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log" || tail -5 "$build/build.log"
  fail "build failed, see $build/build.log"
}

echo "scan_shift: running"
"$build/obj/scan_shift" +verilator+rand+reset+2 $plusargs | tee "$build/run.log"
grep -q "^SCAN PASS" "$build/run.log" || fail "see $build/run.log"
echo "scan_shift: $level PASS"
