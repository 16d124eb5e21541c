#!/bin/sh
# usage: tests/mutants/prove.sh [work folder], from the project's root
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants}
rm -rf "$work"
mkdir -p "$work"

# the OUT_SCALE saturation stuck off in the exponent of output channel 0
cp -r "$root/rtl" "$work/scale_rtl"
sed -i 's/^        \.scale_exponent    (scale_exponent),$/        .scale_exponent    (n == 0 ? out_scale[30:23] : scale_exponent),/' \
  "$work/scale_rtl/top/ptu_out_arith.v"
if cmp -s "$root/rtl/top/ptu_out_arith.v" "$work/scale_rtl/top/ptu_out_arith.v"; then
  echo "FAIL: the output stage mutant was not applied"
  exit 1
fi
sed -e "s#@GOLD@#$root/rtl#g" -e "s#@GATE@#$work/scale_rtl#g" "$root/tests/mutants/out_scale.ys" > "$work/out_scale.ys"
yosys -q -l "$work/out_scale.log" "$work/out_scale.ys" > /dev/null 2>&1
grep -q 'Induction step proven: SUCCESS' "$work/out_scale.log" || { echo "FAIL: no proof for the output stage"; exit 1; }
echo "output stage: $(grep 'Induction step proven' "$work/out_scale.log")"

# the chip enable of a gate or value memory high in every cycle
sed -e "s#@ROOT@#$root#g" -e "s#@AIG@#$work/memory_read.aig#g" "$root/tests/mutants/memory_read.ys" > "$work/memory_read.ys"
yosys -q -l "$work/memory_read.log" "$work/memory_read.ys" > /dev/null 2>&1
yosys-abc -c "read_aiger $work/memory_read.aig; strash; dprove -v" > "$work/memory_read.abc" 2>&1
grep -q 'Networks are equivalent' "$work/memory_read.abc" || { echo "FAIL: no proof for the memory read cone"; exit 1; }
echo "memory read cone: $(grep 'Networks are' "$work/memory_read.abc")"
