#!/bin/sh
# usage: tests/mutants/prove_rules.sh [work folder], from the project's root
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants_rules}
rm -rf "$work"
mkdir -p "$work"
export TMPDIR=/tmp
status=0

# the clock gates of the layer control and of the store taken as enables on core_clk
mkdir -p "$work/gates"
sed -e 's/^  always @(posedge capture_clk) begin$/  always @(posedge core_clk) if (capture) begin/' \
  -e 's/^  always @(posedge apply_clk) begin$/  always @(posedge core_clk) if (apply) begin/' \
  "$root/rtl/top/ptu_layer_ctl.v" > "$work/gates/ptu_layer_ctl.v"
sed 's/^        always @(posedge write_clk)$/        always @(posedge core_clk) if (write_res | (write_result \& result_quarter == q))/' \
  "$root/rtl/top/ptu_res_store.v" > "$work/gates/ptu_res_store.v"
if [ "$(grep -c 'posedge core_clk) if (' "$work/gates/ptu_layer_ctl.v")" != 2 ] || \
   [ "$(grep -c 'posedge core_clk) if (' "$work/gates/ptu_res_store.v")" != 1 ]; then
  echo "FAIL: the clock gates were not turned into enables"
  exit 1
fi
sed 's/^module ptu_layer_ctl (/module ptu_layer_ctl_enable (/' "$work/gates/ptu_layer_ctl.v" > "$work/gates/ptu_layer_ctl_enable.v"
sed 's/^module ptu_res_store (/module ptu_res_store_enable (/' "$work/gates/ptu_res_store.v" > "$work/gates/ptu_res_store_enable.v"

# each block behind its gates, with the gate cell's model and scan_en low, against its copy with enables,
# and the same with a cell whose latch opens on the high phase, which must differ
sed 's/^    if (!CLK)$/    if (CLK)/' "$root/models/ICGx1_ASAP7_75t_R.v" > "$work/gates/cell_bad.v"
if cmp -s "$root/models/ICGx1_ASAP7_75t_R.v" "$work/gates/cell_bad.v"; then
  echo "FAIL: the gate cell's bad copy was not made"
  exit 1
fi
for block in rule store; do
  if [ $block = rule ]; then
    design="$root/rtl/top/ptu_layer_ctl.v $work/gates/ptu_layer_ctl_enable.v $root/rtl/common/ptu_sync2.v"
    gates=2
  else
    design="$root/rtl/top/ptu_res_store.v $work/gates/ptu_res_store_enable.v"
    gates=32
  fi
  for cell in good bad; do
    if [ $cell = good ]; then model=$root/models/ICGx1_ASAP7_75t_R.v; else model=$work/gates/cell_bad.v; fi
    name=${block}_gates_$cell
    sed -e "s#@ROOT@#$root#g" -e "s#@WRAPPER@#$root/tests/mutants/${block}_gates.v#" -e "s#@DESIGN@#$design#" \
      -e "s#@CELL@#$model#" -e "s#@TOP@#${block}_gates#" -e "s#@GATES@#$gates#" -e "s#@AIG@#$work/gates/$name.aig#" \
      "$root/tests/mutants/gate_enable.ys" > "$work/gates/$name.ys"
    yosys -q -l "$work/gates/$name.log" "$work/gates/$name.ys" > /dev/null 2>&1
    yosys-abc -c "read_aiger $work/gates/$name.aig; fold; dprove" > "$work/gates/$name.abc" 2>&1
  done
  if grep -q 'Networks are equivalent' "$work/gates/${block}_gates_good.abc"; then
    echo "$block block, clock gates as enables: $(grep 'Networks are equivalent' "$work/gates/${block}_gates_good.abc")"
  else
    echo "FAIL: no proof that the $block block's clock gates act as enables"
    status=1
  fi
  if grep -q 'Networks are not equivalent' "$work/gates/${block}_gates_bad.abc"; then
    echo "$block block, bad gate cell: $(grep 'Networks are not equivalent' "$work/gates/${block}_gates_bad.abc")"
  else
    echo "FAIL: no counterexample for the $block block with the bad gate cell"
    status=1
  fi
done

