#!/bin/sh
# Unit bench of the ring, configuration and frame control: Verilator, then
# Icarus for the four-state checks
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_ctrl}
mkdir -p "$build"
files="$root/rtl/ldc_sync.sv $root/rtl/ldc_reset_sync.sv $root/rtl/ldc_clock_gate.sv
  $root/rtl/ldc_ring.sv $root/rtl/ldc_config.sv $root/rtl/ldc_frame_ctrl.sv
  $root/tests/unit/ctrl/ctrl_node.sv $root/tests/unit/ctrl/ctrl_tb.sv"

verilator --binary --timing -j 4 --timescale 1ps/1ps --no-sched-zero-delay --top-module ctrl_tb \
  -Mdir "$build/verilator" $files > "$build/verilator.log"
"$build/verilator/Vctrl_tb" "$@" | tee "$build/verilator_run.log"
grep -q '^PASS' "$build/verilator_run.log"

iverilog -g2012 -s ctrl_tb -o "$build/ctrl_tb.vvp" $files 2> "$build/icarus.log"
vvp -n "$build/ctrl_tb.vvp" | tee "$build/icarus_run.log"
grep -q '^PASS' "$build/icarus_run.log"
