#!/bin/sh
# usage: tests/mutants/prove_up_read.sh [work folder], from the project's root
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants_up_read}
rm -rf "$work"
mkdir -p "$work"
export TMPDIR=/tmp

# a register behind the clock gate, with the cell as its library gives it, against the same register with
# an enable, and a cell whose latch opens on the high phase, which must differ
for check in gate gate_bad; do
  if [ $check = gate ]; then
    cell=$root/models/ICGx1_ASAP7_75t_R.v
  else
    cell=$work/gate_bad_cell.v
    sed 's/^    if (!CLK)$/    if (CLK)/' "$root/models/ICGx1_ASAP7_75t_R.v" > "$cell"
    if cmp -s "$root/models/ICGx1_ASAP7_75t_R.v" "$cell"; then
      echo "FAIL: the clock gate's bad copy was not made"
      exit 1
    fi
  fi
  sed -e "s#@ROOT@#$root#g" -e "s#@CELL@#$cell#g" -e "s#@AIG@#$work/$check.aig#g" "$root/tests/mutants/up_read_gate.ys" > "$work/$check.ys"
  yosys -q -l "$work/$check.log" "$work/$check.ys" > /dev/null 2>&1 || true
  yosys-abc -c "read_aiger $work/$check.aig; fold; pdr -T 60" > "$work/$check.abc" 2>&1 || true
done
grep -q 'Property proved' "$work/gate.abc" || { echo "FAIL: no proof for the clock gate as an enable"; exit 1; }
echo "clock gate as an enable: $(grep 'Property proved' "$work/gate.abc")"
grep -q 'was asserted in frame' "$work/gate_bad.abc" || { echo "FAIL: no counterexample for the clock gate's bad copy"; exit 1; }
echo "clock gate, bad copy: $(grep 'was asserted in frame' "$work/gate_bad.abc")"

