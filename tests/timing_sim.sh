#!/bin/bash
# Timed simulation of the die
set -eu -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
corner=${1:-}
shift || true
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
build=${TIMING_BUILD:-build/checks/timing}/$corner
lock=${TIMING_BUILD:-build/checks/timing}/layout.lock

fail() {
  echo "timing_sim: $corner FAIL, $*"
  exit 1
}

[ -n "${SIM_CMD:-}" ] || fail "no simulator, SIM_CMD is not set"
[ -n "${PNR_CMD:-}" ] || fail "no layout tool for the delays and clock figures, PNR_CMD is not set"
[ -n "${SIM_CHECK_REPORT:-}" ] || fail "no option to list the failed timing checks, SIM_CHECK_REPORT is not set"
case "$corner" in
  slow) delays=maximum ;;
  fast) delays=minimum ;;
  *) fail "give the corner, slow or fast" ;;
esac
[ $# -gt 0 ] || fail "name at least one bench run, such as test=align"
for file in "${TIMING_PORT_NETLIST:?}" "${TIMING_TOP_NETLIST:?}" "${TIMING_PORT_SPEF:?}" "${TIMING_TOP_SPEF:?}"; do
  [ -r "$file" ] || fail "$file is missing"
done
mkdir -p "$build"
echo "timing_sim: $corner corner with $delays delays, in $build"

# Decide by content whether a prepared file stands
# Each prepared file has a stamp beside it with the hashes of the files that it was made from. It
# is made again when that list changes, and not when an input is only touched or rebuilt the same.
# stale FILE INPUTS... is true when FILE is missing or empty, or its stamp differs.
stale() {
  local file=$1
  shift
  [ -s "$file" ] && [ -s "$file.inputs" ] || return 0
  ! sha256sum "$@" | cmp -s - "$file.inputs"
}
stamp() {
  local file=$1
  shift
  sha256sum "$@" > "$file.inputs"
}

# Write the routed delays once per corner
# The layout tool's sessions take a lock, so the two corners' preparations do not overlap.
sdf=${TIMING_SDF:-$build/die.sdf}
sdf_inputs=("$TIMING_PORT_NETLIST" "$TIMING_TOP_NETLIST" "$TIMING_PORT_SPEF" "$TIMING_TOP_SPEF" \
  tests/write_sdf.tcl flow/settings.tcl)
if [ -z "${TIMING_SDF:-}" ] && stale "$sdf" "${sdf_inputs[@]}"; then
  echo "timing_sim: writing the delays"
  rm -f "$sdf" "$sdf.inputs"
  flock "$lock" env FLOW_DIR="$root/flow" SDF_LEVEL=noc SDF_CORNER="$corner" SDF_OUTPUT="$sdf" \
    SDF_PORT_NETLIST="$TIMING_PORT_NETLIST" SDF_PORT_SPEF="$TIMING_PORT_SPEF" \
    SDF_TOP_NETLIST="$TIMING_TOP_NETLIST" SDF_TOP_SPEF="$TIMING_TOP_SPEF" \
    $PNR_CMD tests/write_sdf.tcl > "$build/sdf.log" 2>&1 || { tail -5 "$build/sdf.log"; fail "no delays, see $build/sdf.log"; }
  grep '^write_sdf:' "$build/sdf.log"
  [ -s "$sdf" ] || fail "no delays in $sdf"
  stamp "$sdf" "${sdf_inputs[@]}"
fi
[ -s "$sdf" ] || fail "no delays in $sdf"
echo "timing_sim: delays from $sdf"

# Measure the clocks' mean arrivals and place the bench's instants in the pin windows
clock_inputs=("$TIMING_PORT_NETLIST" "$TIMING_TOP_NETLIST" "$TIMING_PORT_SPEF" "$TIMING_TOP_SPEF" \
  tests/clock_figures.tcl tests/die_constraints.tcl flow/settings.tcl flow/spare_plan.tcl \
  constraints/monsoon_port.func.sdc constraints/monsoon_noc.func.sdc)
if stale "$build/clock_figures.log" "${clock_inputs[@]}"; then
  echo "timing_sim: measuring the clocks"
  rm -f "$build/clock_figures.log.inputs"
  flock "$lock" env FLOW_DIR="$root/flow" CLOCK_LEVEL=flat CLOCK_CORNER="$corner" \
    CLOCK_PORT_NETLIST="$TIMING_PORT_NETLIST" CLOCK_TOP_NETLIST="$TIMING_TOP_NETLIST" \
    CLOCK_PORT_SPEF="$TIMING_PORT_SPEF" CLOCK_TOP_SPEF="$TIMING_TOP_SPEF" \
    $PNR_CMD tests/clock_figures.tcl > "$build/clock_figures.log" 2>&1 \
    || { rm -f "$build/clock_figures.log.bad"; mv "$build/clock_figures.log" "$build/clock_figures.log.bad"
         fail "the clock figures failed, see $build/clock_figures.log.bad"; }
  stamp "$build/clock_figures.log" "${clock_inputs[@]}"
fi
python3 tests/pin_windows.py --figures "$build/clock_figures.log" --corner "$corner" | tee "$build/windows.txt"
drive=$(sed -n 's/^pin_windows: drive_ns=//p' "$build/windows.txt")
[ -n "$drive" ] || fail "no drive fits the pin windows"

# List the crossings and write their monitor
flock "$lock" env FLOW_DIR="$root/flow" CROSSINGS_OUTPUT="$build/crossings.tsv" \
  CROSSINGS_PORT_NETLIST="$TIMING_PORT_NETLIST" CROSSINGS_TOP_NETLIST="$TIMING_TOP_NETLIST" \
  $PNR_CMD tests/crossings.tcl > "$build/crossings.log" 2>&1 || { tail -5 "$build/crossings.log"; fail "no crossing list"; }
grep '^crossings:' "$build/crossings.log"
python3 tests/crossing_monitor.py generate --ends "$build/crossings.tsv" --classes "$build/classes.tsv" \
  --monitor "$build/crossing_monitor.sv"

# Give every threshold flavor the kit's models
# Every timing check keeps its notifier, because a D-pin miss in mode func corrupts the flop.
source tests/cell_models.sh
write_cell_models "$cells" "$build" keep

# Stub the physical cells, of which a netlist may hold none
{ cat "$TIMING_PORT_NETLIST" "$TIMING_TOP_NETLIST" | grep -o -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' || true; } | sort -u \
  | awk '{ print "module " $1 "; endmodule" }' > "$build/physical.v"

# Copy the bench's case reader with a portable carriage return
# The simulator reads the escape \r, which the language's table of escapes does not list, as the
# letter r, and the reader would then cut every word at its r's. Octal 015 is the same byte.
bench_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
grep -q '"\\r"' tb/monsoon_bank_pkg.sv || fail "the case reader holds no \\r to replace"
sed 's/"\\r"/"\\015"/g' tb/monsoon_bank_pkg.sv > "$build/monsoon_bank_pkg.sv"
bench_files=$(echo "$bench_files" | sed "s|^tb/monsoon_bank_pkg.sv$|$build/monsoon_bank_pkg.sv|")

# List the sources as the bench's own, with the die's netlists in place of the RTL
printf '%s\n' "$build/cells_R.v" "$build/cells_L.v" "$build/cells_SL.v" "$build/physical.v" macros/*.v \
  "$TIMING_PORT_NETLIST" "$TIMING_TOP_NETLIST" $bench_files tests/timing_sim_top.sv "$build/crossing_monitor.sv" \
  > "$build/files.f"

# Run each bench run with the routed delays
failed=""
for run in "$@"; do
  name=$(echo "$run" | sed -e 's/^test=//' -e 's/ +/_/g' -e 's/[^A-Za-z0-9_=]/_/g' -e 's/=/_/g')
  log="$build/$name.log"
  plusargs=$(echo "+$run" | sed 's/ +*/ +/g')
  echo "timing_sim: $corner $run, drive_ns $drive"
  start=$(date +%s)
  status=0
  rm -f "$build/$name.checks"
  # Keep every run in mode func
  # +functional_only leaves out the bench's traffic in mode shift, which is timed at clk_scan's period.
  $SIM_CMD -f "$build/files.f" --top monsoon_tb --top timing_sim --top crossing_monitor $plusargs \
    +drive_ns="$drive" +functional_only +sdf="$sdf" +delays="$delays" $SIM_CHECK_REPORT "$build/$name.checks" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))

  # Judge the run
  problems=""
  [ "$status" -eq 0 ] || problems="$problems, the simulator ended with $status"
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  [ "$last" = "BENCH PASS" ] || problems="$problems, the bench ended with '${last:-no verdict}'"
  ! grep -q '^BENCH FAIL' "$log" || problems="$problems, $(grep -m1 '^BENCH FAIL' "$log")"

  # Count the failed timing checks before and after the release of the start-up reset
  released=$(sed -n 's/^timing_sim: reset pin released at \([0-9]*\) ps$/\1/p' "$log")
  arrival=$(sed -n 's/^timing_sim: clk_core reaches a partition flop after \([0-9]*\) ps$/\1/p' "$log")
  before="?"
  after="?"
  if [ -z "$released" ]; then
    problems="$problems, no reset release"
  elif [ -z "$arrival" ] || [ "$arrival" -le 0 ]; then
    problems="$problems, the clock shows no routed delay, so the delays were not annotated"
  elif [ ! -f "$build/$name.checks" ] || ! head -1 "$build/$name.checks" | grep -q -P '^t\tinstance\t'; then
    problems="$problems, no list of failed timing checks in $build/$name.checks"
  elif awk -F'\t' 'NR > 1 && ($1 !~ /^[0-9]+$/ || $2 == "") { exit 1 }' "$build/$name.checks"; then
    read -r before after <<< "$(awk -F'\t' -v released="$released" \
      'NR > 1 { if ($1 + 0 > released + 0) after++; else before++ } END { print before + 0, after + 0 }' "$build/$name.checks")"
    [ "$after" = 0 ] || problems="$problems, $after timing checks failed after the reset release"
    awk -F'\t' -v released="$released" 'NR > 1 && $1 + 0 > released + 0' "$build/$name.checks" | head -5 \
      | sed 's/^/  after the release: /'
  else
    problems="$problems, an unparsed row in $build/$name.checks"
  fi
  grep -q '^crossing_monitor: done' "$log" || problems="$problems, no crossing counts"

  if [ -z "$problems" ]; then
    echo "timing_sim: $corner $run PASS, timing checks failed $before before the reset release and $after after, ${seconds} s"
  else
    echo "timing_sim: $corner $run FAIL${problems}, ${seconds} s, see $log"
    failed="$failed $run"
  fi
done

# Report the crossings that the runs exercised
python3 tests/crossing_monitor.py report --classes "$build/classes.tsv" \
  $(for run in "$@"; do echo "$build/$(echo "$run" | sed -e 's/^test=//' -e 's/ +/_/g' -e 's/[^A-Za-z0-9_=]/_/g' -e 's/=/_/g').log"; done) \
  > "$build/coverage.txt" || { cat "$build/coverage.txt"; fail "the crossing counts could not be read"; }
tail -1 "$build/coverage.txt"
[ -z "$failed" ] || fail "runs failed:$failed"
echo "timing_sim: $corner PASS"
