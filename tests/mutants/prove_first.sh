#!/bin/sh
# usage: tests/mutants/prove_first.sh [work folder], from the project's root
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants_first}
rm -rf "$work"
mkdir -p "$work"
export TMPDIR=/tmp
missing=0

# fill a script template and run it, with the induction or a bounded search in place of the AIGER output,
# on every assertion unless a property is given
run_yosys() {
  template=$1
  folder=$2
  sed -e "s#@ROOT@#$root#g" -e "s#@WORK@#$folder#g" -e "s#@AIG@#$folder/model.aig#g" "$template" > "$folder/model.ys"
  if [ -n "$3" ]; then
    sed -i -e "s#^write_aiger .*#sat -tempinduct ${5:--prove-asserts} -set-assumes -set-init-zero -maxsteps $3 $4#" \
      -e '/^setundef -init -zero$/{N;s/\ndffunmap; techmap.*$//}' "$folder/model.ys"
  fi
  yosys -q -l "$folder/yosys.log" "$folder/model.ys" > /dev/null 2>&1 || true
}

result() {
  line=$(grep -h "$2" "$1" | tail -n 1)
  if [ -n "$line" ]; then
    echo "$3: $line"
  else
    echo "FAIL: $4"
    missing=1
  fi
}

# the layer control with its two clock gates as enables, scan_en being low
layer_copy() {
  mkdir -p "$work/$1"
  sed -e 's/^  always @(posedge capture_clk) begin$/  always @(posedge core_clk) if (capture) begin/' \
    -e 's/^  always @(posedge apply_clk) begin$/  always @(posedge core_clk) if (apply) begin/' \
    "$root/rtl/top/ptu_layer_ctl.v" > "$work/$1/ptu_layer_ctl.v"
  if [ "$(diff "$root/rtl/top/ptu_layer_ctl.v" "$work/$1/ptu_layer_ctl.v" | grep -c '^>')" != 2 ]; then
    echo "FAIL: the clock gates of the layer control were not replaced"
    exit 1
  fi
}

# TILES holds and no layer starts while slots run
layer_copy layer
run_yosys "$root/tests/mutants/first_layer.ys" "$work/layer" 2 first_layer
result "$work/layer/yosys.log" 'Induction step proven: SUCCESS' "layer control" "no proof for the layer control"

# and a copy that applies a commit while a layer runs must fail
layer_copy layer_bad
sed -i 's/^  wire apply = pending & ~active;$/  wire apply = pending;/' "$work/layer_bad/ptu_layer_ctl.v"
if cmp -s "$work/layer/ptu_layer_ctl.v" "$work/layer_bad/ptu_layer_ctl.v"; then
  echo "FAIL: the layer control's bad copy was not made"
  exit 1
fi
run_yosys "$root/tests/mutants/first_layer.ys" "$work/layer_bad" 30 first_layer
result "$work/layer_bad/yosys.log" 'model found for base case: FAIL' "layer control, bad copy" \
  "no counterexample for the layer control's bad copy"

# every hidden read in partition 0 follows a fresh write of its word since the latest first slot
for check in schedule schedule_bad; do
  mkdir -p "$work/$check"
  if [ $check = schedule ]; then
    cp "$root/rtl/top/ptu_slot_sched.v" "$work/$check/ptu_slot_sched.v"
  else
    sed "s/^  wire down = tile != 16'd0;\$/  wire down = 1'b1;/" "$root/rtl/top/ptu_slot_sched.v" > "$work/$check/ptu_slot_sched.v"
  fi
done
if cmp -s "$work/schedule/ptu_slot_sched.v" "$work/schedule_bad/ptu_slot_sched.v"; then
  echo "FAIL: the slot schedule's bad copy was not made"
  exit 1
fi
run_yosys "$root/tests/mutants/first_schedule.ys" "$work/schedule" 16 first_schedule
result "$work/schedule/yosys.log" 'Induction step proven: SUCCESS' "hidden reads after a first slot" \
  "no proof for the hidden reads after a first slot"