# cone of layer_start and run: the top's logic up to the partitions, the register block and two clock gates,
# and a copy in which partition 1 feeds the adder tree, which must meet partition 1
mkdir -p "$work/cone" "$work/cone_bad"
cp -r "$root/rtl" "$work/cone_bad/rtl"
sed -i 's/^    \.psum_valid     (psum_valid),$/    .psum_valid     (psum_valid | psum_data[96]),/' "$work/cone_bad/rtl/top/ptu_top.v"
if cmp -s "$root/rtl/top/ptu_top.v" "$work/cone_bad/rtl/top/ptu_top.v"; then
  echo "FAIL: the cone's bad copy was not made"
  exit 1
fi
expected_cells="ptu_top/u_layer_ctl.u_apply_gate ptu_top/u_layer_ctl.u_capture_gate ptu_top/u_part0 ptu_top/u_regs "
expected_clocks="ptu_top/core_clk ptu_top/u_layer_ctl.apply_clk ptu_top/u_layer_ctl.capture_clk "
for check in cone cone_bad; do
  if [ $check = cone ]; then rtl=$root/rtl; else rtl=$work/cone_bad/rtl; fi
  sed -e "s#@RTL@#$rtl#g" -e "s#@ROOT@#$root#g" -e "s#@WORK@#$work/$check#g" "$root/tests/mutants/rule_cone.ys" > "$work/$check/rule_cone.ys"
  yosys -q -l "$work/$check/yosys.log" "$work/$check/rule_cone.ys" > /dev/null 2>&1
done
cone_result() {
  if [ ! -s "$1/cone_cells.txt" ] || [ ! -s "$1/cone_clocks.txt" ]; then
    echo "no result"
  elif [ "$(sort -u "$1/cone_cells.txt" | tr '\n' ' ')" != "$expected_cells" ]; then
    echo "other cells: $(sort -u "$1/cone_cells.txt" | tr '\n' ' ')"
  elif [ "$(sort -u "$1/cone_clocks.txt" | tr '\n' ' ')" != "$expected_clocks" ]; then
    echo "other clocks: $(sort -u "$1/cone_clocks.txt" | tr '\n' ' ')"
  else
    echo "cut"
  fi
}
result=$(cone_result "$work/cone")
if [ "$result" = cut ]; then
  echo "rule cone: cut at $expected_cells, clocks $expected_clocks"
else
  echo "FAIL: the cone of the rule, $result"
  status=1
fi
result=$(cone_result "$work/cone_bad")
if echo "$result" | grep -q '^other cells: .*ptu_top/u_part1 '; then
  echo "rule cone, bad copy: $result"
else
  echo "FAIL: the cone check passed a copy in which partition 1 feeds the adder tree ($result)"
  status=1
fi

# the rule at the top, and a counterexample for a layer control that applies a commit while a layer is active
mkdir -p "$work/rule" "$work/rule_bad"
cp "$work/gates/ptu_layer_ctl.v" "$work/rule/ptu_layer_ctl.v"
sed 's/^  wire apply = pending & ~active;$/  wire apply = pending;/' "$work/rule/ptu_layer_ctl.v" > "$work/rule_bad/ptu_layer_ctl.v"
if cmp -s "$work/rule/ptu_layer_ctl.v" "$work/rule_bad/ptu_layer_ctl.v"; then
  echo "FAIL: the layer control's bad copy was not made"
  exit 1
fi
for check in rule rule_bad; do
  if [ $check = rule ]; then task=prove; else task=bad; fi
  sed -e "s#@ROOT@#$root#g" -e "s#@LAYER_CTL@#$work/$check/ptu_layer_ctl.v#g" \
    "$root/tests/mutants/rule_layer.sby" > "$work/$check/rule_layer.sby"
  (cd "$work/$check" && timeout 900 sby -f rule_layer.sby $task > sby.log 2>&1)
done
if grep -q 'DONE (PASS, rc=0)' "$work/rule/sby.log"; then
  echo "layer start only with the input sequence stopped: $(grep 'summary: engine_0' "$work/rule/sby.log" | sed 's/.*summary: //' | tr '\n' ' ')$(grep 'Elapsed clock' "$work/rule/sby.log" | sed 's/.*\[H:MM:SS (secs)\]: //')"
else
  echo "FAIL: no proof that a layer starts only with the input sequence stopped"
  status=1
fi
if grep -q 'DONE (FAIL, rc=2)' "$work/rule_bad/sby.log" && grep -q 'failed assertion rule_layer.*rule_layer.v:68\.' "$work/rule_bad/sby.log"; then
  echo "layer control, bad copy: $(grep 'summary:   failed assertion' "$work/rule_bad/sby.log" | sed 's/.*summary: *//')"
