#!/bin/bash
# Receive link drop proof
set -u

variant=$1
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Take the link as it is, or a copy that offers words while it drops the open packet
link="$root/rtl/port/monsoon_port_rx_link.v"
case "$variant" in
    rtl) ;;
    unguarded)
        sed 's/ && !(bank_reset && drop_low);/;/' "$link" > "$out/monsoon_port_rx_link.v"
        if cmp -s "$link" "$out/monsoon_port_rx_link.v"; then
            echo "prove_rx_drop: the word_valid guard was not found in $link"
            exit 1
        fi
        link="$out/monsoon_port_rx_link.v" ;;
    *)
        echo "prove_rx_drop: variant is rtl or unguarded, not $variant"
        exit 1 ;;
esac

# Write the job
# The proof runs without a bound; the cover task shows that the link does drop a completion
# with words queued, and offers completion words in a bank reset, under the same assumptions.
cat > "$out/rx_drop.sby" <<SBY
[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
cover: depth 80
multiclock on

[engines]
prove: abc pdr
cover: smtbmc yices

[script]
read_slang rx_drop_check.sv monsoon_port_rx_link.v monsoon_port_word_queue.v monsoon_clock_gate.v --top rx_drop_check
prep -top rx_drop_check

[files]
rx_drop_check.sv $here/rx_drop_check.sv
monsoon_port_rx_link.v $link
monsoon_port_word_queue.v $root/rtl/port/monsoon_port_word_queue.v
monsoon_clock_gate.v $root/rtl/cells/monsoon_clock_gate.v
SBY

# Run both tasks
echo "prove_rx_drop: $variant link, in $out"
start=$(date +%s.%N)
(cd "$out" && sby -f rx_drop.sby > sby.log 2>&1)
code=$?
end=$(date +%s.%N)
grep -E "summary: engine|Reached cover|Unreached cover|DONE" "$out/sby.log"
printf 'prove_rx_drop: sby exit %d after %.1f s\n' "$code" "$(echo "$end - $start" | bc)"

# Judge the status files alone
prove=$(awk '{print $1}' "$out/rx_drop_prove/status" 2>/dev/null)
cover=$(awk '{print $1}' "$out/rx_drop_cover/status" 2>/dev/null)
if [ "$cover" != PASS ]; then
    echo "prove_rx_drop: cover ${cover:-missing}, so the assumptions may exclude the cases that the proof is about"
    exit 1
fi
case "$prove" in
    PASS)
        echo "prove_rx_drop: PASS, the link never offers a completion word in a cycle that drops the open completion"
        exit 0 ;;
    FAIL)
        if [ -f "$out/rx_drop_prove/engine_0/trace.vcd" ]; then
            echo "prove_rx_drop: FAIL, counterexample in $out/rx_drop_prove/engine_0/trace.vcd"
        else
            echo "prove_rx_drop: FAIL without a counterexample"
        fi
        exit 1 ;;
    *)
        echo "prove_rx_drop: proof ${prove:-missing}, which is no pass"
        exit 1 ;;
esac
