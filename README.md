# Pair-transition unit (PTU)

The pair-transition unit normalizes each token of a protein-structure model's pair representation over its 128
BF16 channels, runs it through a gated feed-forward layer of 512 hidden units in INT8, and adds the residual. It
is an ASAP7 block for 1.0 GHz: a top level `ptu_top` over eight hardened partitions `ptu_part` (`u_part0` to
`u_part7`), each with 32 multiply-accumulate lanes and nine SRAM macros, 72 macros in all. It finishes one token
every 768 cycles in steady state. Stepping A is the frozen design. Stepping B (`ptu_part_b`, `ptu_top_b`) is A
with two metal-only changes made from spare cells: the partition's hidden requantization rounds half to even, and
the top's STATUS bit 5 holds a sticky saturation flag.

![Routed top with its eight partitions on the outline of release 1.1, drawn in the record run record_1_1 from the layout that release_1_1 rebuilt byte for byte (final.def 018e291b)](runs/top_routed.png)

The specification is in [doc/](doc/): the implementation plan with its floorplan, clocking and budgets
(`doc/plan.rst`), the ports, registers and arithmetic (`doc/interface.rst`), the design review
(`doc/design_review.rst`) and the integration notes for the chip team (`doc/integration.rst`).

## Targets and results

Every figure names the run that made it and the commit of the sources it was built from. The table below is that of
release 1.1, the current release. `release_1_1` is its release run: one `make release THREADS=4 RELEASE_JOBS=7` in
a clean clone of 3d2eaad with an empty build folder, which built both levels of both steppings, ran the whole
sign-off of the four levels at the release bars (`signoff run --release`) and then the own checks on both
steppings, in 93 minutes (run record Release 1.1 in `runs/release.rst`). All four levels passed, and every own
check passed on both steppings. `record_1_1` holds the tops' runs at the ordinary bars that renewed the record on
the same layouts before it. The figures of release 1.0.1 (`release_1_0_1`) are in the same run record, with a
table of what changed. Runs are listed in `runs/runs.csv`, with a record of each run that decided something under
`runs/`. Where B has no figure of its own, the B column says why.

