#!/usr/bin/env bash
# Model checks of the credit and completion protocol
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
limit=300
mkdir -p "$out"

if ! command -v rumur > /dev/null; then
  echo "model: rumur is not installed (apt-get install rumur)"
  exit 1
fi

# Run one model and keep its log
check() {
  local name=$1
  local deadlock=$2
  echo "model: $name: generating verifier"
  rumur --threads 4 --pack-state off --deadlock-detection "$deadlock" \
    --colour off -o "$out/$name.c" "$here/murphi/$name.m" || return 1
  echo "model: $name: compiling"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1
  echo "model: $name: exploring (limit ${limit} s)"
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local took=$((SECONDS - start))
  if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL, still running after ${limit} s"
    return 1
  fi
  local states
  states=$(grep -E '^[[:space:]]+[0-9]+ states' "$out/$name.log" | tail -1 | awk '{print $1}')
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "model: $name: FAIL after ${took} s, counterexample in $out/$name.log"
    grep -A2 'error trace for the error' "$out/$name.log" | tail -1
    return 1
  fi
  echo "model: $name: pass, ${states} states in ${took} s"
}

failed=0
passed=0
for spec in messages:stuck route:off; do
  if check "${spec%%:*}" "${spec##*:}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
