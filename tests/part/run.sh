#!/bin/sh
# usage: tests/part/run.sh [case ...], by default every case with psum.hex
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${PART_TEST_BUILD:-$root/build/part_test}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --quiet \
  --top-module ptu_part_tb -Mdir "$build/obj" -o ptu_part_tb \
  -j 4 --build-jobs 4 \
  "$root"/tests/part/ptu_part_tb.sv \
  "$root"/rtl/part/*.v \
  "$root"/rtl/common/ptu_sram_256x128.v \
  "$root"/rtl/common/ptu_sram_256x64.v \
  "$root"/rtl/common/ptu_sram_64x256.v \
  "$root"/rtl/common/ptu_clock_gate.v \
  "$root"/models/*.v

if [ $# -eq 0 ]; then
  set -- $(cd "$root/tests/cases" 2>/dev/null && ls -d */ 2>/dev/null | tr -d / )
fi

status=0
ran=0
for name in "$@"; do
  dir=$root/tests/cases/$name
  [ -f "$dir/psum.hex" ] || { [ -d "$dir" ] && continue; echo "FAIL: no case $name"; status=1; continue; }
  ran=$((ran + 1))
  (cd "$root" && "$build/obj/ptu_part_tb" +case="$dir") || status=1
done
if [ $ran -eq 0 ]; then
  echo "FAIL: no case with psum.hex"
  status=1
fi
exit $status