| Target | Limit | Stepping A | Stepping B | Run |
|---|---|---|---|---|
| Whole sign-off at the release bars, partition | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks, frozen against A | release_1_1 |
| Whole sign-off at the release bars, top | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks, frozen against A | release_1_1 |
| core_clk, partition routed | slack >= 0 in both modes at every corner | setup +47.1 ps (SS), hold +10.3 ps (FF) | setup +47.1 ps (SS), hold +10.8 ps (FF) | release_1_1 |
| core_clk, top routed | slack >= 0 in both modes at every corner | setup +24.0 ps (SS), hold +10.2 ps (FF) | setup +20.9 ps (SS), hold +10.2 ps (FF) | release_1_1 |
| Fanout | 64 loads a net (constraints, both modes) | 19 of 19 electrical items at both levels | 19 of 19 at both levels | release_1_1 |
| Die outline, partition | 19,360 um2 (106.380 x 181.980 um) | 19,359 um2 | 19,359 um2, frozen against A | release_1_1 |
| Die outline, top | at most 200,000 um2 | 199,365 um2 (255.852 x 779.220 um) | 199,365 um2, frozen against A | release_1_1 |
| Static IR drop, partition | 2.0% | 0.72% (5.05 mV) | 0.72% (5.05 mV) | release_1_1 |
| Static IR drop, top | 1.0% | 0.385% (2.70 mV) | 0.385% (2.70 mV) | release_1_1 |
| Static IR drop, both levels | 3.0% | 1.11% | 1.11% | own checks of release_1_1 |
| Power, workload (estimate, SRAMs counted twice, see below) | none | 65.96 mW a partition, 541.2 mW in all | 65.96 mW a partition, 541.2 mW in all | release_1_1 |
| Throughput | 768 cycles per token | 768 | 768 | bench `workload`, release_1_1 |
| Partial sum to pair_out_valid | 12 cycles | 11 | not measured (the change is outside that path) | tests/latency in CI, 435d918 |
| Partition utilization, routed | 56% | 56.5% | 56.5% (no cell added) | own checks of release_1_1 |
| Spare cells, routed | 3% of cell area | partition 3.02%, top 3.29% | partition 3.02%, top 3.29% (the cells that the changes take still counted) | own checks of release_1_1 |
| SLVT share | 35% of cells | partition 6.6%, top 13.8% | partition 6.6%, top 13.8% | own checks of release_1_1 |
| Channels between partitions | 10 um | 9.96 um (central channel 9.828 um) | 9.96 um | own checks of release_1_1 |
| Flat timing across the hierarchy | slack >= 0, port registers within 50 ps of their mean | 4 of 4 sessions met; func slow setup +24.8 ps, hold +30.5 ps, port registers within 21.5 ps | 4 of 4 sessions met; func slow setup +24.8 ps, hold +30.5 ps, port registers within 21.5 ps | own checks of release_1_1 |
| Clock at the eight partition pins | 5 ps (plan) | within 0.9 ps after the tree (0.84 ps at the slow corner) | the same clock tree (frozen against A) | flow of release_1_1 |
| Scan shift through every chain | all chains | 4 partition and 37 top chains pass | 4 partition and 37 top chains pass | own checks of release_1_1 |
| Four-state reset simulation | no unknown control output | passes | passes | own checks of release_1_1 |
| Mutants caught by the top-level testbench alone (release bars 26 of 30, 14 of 20) | 85%, 70% | top 29 and 18, partition 30 and 18 | top 29 and 18, partition 30 and 18 | release_1_1 |
| Mutants left alive at the release bars | a test or a proof for each | each has one | each has one | release_1_1, proofs in CI on the A sources (ci_1_1b, cca0f8a) and on the B sources of the release build by tests/mutants/prove_b.sh (4 of 4 passed) |
| Coverage, lines and branches | 90% | 100% at both levels | 100% at both levels | release_1_1 |
| Spare cells a change takes | 30 gates | none | partition 6 gates, top 21 gates and 3 flops | own checks of release_1_1 |
| Base layers below M1 against A | no difference | none | 0 differences on 17 layers (partition) and 18 (top) | own checks of release_1_1 |
| Hand-off views | every file built and read back | 39 checks pass at each level | 39 checks pass at each level | make handoff HANDOFF_RUN=release_1_1 in the release build |
| CI wall time | 20 minutes | 703 s on a quiet machine (ci_1_1e, de52ad8, 22 of 22 passed), 620 s on the machine before (ci_1_1c, f7babed, 26.9 GB at the most); on the slower machine of the earlier sessions 1,167 s with a niced run beside it and 1,285 s beside a whole sign-off, over the 20 minutes (ci_1_1b, ci_1_1) | | .ci/run on a clean clone, empty HOME |
| Partition cells, first synthesis | plan 28,000 | 22,782 | | runs/synthesis.rst, 1f84f29 |
| Top cells of its own, first synthesis | plan 16,000, sign-off bar 48,000 | 38,866 | | runs/synthesis.rst, 4d2538e |

The power figures count each SRAM twice over: the sign-off takes its power from the macro's Liberty view and
adds the specification's figure on top. Of a partition's 65.96 mW, the nine SRAMs count 56.5 mW, 31.0 mW of it
the specification's figure and 25.5 mW the views'; the clock takes 2.13 mW, the other sequential cells 5.15 mW
and the combinational cells 2.19 mW. Of the 34.96 mW that Liberty gives, 30.39 mW is internal power, 3.39 mW
switching and 1.18 mW leakage. The IR figures rest on the same currents and are the more conservative for it
(`doc/integration.rst`, section Supplies).

