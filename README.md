# Pair-transition unit (PTU)

The pair-transition unit normalizes each token of a protein-structure model's pair representation over its 128
BF16 channels, runs it through a gated feed-forward layer of 512 hidden units in INT8, and adds the residual. It
is an ASAP7 block for 1.0 GHz: a top level `ptu_top` over eight hardened partitions `ptu_part` (`u_part0` to
`u_part7`), each with 32 multiply-accumulate lanes and nine SRAM macros, 72 macros in all. It finishes one token
every 768 cycles in steady state. Stepping A is the frozen design. Stepping B (`ptu_part_b`, `ptu_top_b`) is A
with two metal-only changes made from spare cells: the partition's hidden requantization rounds half to even, and
the top's STATUS bit 5 holds a sticky saturation flag.

![Routed top with its eight partitions, release run release_1_0](runs/top_routed.png)

The specification is in [doc/](doc/): the implementation plan with its floorplan, clocking and budgets
(`doc/plan.rst`), the ports, registers and arithmetic (`doc/interface.rst`), the design review
(`doc/design_review.rst`) and the integration notes for the chip team (`doc/integration.rst`).

## Targets and results

Every figure names the run that made it and the commit of the sources it was built from. `release_1_0` is the
release run, one `make signoff` in a clean checkout of 0488562 (run record Release 1.0). Runs are listed in
`runs/runs.csv`, with a record of each run that decided something under `runs/`. Where B has no figure of its
own, the B column says why.

| Target | Limit | Stepping A | Stepping B | Run |
|---|---|---|---|---|
| Whole sign-off, partition | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks, frozen against A | release_1_0 |
| Whole sign-off, top | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks, frozen against A | release_1_0 |
| core_clk, partition routed | slack >= 0 in both modes at every corner | setup +43.7 ps (SS), hold +11.4 ps (FF) | setup +43.7 ps (SS), hold +11.4 ps (FF) | release_1_0 |
| core_clk, top routed | slack >= 0 in both modes at every corner | setup +7.4 ps (SS), hold +7.4 ps (FF) | setup +4.9 ps (SS), hold +7.4 ps (FF) | release_1_0 |
| Die outline, partition | 19,360 um2 (106.380 x 181.980 um) | 19,359 um2 | 19,359 um2, frozen against A | release_1_0 |
| Die outline, top | 219,650 um2 (281.880 x 779.220 um) | 219,647 um2 | 219,647 um2, frozen against A | release_1_0 |
| Static IR drop, partition | 2.0% | 0.59% | 0.59% | release_1_0 |
| Static IR drop, top | 1.0% | 0.73% (5.08 mV) | 0.73% (5.08 mV) | release_1_0 |
| Static IR drop, both levels | 3.0% | 1.31% | 1.31% | own checks of release_1_0 |
| Power, workload | none | 65.97 mW a partition, 542.1 mW in all | 542.1 mW | release_1_0 |
| Throughput | 768 cycles per token | 768 | 768 | bench `workload`, release_1_0 |
| Partial sum to pair_out_valid | 12 cycles | 11 | not measured (the change is outside that path) | tests/latency in CI, 435d918 |
| Partition utilization, routed | 56% | 56.4% | 56.4% (no cell added) | own checks of release_1_0 |
| Spare cells, routed | 3% of cell area | partition 3.03%, top 3.05% | partition 3.03%, top 3.05% (the cells that the changes take still counted) | own checks of release_1_0 |
| SLVT share | 35% of cells | partition 4.5%, top 19.8% | partition 4.5%, top 19.8% | own checks of release_1_0 |
| Channels between partitions | 10 um | 9.97 um | 9.97 um | own checks of release_1_0 |
| Flat timing across the hierarchy | slack >= 0, port registers within 50 ps of their mean | 4 of 4 sessions met; func slow setup +11.2 ps, hold +23.4 ps, port registers within 38.7 ps | 4 of 4 sessions met; func slow setup +11.8 ps, hold +24.0 ps, port registers within 38.7 ps | own checks of release_1_0 |
| Clock at the eight partition pins | 5 ps (plan) | within 0.8 ps after the tree | the same clock tree (frozen against A) | flow of release_1_0 |
| Scan shift through every chain | all chains | 4 partition and 37 top chains pass | 4 partition and 37 top chains pass | own checks of release_1_0 |
| Four-state reset simulation | no unknown control output | passes | passes | own checks of release_1_0 |
| Mutants caught (bars 26 of 30, 14 of 20) | 85%, 70% | top 29 and 18, partition 30 and 19 | top 29 and 18, partition 29 and 19 | release_1_0 |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels | release_1_0 |
| Spare cells a change takes | 30 gates | none | partition 6 gates, top 15 gates and 3 flops | own checks of release_1_0 |
| Base layers below M1 against A | no difference | none | 0 differences on 17 layers at both levels | own checks of release_1_0 |
| Hand-off views | every file built and read back | 39 checks pass at each level | 39 checks pass at each level | make handoff on release_1_0 |
| Partition cells, first synthesis | plan 28,000 | 22,782 | | runs/synthesis.rst, 1f84f29 |
| Top cells of its own, first synthesis | plan 16,000, sign-off bar 48,000 | 38,866 | | runs/synthesis.rst, 4d2538e |