# the partition with every gated register on core_clk and its gate's enable, as shown above
formal=$work/formal
mkdir -p "$formal/part" "$formal/common" "$formal/mutant" "$formal/mutant_bad"
cp "$root"/rtl/part/*.v "$formal/part/"
cp "$root"/rtl/common/ptu_sram_256x128.v "$root"/rtl/common/ptu_sram_256x64.v "$root"/rtl/common/ptu_sram_64x256.v "$formal/common/"
cp "$root/tests/mutants/up_read_clock_gate.v" "$formal/common/"
sed -i 's/^  always @(posedge \(g0\|g1\|v0\|v1\|d0\|d1\|h0\|h1\|p\|staging\|word\|hold\)_clk) begin$/  always @(posedge core_clk) if (\1_clk) begin/' \
  "$formal"/part/*.v
gated=$(cat "$formal"/part/*.v | grep -c 'always @(posedge core_clk) if (')
others=$(cat "$formal"/part/*.v | grep 'posedge' | grep -vc 'posedge core_clk)' || true)
if [ "$gated" != 12 ] || [ "$others" != 0 ]; then
  echo "FAIL: $gated gated registers converted, $others other clocks left"
  exit 1
fi

# the mutant, and a bad copy that also never reads G1 and V1
sed -e 's/^  assign up_read_0 = up_read \&\& !up_bank;$/  assign up_read_0 = 1'"'"'b1;/' -e 's/^module ptu_slot_control (/module ptu_slot_control_mutant (/' \
  "$formal/part/ptu_slot_control.v" > "$formal/mutant/ptu_slot_control_mutant.v"
sed -e 's/^module ptu_part #(/module ptu_part_mutant #(/' -e 's/^  ptu_slot_control u_control (/  ptu_slot_control_mutant u_control (/' \
  "$formal/part/ptu_part.v" > "$formal/mutant/ptu_part_mutant.v"
sed 's/^  assign up_read_1 = up_read \&\& up_bank;$/  assign up_read_1 = 1'"'"'b0;/' \
  "$formal/mutant/ptu_slot_control_mutant.v" > "$formal/mutant_bad/ptu_slot_control_mutant.v"
cp "$formal/mutant/ptu_part_mutant.v" "$formal/mutant_bad/"
if [ "$(diff "$formal/part/ptu_slot_control.v" "$formal/mutant/ptu_slot_control_mutant.v" | grep -c '^>')" != 2 ] ||
   [ "$(diff "$formal/mutant/ptu_slot_control_mutant.v" "$formal/mutant_bad/ptu_slot_control_mutant.v" | grep -c '^>')" != 1 ] ||
   [ "$(diff "$formal/part/ptu_part.v" "$formal/mutant/ptu_part_mutant.v" | grep -c '^>')" != 2 ]; then
  echo "FAIL: the mutant or its bad copy was not applied"
  exit 1
fi

# one induction step of the frozen partition against the mutant, and against the bad copy, which must fail
# Both steps take most of the script's time, so they start here and the control proofs below run beside them.
# A failure below then waits for them, so that no process outlives the script.
trap wait EXIT
for check in pair pair_bad; do
  if [ $check = pair ]; then
    mutant=$formal/mutant
  else
    mutant=$formal/mutant_bad
  fi
  sed -e "s#@FORMAL@/mutant#$mutant#" -e "s#@ROOT@#$root#g" -e "s#@FORMAL@#$formal#g" -e "s#@WORK@/pair#$work/$check#g" \
    "$root/tests/mutants/up_read_pair.ys" > "$work/$check.ys"
  (
    yosys -q -l "$work/$check.log" "$work/$check.ys" > /dev/null 2>&1 &&
    python3 "$root/tests/mutants/up_read_step.py" "$work/$check.aag" "$work/$check.map" "$work/$check.aig" > "$work/$check.step" 2>&1 &&
    yosys-abc -c "read_aiger $work/$check.aig; strash; orpos; iprove" > "$work/$check.abc" 2>&1
  ) &
done

# the control under the partition's protocol: every hold load takes a sum inside its window, a hold load of
# an up round is reached, and with gaps between token bytes a hold load takes a sum outside its window
for check in control reach gap; do
  if [ $check = control ]; then
    cp "$root/tests/mutants/up_read_control.sv" "$work/$check.sv"
  elif [ $check = reach ]; then
    sed 's/^endmodule$/  always @*\n    assert(!(started \&\& up_slot \&\& since > 10'"'"'d300 \&\& since < 10'"'"'d767 \&\& u_part.g_group[0].u_group.hold_enable));\n\nendmodule/' \
      "$root/tests/mutants/up_read_control.sv" > "$work/$check.sv"
  else
    sed -e 's/^    assume(!(in_slot \&\& up_slot \&\& tok_valid != byte_due));$/    assume(!(in_slot \&\& up_slot \&\& tok_valid \&\& !byte_due));/' \
      -e '/^  \/\/ the slot counters/,/^  end$/d' "$root/tests/mutants/up_read_control.sv" > "$work/$check.sv"
  fi
  sed -e "s#@ROOT@/tests/mutants/up_read_control.sv#$work/$check.sv#" -e "s#@ROOT@#$root#g" -e "s#@FORMAL@#$formal#g" \
    -e "s#@AIG@#$work/$check.aig#g" "$root/tests/mutants/up_read_control.ys" > "$work/$check.ys"
  yosys -q -l "$work/$check.log" "$work/$check.ys" > /dev/null 2>&1 || true
done
if cmp -s "$root/tests/mutants/up_read_control.sv" "$work/gap.sv" || cmp -s "$root/tests/mutants/up_read_control.sv" "$work/reach.sv"; then
  echo "FAIL: the control's bad copies were not made"
  exit 1
fi
yosys-abc -c "read_aiger $work/control.aig; fold; orpos; pdr -T 600" > "$work/control.abc" 2>&1 || true
yosys-abc -c "read_aiger $work/reach.aig; fold; orpos; pdr -T 600" > "$work/reach.abc" 2>&1 || true
yosys-abc -c "read_aiger $work/gap.aig; fold; orpos; bmc3 -F 1200 -T 600" > "$work/gap.abc" 2>&1 || true
grep -q 'Property proved' "$work/control.abc" || { echo "FAIL: no proof for the hold loads"; exit 1; }
echo "hold loads inside their windows: $(grep 'Property proved' "$work/control.abc")"
grep -q 'was asserted in frame' "$work/reach.abc" || { echo "FAIL: no hold load of an up round reached"; exit 1; }
echo "hold load of an up round reached: $(grep 'was asserted in frame' "$work/reach.abc")"
grep -q 'was asserted in frame' "$work/gap.abc" || { echo "FAIL: no counterexample with gaps between token bytes"; exit 1; }
echo "gaps between token bytes: $(grep 'was asserted in frame' "$work/gap.abc")"

wait
grep -q '^UNSATISFIABLE' "$work/pair.abc" || { echo "FAIL: no proof for the mutant's step"; exit 1; }
echo "mutant, $(cat "$work/pair.step"): $(grep '^UNSATISFIABLE' "$work/pair.abc")"
grep -q '^SATISFIABLE' "$work/pair_bad.abc" || { echo "FAIL: no counterexample for the mutant's bad copy"; exit 1; }
echo "mutant, bad copy: $(grep '^SATISFIABLE' "$work/pair_bad.abc")"
