#!/bin/bash
# AXI slave mutant proof
set -u

mutation=$1
out=$2
depth=${3:-12}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Write the mutated copy
python3 "$here/mutate_axi.py" --source "$root/rtl/top/monsoon_noc_axi.v" --mutation "$mutation" \
    --output "$out/monsoon_noc_axi_mutant.v" || exit 1

# Write the job
# The base case runs from reset to the depth, and the induction step from any state that
# meets every assertion for that many cycles.
cat > "$out/axi_miter.sby" <<SBY
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang monsoon_noc_axi.v monsoon_noc_axi_mutant.v axi_miter.sv --top axi_miter
prep -top axi_miter

[files]
monsoon_noc_axi.v $root/rtl/top/monsoon_noc_axi.v
monsoon_noc_axi_mutant.v $out/monsoon_noc_axi_mutant.v
axi_miter.sv $here/axi_miter.sv
SBY

# Run the proof
echo "prove_axi: mutation $mutation, depth $depth, in $out"
start=$(date +%s.%N)
sby -f "$out/axi_miter.sby" > "$out/sby.log" 2>&1
code=$?
end=$(date +%s.%N)
grep -E "Assert failed|BMC failed|induction failed|Temporal induction|summary:|DONE" "$out/sby.log"
printf 'prove_axi: sby exit %d after %.1f s\n' "$code" "$(echo "$end - $start" | bc)"

# Judge the status file alone
status=$(cat "$out/axi_miter/status" 2>/dev/null | awk '{print $1}')
case "$status" in
    PASS)
        echo "prove_axi: PASS, the mutant gives the original's outputs from reset under every input sequence"
        exit 0 ;;
    FAIL)
        if [ -f "$out/axi_miter/engine_0/trace.vcd" ]; then
            echo "prove_axi: FAIL, counterexample from reset in $out/axi_miter/engine_0/trace.vcd"
        else
            echo "prove_axi: FAIL, the induction step failed without a counterexample from reset"
        fi
        exit 2 ;;
    *)
        echo "prove_axi: no verdict (status '${status:-missing}'), counted as a failure"
        exit 3 ;;
esac
