Engine detailed route, stopped
==============================

The engine's global route of r13 (no overflow, -9.9 ps) went into detailed
routing at 8 threads. The first pass took 78 minutes, 9.6 hours of CPU and
31.5 GB at its peak, and left 41,667 violations:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0      0    430      0    300      0     35      0
   EOL                  0      0   2505      0    529      0    279      0     21      0      1
   Metal Spacing      293      0   1079      0   2573      0    673      0    202      0     33
   Recheck             26      0   5608      0   3772      0   1003      0    154      0     10
   Short                0      2   4247    151   1124     48    567     35    168      5     25
   eolKeepOut           0      0  12621      0   1808      0   1253      0     84      0      3

The second pass reached 10% in 23 minutes, which would have put the end of
routing past the session, so the run was stopped and no routed database
was written.

Two thirds of the violations are on M2, which the global route had filled to
60% of its tracks after holding back a quarter (M3 51%, M4 47%, M5 and M6
20%). The placement is at 59% utilization, and the tree and the shift stage
added 11,926 hold buffers (2,206, 9,145 and 575), most of them on the scan
paths, in the same rows as the logic. Three changes follow for the next run:

- The global route was to hold back more of the lower layers (0.6 of M2,
  0.4 of M3, 0.2 of M4 to M6), so that demand would move up to M5 and M6,
  which are at 20%. Tried in r19, this overflowed, and the stage is back at
  a quarter of every layer.
- The shift stage may use the kit's hold buffers (``HB1xp67`` to
  ``HB4xp67``), which the platform's pattern for x0p67 cells bars, so that
  one cell does the work of several ``BUFx2`` on a scan path. Ordering the
  chains by clock leaf as well as by location would cut the number of
  paths that need one.
- The RTL of r15 places about 8,800 fewer cells (76,815), which lowers the
  density.

The new M5 straps of r17 take about a quarter of the M5 tracks, so the
next run also shows whether M5 still takes the demand that M2 gives up.
