Rebuild on a new machine, and the first whole sign-off run of the frozen engine
===============================================================================

The build machine was replaced after r26, so nothing of r26's build
survived. This run rebuilt both levels from the committed files of commit
c93c13e and its successors (the RTL frozen at b6f525c), with the stages that
``make`` names, and took them as far as the time allowed. The engine ran
at 8 threads and the top at 4, side by side, and the top started from the
engine's views of its placement, then of its shift stage, instead of waiting
for the final views as ``make signoff`` does.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - deser_engine
     - hessonite_deser
   * - synthesis
     - 6 min
     - 3 min
   * - floorplan, grid, scan swap, placement
     - 9 min
     - 7 min
   * - tree, stitching, shift-mode hold
     - 15 min
     - 17 min (and 1 min of detour buffering)
   * - global route and repair
     - 28 min
     - 167 min (hold repair about 110 min)
   * - detailed route, one pass
     - 119 min (pin access 9 min, the pass 108 min)
     - 73 min (the pass 64 min)
   * - fill, extraction, GDS
     - 6 min
     - 6 min
   * - sign-off
     - 56 min whole, 13 min for gatesim again
     - 93 min without drc, mutants and coverage; 30 min for those two
   * - own checks
     - scan shift 9 min
     - scan shift 29 min, flat timing 51 min, memory BIST 31 min, four-state 27 min

The engine's pass took 108 minutes against r26d's 84 at the same thread
count, with the top's global route and the bench work beside it.

Engine
------

Every stage up to global route gave the figures of r25c and r26 again:
placement +1.6 ps, the tree +1.1 ps with hold +8.8 ps, global route +0.2 ps
with hold +9.8 ps (SS, with FF for hold). The one pass of detailed routing
left 40,379 violations (r26d's first pass: 41,285), most on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0   2217      0    510      0    287      0     31      0      3
   Metal Spacing       79   1020      0   3018      0    874      0    270      0     68
   Recheck             36   5393      0   3572      0   1068      0    200      0     22
   Short                0   4083    188   1263     39    667     35    185      7     58
   eolKeepOut           0  11112      0   1770      0   1309      0    108      0     12

The final stage's extracted timing at SS is setup -44.6 ps (TNS -1157.2 ps)
and hold +25.7 ps. The hand-off views (LEF, and Liberty at SS, TT and FF,
each corner in a session of its own) were written from the final database
and are committed under ``views/deser_engine/``.

Engine sign-off
---------------

``signoff run signoff/deser_engine.toml -j 8 --record`` ran whole on this
database in 56 minutes (excerpt in ``runs/r27_engine_signoff.txt``, figures
in ``runs/signoff.csv``). Twenty checks passed, among them rtl, which r25
could not run, rebuilt (the committed views equal the ones just built),
equiv, mutants and coverage. Hold now passes in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Check
     - r25a (r21 database, heavier M5 grid)
     - r27
   * - slack, setup at SS
     - -57.5 ps, 290 endpoints
     - -44.6 ps, 125 endpoints
   * - slack, hold at FF
     - -2.2 ps
     - met
   * - lvs
     - 2,625 shorts
     - 2,724 shorts
   * - clocks, slew at TT
     - 102.6 ps on 53 pins
     - 116.1 ps on 48 pins
   * - ir
     - 0.28%
     - 0.718% VDD, 0.676% VSS (limit 0.6%)
   * - rtl
     - could not run
     - pass

Three checks failed outright. ir fails on the lighter M5 grid of commit
0cf4d08, worst at the parse table's upper macro in the die's southeast
corner. record failed only because the pending list still held the row
that waited for this first recorded run. gatesim failed the registers run
from every start on both netlists:

.. code-block:: text

   ERROR at cycle 4893: MBIST_STATUS after a run on idle engines: running 0 done 1 refused 0 fail 00000000000

The SRAM model's stuck-cell hook compared the end of its instance name with
the RTL path in ``stuck_cells.txt``, and the netlist simulation puts a level
of its own between the engine and its cells, so no cell was stuck and BIST
found nothing. The hook now matches the path level by level, through such
a wrapper level (commit 7976a5a); a small Verilator test matched the RTL
path and the wrapped netlist path and left the other macro alone, the
bench still passes on the RTL (17 of 17 items), and ``signoff run
signoff/deser_engine.toml --only gatesim`` then passed 24 of 24 items (13
minutes). The scan shift simulation
passes on the final netlist (``make scan-shift-engine``, 20 chains, 1,708
cycles).

Top: global route and repair
----------------------------

The top's global route left 12,098 units of overflow after its ten extra
passes (M3 7,801). Of the 10,147 overflowing gcells, 8,326 have no capacity
at all. Binned at 50 um, the worst areas are the column between engine 1 and
the notch (x 200 to 250 um, y 200 to 350 um: 4,541 units) and engine 3
(about 3,000).

Repair met hold (+0.4 ps) but took about two hours, most of it in the hold
passes, whose worst endpoint stayed at -31.5 ps (a scan input of the ingress
queue) for over 1,500 iterations while the total fell from -32.3 ns to
-0.1 ns. Setup was left at -292.0 ps on 38 endpoints:

.. code-block:: text

   u_engine3/scan_in[13] (deser_engine)                     1666.27 1958.25 -291.99 (VIOLATED)
   u_master.g_data[2].u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1672.09 1785.67 -113.59 (VIOLATED)
   clone_1_u_ingress.g_skid[0].u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1702.58 1789.84 -87.26 (VIOLATED)
   u_ingress.g_queue[3].u_queue.ctx_full_q[60]$_SDFF_PN1_/D (SDFHx1_ASAP7_75t_L) 1916.86 1950.95 -34.09 (VIOLATED)

Engine 3's scan pins stand on its south edge at y 309.1 um, facing the band,
while its chain ports are on the north edge at y 452.8 um (commit b6f525c).
Each wire crosses the engine on M7 without a repeater, and no row lies
between the engine and the north edge, so the port buffer stands at the
engine's south side (``scan_in[78]``: port at x 296.3 um, buffer at
229.6, 307.5 um). Ports on the east edge within the band, with the wire
buffered along it, are the next step; that is a floorplan change, so it was
not made in this run.

