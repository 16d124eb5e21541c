# Pair-transition unit (PTU)

The pair-transition unit normalizes each token of a protein-structure model's pair representation over its 128
BF16 channels, runs it through a gated feed-forward layer of 512 hidden units in INT8, and adds the residual. It
is an ASAP7 block for 1.0 GHz: a top level `ptu_top` over eight hardened partitions `ptu_part` (`u_part0` to
`u_part7`), each with 32 multiply-accumulate lanes and nine SRAM macros, 72 macros in all. It finishes one token
every 768 cycles in steady state.

![Routed top with its eight partitions, run top_route_3](runs/top_routed.png)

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
`runs/whole_signoff.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition, whole sign-off | SIGNOFF PASS | PASS, 27 checks | part_signoff_3, 9a7d72e |
| core_clk, partition routed | slack >= 0 at every corner and mode | setup +41.2 ps (SS), hold +6.4 ps (FF) | part_signoff_3, 9a7d72e |
| Top, whole sign-off | SIGNOFF PASS | FAIL: 26 checks pass, structure, slack and IR fail | top_signoff_1, 9a7d72e |
| core_clk, top routed | slack >= 0 | setup -3.8 ps at SS (23 of 20,058 ends), hold +7.2 ps (FF) | top_signoff_1, 9a7d72e |
| core_clk, top with the timing ECO stage | slack >= 0 in both modes at every corner | met: setup +7.5 ps (SS), hold +7.2 ps (FF) | top_signoff_2, 3c260dc |
| Static IR drop, partition | 2.0% | 0.59% (VDD), 0.57% (VSS) | part_signoff_3, 9a7d72e |
| Static IR drop, top | 1.0% | 1.17% (VDD), 1.38% (VSS), open | top_signoff_1, 9a7d72e |
| Power, workload | none | 65.96 mW a partition, 541.3 mW in all | part_signoff_3, top_signoff_1 |
| Throughput | 768 cycles per token | 768 | bench `workload`, top_signoff_1 |
| Partial sum to pair_out_valid | 12 cycles | 11 | tests/latency in CI, 435d918 |
| Partition utilization, routed | 56% | 56.3% | own checks on part_signoff_3's layout |
| Spare cells, routed | 3% of cell area | partition 3.03%, top 3.10% | own checks on top_route_3, 3c260dc |
| SLVT share | 35% of cells | partition 4.6%, top 19.9% | own checks on top_route_3, 3c260dc |
| Channels between partitions | 10 um | 9.97 um | own checks on top_route_3, 3c260dc |
| Flat timing across the hierarchy | slack >= 0, port registers within 50 ps of their mean | 3 of 4 sessions met; func slow setup +16.0 ps, hold +13.3 ps, port registers 67.0 ps from their mean (open) | own checks on top_route_3, 3c260dc |
| Scan shift through every chain | all chains | 4 partition and 37 top chains pass | own checks on top_route_3, 3c260dc |
| Four-state reset simulation | no unknown control output | passes | own checks, 3c260dc |
| Partition cells, first synthesis | plan 28,000 | 22,782 | runs/synthesis.rst, 1f84f29 |
| Top cells of its own, first synthesis | plan 16,000, sign-off bar 48,000 | 38,866 | runs/synthesis.rst, 4d2538e |
| Mutants caught (bars 26 of 30, 14 of 20) | 85%, 70% | top 29 and 17, partition 30 and 18; the check passes in both whole runs | tb/README.rst, 1615978 |
| Coverage, lines and branches | 90% | 100% at both levels | part_signoff_3, top_signoff_1 |
| Half-to-even rounding as a metal-only change | 30 spare gates | 6 gates, rounding stage 415.5 ps after, base layers unchanged | eco_trial_6, 9a7d72e |
| Saturation flag as a metal-only change | 30 spare gates | 11 gates and 3 flops on cfg_clk spares, 420.3 ps after, base layers unchanged | eco_trial_7, 9a7d72e |

The top with the timing ECO stage (`top_route_3`) was checked again in `top_signoff_2`, a run with
`--only` of the checks that the ECO can change. Structure, equivalence, RTL, placement, grid, LVS, macros, DRC (a sample of windows), electrical, parasitics, slack (42 of 42 items, both modes, SS, TT and FF) and power passed. The run was stopped before its IR, clock, constraint, exception, routing and level checks had reported, so those stand as in `top_signoff_1`, and the top is not signed off. The bench, coverage, mutants and the
gate-level simulation were not run again, since the RTL did not change and the equivalence check covers the netlist.

## What is closed and what is open

Closed: the specification, the review table, the bit-exact reference model and its cases, the full RTL at 32
lanes and its freeze, the top-level testbench (eleven runs, all passing at both levels, with mutants and coverage
over their bars), the unit, smoke and latency tests, constraints in both modes at both levels, both levels built
from their sources to GDS by one make command, the partition signed off (SIGNOFF PASS in part_signoff_3), the
top's whole sign-off run, the timing ECO stage, both B-stepping changes tried as metal-only scripts on the
rebuilt routed levels, the scan shift, four-state and target checks, and CI.

Open, each with its figure in `signoff/pending`: the top's static IR drop (1.17% and 1.38% against its 1.0% share,
at the middle of the west partitions, where the sign-off draws each partition's current and the M7 straps pass
2.5 um away), the port-register window of the flat timing (67.0 ps against 50 ps at the slow corner), and the
IR sum of the two levels, which waits for a top run on the current layout. The flow's two-corner session chooses
another reference register for the port budgets than the sign-off does, which is the cause of the weight-input
misses that the timing ECO mends and of the failed strap change in top_route_4. Six mutant survivors have no
port-level test yet (tb/README.rst). The DRC deck runs on a sample of windows, as the sign-off draws them.
The design is not signed off.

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

`make` builds both levels from their sources to GDS, with the partition's views and the target checks.
`make signoff` does the same and then runs the whole sign-off of the partition and of the top, each recorded in
`runs/signoff.csv`, and the project's own checks (`make own-checks`). `make part-gds`, `make top-place` and the other stage targets build one step, and each stage is
redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a cache folder).
