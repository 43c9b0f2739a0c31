Engine chains ordered by clock leaf, and the second detailed route
==================================================================

The engine's clock tree of r19 (RTL of commit 40facc3) was stitched again
with a new chain order, then taken through the shift stage, global route
and detailed route in the main build at 8 threads.

Chain order
-----------

In r19 the shift stage inserted 7,248 hold buffers, because a chain
ordered by location alone crosses clock leaves whose arrivals differ by up
to about 80 ps. The kit's scan flop needs no hold time on SI beyond its own
clock-to-QN when both flops share a leaf (the SI hold check at FF is about
-4 ps). ``flow/common/stitch.tcl`` now groups the flops of each domain by
the net on their clock pin. Each flop takes its leaf's centre for the strip
and the serpentine, and its own place only to order the group in the
direction of the serpentine. The engine has 2,032 leaves of about 7.7 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (by location)
     - This run (by leaf)
   * - Chains
     - 20 of 781 or 782 flops
     - 20 of 781 or 782 flops
   * - Wire between neighbours
     - 23,790 um
     - 65,851 um
   * - Hop buffers (hops over 15 um)
     - 76
     - 713
   * - Shift-stage hold buffers
     - 7,248
     - 817
   * - Cells after the shift stage (detailed placer's count)
     - 90,516
     - 84,722
   * - Shift-stage hold WNS (SS and FF)
     - +9.9 ps
     - +10.0 ps

A first version kept each group in ascending order in both directions of
the serpentine, and gave 71,588 um of chain wire. The floorplan and scan
check passes on the stitched database (17 items, 20 chains from scan_in to
scan_out of the same number, every scan flop on a chain).

Global route
------------

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        566119   340788      60.20%          0
   M3        723805   423428      58.50%          0
   M4        617900   291931      47.25%          0
   M5        559715   151677      27.10%          0
   M6        450268   103062      22.89%          0
   Total wirelength: 923760 um

   7_groute_routed: setup WNS -145.0 ps, TNS -13314.0 ps, hold WNS -13.5 ps (SS FF)
   7_groute: setup WNS -2.9 ps, TNS -6.9 ps, hold WNS 10.0 ps (SS FF)

Repair at global route resized 244 cells and added 54 setup buffers, 107
buffers for slew and 53 hold buffers. M2 is still at 60% of its tracks,
about as in r13, so the chain wire took up most of what the removed hold
buffers gave back.

Detailed route
--------------

The first attempt, with the stage's 64 passes, was stopped in its first pass
once it was clear that later passes would run past the session (r18's
second pass had reached 10% in 23 minutes). A second attempt was bounded by
the new ``ROUTE_PASSES`` to one pass, so as to give a routed database,
violations and all, for a whole sign-off run:

.. code-block:: text

   pin access                         8 min 16 s (1 h 6 min of CPU)
   pass 0, 8 threads                  1 h 40 min (13 h 5 min of CPU), peak 29.8 GB
     Completing 30% with 11758 violations
     Completing 60% with 22510 violations
     Completing 100% with 38375 violations
   [INFO DRT-0199]   Number of violations = 49798.
   [INFO DRT-0195] Start 1st optimization iteration.

With ``-droute_end_iter 1`` the router went on into a second pass, so it
was stopped again without a database. The router stops after the pass that
the option names, counting from 0, and the stage now passes
``ROUTE_PASSES - 1``. The global route, the shift stage and a top flow ran
beside the first pass, on 15 cores, so its time is longer than the machine
gives alone (r18's first pass took 78 minutes with 41,667 violations).

A third attempt ran the one pass at 14 threads, with ``-droute_end_iter 0``
and nothing else on the machine. It gave the same 49,798 violations in
1 h 8 min (peak 31.8 GB) and wrote ``8_route.odb``, 765,648 um of wire and
1,140,101 vias:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    791      0    490      0     42      0
   EOL                  0   2467      0    789      0    456      0     55      0      2
   Metal Spacing       58   1121      0   4575      0   1078      0    380      0     59
   Recheck             29   5901      0   3960      0   1254      0    251      0     28
   Short                0   4439    212   3394     76    802     74    329     23     27
   eolKeepOut           0  11994      0   2277      0   2125      0    219      0     18

Half of them are on M2, as in r18. This database is routed with violations
and has not yet been filled, extracted, streamed or signed off.