# a copy with a down phase in every slot must fail on the rule itself, the helper invariants left out
run_yosys "$root/tests/mutants/first_schedule.ys" "$work/schedule_bad" 20 first_schedule "-prove holds 1"
result "$work/schedule_bad/yosys.log" 'model found for base case: FAIL' "slot schedule, bad copy" \
  "no counterexample for the slot schedule's bad copy"

# the mutant against the frozen partition, with tracked hidden words, under the rule above and without it
for check in equal equal_free; do
  mkdir -p "$work/$check"
  sed -e 's/^module ptu_part #($/module ptu_part_mutant #(/' -e "s/^    first <= ctl_first;\$/    first <= 1'b0;/" \
    "$root/rtl/part/ptu_part.v" > "$work/$check/ptu_part_mutant.v"
  if [ "$(diff "$root/rtl/part/ptu_part.v" "$work/$check/ptu_part_mutant.v" | grep -c '^>')" != 2 ]; then
    echo "FAIL: the mutant was not applied"
    exit 1
  fi
  if [ $check = equal ]; then
    cp "$root/tests/mutants/first_equal.v" "$work/$check/first_equal.v"
  else
    sed 's/^    assume(holds);$/    assume(1);/' "$root/tests/mutants/first_equal.v" > "$work/$check/first_equal.v"
  fi
  sed "s#@ROOT@/tests/mutants/first_equal.v#$work/$check/first_equal.v#" "$root/tests/mutants/first_equal.ys" > "$work/$check/template.ys"
done
if cmp -s "$work/equal/first_equal.v" "$work/equal_free/first_equal.v"; then
  echo "FAIL: the rule was not removed"
  exit 1
fi
run_yosys "$work/equal/template.ys" "$work/equal" 2 first_equal
result "$work/equal/yosys.log" 'Induction step proven: SUCCESS' "hidden words of the mutant" \
  "no proof for the hidden words of the mutant"
run_yosys "$work/equal_free/template.ys" "$work/equal_free" 12 first_equal
result "$work/equal_free/yosys.log" 'model found for base case: FAIL' "hidden words without the rule" \
  "no counterexample for the hidden words without the rule"

# the registered first reaches only the token, the write token and the write address, and through them
# only the address pins of the hidden memories, and fails to do so once the token also addresses the
# parameter memory
for check in cone cone_bad; do
  mkdir -p "$work/$check"
  if [ $check = cone ]; then
    cp "$root/rtl/part/ptu_slot_control.v" "$work/$check/ptu_slot_control.v"
  else
    sed 's/^  assign parameter_address = {write_round, feed_count\[4:1\]};$/  assign parameter_address = {write_round ^ token[1:0], feed_count[4:1]};/' \
      "$root/rtl/part/ptu_slot_control.v" > "$work/$check/ptu_slot_control.v"
  fi
  run_yosys "$root/tests/mutants/first_cone.ys" "$work/$check"
done
if cmp -s "$work/cone/ptu_slot_control.v" "$work/cone_bad/ptu_slot_control.v"; then
  echo "FAIL: the slot control's bad copy was not made"
  exit 1
fi
expected='$driver$u_control.token $driver$u_control.write_token $driver$u_writer.write_address'
found=$(sed 's#^ptu_part/##' "$work/cone/first_cone.txt" 2> /dev/null | sort | tr '\n' ' ' | sed 's/ $//')
if grep -q 'ERROR' "$work/cone/yosys.log" || [ "$found" != "$expected" ]; then
  echo "FAIL: the cone of the registered first reaches more than the hidden addresses ($found)"
  missing=1
else
  echo "cone of the registered first: $found"
fi
result "$work/cone_bad/yosys.log" 'ERROR: Assertion failed' "cone, bad copy" "the bad copy's cone passed"

exit $missing
