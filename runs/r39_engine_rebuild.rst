Run r39: engine rebuilt on the final RTL, and the top on it
=============================================================

Run r39 built the engine from commit 0499c8e, which carries all six RTL
changes of r38, to GDS and its views, at 12 threads, in folders outside
the checkout. It then started the top's build on those views with a wider
column beside engines 0 and 1.

Outline
-------

The changed RTL synthesizes to 77,821 cells, 10,627 um2 of cells and
3,839 um2 of macros. At the specification's 54% and 1.4:1 the core is
193.698 x 138.780 um. With the eight rows of margin between the core and
the pins that earlier builds kept, the die would be 198.018 x 143.100 um
(28,336 um2), over the engine's die goal of 27,770 um2, and the top's
bounding box would grow to about 222,700 um2 against its goal of
219,000 um2. The margin is the floorplan's own choice, so it became four
rows (1.08 um, 22 M4 tracks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight rows of margin
     - Four rows (r39)
   * - Engine die
     - 198.018 x 143.100 um, 28,336 um2
     - 195.858 x 140.940 um, 27,604 um2
   * - Top bounding box
     - about 486.8 x 457.6 um, 222,700 um2
     - 482.490 x 451.440 um, 217,815 um2

The core, and so the utilization, is the same in both.

Global route
------------

The first global route ran 48 extra passes and stopped::

    [ERROR GRT-0183] Net clknet_0_u_beat_buffer.g_slot\[33\].slot_clk: heap underflow during 3D maze routing.

A route of the placed database with ten extra passes and
``-allow_congestion`` left 26 units of overflow, most of them single units
on tiles of no vertical capacity over the upper stack macro, where the
macro grid's M5 straps cover the layer, for nets from the field writer to
repair buffers at the macro block's north halo (``net1077``, ``net1081``).
The engine's global route now stops after 20 extra passes and leaves the
overflow to the detailed router. With overflow left, the router took the
tree's double spacing off one clock net at a time and ran all its passes
again for each, so the engine's clock nets now route without it, as the
top's do. The third global route left 17 units.

Setup read -151.1 ps on the routed wires before the repair. After the
repair and the hold repair (111 buffers, 90 endpoints) it read -126.9 ps
on six ``u_scheduler.ready`` endpoints, behind a ``BUFx2`` that drives
64.4 fF, whose load sees 643 ps of slew and 208 ps of wire. The timing ECO
on the routed database took that net in its ``repair_design`` (5 slew
misses, 2 buffers).

Detailed route and ECO
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Detailed route
     - 23,059, 2,555, 1,432, 15, 4, 4 and 0 violations after passes 1 to
       7; 1,035,289 vias; peak 31.3 GB
     - 28.6 min
   * - ECO, before
     - setup -151.3 ps, TNS -666.6 ps, hold -3.3 ps (SS and FF, extracted)
     -
   * - ECO
     - 156 cells added, 341 nets touched, 154 hold endpoints padded and 5
       left at ``u_beat_lo`` address pins; setup repaired to +0.3 ps in the
       estimate; the router's passes left 47, 26, 1, 1 and 0 violations
     - about 20 min, peak about 33 GB
   * - Final
     - setup -18.3 ps, TNS -60.2 ps, hold +27.0 ps (the flow's own report
       at SS)
     -

The whole engine, synthesis to views, took from 09:26 to 12:08 with the
two stopped global routes and the congestion study among them. The routed
engine is in ``runs/r39_deser_engine_routed.png``.

Sign-off
--------

The whole sign-off run on the final database (``signoff run
signoff/deser_engine.toml -j 4``, beside the top's build). Excerpts:

.. code-block:: text

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  bench        13 of 13 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  macros       14 of 15 items passed
            fail overlap: 1 overlaps: u_parse_hi.u_macro and u_parse_lo.u_macro at (186.408, 29.088)
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row deser_engine:routing: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.01826 ns (at least 0), quarter_valid$_SDFF_PN0_/QN to u_beat_buffer.g_slot[0].u_slot_gate.u_icg/ENA; 10 of 32755 endpoints miss, by 0.06023 ns in all
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 21 pins over; worst _131066_/A 0.389 ns (at most 0.32)
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 161.03 ps (at most 60), u_beat_buffer.g_ctx[50].tail_last_q$_DFF_P_/CLK; 27 of 15824 pins over

rebuilt was open in that run because it compared the views committed
before r39's; with r39's views committed it passes (``--only rebuilt``),
and its pending row is removed, as is routing's. The run ended with::

    SIGNOFF FAIL deser_engine (not signed off): 21 passed; failed: macros, routing; open: drc, slack, clocks, electrical, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

drc fails M4.S.2 with 50 markers at the beat buffer regfiles' pin edge
(x 9.39 to 9.42 um), and record differs from runs/signoff.csv, which
holds r34's figures (cells 77,813 against 74,922, core 26,881 against
26,301 um2). The summary is in ``runs/r39_engine_signoff.txt``.

The regfile overlap comes from the floorplan: each position is rounded up
to the M4 grid from a sum of heights that started at the core's new edge,
so the upper regfile stood at 29.088 um on the lower one's top at
29.104 um. The floorplan now stacks each on the one below as placed
(29.136 um), which takes effect at the next engine build.

A second ECO round on the first round's extracted wires, with 20 ps of
setup and 20% of slew margin, was tried in the build folder (commit
147e73d's ``8_eco2`` stage, since taken out of the Makefile). It started
from the same -18.3 ps that sign-off read, buffered 60 nets for 63 slew
misses and repaired setup to +14.6 ps in its estimate, and its route of
1,084 nets ended with 0 violations. The final report then read setup
-31.9 ps (TNS -202.1 ps), worse than the first round's -18.3 ps, so the
round was not kept and not signed off. Each round that takes wires off
moves the routes of their neighbours, and the estimate before the route
does not bound the result. ``eco.tcl`` keeps the margin settings
(``ECO_SETUP_MARGIN``, ``ECO_SLEW_MARGIN``, 0 unless set).

Top
---

The top's floorplan widens the column beside engines 0 and 1 from 14 to
22 um, which narrows the notch to 237.472 x 225.720 um (24.6% of the
bounding box). In the r37 trial 2,543 of 2,863 units of overflow lay in
that column and its junction. A trial on the engine's placed views
stopped twice. First, placement stopped in ``port_gates.tcl``, which
copied an inverter shared by two gated outputs under one name, so that
the second copy came back NULL; the copies are now numbered. Then the
tree's hold repair stopped at its buffer limit (RSZ-0060, 5,369 buffers),
because the views came from the unclocked placed engine while the
insertion delay came from the clocked one. The top's build on the final
views started at 14:08.

The top's build on the final views stopped in its tree stage as the
trial had::

    6_cts_tree: setup WNS -449.2 ps, TNS -16079.7 ps, hold WNS -1065.6 ps (SS FF)
    cts_tree: ungated latency 1132.1 / 1277.7 / 1577.1 ps (min / mean / max over 1769 pins, late SS)
    cts_tree: engine latency 224.2 / 320.3 / 400.7 ps (min / mean / max over 4 pins, late SS)
    cts: balancing clk at 1577.1 ps (top latest 1577.1, engine pins latest 400.7)
    [INFO RSZ-0046] Found 3856 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

The core clock's registers at the top arrived 1.1 to 1.6 ns after the
clock pin, where r35's arrived near 740 ps, and every register is then
balanced to the latest. The latest, ``u_store.desc_req_ack[3]``, sits
behind 20 ``delaybuf`` cells in series that the tree builder put ahead of
a tile buffer to match the deepest tile below it::

    clkbuf_3_5_0_clk/Y    1809.8   (clock edge at 1176.0)
    delaybuf_73_clk/Y     1893.6
    ...
    delaybuf_67_clk/Y     2675.5
    clk_tile_buffer_4_3/Y 2701.9
    u_store.desc_req_ack[3]$_SDFF_PP0_/CLK 3040.9

The worst hold endpoint was in the TAP (``u_tap.state[11]``,
-1,065.6 ps). The new TAP has a register on the falling edge of ``tck``,
whose clock pin rises half a period (10 ns) late, and the stage's own
balancing pulled every ``tck`` register to it (10.5 ns after balancing).
Two changes followed, each tried on the top's placed database:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Core clock before balancing (min / mean / max)
     - ``tck`` after balancing
     - Hold after the tree
   * - r39 as built
     - 1,132.1 / 1,277.7 / 1,577.1 ps (ungated)
     - not reached
     - -1,065.6 ps, 3,856 endpoints
   * - builder without the sinks' insertion delay (``-no_insertion_delay``)
     - 491.5 / 906.5 / 1,253.3 ps ungated, gated up to 1,382.6 ps
     - 10,670.7 / 10,874.9 / 21,506.2 ps
     - not reached
   * - and ``tck`` latency from the falling edge
     - the same
     - 464.1 / 472.2 / 535.5 ps
     - -198.4 ps, 3,464 endpoints

The tree stage still stops at its buffer limit (RSZ-0060), because the
core clock is balanced at 1,382.6 ps by its latest gated register, and
the engines' pins are then delayed to 964 ps to match. The latest
registers are the write-combining data registers of ``u_combiner.g_write[1]``
(``data[102]`` at 1,213 ps after the edge). Their clock gate's output is at
603 ps, and from it the clock crosses three wire repeaters, the gate's own
tree, a tile buffer, a ``max_length`` and a ``wire`` repeater of 94 ps and
a clock detour buffer of 96 ps, so the gate stands far from its registers
and their tile spreads along a detour. The top therefore has no global route on
the new RTL, and the 22 um column has not been judged.

Continuous integration (``make THREADS=3 ci`` from an empty build folder) passed on commit 541d14a: 5 passed, 0 failed.

What was not run: the top's global route, routing and sign-off on the new
RTL, ``make signoff``, the project's own scripts on r39's final engine
(scan shift, four-state netlist, BIST netlist, port skew, IR report), and
sign-off of the second ECO round.
