r37 Engine route to the end, and the top's clock at global route
==================================================================

This run takes the engine's detailed route to its end for the first time,
tries the incremental timing ECO on it, and looks for the reason why the
top's trial build of r36 needed 3,709 hold pads at global route. It was
made from commit 297d57f and the changes named below, in trial folders at
8 threads (engine) and 6 threads (top) side by side on this machine, so its
times are those of a loaded machine. No full build was made.

Engine: the route without a bound
---------------------------------

The engine's global route now holds back 0.7 of M2, 0.5 of M3, 0.3 of M4
and 0.1 above (commit 297d57f). Its shift-mode database is r35's: the scan
input padding added since r35 finds no scan input under 10 ps at the
engine and adds no cell, so r35's ``6_shift.odb`` is what the current flow
writes. The detailed route was started from that global route with no
bound on its passes.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
     - Peak memory
   * - 1
     - 26,344
     - 32.9 min
     - 28.0 GB
   * - 2
     - 3,145
     - 45.5 min
     - 30.8 GB
   * - 3
     - 2,145
     - 33.0 min
     - 30.8 GB

   * - 4
     - 21
     - 19.7 min
     - 30.8 GB
   * - 5 to 64
     - 3, then 2 from the seventh pass on
     - 0.3 to 2.3 min each
     - 30.8 GB
   * - all
     - 2
     - 165 min (2 h 45 min)
     - 31.5 GB (maximum resident set)

The counts repeat r36's trial exactly (26,344 and 3,145), so the router is
deterministic at a fixed thread count; the times are longer because the
top's trial ran beside it. The route converges in four passes and then
spends an hour on its last two violations, which no pass removes:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_cache\[0\].u_way.u_macro net:g_cache\[1\].u_way.rdata\[0\]
     bbox = (81.2700, 70.7520) - (81.2940, 70.8000) on Layer M4
   violation type: Metal Spacing
     srcs: inst:g_stack\[0\].u_bank.u_macro net:g_stack\[1\].u_bank.rdata\[0\]
     bbox = (114.7600, 70.7520) - (114.7840, 70.8000) on Layer M4

Both lie where the middle block's two pairs of 256x64 SRAMs abut: the
upper macro's ``rd_out[0]`` pin stands 48 nm above the lower macro's M4
obstruction, so its wire cannot leave the pin without breaking spacing to
that obstruction. The floorplan now stacks each pair 0.288 um apart (six
M4 tracks, commit d49b626); this moves the upper macros and so takes
effect at the next engine build, which this run did not make. The two
violations are therefore left in the routed database below.

A bound on the passes would save most of the last hour: the route had 3
violations after its fifth pass and 2 after its seventh.

Engine: the incremental timing ECO
----------------------------------

The ECO stage was run on the routed database in the mode that keeps the
route (``ECO_REROUTE=touched``, ``flow/common/eco.tcl``), with the routed
wires' parasitics from an extraction in a session of its own
(``flow/common/extract.tcl``):