## Release 1.1

Release 1.1 is declared and tagged `v1.1`, on the commit that declares it. It narrows the top to a die of 255.852
by 779.22 um, 199,365 um2 against the goal of at most 200,000 um2 (219,647 um2 in 1.0.1), with the partitions
unchanged byte for byte, and its hold repair after routing reads the sign-off's parasitics. Every input of the
build and of the sign-off there is that of 3d2eaad, from which the release run was built: the later commits
change the documents, `README.md` and `runs/` only. Its run, `release_1_1`, is one `make release THREADS=4
RELEASE_JOBS=7` in a clean clone of 3d2eaad with an empty build folder, started at the opening of a session: the
flow built both levels of both steppings in 15 minutes with the four `final.def` digests of the record's build
(`ptu_part` eabc6bf9, `ptu_part_b` 3a523377, `ptu_top` 018e291b, `ptu_top_b` dc4e7a6b), the two partitions were
then signed off side by side at the release bars, then the two tops, and then the own checks ran on both
steppings; the whole command took 93 minutes and exited 0. The record that a release run compares with was
renewed before it on the same layouts by the tops' runs at the ordinary bars with `--record` (`record_1_1`:
`ptu_top` SIGNOFF PASS, 29 checks, 84 minutes; `ptu_top_b` SIGNOFF PASS, 30 checks, 88 minutes); the partitions'
rows are those of 1.0.1. `make handoff HANDOFF_RUN=release_1_1 THREADS=4`, run in the release's build folder
while the partitions' sign-offs ran, wrote the hand-off views of both steppings, and 39 read-back checks passed
at each of the four levels.

| Level | Stepping A | Stepping B |
|---|---|---|
| `ptu_part` | SIGNOFF PASS, 29 checks, 19 minutes | SIGNOFF PASS, 30 checks, 21 minutes (side by side) |
| `ptu_top` | SIGNOFF PASS, 30 checks, 52 minutes | SIGNOFF PASS, 31 checks, 53 minutes (side by side) |
| Own checks | pass | pass |

What changes from release 1.0.1, with the RTL and the partitions unchanged:

- The outline: a west strip of 558 sites (30.132 um), a central channel of 182 sites (9.828 um) and an east strip
  of 38 sites (2.052 um), the nearest counts to the plan's 30, 10 and 2 um at which both partition columns start
  on a site and on the 0.048 um track pitch (plan, section Outline of release 1.1). The pair pins keep their
  places of 1.0.1, read from `flow/ptu_top/pair_pins.txt`; `core_clk` keeps its place over the east column; a soft
  placement blockage keeps the strip's logic out of the central channel. Three trials decided it (run record
  Top: outline of release 1.1).
- The top's repair after routing extracts the routed DEF with the open extractor, which gives the sign-off's
  parasitics net for net, where the layout tool's extraction had no coupling capacitance. The allowances are gone,
  the 10 ps hold margin holds at both corners and on output ports, and a setup recovery first steps the hold padding
  of paths below 30 ps down while hold keeps its margin. The flow and the sign-off now agree on the thinnest hold
  ends within 0.2 ps on the partitions' inputs (`top_corr_6`, against 20.1 ps with the flow's own extraction).
- Setup at SS is 4.8 ps below 1.0.1's +28.8 ps: `pair_in_valid` to `u_in_seq/res_after` (+24.0 ps), whose path ends
  in a hold cell from the repair before routing, and the weight inputs (+27.4 ps), whose paths at SS are about 20 ps
  longer than in 1.0.1. The B top reads +20.9 ps on the same `pair_in_valid` path (+25.7 ps in 1.0.1).
- The B change repeats the saturation flag's long register branches and takes the STATUS read's address bits
  behind their input buffers; its configuration names the flag's spare flop `spare_76_f0`.
