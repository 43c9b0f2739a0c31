Engine on the RTL of r15
========================

The engine was built again from synthesis in the main build, at 8 threads,
on the RTL of this commit, with the power grid of r17 and the floorplan
fix below. The run goes on through the clock tree and global route with
the routing changes of r18; this record gives the stages that had finished
when it was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 75,040 cells, 69,262 of them logic (buffers and ties aside), 14,097 um2
   * - Floorplan
     - die 196.074 by 141.480 um (201.6 by 145.3 before)
   * - Scan swap
     - 15,625 scan flops, 522 clock gates
   * - Global placement
     - setup WNS -535.0 ps, ideal clocks
   * - Placement, after ``repair_design``
     - -257.3 ps
   * - Placement
     - setup WNS +1.0 ps, TNS 0, hold +12.4 ps; 76,624 cells, 11,634 um2, SLVT 11.0%

The smaller core first put the descriptor-cache and stack macros 0.034 um
into each other: both x positions were rounded to the nearest site, and
the macro width is no multiple of a site. The continuous-integration checks
failed on it (``ci: FAIL macros g_cache[0].u_way.u_macro and
g_stack[0].u_bank.u_macro overlap``). The floorplan now rounds the pair
apart, and the same checks then passed, as did the floorplan and scan check
(12 items) and ``signoff run --early`` at both levels.

The four-state reset simulation passed with this synthesized netlist in
place of the engine's RTL (0 unknown control bits after each reset, 952
beats in, 766 writes out).
