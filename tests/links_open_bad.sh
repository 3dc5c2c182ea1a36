#!/bin/bash
# Link-open check on the partition's mutant 4
set -eu -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
variant=${1:-drawn}
build=${LINKS_OPEN_BUILD:-build/checks/links-open-bad}/$variant
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ingress=rtl/port/monsoon_port_ingress.v
copy=$build/monsoon_port_ingress.v

fail() {
  echo "links_open_bad: $variant FAIL, $*"
  exit 1
}

[ -n "${SIM_CMD:-}" ] || fail "no simulator, SIM_CMD is not set"
case "$variant" in
  drawn) expected="in its first core cycle after the whole reset into mode shift" ;;
  reset) expected="in its first clk_bank cycle after the start-up reset" ;;
  *) fail "give the variant, drawn or reset" ;;
esac
mkdir -p "$build"

# Write the mutant into a copy of the ingress
# Sign-off's mutant inverts the whole next value of admit_q[5], so the register also toggles in every cycle in
# which it would hold. The reset variant inverts only the value that the logic reset loads.
python3 - "$ingress" "$copy" "$variant" <<'EOF'
import sys
source, copy, variant = sys.argv[1:]
text = open(source).read()
block = """                if (!logic_rst_n) begin
                    admit_q[link] <= 1'b1;
                end else if (phase == 2'd2) begin
                    admit_q[link] <= (reserved_words <= 4'd6) && (reserved_packets < 3'd4);
                end
"""
drawn = """                if (!logic_rst_n) begin
                    admit_q[link] <= link != 5;
                end else if (phase == 2'd2) begin
                    admit_q[link] <= ((reserved_words <= 4'd6) && (reserved_packets < 3'd4)) ^ (link == 5);
                end else begin
                    admit_q[link] <= admit_q[link] ^ (link == 5);
                end
"""
reset = block.replace("admit_q[link] <= 1'b1;", "admit_q[link] <= link != 5;")
if text.count(block) != 1:
    sys.exit("links_open_bad: the admit_q block of the ingress was not found once")
open(copy, "w").write(text.replace(block, drawn if variant == "drawn" else reset))
EOF
echo "links_open_bad: $variant mutant of admit_q[5] in $copy"

# Copy the bench's case reader with a portable carriage return
# The simulator reads the escape \r as the letter r, as tests/timing_sim.sh explains. Octal 015 is the same byte.
grep -q '"\\r"' tb/monsoon_bank_pkg.sv || fail "the case reader holds no \\r to replace"
sed 's/"\\r"/"\\015"/g' tb/monsoon_bank_pkg.sv > "$build/monsoon_bank_pkg.sv"

# List the sources, as they are and with the mutant
{
  printf '%s\n' macros/*.v "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} | sed "s|^tb/monsoon_bank_pkg.sv$|$build/monsoon_bank_pkg.sv|" > "$build/rtl.f"
sed "s|^$ingress$|$copy|" "$build/rtl.f" > "$build/mutant.f"
grep -q "^$copy$" "$build/mutant.f" || fail "the ingress is not among the design's files"

# Run the reset case, which ends with a whole reset into mode shift, on both
for sources in rtl mutant; do
  status=0
  $SIM_CMD -f "$build/$sources.f" --top monsoon_tb +test=reset_core +period_ns=1.0 > "$build/$sources.log" 2>&1 || status=$?
  echo "links_open_bad: $variant, $sources: simulator exit $status, $(grep -E '^BENCH (PASS|FAIL)' "$build/$sources.log" | tail -1 || echo 'no verdict')"
  if [ "$sources" = rtl ] && [ "$status" != 0 ]; then fail "the simulator ended with $status on the RTL as it is"; fi
done

# Judge the two runs
if grep -q '^BENCH FAIL' "$build/rtl.log"; then fail "test=reset_core fails on the RTL as it is"; fi
[ "$(grep -E '^BENCH (PASS|FAIL)' "$build/rtl.log" | tail -1)" = "BENCH PASS" ] || fail "no BENCH PASS on the RTL as it is"
grep -E '^ERROR' "$build/mutant.log" | head -3 || true
if grep -q '^BENCH PASS' "$build/mutant.log"; then fail "test=reset_core passed the mutant"; fi
grep -q "^BENCH FAIL bank 5: rx_ready high and rx_admit low $expected" "$build/mutant.log" \
  || fail "test=reset_core did not fail first on the link-open check"
echo "links_open_bad: the RTL passes and the $variant mutant fails the link-open check, as it must"
