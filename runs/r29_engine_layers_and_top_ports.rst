Engine rebuilt with its own macro straps and new layer adjustments, top ports moved
==================================================================================

This run rebuilt the engine from synthesis with three changes, and the top
from synthesis on the engine's r27 final views with a new pin plan. The
engine ran at 8 threads in a build folder of its own, the top at 8 threads
beside it, both from the committed files of the commits named below.

Engine
------

Changes (commits fecedb0 and add7e54):

- The hazard window selects the offered line's fields once, outside the
  eviction FIFO's generate loop. Icarus could not compile the variable index
  inside the loop, nor a part-select after a variable index, so the RTL
  four-state simulation had not run since r27. Sign-off's equiv item passed
  the new RTL against r27's engine netlist before the rebuild
  (``signoff run signoff/deser_engine.toml --only equiv``), and the RTL
  four-state simulation passes again (0 unknown control bits after each of
  the four resets).
- Each macro gets M5 straps of its own, 0.216 µm every 1.08 µm, joined to
  its M4 pins and to the M6 straps. The project's IR script on r27's
  placement with the new grid: VDD 0.366% and VSS 0.406% at 1.25 times
  peak, against 0.471% and 0.444% at ``u_parse_hi`` on the old grid
  (estimates). With the macro grid's 2 µm halo, the core straps left the
  rows beside each macro, and VDD rose to 1.461% at (97.9, 26.7) µm, so the
  macro grid has no halo.
- Global routing holds back 0.55 of M2, 0.4 of M3 and 0.15 above, against a
  quarter of every layer. On r27's placement this moved the M2 demand from
  340,320 to 210,790 and M5 and M6 from 20% to 28% and 25%, with no
  overflow after four extra iterations.

One free site left of every cell was also tried, by legalizing r27's
global-route database with ``set_placement_padding -global -left 1`` and
routing it again. The first pass reached 9,329 violations at 40% of the
die, against r27's 9,000, so the padding was dropped and the run stopped.

.. list-table::
   :header-rows: 1

   * - Stage
     - r27
     - r29
   * - placement (SS)
     - +1.6 ps
     - +2.8 ps
   * - tree (SS, hold at SS and FF)
     - +1.1 ps, hold +8.8 ps
     - +0.8 ps, hold +2.6 ps
   * - global route and repair
     - +0.2 ps, hold +9.8 ps
     - -5.1 ps (TNS -7.6 ps), hold +7.3 ps
   * - detailed route, first pass
     - 40,379 violations, 108 min
     - 30,507 violations, 92 min
   * - final database, flow's report at SS
     - -44.6 ps, hold +25.7 ps
     - -74.6 ps (TNS -1.212 ns), hold +14.8 ps
   * - IR script at 1.25 times peak, final database
     - VDD 0.471%, VSS 0.533%
     - VDD 0.606%, VSS 0.417%

The router's count after the first pass:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    516      0    514      0     45      0
   EOL                  0   1120      0    202      0    314      0     55      0      6
   Metal Spacing       56    566      0   2011      0   1195      0    394      0     34
   Recheck             29   5212      0   3292      0   1074      0    217      0     15
   Short                0   1595     67    531     23   1018     52    331      4     31
   eolKeepOut           0   7407      0    807      0   1549      0    207      0     18

M2 shorts fell from 4,083 to 1,595 and M2 end-of-line keep-outs from 11,112
to 7,407, while M4 shorts rose from 667 to 1,018. Total wire length on M2
fell from 163,608 to 115,999 µm.

The worst setup path of the final database runs from
``u_pipeline.done_ctx[1]`` to ``u_scheduler.ready[30]``, through a NOR2x1
and a NAND3x1 with 291 and 223 ps of slew on their routed wires. The IR
script's worst VDD point on the routed engine is a cell beside the stack
macros at (117.5, 71.0) µm, not a macro.

Top
---

Changes (commit 542bff1):