- The target check holds the die and every pair pin's place, and CI floorplans the top on the placed partition's
  abstract and holds it to them (`make top-floorplan-check`). CI's mutant proofs run in three lanes of their own.

## Release 1.0.1

Release 1.0.1 is declared and tagged `v1.0.1`, on the commit that declares it. Every input of the build and of
the sign-off there is that of 047963f, from which the release run was built: the later commits change `runs/`,
the documents and the correlation script, and add the script that runs the survivors' proofs on the B sources
(`tests/mutants/prove_b.sh`), none of which the build or the sign-off reads. Its run, `release_1_0_1`,
is one `make release THREADS=4 RELEASE_JOBS=7` in a clean clone of 047963f with an empty build folder, started
at the opening of a session: the flow built both levels of both steppings in 25 minutes with the four
`final.def` digests of the main build, the two partitions were then signed off side by side at the release
bars, then the two tops, and then the own checks ran on both steppings; the whole command took 232 minutes
and exited 0. The record that a release run compares with was renewed before it by runs at the ordinary bars
with `--record` on the same layouts (`record_1_0_1`: the partitions' rows unchanged, `ptu_top` in d8d722f,
`ptu_top_b` in e10e274 by a run of the checks that hold record figures). `make handoff
HANDOFF_RUN=release_1_0_1 THREADS=4`, run in the release's build folder while the partitions' sign-offs ran,
wrote the hand-off views of both steppings, and 39 read-back checks passed at each of the four levels.

| Level | Stepping A | Stepping B |
|---|---|---|
| `ptu_part` | SIGNOFF PASS, 29 checks, 31 minutes | SIGNOFF PASS, 30 checks, 35 minutes (side by side) |
| `ptu_top` | SIGNOFF PASS, 30 checks, 161 minutes | SIGNOFF PASS, 31 checks, 159 minutes (side by side) |
| Own checks | pass | pass |