## Release 1.0

Release 1.0 is tagged `v1.0`. Its figures come from `release_1_0`: the flow built both levels of both steppings
from the sources into an empty build folder, the whole sign-off ran on each, the partition's before its top, and
the own checks ran on both steppings. The commits after 0488562 up to the tag change only the README, `doc/` and
`runs/` (records, pictures and `runs/signoff.csv` from that run).

| Level | Stepping A | Stepping B |
|---|---|---|
| `ptu_part` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `ptu_top` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

Open at release 1.0, each with its figure:

- The DRC deck ran on the sign-off's sample of windows at each level (0 violations), not on the whole die.
- The sign-off's `--release` mode was not run, and the partition's extra bench, which catches the `ctl_first`
  mutant, does not count there (the partition would stand at 18 of 20 control mutants, over the bar of 14).
- Mutant survivors: partition `up_read_0` stuck at 1 (the memories' half proved, the lanes' half not); in the B
  partition also a bit of the negative clamp constant (`16'h8000`) of the half-to-even requantizer, which the B
  bench does not reach; at the top three mutants that the sign-off leaves undecided and that are proved unable to
  change a port, one of them (the normalizer's busy term) under a rule of the layer control that is argued and
  not proved (runs/mutants.rst).
- The flow reads hold on the weight inputs 4 to 10 ps better than the sign-off, and 22 of them keep less than the
  flow's target after the hold repair, since their window between setup and hold has no room for another step;
  the sign-off's worst hold at FF is +7.4 ps there.
- The SRAM timing views are typical only, and the SRAM power is the specification's assumption.
- Scan capture has not been simulated; scan shift has.

## What is closed and what is open

Both steppings of both levels are signed off in `release_1_0`: SIGNOFF PASS for `ptu_part`, `ptu_part_b`,
`ptu_top` and `ptu_top_b`, from one `make signoff` on an empty build folder, with every own check passing on both
steppings and `signoff/pending` empty.

Closed: the specification, the review table, the bit-exact reference model and its cases for both steppings, the
full RTL at 32 lanes and its freeze, the top-level testbench (twelve runs on B, eleven on A, all passing at both
levels, with mutants and coverage over their bars) and the partition's own testbench as an extra bench, the unit,
smoke and latency tests, constraints in both modes at both levels with the reset release's multicycle proved,
both levels of both steppings built from their sources to GDS by one make command, the flow's port budgets read as
the sign-off reads them, the top's clock trunk and the port-register window, the top's power grid derived from
the partitions' load, the timing ECO and the top's hold repair after routing, both B changes as metal-only make
stages with their spare counts and base-layer XOR at zero, the hand-off views of both steppings (`make handoff`)
and the integration notes (`doc/integration.rst`), the scan shift, four-state, flat timing, target and IR-sum
checks on both steppings, and CI.

Open: the items listed under Release 1.0.

## RTL freeze

The RTL is frozen at commit e096e0b, the last change under `rtl/`. The B stepping's changes are made as patches in
`eco/` and as ECO scripts on the routed A databases. The outline proposed with the freeze (die 106.380 x 181.980 um
for `ptu_part`, 281.880 x 779.220 um for `ptu_top`) and its derivation are in the plan, section Outline at RTL
freeze, and both levels close inside it.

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