else
  echo "FAIL: no counterexample for the layer control's bad copy"
  status=1
fi

# the output stage as a pipeline of exactly four register stages, and a copy with a held saturation flag
mkdir -p "$work/arith" "$work/arith_bad"
cp -r "$root/rtl" "$work/arith_bad/rtl"
sed -i 's/^    out_sat <= saturate;$/    out_sat <= saturate | out_sat;/' "$work/arith_bad/rtl/top/ptu_out_channel.v"
if cmp -s "$root/rtl/top/ptu_out_channel.v" "$work/arith_bad/rtl/top/ptu_out_channel.v"; then
  echo "FAIL: the output stage's bad copy was not made"
  exit 1
fi
for check in arith arith_bad; do
  if [ $check = arith ]; then rtl=$root/rtl; else rtl=$work/arith_bad/rtl; fi
  sed -e "s#@RTL@#$rtl#g" -e "s#@WORK@#$work/$check#g" "$root/tests/mutants/store_arith.ys" > "$work/$check/store_arith.ys"
  yosys -q -l "$work/$check/yosys.log" "$work/$check/store_arith.ys" > /dev/null 2>&1
  echo $? > "$work/$check/rc"
done
if [ "$(cat "$work/arith/rc")" = 0 ] && [ "$(grep -c 'objects' "$work/arith/stages.txt")" = 5 ]; then
  echo "output stage, four stages: $(sed 's/ objects\.//' "$work/arith/stages.txt" | head -4 | tr '\n' ' ')registers, $(tail -1 "$work/arith/stages.txt" | sed 's/ objects\.//') inputs"
else
  echo "FAIL: no proof that the output stage depends only on its inputs of four cycles before"
  status=1
fi
if [ "$(cat "$work/arith_bad/rc")" != 0 ] && grep -q 'ERROR: Assertion failed' "$work/arith_bad/yosys.log"; then
  echo "output stage, bad copy: $(grep 'ERROR: Assertion failed' "$work/arith_bad/yosys.log" | cut -c1-60)"
else
  echo "FAIL: the pipeline check passed the output stage's bad copy"
  status=1
fi

# the output store against the drain mutant, from the tree's partial sums to the store's outputs, and the
# same miter without the rule of the first step or without the output stage's pairing of results
mkdir -p "$work/store"
sed -e 's/^module ptu_psum_tree (/module ptu_psum_tree_mutant (/' -e 's/if (!rst_n || layer_start)/if (layer_start)/' \
  "$root/rtl/top/ptu_psum_tree.v" > "$work/store/ptu_psum_tree_mutant.v"
if cmp -s "$root/rtl/top/ptu_psum_tree.v" "$work/store/ptu_psum_tree_mutant.v"; then
  echo "FAIL: the drain mutant was not applied"
  exit 1
fi
cp "$work/gates/ptu_res_store.v" "$work/store/ptu_res_store.v"
sed -e "s#@ROOT@#$root#g" -e "s#@WORK@#$work/store#g" "$root/tests/mutants/store_link.sby" > "$work/store/store_link.sby"
for task in prove no_rule free_result; do
  (cd "$work/store" && timeout 600 sby -f store_link.sby $task > $task.log 2>&1)
done
output_line=$(grep -n 'assert(gold_entry_free' "$root/tests/mutants/store_link.v" | cut -d: -f1)
if grep -q 'DONE (PASS, rc=0)' "$work/store/prove.log"; then
  echo "output store with the drain mutant: $(grep 'summary: engine_0' "$work/store/prove.log" | sed 's/.*summary: //' | tr '\n' ' ')$(grep 'Elapsed clock' "$work/store/prove.log" | sed 's/.*\[H:MM:SS (secs)\]: //')"
else
  echo "FAIL: no proof for the output store with the drain mutant"
  status=1
fi
for task in no_rule free_result; do
  if grep -q 'DONE (FAIL, rc=2)' "$work/store/$task.log" && grep -q "failed assertion store_link.*store_link.v:$output_line\." "$work/store/$task.log"; then
    echo "output store, $task: $(grep 'summary:   failed assertion' "$work/store/$task.log" | sed 's/.*summary: *//')"
  else
    echo "FAIL: no counterexample for the output store, $task"
    status=1
  fi
done

exit $status
