#!/bin/sh
# Four-state reset check of ldc in Icarus Verilog (--fault: on a broken copy)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/xstate}
cycles=${XSTATE_CYCLES:-6000}
limit=${XSTATE_TIMEOUT:-300}

mode=check
case "${1:-}" in
  "") ;;
  --fault) mode=fault ;;
  *) echo "usage: $0 [--fault]" >&2; exit 2 ;;
esac

# Private copy of the design, so that the fault patch never touches rtl/
work=$build/$mode
rm -rf "$work"
mkdir -p "$work/tests"
files=$(jq -r '.files[]' "$root/design.json")
if [ -z "$files" ]; then
  echo "XSTATE ERROR: no design files in $root/design.json"
  exit 1
fi
for file in $files; do
  mkdir -p "$work/$(dirname "$file")"
  cp "$root/$file" "$work/$file" || exit 1
done
cp -r "$root/tests/models" "$root/tests/xstate" "$work/tests/" || exit 1

if [ "$mode" = fault ]; then
  if ! patch -p1 -d "$work" < "$root/tests/faults/xstate_unreset.patch" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "XSTATE ERROR: tests/faults/xstate_unreset.patch does not apply"
    exit 1
  fi
fi

# Compile
cd "$work" || exit 1
iverilog -V 2>&1 | head -n 1
start=$(date +%s)
timeout "$limit" iverilog -g2012 -s ldc_xstate_tb -o xstate.vvp tests/models/*.sv $files \
  tests/xstate/ldc_xstate_tb.sv > compile.log 2>&1
status=$?
echo "compile: exit $status, $(($(date +%s) - start)) s"
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: constant selects' compile.log | head -n 40
  echo "XSTATE ERROR: compile failed, see $work/compile.log"
  exit 1
fi

# Simulate
start=$(date +%s)
timeout "$limit" vvp -n xstate.vvp +cycles="$cycles" > sim.log 2>&1
status=$?
echo "simulation: exit $status, $(($(date +%s) - start)) s"
grep -v '\$finish called' sim.log

if [ "$status" -eq 124 ]; then
  echo "XSTATE ERROR: simulation stopped after $limit s"
  exit 1
fi

if [ "$mode" = check ]; then
  if [ "$status" -eq 0 ] && grep -q '^XSTATE PASS' sim.log && ! grep -q '^XSTATE FAIL' sim.log; then
    exit 0
  fi
  echo "XSTATE ERROR: the check did not pass, see $work/sim.log"
  exit 1
fi

# The broken copy must fail on an unknown output, not on anything else
if [ "$status" -ne 0 ] && grep -q '^XSTATE FAIL' sim.log; then
  echo "XSTATE FAULT CAUGHT: the broken copy fails as expected"
  exit 0
fi
echo "XSTATE ERROR: the broken copy was not caught, see $work/sim.log"
exit 1