Top: detailed route
-------------------

The top's one pass of detailed routing took 73 minutes at 8 threads (the
pass 64 minutes, 16.3 GB at its peak) and left 51,722 violations, spread
over every layer up to M7, with shorts the largest group:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1433      0   1248      0    980      0   1002      0
   Metal Spacing      215    543      0   2410      0    396      0    567      0    209      0    828
   Short                0   2745    407   4901    195   2762    169   2410     98   2986    122    421
   eolKeepOut           0   4374      0   1656      0   1948      0   1355      0    707      0   2544

The final stage's report at SS gives setup -304.2 ps (TNS -4295.5 ps) and
hold -12.4 ps on the extracted wires. The GDS (326 MB) holds the top's
cells and the engine's GDS placed four times.

Top sign-off
------------

``signoff run signoff/hessonite_deser.toml`` ran on the top's final
database with every check but drc, mutants, coverage and record (``-j 6``),
beside a second run of mutants and coverage alone (``-j 4``). The excerpt
is in ``runs/r27_top_signoff.txt``. Lock, size, design, bench, equiv, rtl,
gatesim (24 of 24, with the stuck-cell hook fixed), placement, power,
parasitics, corners, grid, mutants and coverage passed. Five checks failed,
each on something this first run on the top's final netlist brought out:

- structure: 20 constant AXI outputs (AWLEN, AWSIZE, AWBURST, WLAST and the
  line offset of AWADDR) and two unread input bits (``m_axi_bresp[0]`` and
  ``s_axis_tkeep[0]``) were not listed. They are listed now, each with its
  reason.
- crossings: the register port's command registers carry the names of the
  ``access_*`` outputs they drive in the netlist, and the BIST status
  handshake's registers were listed under names older than the RTL's. The
  entries now use the netlist's names.
- lvs: the engine in the top's GDS is not drawn as in the engine's GDS. The
  flow's GDS merge reads the engine's GDS into a layout that already holds
  standard cells and vias of the same names, and adds their shapes to them.
- slack: setup -276.6 ps at SS on 49 endpoints, the engine-3 scan inputs
  above; hold -46.1 ps at FF on 760 endpoints, scan inputs of the ingress
  queues fed from the descriptor store, which the flow's hold repair had
  met with the shift stage's estimates.
- electrical: 869 pins over the slew limit at SS, the worst the same
  engine-3 scan wires.

The run took 93 minutes and ended SIGNOFF FAIL with 16 checks passing.
Besides the five above, it failed routing (42 of 46 rule items, on the
one-pass route), ir (2.090% on VDD at engine 1 and 2.883% on VSS at
engine 3, against 1.8%, with the bump sites as sources), clocks (the top's
port registers spread 78.5 ps from their mean at SS, and the register-port
clock reaches 348.5 ps of slew at TT), macros (the engine's final LEF
differs from the placed one that the top was built with, since the top
started from early views) and levels (the engine has not passed its own
run). With the corrected entries, ``--only structure,crossings`` passes
both checks (7 of 8 items each, the eighth asking for their pending rows to
go).

The project's IR script on the final databases at 1.25 times peak passes:
0.471% VDD and 0.533% VSS in the engine, 1.184% and 1.404% at the top, and
1.655% and 1.937% for both levels together, against 0.75%, 2.25% and 3%.
Sign-off's ir check, at the workload's power, fails at both levels (0.718%
and 2.883% at worst); its sources and power differ from the script's, and
the two were not reconciled in this run.

Own checks on the final databases
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-engine``
     - pass: 20 chains, 1,708 cycles
   * - ``make scan-shift-top``
     - pass: 92 chains, 73,080 flops, 2,052 cycles (build 28 minutes)
   * - ``make port-skew``
     - engines 0 and 2 pass (47.1 and 56.0 ps), engines 1 and 3 fail
       (71.5 and 74.4 ps against 58.8 ps)
   * - ``make flat-timing``, func SS
     - setup -276.5 ps (TNS -7.035 ns), hold -52.1 ps (TNS -3.051 ns),
       no unconstrained endpoint
   * - ``make flat-timing``, func FF
     - setup -84.7 ps, hold -63.2 ps (TNS -18.171 ns)

Among flat timing's worst paths into the engines at func SS are, besides the
engine-3 scan inputs, ``u_control.cfg_enable[0]`` into engine 0's
``enable_q`` at -257.5 ps and the combiner's ``data_rotation`` into engine
0's eviction answer at -151.1 ps. Whether the timing views give these two
paths the same slack was not compared in this run.

Not done in this run
--------------------

The kit's DRC deck on the top's GDS was started in a run of its own and
had not ended after 110 minutes. ``make signoff`` was not run in one piece:
it builds the engine to its final views before the top starts, which with
these stage times would take about eight hours of building and three more of checks.
