# Pair-transition unit (PTU)

The pair-transition unit normalizes each token of a protein-structure model's pair representation over its 128
BF16 channels, runs it through a gated feed-forward layer of 512 hidden units in INT8, and adds the residual. It
is an ASAP7 block for 1.0 GHz: a top level `ptu_top` over eight hardened partitions `ptu_part` (`u_part0` to
`u_part7`), each with 32 multiply-accumulate lanes and nine SRAM macros, 72 macros in all. It finishes one token
every 768 cycles in steady state.

![Routed top with its eight partitions, run top_route_6](runs/top_routed.png)

The specification is in [doc/](doc/): the implementation plan with its floorplan, clocking and budgets
(`doc/plan.rst`), the ports, registers and arithmetic (`doc/interface.rst`), and the design review
(`doc/design_review.rst`).

## RTL freeze

The RTL is frozen at commit e096e0b, the last change under `rtl/`, and the freeze is declared with the commit
that brings this paragraph. From here on an RTL change needs a reason from a report, a review or a failing
test, and the B stepping's changes are made as ECO scripts on the frozen database. The outline proposed with
the freeze (die 106.380 x 181.980 um for `ptu_part`, 281.880 x 779.220 um for `ptu_top`) and its derivation are
in the plan, section Outline at RTL freeze.

## Targets and results

Every figure names the run that made it and the commit of the layout it was made on. Runs are listed in
`runs/runs.csv`, with a record of each run that decided something under `runs/` (the whole sign-off runs in
`runs/whole_signoff.rst`). The partition's layout has been the same byte for byte since 987bb3c, and the top's
since b3127a7 (both rebuilt from the sources at 5103358 and compared).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition, whole sign-off | SIGNOFF PASS | PASS, 28 checks | part_signoff_4, fe0dfb3 |
| core_clk, partition routed | slack >= 0 at every corner and mode | setup +43.7 ps (SS), hold +11.4 ps (FF) | part_signoff_4, fe0dfb3 |
| Top, whole sign-off | SIGNOFF PASS | PASS, 29 checks | top_signoff_3, 076b355 (layout of b3127a7) |
| core_clk, top routed | slack >= 0 in both modes at every corner | met: setup +7.4 ps (SS), hold +2.2 ps (FF) | top_signoff_3 |
| Static IR drop, partition | 2.0% | 0.59% | part_signoff_4, fe0dfb3 |
| Static IR drop, top | 1.0% | 0.73% (5.08 mV) | top_signoff_3 |
| Static IR drop, both levels | 3.0% | 1.31% | IR sum of part_signoff_4 and top_signoff_3 |
| Power, workload | none | 65.97 mW a partition, 542.1 mW in all | part_signoff_4, top_signoff_3 |
| Throughput | 768 cycles per token | 768 | bench `workload`, top_signoff_3 |
| Partial sum to pair_out_valid | 12 cycles | 11 | tests/latency in CI, 435d918 |
| Partition utilization, routed | 56% | 56.4% | own_checks_5, b3127a7 |
| Spare cells, routed | 3% of cell area | partition 3.03%, top 3.05% | own_checks_5, b3127a7 |
| SLVT share | 35% of cells | partition 4.5%, top 19.8% | own_checks_5, b3127a7 |
| Channels between partitions | 10 um | 9.97 um | own_checks_5, b3127a7 |
| Flat timing across the hierarchy | slack >= 0, port registers within 50 ps of their mean | 4 of 4 sessions met; func slow setup +8.5 ps, hold +20.6 ps, port registers within 38.6 ps | own_checks_5, b3127a7 |
| Clock at the eight partition pins | 5 ps (plan) | within 0.8 ps after the tree | top_route_6, b3127a7 |
| Scan shift through every chain | all chains | 4 partition and 37 top chains pass | own_checks_5, b3127a7 |
| Four-state reset simulation | no unknown control output | passes | own_checks_5 |
| Partition cells, first synthesis | plan 28,000 | 22,782 | runs/synthesis.rst, 1f84f29 |
| Top cells of its own, first synthesis | plan 16,000, sign-off bar 48,000 | 38,866 | runs/synthesis.rst, 4d2538e |
| Mutants caught (bars 26 of 30, 14 of 20) | 85%, 70% | top 29 and 18, partition 30 and 18 | runs/mutants.rst, 452c35c |
| Coverage, lines and branches | 90% | 100% at both levels | part_signoff_4, top_signoff_3 |
| B: half-to-even rounding as a metal-only change | 30 spare gates | 6 gates, rounding stage 415.2 ps after, base layers unchanged | own_checks_5, b3127a7 |
| B: saturation flag as a metal-only change | 30 spare gates | 15 gates and 3 flops, changed paths 386.4 ps setup and 21.8 ps hold, base layers unchanged | own_checks_5, b3127a7 |
| B: bench on the patched RTL | every run passes | 12 of 12, and 8 of 12 fail on A's RTL as they must | runs/b_function.rst |
| B partition, whole sign-off | SIGNOFF PASS | PASS, 29 checks, frozen against A | part_b_signoff_1, 164ba65 |
| B top, whole sign-off | SIGNOFF PASS | PASS, 30 checks, frozen against A, setup +4.9 ps, hold +2.2 ps | top_b_signoff_1, 1cda020 |
| Hand-off views of both steppings | every file built and read back | 39 checks pass at each level of A and B | make handoff in a build folder of its own, 0457a65 |

