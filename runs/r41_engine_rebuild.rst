Run r41: the engine rebuilt with the bytes-decoded fix, a new pin plan and grid fixes
=====================================================================================

Run r41 built the engine again from synthesis, on the RTL with the fix for
the bytes decoded of a split submessage whose child does not fit (commit
6cce521), with flow changes drawn from r40's sign-off of the engine and a
new pin plan for the top's channel between engines 2 and 3. It ran at 10
threads (8 from the threshold stage on) in a folder outside the checkout,
from commit db7689a, with the threshold stage of commit 85eb7f2. A trial of
the top on the new pin plan ran beside it.

Causes of r40's open engine items
---------------------------------

IR drop. Sign-off read VSS at 0.602% against 0.6% at
``clkbuf_leaf_355_clk_regs`` (183.654, 23.220) um. The rows from x 179.8
to 184.35 um end 2 um short of the parse-state regfiles, and the M5 strap
pattern (VSS at 1.32 + 5.4k um) puts its next pair at 184.92 um, past the
row end, so those rails were fed from the west over 4.5 um. The grid now
adds a pair at each row end beside a macro that lies over 2.5 um from the
pattern (offsets 115.756 and 182.976 um in this floorplan).

M4.S.2. The 16 markers stood at the pin edge of the mirrored stack macro
``g_stack[0]`` (x 114.628 and 114.652 um, y 37.776 to 45.840 um every
1.152 um: its ``rd_out[32]`` to ``rd_out[60]``). The kit's LEF of
fakeram_256x64 ends its M4 supply rails 24 nm from 35 signal pins that
stand in line with them (52 in fakeregfile_128x64, 67 in
fakeram_256x128), against 40 nm tip to tip, and the GDS draws the SRAM
cells from those LEF shapes. Sign-off judged 60 of the die's 300 windows,
and one of them held such a pin edge (r39's 50 markers stood at the beat
buffer's regfiles instead). The drawn rails now stop 40 nm from a facing
pin (``scripts/macro_pin_shapes.py``), and the grid leaves out the M4-M5
vias within 0.1 um of an SRAM's pin edge, whose M4 cover would bring the
rail back (110 vias in the engine, 127 at the top).

Clock slew. ``u_beat_buffer.g_ctx[50].tail_last_q`` read 151.7 ps at TT
against 60 ps: its leaf buffer, a BUFx16f at (43.3, 47.8) um, drove four
registers from y 30.24 to 90.72 um. The tree's clusters are now held to a
diameter of 30 um.

Slew and setup after the ECO. The ECO repaired with no margin, and its
own route left 23 slew pins and -3.3 ps. It now repairs with 20% of slew
and capacitance margin and 5 ps of setup margin.

ECO route. The session that kept the route ended with 434 violations in
r40. A clean-up round on that database, which routed the 367 nets they
named again, went to 2,011, 522, 486 and 477 violations, and its passes
after the third did no work. The engine's ECO now routes every signal
again from the guides, as the top's does.

Pin plan
--------

At the top, engines 2 and 3 are mirrored about the x axis, and engine 2's
east pins and engine 3's west pins face each other across channel 2-3.
Spread over both edges, the two groups overlapped along the channel. The
quarter pins (``in_*``, 207) now stand on the west edge's south 43% (4.0
to 60.6 um, 0.273 um apart) and the refill and write-combining pins
(``desc_*`` and ``wc_*``, 327) on the east edge's north 45% (77.5 to
136.9 um, 0.182 um apart), so that in the mirrored engines engine 3's
quarters meet the channel at its north end and engine 2's bus leaves by
its south mouth.

Engine build
------------

Synthesis gives 77,725 cells (14,394 um2 with the macros), and the
floorplan sizes the die at 195.912 by 140.940 um (27,612 um2 against the
27,770 um2 goal), one site wider than r40's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS
     - Other
   * - placement
     - +3.1 ps
     - +11.9 ps
     - 79,297 cells, SLVT 11.7%
   * - tree
     - -0.6 ps
     - +8.1 ps (FF)
     -
   * - global route, after repair
     - +1.8 ps
     - -1.3 ps (FF)
     - overflow 10 (r40: 14)
   * - detailed route
     -
     -
     - 24,286, 2,478, 1,692, 37, 2, 2, 0 violations in 35.7 min, peak 31.0 GB
   * - ECO, extracted, before repair
     - -22.6 ps
     - +2.1 ps (FF)
     - 146 cells added, 5 hold endpoints left at ``u_beat_hi``'s ``raddr_in`` (no setup room)
   * - ECO route from the guides
     -
     -
     - 24,391, 2,647, 1,742, 31, 3, 3, 0 violations in 33.4 min, peak 33.7 GB
   * - threshold stage, before
     - -6.6 ps
     - -5.1 ps (FF)
     - on the ECO's route, extracted in a session of its own
   * - threshold stage, after
     - +2.0 ps
     - +1.1 ps (FF)
     - 9 cells one flavour faster, 2 one flavour slower

The threshold stage (``flow/common/vt_swap.tcl``, 8_vt) is new. The
route from the guides moved setup by about 7 ps from the ECO's estimate,
as a full route does, and a second ECO round would route again. A swap
between the R, L and SL flavours keeps each cell's outline, pins and
wires, so the stage changes masters only: on each path short of 3 ps of
setup at SS its data cells and launching register go one flavour faster,
and on each path short of 1 ps of hold at FF its data cells go one
flavour slower where their worst setup path keeps the margin.
``repair_timing -sequence vt_swap`` crashed on this database (signal 11
in ``Resizer::repairSetup``), so the stage picks the cells itself.

