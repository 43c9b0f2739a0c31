Engine sign-off on its first route, free channels at the top, and the IR script
===============================================================================

This run took the engine's one-pass routed database (r21) through fill,
extraction, GDS and a whole sign-off run, and took the top through its
flow again with two channels kept free of cells. It also found that the
IR script counted most of the power twice. The flow is that of commits
5ac3765 to a64e4f6; the engine's layout is of the RTL before commit
9925777, which sign-off's rtl check proves equal to the RTL after it.

Engine: final database and whole sign-off run (r25a)
----------------------------------------------------

``flow/common/final.tcl`` filled and extracted the one-pass route in the
main build at 4 threads, and the GDS was streamed with the flow's KLayout
merge (163 MB). Extracted, setup is -57.5 ps at SS and hold +27.1 ps
(SS). The three timing views were then written from 9_final, one corner a
session.

The whole run (``signoff run signoff/deser_engine.toml -j 4``) took
75 minutes. Its excerpt is in ``runs/r25_engine_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, bench, coverage, gatesim, size, equiv, crossings,
       placement, macros, grid, power, ir, corners, parasitics, sdc,
       constrained, exceptions
     - pass
     - gatesim 24 of 24 in 65 minutes; ir 0.28% (1.93 mV)
   * - rtl
     - error
     - its reader took five arrays written through per-entry clock gates
       as memories with several write clocks; fixed in RTL (below)
   * - structure
     - fail
     - seven unread inputs, now listed with their reasons
   * - mutants
     - error
     - a compile of the run was killed by another job on the machine; run
       alone it passes (below)
   * - routing, drc, lvs
     - fail
     - the route has one pass: 35,196 router violations, 772 deck
       markers, 2,625 shorts
   * - slack, clocks, electrical
     - fail
     - setup -57.5 ps at SS (290 endpoints), hold -2.2 ps at FF (two
       endpoints), clock slew 102.6 ps at TT on 53 pins, 176 data pins
       over the slew limit, all on the unfinished route
   * - record
     - error
     - runs/signoff.csv has no row yet

The arrays were the engine's line tag, mask and generation tables, the
scheduler's mode table and the AXI master's spares. Declared packed, they
read as registers. The engine's routed netlist of the earlier RTL passes
the rtl check against the new RTL (6 of 6 items, 852 s), and the top's
bench gives the same figures. structure passes with the seven inputs
listed (7 of 7 items).

