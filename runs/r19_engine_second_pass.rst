Engine on the RTL of r15
========================

The engine was built again from synthesis in the main build, at 8 threads,
on the RTL of commit 40facc3, with the power grid of r17 and the floorplan
fix below. It went through the clock tree, stitching and the shift stage.
Its global route, with the change that r18 proposed, was stopped (below).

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
   * - Clock tree, before repair
     - setup -242.7 ps, hold -101.2 ps (SS and FF)
   * - Clock tree
     - setup +1.3 ps, TNS 0, hold +4.3 ps; 704 hold buffers (2,206 in r13)
   * - Stitch
     - 20 chains of 781 or 782 flops, 23,790 um of chain wire
   * - Shift-mode hold
     - +9.9 ps; 824 buffers on ``scan_en``, 7,248 hold buffers (9,145 in r13)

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

The kit's hold buffers, now allowed in the shift stage, cut its buffers
from 9,145 to 7,248. Most scan paths still need one, since a chain ordered
by location crosses clock leaves whose arrivals differ by up to about 80 ps.

Global route with more of M2 held back
--------------------------------------

Following r18, the global route held back 0.6 of M2, 0.4 of M3 and 0.2 of
M4 to M6, with the new grid of r17 in place:

.. code-block:: text

   Layer   Original   Derated   Reduction
   M2        788412    274361     65.20%
   M3        980793    554043     43.51%
   M4        835539    628154     24.82%
   M5        766686    568481     25.85%
   M6        664161    511037     23.06%

M2 was left with 274,361 tracks against the 364,079 that r13's route put on
it, and the router could not move enough of it up: it was still removing
overflow after 21 extra iterations (25 minutes) when it was stopped. The
stage is back at a quarter of every layer, which routed r13 without
overflow. The detailed router's M2 trouble of r18 is still open. What is
left to try is less density in the rows (the placement is at 59%, with
about 8,000 hold buffers added on the scan paths afterwards) rather than
less M2 for the global route.
