First synthesis
===============

Each level is synthesized at the slow corner (SS, 0.63 V, 100 C) from its functional
constraints, with the RVT, LVT and SLVT libraries of the kit and every register kept
under its RTL name. The figures below are those of the synthesis report and of a
count of the written netlist. Cell counts include the SRAM macros and exclude the
scan flops, spare cells, taps and buffers that layout adds.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT cells
     - Plan
   * - ``ptu_part``
     - 1f84f29
     - 22,782
     - 5,388
     - 3,459.1
     - 1,070 (4.7%)
     - 28,000
   * - ``ptu_top``
     - 4d2538e
     - 38,874
     - 9,141
     - 5,813.6
     - 3,481 (9.0%)
     - 16,000

The partition comes out at 81% of the planned cell count. Its cell area without the
nine macros (11,387.5 um2 in their LEF views, 11,149.0 um2 in their Liberty views) is
the figure that sizes the floorplan. Synthesis estimated the 1.0 GHz clock as just met
after layout, while its own timing with ideal clocks and wires by fan-out alone shows
98 ps of negative slack, on the requantizer's scaled gate product
(``u_requant/u_gate_scale/sum_row`` to ``u_requant/gate_scaled``).

The top was synthesized with the eight partitions as hardened blocks, timed by the slow
view that the placed partition gives (``make part-abstract``), so its cell count holds
38,866 cells of its own and the eight partition instances. That is 2.4 times the plan's
16,000 and 1.5 times the 26,000 that the design review counted for the planned
datapaths. It stays under the sign-off size bar of 1.5 times the locked 32,000 cells
(48,000). Synthesis estimated the clock as missed by 2 ps after layout, on the path from
the core reset's timed stage (``u_core_reset/timed_n[1]``) to ``wt_ready``.
