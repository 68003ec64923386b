#!/bin/bash
# Scan shift simulation of an ldc netlist in Icarus Verilog, checked against
# its chain file and then against the broken chain files of
# tests/cases/scan, each of which must fail
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${BUILD:-$root/build/scan}")
limit=${SCAN_TIMEOUT:-1800}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

error() {
  echo "SCAN ERROR: $*"
  echo "SCAN FAIL"
  exit 1
}

# Inputs and tools
[ -n "${NETLIST:-}" ] && [ -r "$NETLIST" ] || error "NETLIST '${NETLIST:-}' is not readable"
[ -n "${CHAINS:-}" ] && [ -r "$CHAINS" ] || error "CHAINS '${CHAINS:-}' is not readable"
netlist=$(realpath "$NETLIST")
chains=$(realpath "$CHAINS")
for tool in iverilog vvp tclsh; do
  command -v $tool > /dev/null || error "$tool is not installed"
done
groups="AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020"
for group in $groups; do
  [ -r "$stdcell/asap7sc7p5t_$group.v" ] || error "no cell models in $stdcell"
done
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

# Combinational cells from the kit's RVT models, copied for LVT and SLVT.
# The sequential cells take the models in cells.sv instead.
for group in $groups; do
  cp "$stdcell/asap7sc7p5t_$group.v" "cells_${group}_R.v"
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$stdcell/asap7sc7p5t_$group.v" > "cells_${group}_$vt.v"
  done
done
tclsh "$root/tests/scan/netlist.tcl" "$netlist" "$work" || error "cannot read $netlist"

# Shift for 64 cycles more than the longest chain
longest=$(awk '!/^#/ && NF > 5 && $5 > longest { longest = $5 } END { print longest + 0 }' "$chains")
[ "$longest" -gt 0 ] || error "$chains holds no chain"
cycles=$((longest + 64))

# Compile and simulate
start=$(date +%s)
timeout "$limit" iverilog -g2012 -s ldc_scan_tb -I "$work" -o scan.vvp \
  "$root/tests/scan/ldc_scan_tb.sv" "$root/tests/scan/cells.sv" scan_cells.v cells_*.v \
  "$root"/tests/models/*.sv "$netlist" > compile.log 2>&1
status=$?
echo "compile: exit $status, $(($(date +%s) - start)) s"
if [ "$status" -ne 0 ]; then
  grep -i error compile.log | head -n 20
  error "compile failed, see $work/compile.log"
fi
start=$(date +%s)
timeout "$limit" vvp -n scan.vvp +cycles=$cycles > sim.log 2>&1
status=$?
echo "simulation: exit $status, $(($(date +%s) - start)) s, $cycles cycles"
if [ "$status" -ne 0 ] || [ ! -s scan_record.txt ]; then
  tail -n 20 sim.log
  error "simulation failed, see $work/sim.log"
fi

echo "== $chains"
tclsh "$root/tests/scan/check.tcl" "$chains" scan_record.txt flops.txt
result=$?

# Each broken chain file must fail, with every fault that it announces
caught=0
cases=0
for case in "$root"/tests/cases/scan/*.tcl; do
  [ -e "$case" ] || continue
  cases=$((cases + 1))
  name=$(basename "$case" .tcl)
  tclsh "$case" "$chains" "$name.txt" || error "$case cannot build its chain file"
  echo "== case $name"
  output=$(tclsh "$root/tests/scan/check.tcl" "$name.txt" scan_record.txt flops.txt)
  status=$?
  echo "$output" | grep -v '^PASS chain'
  missed=0
  while read -r expect; do
    if ! echo "$output" | grep -qF "$expect"; then
      echo "case $name: missed '$expect'"
      missed=1
    fi
  done < <(sed -n 's/^# expect: //p' "$case")
  if [ "$status" -ne 0 ] && [ "$missed" -eq 0 ]; then
    echo "case $name: caught"
    caught=$((caught + 1))
  else
    echo "case $name: NOT caught"
  fi
done

echo "broken chain files: $caught of $cases caught"
if [ "$result" -eq 0 ] && [ "$caught" -eq "$cases" ] && [ "$cases" -gt 0 ]; then
  echo "SCAN PASS"
  exit 0
fi
echo "SCAN FAIL"
exit 1