Sign-off
--------

``signoff run signoff/deser_engine.toml -j 6 --record`` on the final
database (``runs/r41_engine_signoff.txt``): 23 checks pass, among them
slack (setup +2.0 ps at SS, hold +1.1 ps at FF, in both modes), ir, drc,
macros, routing, lvs, equiv, rtl, gatesim, bench, coverage and mutants.
Ir, drc and slack are reported as failed only because their pending rows
had nothing left to cover, and those rows are now removed. Two checks stay
open::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 17 pins over; worst fanout3485/A 0.3455 ns (at most 0.32)
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 135.38 ps (at most 60), u_window.g_slot[8].quarter_q[1]$_DFF_P_/CLK; 78 of 15824 pins over

.. list-table::
   :header-rows: 1

   * - Item
     - r40
     - r41
   * - setup at SS / hold at FF
     - -3.3 ps on 2 endpoints / met
     - +2.0 ps / +1.1 ps
   * - VSS drop
     - 0.602% (limit 0.6%)
     - passes
   * - M4.S.2 markers in the judged windows
     - 16
     - 0
   * - slew pins over 0.32 ns at SS
     - 23 (0.421 ns)
     - 17 (0.346 ns)
   * - clock pins over 60 ps at TT
     - 40 (151.7 ps)
     - 78 (135.4 ps)

The clock slew got worse. The worst leaf, ``clknet_4_1_0`` of
``u_window.g_slot[8]``'s load clock, drives 12 registers spread over
83 um along the north edge from one BUFx12f; the 30 um cluster limit did
not split it. The flow's own analysis after the route saw one slew pin
over the limit where sign-off's extraction saw 17.

Top trial on the new pin plan
-----------------------------

The top was built from synthesis to its first detailed route pass on an
engine abstract written from the engine's power-grid stage (pins of the
new plan, obstructions over the whole die), at 5 threads, with ingress
queue 3 fenced at the strip's north end as before. That abstract is
195.858 um wide; the final engine is one site wider, so this trial's
layout does not fit the final engine and is not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - r40 (old pin plan)
     - r41 trial
   * - global route overflow after ten extra passes
     - 1,906 (1,627 over engines on tiles of no capacity)
     - 1,552 (M3 886, M2 320, M4 222); 699 at the strip's north end, 742 from two nets over engines 1 and 2 (``test_mode``'s net and a wire buffer's)
   * - channel rows missing 60% of M4 to M7 (of 14)
     - 11
     - 8
   * - channel 2-3, south mouth and north end
     - 450 and 386 nets on 346 tracks
     - 426 and 360
   * - column beside engines 0 and 1
     - 472 on 640 (74%)
     - 363 (57%, passes)
   * - margin above engine 2
     - 410 on 263 (156%)
     - 554 (211%): queue 3's own nets 246, engine 3's ``in_`` 195
   * - setup after the enable stage
     - -142.0 ps
     - -37.0 ps (hold -55.1 ps)
   * - violations after the first detailed route pass
     - 42,595
     - 70,905

With engine 3's quarter pins at the channel's north end, the queue's
wires and its own spread take the margin above engine 2, whose 8.5 um
carry 263 tracks. A second trial fenced the queue in the margin above
engine 3 instead (4.3 um of rows there, so the fence at 1.6 times the
queue's 596 um2 ran from x 210.3 to 430.9 um). Global placement read
-5,282.7 ps before repair, and detailed placement then failed (DPL-0036)
on 94 wire buffers that the repair had put on the distributor's nets to
the queue, which the fence, exclusive to the queue, did not admit. That
change was taken back (commits fc8e21d and 43ffcf0).

Top on r41's engine abstract
----------------------------

The top was built again from synthesis on the abstract that r41's final
engine wrote (the same file, byte for byte, after the threshold stage),
with r41's engine models and insertion delay (mean 395.6 ps, late
425.4 ps at SS), at 5 threads from commit b1a6af6. Its bounding box grows
to 483.354 by 453.060 um (218,988 um2 against the 219,000 um2 goal).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Other
   * - tree
     -
     -
     - engine registers 821.9 / 831.8 / 842.8 ps, top registers and SRAMs 814.8 / 830.6 / 846.1 ps (spread 31.2 ps)
   * - global route, after repair
     - -290.2 ps
     - -11.8 ps
     - overflow 1,711; 8 of 14 channel rows over 60% (the margin above engine 2 408 nets on 263 tracks, channel 2-3's south mouth 423 and north end 357 on 344, channel 1-2 428 on 348; the column passes at 361 on 640)
   * - enable stage
     - -98.7 ps
     - -19.2 ps
     -

Its first detailed route pass ended with 32,884 violations in 24 minutes
at 8 threads (peak about 15.5 GB), against 42,595 for r40's first pass on
the old pin plan and 70,905 for the trial above. The ECO's pass from the
guides was running at this landing.

What was not run
----------------

* The top on r41's engine past its first detailed route pass: no ECO,
  GDS or sign-off of it is recorded.
* The engine's slew and clock-slew items. A slew round in the threshold
  stage, driving the nets near the limit from a faster flavour, was tried
  with a limit given in ns where the constraints' unit is ps, so it took
  every net as over the limit; it was stopped and is not in the flow.
* ``make signoff`` from a clean checkout, and continuous integration on
  this commit before the landing.
