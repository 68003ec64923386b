#!/bin/sh
# Model-check the slot protocol: formal/check.sh [build directory]
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../build/formal}
mkdir -p "$out" || exit 1

status=0
for model in slot_messages slot_pipeline; do
  log=$out/$model.log

  if ! rumur --threads 4 --colour off --output "$out/$model.c" "$here/$model.m" > "$out/$model.rumur.log" 2>&1; then
    echo "$model: FAIL (rumur could not translate the model, see $out/$model.rumur.log)"
    status=1
    continue
  fi

  # -march=native is left out on purpose: gcc 12 miscompiles the verifier with it
  if ! gcc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread > "$out/$model.gcc.log" 2>&1; then
    echo "$model: FAIL (compile error, see $out/$model.gcc.log)"
    status=1
    continue
  fi

  timeout 300 "$out/$model" > "$log" 2>&1
  rc=$?
  states=$(grep -E '^[[:space:]]*[0-9]+ states,' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ $rc -eq 124 ]; then
    echo "$model: FAIL (time-out after 300 s, see $log)"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
    echo "$model: FAIL (${reason:-exit code $rc}; $states; see $log)"
    status=1
  else
    echo "$model: PASS ($states)"
  fi
done

exit $status