A first attempt, `release_1_0_1_try1` in a clean clone of 80ceaa5, passed the partitions and the A top with the
same figures (the tops' runs were started by hand there once their record was renewed), and its B top's run was
ended after 27 minutes by the machine running out of memory beside three other large jobs.

What changed from release 1.0, with the RTL under `rtl/` unchanged:

- The constraints of both levels and both modes limit fanout to 64 loads a net, and each sign-off configuration
  judges the same limit. Synthesis takes the limit, so every layout changed (run record Fanout limit, with the
  figures before and after and a trial of 32): `final.def` of `ptu_part` eabc6bf9, `ptu_part_b` 3a523377,
  `ptu_top` 9775cc84 and `ptu_top_b` 05ee9386, against fd1fa7f9, cce0b27d, 86d8029f and 336f5158 in release 1.0.
  The top's spare step now plans for 30% growth after placement and its hold repair after routing runs twice.
- The B top's configuration names the spare flop that holds the saturation flag in the new layout
  (`spare_78_f1`); the crossing check had failed on the old name.
- Every mutant that survives at the release bars has a catching test or a proof that fails on a bad copy
  (`tb/README.rst`, run record Mutant survivors): the B case `clamps` catches the B requantizer's clamp constant;
  `up_read_0` (94) and `ctl_first` (109) of the partition and the top's 30, 96 and 102 (31, 96 and 102 in the
  B top's draw) are proved unable to change a port in functional operation, in CI on the A sources and by
  `tests/mutants/prove_b.sh` on the B sources of the release build. The sign-off's own analysis decides none
  of them, so it still lists them as survivors.
- `make release` runs the whole sign-off of the four levels at the release bars, two levels side by side, and
  the own checks; `make record` renews the record by the same runs at the ordinary bars.

## Release 1.0

Release 1.0 is tagged `v1.0`: one `make signoff` in a clean checkout of 0488562 (`release_1_0`), SIGNOFF PASS for
the four levels at the ordinary bars (run record Release 1.0). Its open items on the mutant survivors and fanout
are answered in 1.0.1 as above, and its open item on the release mode by `release_1_0_1`.

## What is closed and what is open

Release 1.1 (`release_1_1`, figures from 3d2eaad, tag `v1.1`) signs off all four levels at the release bars
(SIGNOFF PASS for `ptu_part`, `ptu_part_b`, `ptu_top` and `ptu_top_b`) on the outline of at most 200,000 um2, and
every own check passed on both steppings. Release 1.0.1 (`release_1_0_1`, figures from 047963f, tag `v1.0.1`)
did the same on its wider outline. `signoff/pending` is empty; there is no `tb/pending`.

Closed: the specification, the review table, the bit-exact reference model and its cases for both steppings, the
full RTL at 32 lanes and its freeze, the top-level testbench (twelve runs on B, eleven on A, all passing at both
levels, with mutants and coverage over their bars at the release bars) and the partition's own testbench as an
extra bench, the proofs for the mutants that no test can reach, the unit, smoke and latency tests, constraints in
both modes at both levels with the reset release's multicycle proved and a fanout limit, both levels of both
steppings built from their sources to GDS by one make command, the flow's port budgets read as the sign-off reads
them, the top's clock trunk and the port-register window, the top's power grid derived from the partitions'
load, the timing ECO and the top's hold repair after routing, both B changes as metal-only make stages with their
spare counts and base-layer XOR at zero, the hand-off views of both steppings (`make handoff`) and the
integration notes (`doc/integration.rst`), the scan shift, four-state, flat timing, target and IR-sum checks on
both steppings, and CI.

Open, each with its figure:

- DRC: the sign-off runs the deck on its sample of windows, its rule for ASAP7 dies (406 of the top's 2,028
  windows and 42 of the partition's 209 in `release_1_1`, 0 violations at every level). More draws on the
  release's layouts (`make drc-draws`, run record Release 1.1, More DRC draws) passed every one and checked
  together 898 of the top's windows (44.3%, four draws of each top) and 100 of the partition's (47.8%, eight
  draws of each partition), where more seeds added few windows; the rest of each die was not checked by the
  deck.
- The SRAM timing views are typical only, so every slack through an SRAM is an estimate (the partition's +47.1 ps
  at SS and +10.3 ps at FF cover such paths; the top's slack passes no SRAM).
- Scan capture has not been simulated; scan shift has, through every chain.
- Setup at SS on the release 1.1 top is +24.0 ps (A, `release_1_1`), 4.8 ps below 1.0.1, on `pair_in_valid` to
  `u_in_seq/res_after` and on the weight inputs (+27.4 ps in `record_1_1`); the B top reads +20.9 ps on the same
  path. The top's hold at FF is +10.2 ps by the sign-off; in release 1.0.1 it was +0.8 ps, because the flow's own
  extraction, with no coupling capacitance, read hold on the partitions' inputs up to 38 ps better than the
  sign-off (`top_corr_3`). The layouts of 1.0.1 stay as built.
- The power and IR figures count each SRAM by its view and by the specification's figure (above).
- The survivors' proofs on the B sources (`tests/mutants/prove_b.sh`) ran by hand on the release build (4 of 4
  passed in 11 minutes, 20.1 GB of used memory at the most, after `release_1_1`) and are not in CI, which proves
  them on the A sources; the script needs `make b-sources` and about 20 GB.
- `make release` on a 47 GB machine: the two tops' release runs side by side took the used memory to 43 GB in
  `release_1_0_1` and 38.1 GB in `release_1_1`, so nothing else of size may run beside them. CI's up_read proof holds up to 20 GB, and with a top's whole sign-off
  beside CI the used memory reached 42.3 GB (run record CI wall time).

## RTL freeze

The RTL is frozen at commit e096e0b, the last change under `rtl/`. The B stepping's changes are made as patches in
`eco/` and as ECO scripts on the routed A databases. The outline proposed with the freeze (die 106.380 x 181.980 um
for `ptu_part`, 281.880 x 779.220 um for `ptu_top`) and its derivation are in the plan, section Outline at RTL
freeze, and both levels close inside it. Release 1.1 narrows the top to 255.852 x 779.220 um (plan, section Outline
of release 1.1).

## Building and testing

The flow and the tests use the installed tools: the sign-off command `signoff` (the project's sign-off; only
`SIGNOFF PASS` signs a level off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with the standard library. The
ASAP7 kit is read from the installed flow (`$FLOW_HOME/platforms/asap7`).

The test command is `.ci/run`. It first runs the model's self-test and checks that the generated cases and
tables are up to date. The other steps then run side by side in lanes, each sign-off run with its own number of
cores, chosen for the machine's 15. They are the unit tests, the top's smoke test and the
latency test, the formal proof of the reset release that the weight stream's constraints rest on, the proofs that
the mutants which the sign-off leaves alive (the top's 30, 96 and 102, the partition's 94 and 109) cannot change a
port (each beside a copy that must fail), the
sign-off's lock, design, bench, coverage and mutant checks at both levels, and the flow, which
takes the partition through placement with its own checks and the equivalence proof, synthesizes the top,
floorplans it on the placed partition's abstract and holds that floorplan to the outline, the pair pins' places
and the supplies (`make top-floorplan-check`), and then runs the early sign-off of both levels. The proofs, which set the wall time, run in three lanes at normal
priority with the longest started first, and the other lanes, which have time to spare, run niced. The longest
proof holds up to 20 GB. Each step leaves its log in `build/ci/`, and a failure in any lane
fails the run.

`make` builds both levels from their sources to GDS, with the partition's views and the target checks, and the
B stepping of both levels as metal-only changes on them. `make signoff` does the same and then runs the whole
sign-off of `ptu_part`, `ptu_part_b`, `ptu_top` and `ptu_top_b` one after the other, each recorded in
`runs/signoff.csv`, and the project's own checks (`make own-checks`). `make release` builds the same and runs the
whole sign-off at the release bars (`--release`), the two partitions side by side and then the two tops, each on
`RELEASE_JOBS` threads (half the cores but one), and then the own checks; a release run compares its figures
with `runs/signoff.csv` and cannot write it, so `make record` renews the record first by the same runs at the
ordinary bars (on the outline of release 1.1 the two tops' record runs took 84 and 88 minutes on seven threads,
partly side by side, `record_1_1`). With `THREADS=4 RELEASE_JOBS=7` on a machine of 15 cores and 47 GB,
a whole `make release` from an empty build folder took 93 minutes in `release_1_1`: 15 for the build, 19 and 21
for the two partitions side by side, 52 and 53 for the two tops side by side and 4 for the own checks. The same
command took 232 minutes on the machine of `release_1_0_1` (25, 31 and 35, 161 and 159, and 11 minutes). Memory
binds before the cores: an A top's sign-off process held 11 to 13 GB, a B top's 14 GB at the ordinary bars and
19 GB at the release bars (its frozen check reads both layouts), and the machine ran out of memory twice with a
third large job beside two tops, each time ending the B top's run. Run the two tops side by side only with
nothing else on a 47 GB machine: with the two tops' release runs alone on it, its used memory, logged once a
minute, peaked at 43 GB in `release_1_0_1` and 38.1 GB in `release_1_1`, which leaves little margin. `make drc-draws` runs more of the sign-off's DRC draws (`--only drc --seed N`, seeds 0 to 3 of both tops by
default, `DRC_LEVELS` and `DRC_SEEDS` to choose) and counts the windows that they checked together
(`scripts/drc_windows.py`); four draws of a top took 2 hours 20 minutes, two tops side by side. `make handoff` writes the views for the chip team under
`build/handoff/`. `make part-gds`, `make top-place` and the other stage targets build one step, and each stage is
redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a cache folder).