- Engine 3's scan chains enter from the east edge, between the lanes and
  the engine, from 291.0 to 307.1 µm, and run west along the band. From the
  north edge each port drove about 60 fF across the engine on M7, where no
  repeater fits.
- ``m_axi_wready`` stands at 351.1 µm, level with the eight data clock gates
  beside the descriptor store, and ``s_axis_tvalid`` level with the middle
  of engine 1.
- The top is built on the engine's final views by default.

On the database after the detour stage, timed with placement parasitics,
the port-to-pin path of ``scan_in[71]`` is 200 ps (the port buffer 86.8 ps
into 36.5 fF, the wire 110.2 ps), against 454 ps in r27's sign-off. The
``s_axis_tvalid`` paths still fail, by 152.4 ps at SS: the shift-mode hold
repair put a 167 ps hold buffer (``HB4xp67``) between the port and its
input buffer, on the net that also feeds the skid registers' clock gates.

The global route overflowed by 10,550 units (r27: 12,098). Its repair
reached -254.8 ps at ``u_engine3/scan_in[1]``, but the port budgets count
from a register whose clock arrives at 1,089.6 ps on the routed estimate
against about 810 ps for the rest, because the constraints were read
before the global route. The hold repair found 4,601 endpoints and stayed
at -150.1 ps on ``u_ingress.g_queue[3].u_queue.g_entry[1].data[141]``'s scan
input for over 1,300 iterations (about 110 minutes), so the run was stopped
there, and the top has no r29 database past the detour stage.

A second global route from the same detour database read the constraints
again after the route (commit 8d20da0). Before repair it gave -390.7 ps
(TNS -38.171 ns) against -426.6 ps. The budgets now count from a register
at 1,005.6 ps, while engine 3's clock pin arrives at 375.3 ps, or about
793 ps at its registers with the engine's 418.2 ps of insertion: on the
global-route estimate the top's registers arrive about 210 ps after the
engines', against the 824.3 ps to which the tree balanced both sides. The
worst path was ``u_control.cfg_enable[0]`` into ``u_engine0/cfg_enable``
over 106.7 fF of unbuffered wire, which the repair buffers. Setup repair
ended at -322.4 ps (TNS -7.048 ns) on ``u_engine3/scan_in[1]``. The hold
repair was given ``-max_iterations 300``, ran past it (the option does not
bound the hold repair), and was stopped at its 320th iteration, still at
-150.1 ps on the same scan input, so the bound was taken out again.

Timed at FF with placement parasitics, that hold path launches from
``u_store.desc_resp_data[83]`` at 560.7 ps and is captured at 801.5 ps: the
capture clock passes a ``clk_delay`` buffer of 142.1 ps and a leaf buffer
of 139.0 ps that drives nine sinks spread far apart, below the entry's
clock gate. No hold buffer on the scan path makes up 240 ps of skew in
the time the repair had.

Engine sign-off
---------------

``signoff run signoff/deser_engine.toml -j 6 --record`` on the final
database (``runs/r29_engine_signoff.txt``): 21 checks pass, among them ir
(VDD 0.56%, VSS 0.38%, against 0.6%), gatesim, equiv, rtl, bench, mutants
and coverage. The run fails on ir only because the pending row for the old
drop had nothing left to cover, and the row is removed. Open on the
one-pass route: routing (33 of 37 rule items fail), drc (12 of 15), lvs
(1,547 shorts, against 2,724), slack (-74.6 ps at SS, and -3.1 ps of hold
at FF on the descriptor cache's write data into its macro), clocks (75.0 ps
of slew at TT on 32 pins, against 116.1 ps on 48) and electrical (90 pins
over the slew limit, against 162). The mutant draw passes with four
survivors, one more than r27: survivor 109 came with r28's shorter bench.

Not run
-------

The top was not routed, so r29 has no top sign-off, flat timing, port skew
or scan shift of the top. A second session of the router on the engine's
one-pass route, to measure how fast later passes converge, had not finished
a tenth of its pass after 20 minutes (13.7 GB) and was stopped.
