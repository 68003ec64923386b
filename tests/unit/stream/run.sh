#!/bin/sh
# Unit tests of the AXI master, mesh unit, blender and pixel output
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/stream}
rtl=$root/rtl
tests=$root/tests
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module axi_master_tb -Mdir "$build/axi_master" \
  "$rtl/ldc_axi_master.sv" "$tests/unit/stream/axi_master_tb.sv" > "$build/axi_master.build.log" 2>&1
verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module mesh_tb -Mdir "$build/mesh" \
  "$tests/models/fakeram_256x64.sv" "$rtl/ldc_sram_256x64.sv" "$rtl/ldc_mesh.sv" "$tests/unit/stream/mesh_tb.sv" \
  > "$build/mesh.build.log" 2>&1
verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module blend_out_tb -Mdir "$build/blend_out" \
  "$rtl/ldc_blender.sv" "$rtl/ldc_pixel_out.sv" "$tests/unit/stream/blend_out_tb.sv" > "$build/blend_out.build.log" 2>&1

passed=0
failed=0
for test in axi_master mesh blend_out; do
  if "$build/$test/V${test}_tb" "$@" | tee "$build/$test.log" | grep -q '^1 passed, 0 failed$'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$test failed, see $build/$test.log"
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