The flow now reads the port budgets on its own wires, as the sign-off does, and agrees with the sign-off on
setup (runs/flow_correlation.rst). On hold it reads the port inputs and the partitions' inputs up to 7.9 and
18.9 ps better than the sign-off, so the top's hold margin fell from +7.2 ps to +2.2 ps at FF. The top's whole
sign-off is recorded in runs/whole_signoff.rst.

## What is closed and what is open

Both levels of both steppings are signed off: SIGNOFF PASS for `ptu_part` in part_signoff_4, `ptu_top` in
top_signoff_3, `ptu_part_b` in part_b_signoff_1 and `ptu_top_b` in top_b_signoff_1, the A levels on layouts that the flow rebuilds byte for byte from the committed sources (checked at 9d926f2).
Every own check passes on them (own_checks_5, and the IR sum of both runs), and `signoff/pending` is empty.

Closed: the specification, the review table, the bit-exact reference model and its cases, the full RTL at 32
lanes and its freeze, the top-level testbench (eleven runs, all passing at both levels, with mutants and coverage
over their bars), the unit, smoke and latency tests, constraints in both modes at both levels with the reset
release's multicycle proved, both levels built from their sources to GDS by one make command, the flow's port
budgets read as the sign-off reads them, the top's clock trunk and the port-register window, the top's power grid
derived from the partitions' load, the timing ECO stage, both B-stepping changes as make stages on the routed A
levels with their spare counts and base-layer XOR, the B bench, the hand-off views (`make handoff`) and the
integration notes (`doc/integration.rst`), the scan shift, four-state, flat timing, target and IR-sum checks, and
CI.

Open: the top's hold margin at FF is +2.2 ps, down from +7.2 ps, since the flow reads hold on the weight inputs up
to 7.9 ps better than the sign-off and two trials to raise the flow's margin were not taken into the flow
(runs/flow_correlation.rst). Stepping B passes the whole sign-off at both levels (part_b_signoff_1,
top_b_signoff_1), but `make signoff` has not been run from a clean checkout, and release 1.0 is not declared. Three mutant survivors have neither a test nor a proof, and the partition's ctl_first
mutant is caught only by the partition's own bench (runs/mutants.rst). The proof that the output stage's mutant
cannot change a port was not seen to fail on a bad input. The DRC deck runs on a sample of windows, as the
sign-off draws them.

## Building and testing

The flow and the tests use the installed tools: the sign-off command `signoff` (the project's sign-off; only
`SIGNOFF PASS` signs a level off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with the standard library. The
ASAP7 kit is read from the installed flow (`$FLOW_HOME/platforms/asap7`).

The test command is `.ci/run`. It first runs the model's self-test and checks that the generated cases and
tables are up to date. The other steps then run side by side in lanes, each sign-off run with its own number of
cores, chosen for the machine's 15. They are the unit tests, the top's smoke test and the
latency test, the formal proof of the reset release that the weight stream's constraints rest on, the proofs that
three mutants which the sign-off leaves undecided cannot change a port (each beside a copy that must fail), the
sign-off's lock, design, bench, coverage and mutant checks at both levels, and the flow, which
takes the partition through placement with its own checks and the equivalence proof, synthesizes the top and
then runs the early sign-off of both levels. Each step leaves its log in `build/ci/`, and a failure in any lane
fails the run.

`make` builds both levels from their sources to GDS, with the partition's views and the target checks, and the
B stepping of both levels as metal-only changes on them. `make signoff` does the same and then runs the whole
sign-off of `ptu_part`, `ptu_part_b`, `ptu_top` and `ptu_top_b`, each recorded in `runs/signoff.csv`, and the
project's own checks (`make own-checks`). `make handoff` writes the views for the chip team under
`build/handoff/`. `make part-gds`, `make top-place` and the other stage targets build one step, and each stage is
redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a cache folder).
