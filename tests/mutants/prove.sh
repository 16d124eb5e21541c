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

# the same proof must fail where an infinite scale takes exponent 253 instead of 254
cp -r "$root/rtl" "$work/scale_bad_rtl"
sed -i "s/scale_special ? 8'hFE : out_scale\[30:23\]/scale_special ? 8'hFD : out_scale[30:23]/" \
  "$work/scale_bad_rtl/top/ptu_out_arith.v"
if cmp -s "$root/rtl/top/ptu_out_arith.v" "$work/scale_bad_rtl/top/ptu_out_arith.v"; then
  echo "FAIL: the output stage's bad copy was not made"
  exit 1
fi
sed -e "s#@GOLD@#$root/rtl#g" -e "s#@GATE@#$work/scale_bad_rtl#g" "$root/tests/mutants/out_scale.ys" > "$work/out_scale_bad.ys"
yosys -q -l "$work/out_scale_bad.log" "$work/out_scale_bad.ys" > /dev/null 2>&1 || true
grep -q 'model found for base case: FAIL' "$work/out_scale_bad.log" || { echo "FAIL: no counterexample for the output stage's bad copy"; exit 1; }
echo "output stage, bad copy: $(grep 'model found for base case' "$work/out_scale_bad.log")"

# the normalizer's busy term from a normalization beat, low whenever the other terms allow a sequence start,
# given that a layer starts only while the input sequence has stopped
busy_term='(active \& active_norm) | x_norm'
others='(stat_beats == 4'"'"'d8) \& ~(active \& ~active_norm) \& ~x_stat \& ~stats_busy \& ~factor_ready \& ~(|norm_valid) \& ~sequence_done'
for check in busy_term start; do
  mkdir -p "$work/norm_$check"
  sed 's/^endmodule$/  always @* assume(!(layer_start \&\& run));\n\nendmodule/' "$root/rtl/top/ptu_in_seq.v" > "$work/norm_$check/ptu_in_seq.v"
  if [ $check = busy_term ]; then
    property="!(($others) \& ($busy_term))"
  else
    property="!sequence_start"
  fi
  sed "s/^endmodule\$/  always @* assert($property);\n\nendmodule/" "$root/rtl/top/ptu_norm.v" > "$work/norm_$check/ptu_norm.v"
  sed -e "s#@ROOT@#$root#g" -e "s#@WORK@#$work/norm_$check#g" -e "s#@AIG@#$work/norm_$check/norm_order.aig#g" \
    "$root/tests/mutants/norm_order.ys" > "$work/norm_$check/norm_order.ys"
  yosys -q -l "$work/norm_$check/yosys.log" "$work/norm_$check/norm_order.ys" > /dev/null 2>&1
  yosys-abc -c "read_aiger $work/norm_$check/norm_order.aig; fold; pdr -T 300" > "$work/norm_$check/pdr.log" 2>&1
done
grep -q 'Property proved' "$work/norm_busy_term/pdr.log" || { echo "FAIL: no proof for the normalizer's busy term"; exit 1; }
echo "normalizer busy term: $(grep 'Property proved' "$work/norm_busy_term/pdr.log")"

# the same model must reach a sequence start, or the assumption would hold the sequencer back
grep -q 'was asserted in frame' "$work/norm_start/pdr.log" || { echo "FAIL: no sequence start reached"; exit 1; }
echo "sequence start reached: $(grep 'was asserted in frame' "$work/norm_start/pdr.log")"

# no partial sum from partition 0 between the release of a core reset and the next layer start, and a
# counterexample once the slot schedule keeps its run flag through a reset
for check in source source_bad; do
  mkdir -p "$work/drain_$check"
  if [ $check = source ]; then
    cp "$root/rtl/top/ptu_slot_sched.v" "$work/drain_$check/ptu_slot_sched.v"
  else
    sed -e '/^    if (!rst_n) begin$/{N;N;s/^    if (!rst_n) begin\n      run <= 1.b0;\n    end else if (layer_start) begin$/    if (layer_start) begin/}' \
      "$root/rtl/top/ptu_slot_sched.v" > "$work/drain_$check/ptu_slot_sched.v"
  fi
  sed -e "s#@ROOT@/rtl/top/ptu_slot_sched.v#$work/drain_$check/ptu_slot_sched.v#" -e "s#@ROOT@#$root#g" \
    -e "s#@AIG@#$work/drain_$check/drain_source.aig#g" "$root/tests/mutants/drain_source.ys" > "$work/drain_$check/drain_source.ys"
  yosys -q -l "$work/drain_$check/yosys.log" "$work/drain_$check/drain_source.ys" > /dev/null 2>&1
  yosys-abc -c "read_aiger $work/drain_$check/drain_source.aig; fold; scleanup; pdr -T 600" > "$work/drain_$check/pdr.log" 2>&1
