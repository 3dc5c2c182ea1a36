#!/bin/bash
# AXI slave mutant equivalence from reset
set -u

mutation=$1
out=$2

# Work in the real folder, with the inputs one level below
# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$out"
mkdir -p "$out/in"
out=$(cd "$out" && pwd -P)
root=$(cd "$(dirname "$0")/.." && pwd -P)
echo "equiv-mutant: mutation $mutation in $out"

# List the regular-Vt libraries of the slow corner
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=(
    "$platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
    "$platform/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"
    "$platform/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"
    "$platform/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz"
    "$platform/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz"
)
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done

# Write the mutant and synthesize it
# The mutant keeps the module name, so that the job compares like with like.
python3 "$root/tests/formal/mutate_axi.py" --source "$root/rtl/top/monsoon_noc_axi.v" --mutation "$mutation" \
    --module monsoon_noc_axi --output "$out/in/mutant.v" || exit 1
gatesyn --top monsoon_noc_axi "${lib_options[@]}" --threads 4 --same-polarity -o "$out/in/mutant_net.v" \
    "$out/in/mutant.v" > "$out/synth.log" 2>&1 || { cat "$out/synth.log"; echo "equiv-mutant: FAIL, synthesis"; exit 1; }
grep -E "FLOW-040|PROOF-001" "$out/synth.log"

# Write the reference from the original RTL
gatesyn ref --top monsoon_noc_axi "${lib_options[@]}" -o "$out/in/ref.v" --findings "$out/in/findings.txt" \
    "$root/rtl/top/monsoon_noc_axi.v" > "$out/ref.log" 2>&1 || { cat "$out/ref.log"; echo "equiv-mutant: FAIL, reference"; exit 1; }

# Write the job
# Mode reset compares the two from the end of one reset cycle, with registers free.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/mutant_net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'monsoon_noc_axi'"
    echo "verilog_design2_top: 'monsoon_noc_axi'"
    printf "liberty_files: ['%s'" "${libraries[0]}"
    printf ", '%s'" "${libraries[@]:1}"
    echo "]"
    echo "mode: reset"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 1"
    echo "threads: 4"
    echo "budget_wall_s: 300"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "trace_vcd: difference.vcd"
} > "$out/job.yaml"

# Run the check, where only exit 0 passes
cd "$out"
start=$(date +%s.%N)
eqcheck --config job.yaml > run.log 2>&1
code=$?
end=$(date +%s.%N)
grep -E "Verdict|difference" run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
printf 'equiv-mutant: eqcheck exit %d after %.1f s\n' "$code" "$(echo "$end - $start" | bc)"
if [ "$code" -ne 0 ]; then
    echo "equiv-mutant: FAIL"
    exit 1
fi
echo "equiv-mutant: PASS"
