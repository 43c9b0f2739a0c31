RTL freeze, and the first full pass of both levels
==================================================

This run made the last RTL change that the top's placement called for,
froze the RTL, and took the rebuilt engine (packed arrays, M5 straps of
0.12 µm every 5.4 µm) and the top through detailed routing. The flow is
that of commits b6f525c to 96d3211 and the commits named below.

Top: clock-gate enables and pins (r26a, r26b)
---------------------------------------------

After the tree of r25 the top missed setup on three kinds of path:

.. code-block:: text

   -342.3  reg_rst_n -> reg_ack (port to port, about 300 um of wire each way)
   -109.6  s_axis_tvalid -> u_ingress.u_skid_gate.u_icg/ENA
    -75.8  scan_in[0] -> u_engine0/scan_in[0]
    -74.5  m_axi_wready -> u_master.u_data_gate.u_icg/ENA

The two gate enables did not need registered inputs. Each gate drove a
whole wide register (585 and 576 bits), and the tree clocked it 335 and
270 ps ahead of the registers below it, so its enable had that much less
time than a register's D input. Eight gates, one for every 64 data bits,
replace each of them (commit b6f525c). The bench passes unchanged
(``signoff run --only lock,design,bench``: 17 of 17 items).

The other two were pin placement. ``reg_rst_n`` now stands beside
``reg_ack``. Each engine's chains enter where its scan pins face, and
engine 3's 40 pins on the north edge stand two to a gap between the M7
straps, since a wire over an engine cannot leave its M7 column and the
columns under the straps had no room (6,227 of r25's 18,359 units of
overflow). ``s_axis_engine_ready`` moved beside ``s_axis_tready``, 325 µm
from ``rst_n`` instead of 690 µm (commit 96d3211).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup WNS, TNS (SS)
     - Hold
     - Cells
   * - r25h
     - -345.1 ps, -368.1 ps
     - +12.4 ps
     - not recorded
   * - r26a (gates, scan and register pins)
     - -1.1 ps, -1.1 ps
     - +12.4 ps
     - 40,276
   * - r26b (and ``s_axis_engine_ready``)
     - -0.2 ps, -0.2 ps
     - +12.4 ps
     - 40,250

After the tree (r26b) the top was at -45.4 ps, on ``m_axi_wready`` into
four of the eight data gates: the tree still clocks each gate about 250 ps
ahead of the top's mean, and the pin is about 90 ps of wire from the
master's logic.

Top: global route (r26c)
------------------------

The first global route ran 15 extra passes against overflow, then took
the tree's double spacing off one clock net and ran all 15 again, and so
on: 163 clock nets carry that rule, so it would have run for days. It was
stopped after its third round (about 45 minutes). The stage now takes the
rule off every clock net first (``GROUTE_CLOCK_NDR=0``), bounds the extra
passes at 10 and goes on with the overflow that is left
(``GROUTE_ALLOW_CONGESTION=1``), which the congestion reports give.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1335383        380770           28.51%             5 /  0 / 1153
   M3             1526517        535827           35.10%             1 /  7 / 8148
   M4             1273138        350736           27.55%             5 /  0 / 806
   M5             1130071        319330           28.26%             0 /  5 / 1593
   M6              871961        186563           21.40%             4 /  0 / 173
   M7              880733        134887           15.32%             0 /  4 / 253
   Total          7017803       1908113           27.19%            15 / 16 / 12126

The overflow fell from 18,359 units (r25i, three extra passes) to 12,126
(ten extra passes), with the north-edge scan pins between the M7 straps.

Engine: detailed route (r26d, r26e)
-----------------------------------

The rebuilt engine's global route had no overflow, setup +0.2 ps and hold
+10.0 ps (r25c). Its full detailed route (``ROUTE_PASSES=64``, 8 threads,
in a separate build) ended its first pass with fewer violations than the
old grid's, but its second pass was far slower:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 41285.
   [INFO DRT-0267] cpu time = 10:51:33, elapsed time = 01:23:42, memory = 27548.79 (MB), peak = 29129.68 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 41285 violations.
       elapsed time = 00:31:29, memory = 29155.16 (MB).

At that rate the second pass alone would have taken about two and a half
hours, so the run was stopped (r26d) and the engine was routed with one
pass (``ROUTE_PASSES=1``, 10 threads) to give the top a GDS and timing
views of the frozen RTL (r26e). After the first pass, 24,089 of the
violations lay on M2 (11,571 end-of-line keep-outs, 3,995 shorts) and
10,420 on M3, as in r21, whose routed database sign-off measured at 64.3%
utilization (r25a).