done
if cmp -s "$root/rtl/top/ptu_slot_sched.v" "$work/drain_source_bad/ptu_slot_sched.v"; then
  echo "FAIL: the slot schedule's bad copy was not made"
  exit 1
fi
grep -q 'Property proved' "$work/drain_source/pdr.log" || { echo "FAIL: no proof for the partial sums after a core reset"; exit 1; }
echo "partial sums after a core reset: $(grep 'Property proved' "$work/drain_source/pdr.log")"
grep -q 'was asserted in frame' "$work/drain_source_bad/pdr.log" || { echo "FAIL: no counterexample for the slot schedule's bad copy"; exit 1; }
echo "slot schedule, bad copy: $(grep 'was asserted in frame' "$work/drain_source_bad/pdr.log")"

# the drain state's core reset stuck off, against the frozen tree, with and without the rule above
for check in tree tree_free; do
  mkdir -p "$work/drain_$check"
  sed -e 's/^module ptu_psum_tree (/module ptu_psum_tree_mutant (/' -e 's/if (!rst_n || layer_start)/if (layer_start)/' \
    "$root/rtl/top/ptu_psum_tree.v" > "$work/drain_$check/ptu_psum_tree_mutant.v"
  if [ $check = tree ]; then
    cp "$root/tests/mutants/drain_tree.v" "$work/drain_$check/drain_tree.v"
  else
    sed 's/^    assume(.*);$/    assume(1);/' "$root/tests/mutants/drain_tree.v" > "$work/drain_$check/drain_tree.v"
  fi
  sed -e "s#@ROOT@/tests/mutants/drain_tree.v#$work/drain_$check/drain_tree.v#" -e "s#@ROOT@#$root#g" \
    -e "s#@WORK@#$work/drain_$check#g" -e "s#@AIG@#$work/drain_$check/drain_tree.aig#g" \
    "$root/tests/mutants/drain_tree.ys" > "$work/drain_$check/drain_tree.ys"
  yosys -q -l "$work/drain_$check/yosys.log" "$work/drain_$check/drain_tree.ys" > /dev/null 2>&1
  yosys-abc -c "read_aiger $work/drain_$check/drain_tree.aig; fold; pdr -T 300" > "$work/drain_$check/pdr.log" 2>&1
done
if cmp -s "$root/rtl/top/ptu_psum_tree.v" "$work/drain_tree/ptu_psum_tree_mutant.v"; then
  echo "FAIL: the drain mutant was not applied"
  exit 1
fi
grep -q 'Property proved' "$work/drain_tree/pdr.log" || { echo "FAIL: no proof for the drain state"; exit 1; }
echo "drain state: $(grep 'Property proved' "$work/drain_tree/pdr.log")"
grep -q 'was asserted in frame' "$work/drain_tree_free/pdr.log" || { echo "FAIL: no counterexample for the drain state without the rule"; exit 1; }
echo "drain state without the rule: $(grep 'was asserted in frame' "$work/drain_tree_free/pdr.log")"

# the chip enable of a gate or value memory high in every cycle
sed -e "s#@ROOT@#$root#g" -e "s#@AIG@#$work/memory_read.aig#g" "$root/tests/mutants/memory_read.ys" > "$work/memory_read.ys"
yosys -q -l "$work/memory_read.log" "$work/memory_read.ys" > /dev/null 2>&1
yosys-abc -c "read_aiger $work/memory_read.aig; strash; dprove -v" > "$work/memory_read.abc" 2>&1
grep -q 'Networks are equivalent' "$work/memory_read.abc" || { echo "FAIL: no proof for the memory read cone"; exit 1; }
echo "memory read cone: $(grep 'Networks are' "$work/memory_read.abc")"