A full route of the engine, started from its global route at 10 threads,
was killed by the kernel's out-of-memory handler 25 minutes into its first
pass (22 GB resident), with the sign-off run and the top's flow beside it.
A route that starts from a routed database re-routes every net and stopped
on DRT-1231 (a flop's D pin without access point), so the stage cannot
simply add passes to r21's route.

IR script
---------

The solver adds OpenSTA's own power for each instance to the figure given
with ``set_pdnsim_inst_power``, and adding the bump pins resets the
workload's activity in OpenSTA. The solver saw 512.8 mA at the top where
1.25 times peak is 394.7 mA, and 94.8 mW in the engine for 48.5 mW. Each
instance now gets its target less OpenSTA's own figure, read just before
the solve, and the solver's sources add up to 394.7 mA. M8 and M9 take
sign-off's 0.4 ohm/sq. On the placed databases (estimates):

.. list-table::
   :header-rows: 1

   * - Rail
     - r22 script
     - Corrected
     - Limit
   * - Engine VDD / VSS
     - 3.14 / 3.28 mV
     - 1.09 / 1.14 mV
     - 4.7 mV
   * - Top VDD / VSS
     - 17.5 / 19.7 mV
     - 7.04 / 7.81 mV (lanes 2 and 7)
     - 14.2 mV

The engine's M5 grid of r17 (0.216 um every 2.7 um of each net) was sized
on the doubled figures. With 0.12 um every 5.4 um the engine drops
3.0 mV, and the via stacks to the rails leave most M2 and M3 tracks
free. A rebuild of the engine with that grid and the packed RTL, in a
separate build, reached global route with no overflow, setup +0.2 ps and
hold +10.0 ps at SS and FF; M2 at 60.1% and M3 at 53.4% of their tracks,
against 60.2% and 58.5% in r21, M5 at 20.1% against 27.1%. Its die is
196.236 um wide, 0.162 um wider than the engine the top holds, so it is not
yet in the top.

Top: channels kept free of cells
--------------------------------

The top was synthesized again from the packed RTL (34,977 cells) and
placed with the engines' views of r21b.

Two changes came from the channels' cuts. The mouth of the channel
between engines 2 and 3 carries every wire to engine 2's east pins and
engine 3's west pins: 532 engine pins, and 882 nets in all while cells
stood in the channel, against its 770 vertical tracks. A placement
blockage and cut rows keep cells out, which brought the nets at the mouth
to 536. Cells that global placement or the repair leave inside a blockage
are moved to its nearest open edge before legalizing
(``pull_out_of_blockages``).

A detour stage (``flow/hessonite_deser/detour.tcl``, ``scripts/detour.py``)
buffers each connection whose box, grown by 10 um, holds no L, Z or U
shape of free layers round the engines. On this placement it inserted two
buffers.

The global route then stopped at DRT-0073: no access point on the
engines' M5 pins. The engines stood at x = 27.162 and 235.224 um, off the
48 nm grid of the M5 tracks, so every pin on the engines' north edge lay
off the top's tracks. The engines now stand on multiples of 0.432 um
(tracks and sites); pin access then passes on all 4,011 pins.

With only the first channel free, the congestion run
(``flow/common/congestion.tcl``, three extra passes) ended at 29,000 units
of overflow, against 47,692 on r20's placement:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1342854    388386     28.92%        7 /  1 / 10136
   M3      1525934    564484     36.99%        2 /  6 / 15656
   M4      1278681    320551     25.07%        7 /  0 /  1529
   Total   7033861   1842496     26.19%       21 / 11 / 29000

Three quarters of it lay in cells over the engines (7,938 units in
engine 1, 6,677 in engine 2, 5,540 in engine 3), on nets such as a
repeater chain from the strip to a repeater in the channel between
engines 1 and 2, whose L shape through that channel exists. That channel
had 1,704 units of its own overflow: 646 nets cross its west end against
about 680 horizontal tracks, so the router pushed the rest across the
engines.

With that channel kept free of cells by a hard blockage and cut rows as
well, the clock tree stage failed: the tool's tree put buffers in the
channel, the legalizer moved them up to 147 um, the latest top register
came to 1,290.6 ps against 780 ps before, and hold repair stopped at its
buffer limit (RSZ-0060). The channel between engines 1 and 2 now has a
soft blockage and keeps its rows, so global placement keeps logic out and
the tree's and the repair's buffers can still stand there. The tree then
spread the top's registers from 566 to 781 ps before balancing, as
before.

Results on that placement (main build, 8 threads):

.. code-block:: text

   5_place: setup WNS -345.1 ps, TNS -368.1 ps, hold WNS 12.4 ps (SS)
   6_cts: setup WNS -342.3 ps, TNS -855.9 ps, hold WNS 4.7 ps (SS FF)
   6_shift: setup WNS 376.4 ps, TNS 0.0 ps, hold WNS 9.9 ps (SS FF)
   detour: 2 buffers in all

The congestion run on this database ended at 18,359 units after three
extra passes:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1343036    405251     30.17%        4 /  1 /  2960
   M3      1525934    565371     37.05%        1 /  5 / 13192
   M5      1129217    293013     25.95%        1 /  3 /  1216
   Total   7034043   1902949     27.05%       13 / 12 / 18359

Of the 14,706 units in its report, 6,227 are vertical in cells over
engine 3, in 55 columns about 190 cells tall: the wires of the scan ports
on the north edge above engine 3, run down whole columns that the M7
straps leave without capacity instead of a neighbouring column. The rest
lies over engine 1 (3,548), in the column (901, the one real shortage),
over the notch (1,308) and in the channel between engines 0 and 1 (640).

The worst setup paths after the tree are the reset of the register port
forcing reg_ack low (-342.3 ps, a port-to-port path through about 300 um
of wire), two clock-gate enables taken from input ports (s_axis_tvalid
into the ingress skid gate, -109.6 ps, and m_axi_wready into the AXI
master's data gate, -74.5 ps), and engine 0's scan_in pins (-75.8 ps). The
two gate enables need registered inputs in the RTL; the others are left to
the repair at global route.

Engine netlist simulations
--------------------------

Both simulations stopped on the filler and tap cells of the final netlist,
which have no model, and now leave them out. On the engine's one-pass
routed netlist, ``make scan-shift-engine`` shifted 18,535 bits through the
20 chains ordered by clock leaf (15,625 flops) without a mismatch (643 s),
and ``scripts/four_state.sh --engine`` with the top's RTL found no control
output unknown during or after any reset.

Register port reset
-------------------

The bound on reg_clk to clk (one core period, -ignore_clock_latency) took
in reg_rst_n's 2,250 ps of external delay on its way to the reset pins of
the clk-domain synchronizer, and failed by 1,139 ps at placement. A false
path from the port to clk, used for the placements of this run, fails
sign-off's constrained check, which wants every crossing bounded. The
path is now bounded to one reg_clk period (5,000 ps) from the port's edge;
the early run on the top's netlist passes constrained (19 of 19 items).

What was not done
-----------------

The top's global route with repair was still in its extra passes at the
end of the session, so the top has no routed database, GDS or sign-off
run. The engine's full route was killed as above; a full route of the
rebuilt engine was started in its separate build and had not finished.
