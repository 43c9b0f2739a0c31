Rebuild on a new machine, and the first whole sign-off run of the frozen engine
===============================================================================

The build machine was replaced between sessions, so nothing of r26's build
survived. This run rebuilt both levels from the committed files of commit
c93c13e and its successors (the RTL frozen at b6f525c), with the stages that
``make`` names, and took them as far as the session allowed. The engine ran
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
     - see below
   * - detailed route, one pass
     - 119 min (pin access 9 min, the pass 108 min)
     -
   * - fill, extraction, GDS
     - 6 min
     -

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
