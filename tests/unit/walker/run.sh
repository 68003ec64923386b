#!/bin/sh
# Build and run the walker unit test: tests/unit/walker/run.sh [build directory]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
out=${1:-$root/build/unit/walker}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -j 4 -O2 --top-module walker_tb --Mdir "$out/obj" \
  "$here/walker_tb.sv" "$root/rtl/ldc_walker.sv" "$root/rtl/ldc_tile_tags.sv" > "$out/build.log" 2>&1

# Modes 0 and 2 are random, so they run with several seeds
status=0
for run in "0 1" "0 2" "0 3" "0 4" "1 1" "2 1" "2 2" "2 3" "2 4"; do
  set -- $run
  log=$out/mode$1_seed$2.log
  "$out/obj/Vwalker_tb" +mode=$1 +seed=$2 > "$log"
  if grep -q '^WALKER TEST PASS' "$log"; then
    echo "mode $1 seed $2: PASS"
  else
    echo "mode $1 seed $2: FAIL (see $log)"
    status=1
  fi
done
exit $status