.. code-block:: text

   8_eco_before: setup WNS -40.8 ps, TNS -1709.9 ps, hold WNS 2.2 ps (SS FF)
   [INFO RSZ-0038] Inserted 112 buffers in 70 nets.
   worst slack max 0.1
   eco: 23 endpoints under 8.0 ps of hold (with the engines' margins), 23 padded, 0 left
   eco: 136 cells added, 455 nets touched
   [INFO DRT-0199]   Number of violations = 6607.
   [INFO DRT-0267] cpu time = 05:15:57, elapsed time = 00:40:27, memory = 31033.13 (MB), peak = 33494.91 (MB)

The repair takes the estimate from -40.8 ps to +0.1 ps with 136 cells, and
only 455 nets change, but the router's session walks the whole die in its
first pass as it does for a fresh route: 40 minutes, 33.5 GB, and 6,607
violations around the 430 nets whose wires were taken off and the cells
beside the new ones. It was stopped there, since its remaining passes
would have taken about as long as the full route's and the engine's
sign-off run could not start beside it (a run at 5 jobs beside it was
stopped by the out-of-memory handler). The ECO stage therefore keeps the
route but does not yet save time, and its wiring after the router's passes
was not seen. The database that went to sign-off is the full route with no
ECO (``9_final``: setup -40.8 ps, hold +20.4 ps at SS).

Engine: sign-off on the full route
----------------------------------

The full route went through the final stage (fill, extraction), its
views and GDS, and a whole ``signoff run`` at 8 jobs (22.7 minutes),
without the timing ECO. Sign-off's summary is in
``runs/r37_engine_signoff.txt`` and the routed picture in
``runs/r37_deser_engine_routed.png``:

.. list-table::
   :header-rows: 1

   * - Check
     - r35 (one pass, ECO from the guides)
     - r37 (full route, no ECO)
   * - routing
     - 33 of 37 items fail, 18,396 violations
     - 2 M4 spacing violations (the abutted SRAMs)
   * - lvs
     - 1,585 shorts
     - clean
   * - drc (60 of 300 windows)
     - 11 of 14 items fail, 539 markers
     - 1 of 4 items fails, 16 M4.S.2 markers at the g_stack pins
   * - setup at SS
     - -8.8 ps
     - -40.8 ps on 128 endpoints (no ECO)
   * - slew at SS
     - 4 pins
     - 166 pins (no ECO)
   * - clock slew at TT
     - passes (58.2 ps)
     - 9 pins over 60 ps, worst 103.8 ps

The gate-level runs of the final netlist all stopped 1 ns into the run
on the write combiner's slot assertion. Since the reset change of r36,
that assertion is armed by the combiner's registered copy of the core
reset, which powers up unknown (and at 1 in the runs that start every
register at 1), while the engine's netlist drives its outputs before the
reset reaches them. The port reset now arms it too (commit 6e4e2cc), and
sign-off's gatesim, size and equiv then pass (20 of 20, 2 of 2, 6 of 6).
The RTL bench runs at both levels pass with either version.

Top: notch
----------

r35's top abstract was refused because the lower rail of the first full
row above the notch, and 91 via stacks on it, reach 17 nm into the notch.
The notch now ends 0.1 um below that row (commit 3447d4d). On the top's
power grid built from the current synthesis, no supply shape lies in the
notch, against 458 on r35's grid. The abstract itself needs a final
database and was not written.

Top: why the hold pads grew
---------------------------

r36's trial top (t1) padded 3,709 endpoints at global route, against 955
in r35, and 2,678 of its 3,664 endpoints under 5 ps at FF were queue
entries fed from ``u_ingress.skid_data``. The worst such path reads -77.1
ps at FF: the capture clock reaches the entry through a clock detour
buffer whose input wire is about 58 fF long (179.8 ps at FF, unchanged
from SS since it is wire delay), while the launch clock is made up of the
balancing step's BUFx2 delay cells, which speed up by a third at FF.

The clock tree is balanced at the tree stage on placement estimates with
M5's resistance. On the global route the top's registers spread far more,
and the spread at FF is what hold sees. Clock arrival at the registers,
read on each build's global route (``7_groute_setup`` or ``7_groute``),
one corner a session:

.. list-table::
   :header-rows: 1

   * - Build
     - all registers, SS (1st to 99th percentile)
     - all registers, FF
     - ingress queues 0 to 3, FF spread
     - endpoints padded at global route
   * - r35
     - 743 to 876 ps
     - 472 to 594 ps
     - 36, 25, 43, 52 ps
     - 955 (first round)
   * - r36 t1 (gated tiles over 40 um, 30 um tiles)
     - 829 to 988 ps
     - 530 to 673 ps
     - 136, 121, 85, 149 ps
     - 3,709 (first round)
   * - r37 t3 (gated tiles over 80 um, 60 um tiles)
     - 848 to 1,022 ps
     - 539 to 674 ps
     - 104, 81, 63, 105 ps
     - 2,888 (first round)

Fewer and larger tiles behind the clock gates (106 tiles behind 32 gates
instead of 194 behind 34) take a quarter of the hold endpoints away, but
the ingress queues in the west strip still spread two to three times as
far as in r35. Their clock reaches the strip through detours round
engines 0 and 1, on single buffers that drive long wires, and the tree
stage does not see those wires as the global route lays them.

The trial t3 took r36's placed top (t1) through the tree, scan, global
route and the data-gate enable stage with the larger tiles and with the
enable stage's repair keeping every buffer, since removing buffers on the
overflowing route had stopped t1 there with GRT-0228 (an edge usage of
65535):

.. list-table::
   :header-rows: 1

   * - Top trial
     - r36 t1
     - r37 t3
   * - clock tiles behind gates
     - 194 behind 34 gates
     - 106 behind 32 gates
   * - global-route overflow (10 extra passes)
     - 2,826
     - 2,863
   * - hold delay cells at global route
     - 4,660
     - 3,031
   * - global route stage
     - about 2 h
     - 79 min
   * - setup after the global route stage
     - -291.7 ps
     - -427.7 ps (the write master's data gates)
   * - data-gate enable stage
     - stopped with GRT-0228
     - -109.4 ps setup, -24.1 ps hold

After the enable stage the worst paths are still the write master's data
gates (``m_axi_wready`` into ``u_master.g_data[0].u_data_gate``, -109.4
ps), which take the port 590 ps into the period against a gate clocked
ahead of its registers.

Where the top overflows
-----------------------

Of t3's 2,911 overflow units in the congestion report, 2,618 lie on tiles
of no capacity, and 2,543 lie in the column between engines 0 and 1 and
the notch and at its junction with channel 2-3 (x 220 to 260 um, y 180 to
340 um). The column's own tiles carry 20 to 27 tracks each and are full;
the router spills onto the tiles beside it, over engine 1's edge strap
(x 217 to 223 um) and over the notch's edge (x 237 to 242 um), which have
none. The nets there are the combiner's ``wr_data`` and ``evict_mask``
buses, ``desc_resp_data`` and ``in_data``: engines 0 and 1 send their
buses up the column to the band, and engine 3's ingress crosses its
mouth. The column's supply metal takes 16% of M5 and 12% of M7 there, so
the shortage is the pin plan, which puts all 327 bus pins of each engine
on its east edge, and not the grid.

Top: engine 3's bus pins
------------------------

The engine's 250 ``wc_`` and 77 ``desc_`` pins are on its east edge, on
M4. Engines 0 to 2 face the column with them, but engine 3's east edge
stands 2.0 um from the descriptor store's first SRAM (x 431.08 against
433.08 um), as it did in r35. Its buses leave through that slot or over
the SRAM on M5 to M7, and the longest such net in t1 was 74 fF
(``u_combiner.evict_mask[29]``, 1,594 ps of slew at its first load, -291.7
ps of setup). The channel count of r36 does not list this slot. Moving the
store's SRAMs east leaves no room (the second SRAM ends 4.4 um from the
die's edge), so the fix is a pin change at the engine or a different
place for the store, and it rebuilds the engine.

What was not done
-----------------

No top build went past its global route in this run, so none of the
above is routed or signed off at the top. A clock balancing step on the
global route's wires, which the figures above call for, was not written.
