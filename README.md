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
| core_clk at SS, 0.63 V, 100 C, partition placed | 1.0 ns, within 50 ps | setup WNS +36.2 ps | partition of run top_place_2, 62c79bb |
| core_clk, top placed | 1.0 ns, within 50 ps | setup WNS +34.8 ps, hold +13.5 ps | top_place_6, 842885a |
| core_clk, partition routed, sign-off timing | slack >= 0 | setup +41.5 ps, hold +9.7 ps | part_route_2, 9f237db |
| Clock slew at TT, partition routed | 60 ps | 30.6 ps | part_route_2, 9f237db |
| Throughput | 768 cycles per token | 768 | bench `workload`, ca3d150 |
| Partial sum to pair_out_valid | 12 cycles | 11 | tests/latency, 7ed7c11 |
| Partition utilization, placed | 56% | 55.8% | part_place_1, 1f84f29 |
| Partition utilization, routed | 56% | 60.1% (open) | part_route_2, 9f237db |
| Partition cells, first synthesis | plan 28,000 | 22,782 | runs/synthesis.rst, 1f84f29 |
| Top cells of its own, first synthesis | plan 16,000, sign-off bar 48,000 | 38,866 | runs/synthesis.rst, 4d2538e |
| SLVT share, partition routed | 35% | 7.4% | part_route_2, 9f237db |
| Spare cells, partition placed | 3% of cell area | 3.12% | part_place_1, 1f84f29 |
| Rounding stage reserve for the B stepping | 300 ps setup slack | 431.8 ps | part_route_2, 9f237db |
| Equivalence, placed and routed partition netlist to RTL | proof | proved | runs/part_eqcheck.rst, 9c8a012; part_route_2 |

## What is closed and what is open

Closed: the specification, the review table, the bit-exact reference model and its cases, the full RTL at 32
lanes, the top-level testbench (ten runs, all passing at both levels), the partition's unit test, the top's smoke
test, the latency test, constraints in both modes at both levels, the flow through placement at both levels within
the timing target, the partition routed to GDS with the sign-off's slack, electrical, clocks, placement, routing,
DRC, LVS, macro and grid checks passing, and CI.

Open: the partition's utilization after routing (60.1% against 56%), the top's clock tree, routing and GDS, the
whole sign-off runs of both levels, the flat timing across the hierarchy, the scan shift and four-state
simulations, power and IR drop, the B-stepping trial ECOs and the RTL freeze. `signoff/pending` lists every miss
that the sign-off or the project's own scripts have measured.

## Building and testing

The flow and the tests use the installed tools: the sign-off command `signoff` (the project's sign-off; only
`SIGNOFF PASS` signs a level off), the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and Python 3 with the standard library. The
ASAP7 kit is read from the installed flow (`$FLOW_HOME/platforms/asap7`).

The test command is `.ci/run`. It runs the model's self-test, checks that the generated cases and tables are up
to date, runs the unit tests, the top's smoke test, the latency test and the sign-off's lock, design and bench
checks at both levels, takes the partition through placement with the flow's own checks and the equivalence
proof, and runs the early sign-off of both levels.

`make` builds both levels through placement, the partition through routing and GDS with its views, and the
target checks. `make part-gds`, `make top-place` and the other stage targets build one step, and each stage is
redone when the content of its inputs changes. Keep `build/` outside the checkout (a link to a cache folder).
