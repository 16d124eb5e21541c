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
     - not run
     - 
     - 
     - 
     - 
     - 16,000

The partition comes out at 81% of the planned cell count. Its cell area without the
nine macros (11,387.5 um2 in their LEF views, 11,149.0 um2 in their Liberty views) is
the figure that sizes the floorplan. Synthesis estimated the 1.0 GHz clock as just met
after layout, while its own timing with ideal clocks and wires by fan-out alone shows
98 ps of negative slack, on the requantizer's scaled gate product
(``u_requant/u_gate_scale/sum_row`` to ``u_requant/gate_scaled``).

The top has not been synthesized, because its RTL is not yet committed.
