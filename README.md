# Pair-transition unit (PTU)

The pair-transition unit normalizes each token of a protein-structure model's pair representation over its 128
BF16 channels, runs it through a gated feed-forward layer of 512 hidden units in INT8, and adds the residual. It
is an ASAP7 block for 1.0 GHz: a top level `ptu_top` over eight hardened partitions `ptu_part` (`u_part0` to
`u_part7`), each with 32 multiply-accumulate lanes and nine SRAM macros, 72 macros in all. It finishes one token
every 768 cycles in steady state.

![Routed partition, run part_route_2](runs/part_routed.png)

The specification is in [doc/](doc/): the implementation plan with its floorplan, clocking and budgets
(`doc/plan.rst`), the ports, registers and arithmetic (`doc/interface.rst`), and the design review
(`doc/design_review.rst`).

## Targets and results

Every figure names the run that made it and the commit it was made at. Runs are listed in `runs/runs.csv`, with
a record of each run that decided something under `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C, partition placed | 1.0 ns, within 50 ps | setup WNS +36.2 ps | partition of top_place_2, 62c79bb |
| core_clk, top placed | 1.0 ns, within 50 ps | setup WNS +34.8 ps, hold +13.5 ps | top_place_6, 842885a |
| core_clk, partition routed, whole sign-off | slack >= 0 | setup +53.0 ps (SS), hold +9.2 ps (FF) | part_signoff_1, 63daf21 |
| core_clk, top routed, sign-off slack | slack >= 0 | setup +26.2 ps (SS), hold +8.6 ps (FF) | top_route_1, 2e34d13 |
| Throughput | 768 cycles per token | 768 | bench `workload`, part_signoff_1 |
| Partial sum to pair_out_valid | 12 cycles | 11 | tests/latency, 7ed7c11 |
| Partition utilization, routed | 56% | 56.6% (placed 55.1%); 56.3% with the spare fix | part_close_4, 63daf21; own checks at 0400a32 |
| Spare cells, routed | 3% of cell area | partition 3.03%, top placed 2.87% (open) | own checks at 0400a32 |
| Static IR drop, partition | 2.0% | 0.52% (VDD), 0.50% (VSS) | part_signoff_1, 63daf21 |
| Power, partition workload | none | 66.1 mW | part_signoff_1, 63daf21 |
| Partition cells, first synthesis | plan 28,000 | 22,782 | runs/synthesis.rst, 1f84f29 |
| Top cells of its own, first synthesis | plan 16,000, sign-off bar 48,000 | 38,866 | runs/synthesis.rst, 4d2538e |
| SLVT share | 35% of cells | 4.6% partition routed, 7.4% top placed | own checks at 0400a32 |
| Mutants caught (bars 26 of 30, 14 of 20) | 85%, 70% | top 29 and 17, partition 30 and 18 | tb/README.rst, 1615978 |
| Coverage, lines and branches | 90% | 100% at both levels | tb/README.rst, 1615978 |
| Rounding stage reserve for the B stepping | 300 ps setup slack | 431.8 ps; 420.5 ps after the trial ECO | runs/eco_trial.rst, part_route_2 |
| Half-to-even rounding as a metal-only change | 30 spare gates | 6 gates, base layers unchanged | eco_trial_1 and eco_trial_4 |
| Saturation flag as a metal-only change | 30 spare gates | 11 gates and 3 flops; the routed top had no cfg_clk spare flop (spare step since fixed) | eco_trial_3, eco_trial_5 |
| Scan shift through every chain | all chains | 4 partition and 37 top chains pass | runs/own_checks.rst, 5a01575 |
| Equivalence, placed and routed partition netlist to RTL | proof | proved | runs/part_eqcheck.rst, part_close_4 |

## What is closed and what is open

Closed: the specification, the review table, the bit-exact reference model and its cases, the full RTL at 32
lanes, the top-level testbench (eleven runs, all passing at both levels, with mutants and coverage over their
bars), the partition's unit test, the top's smoke test, the latency test, constraints in both modes at both
levels, both levels placed within the timing target, the partition routed to GDS at 56.6% with its first whole
sign-off run (25 groups pass), the top routed to GDS with the sign-off's slack met, both B-stepping changes tried as
metal-only scripts, the scan shift and four-state simulations, and CI.

Open, each with its figure in `signoff/pending` where it has been measured: the partition's equivalence check
(29 spare flops sat behind clock gates in part_signoff_1; the spare step now takes ungated clocks and puts
cfg_clk flops beside the register block, and neither level has been signed off again since), the top's whole
sign-off run (its slack, electrical and placement groups pass), the flat timing across the hierarchy and the IR-drop sum of the two
levels, the top rebuilt on the partition's wider outline, the top's spare share (2.87%), the saturation flag's
trial on a routed top with cfg_clk spare flops, and the RTL freeze with the outline of each level. The design is
not signed off.

## Building and testing

The flow and the tests use the installed tools: the sign-off command `signoff` (the project's sign-off; only
`SIGNOFF PASS` signs a level off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with the standard library. The
ASAP7 kit is read from the installed flow (`$FLOW_HOME/platforms/asap7`).

The test command is `.ci/run`. It first runs the model's self-test and checks that the generated cases and
tables are up to date. The other steps then run side by side in lanes, each sign-off run with its own number of
cores, chosen for the machine's 15. They are the unit tests, the top's smoke test and the
latency test, the sign-off's lock, design, bench, coverage and mutant checks at both levels, and the flow, which
takes the partition through placement with its own checks and the equivalence proof, synthesizes the top and
then runs the early sign-off of both levels. Each step leaves its log in `build/ci/`, and a failure in any lane
fails the run.

`make` builds both levels through placement, the partition through routing and GDS with its views, and the
target checks. `make part-gds`, `make top-place` and the other stage targets build one step, and each stage is
redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a cache folder).
