#!/bin/sh
# Builds and checks the gather protocol models. Fails on any error, deadlock or time-out.
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/murphi}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

status=0
for model in gather_messages gather_tags; do
  rumur --threads "$threads" --output "$out/$model.c" "$here/$model.m"
  gcc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread
  if timeout 300 "$out/$model" > "$out/$model.log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  summary=$(grep -E "states, .* rules fired" "$out/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
  echo "$model: $result ($summary)"
  grep -E "error trace for|failed|deadlock|Assertion" "$out/$model.log" | head -3 || true
done
exit $status
