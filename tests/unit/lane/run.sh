#!/bin/bash
# Lane and sample-file unit test. Usage: tests/unit/lane/run.sh BUILD_DIR
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:?usage: run.sh BUILD_DIR}
mkdir -p "$build"

passed=0
failed=0

for slots in 6 8 12; do
  verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_tb -GPIXEL_SLOTS=$slots -Mdir "$build/obj_$slots" -o lane_tb \
    "$root/tests/unit/lane/lane_tb.sv" "$root/rtl/ldc_lane.sv" "$root/rtl/ldc_sample_file.sv" \
    "$root/rtl/ldc_sram_256x256.sv" "$root/tests/models/fakeram7_256x256.sv" > "$build/build_$slots.log" 2>&1

  for run in perf:1 random:1 random:2 random:3 random:4; do
    mode=${run%%:*}
    seed=${run#*:}
    log="$build/run_${slots}_${mode}_${seed}.log"
    "$build/obj_$slots/lane_tb" +mode=$mode +seed=$seed +frames=20 > "$log" 2>&1 || true
    grep FIGURE "$log" | sed "s/^/slots $slots: /" || true
    if grep -qx PASS "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "slots $slots $run failed, see $log"
    fi
  done
done

echo "lane unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
