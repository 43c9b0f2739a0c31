Run r40: the top's tree, floorplan and route on the final RTL, and the engine again
==================================================================================

Run r40 took the top's build on the final RTL past its tree stage for the
first time, and built the engine again from the floorplan that stacks the
parse-state regfiles without overlap. Both ran in folders outside the
checkout: the engine at 10 threads from commit a6501fc (synthesis taken
from r39's build, whose RTL, constraints and synthesis script are the
same), the top at 5 threads on r39's engine views, side by side.

Top: the tree stage
-------------------

The stage stopped in r39 at its buffer limit, with the core clock
balanced at 1,382.6 ps. A walk of the tree on the stage's database (the
tree as built, before balancing) showed where the latency came from: 52 of
the tree's 1,024 buffers stood within 6 um of (240, 147) um, in the column
beside engines 0 and 1, the core clock's root among them, and the gated
trees of the write-combining lanes ran from their gates there and back.
The tree builder's log gives the sink region of each net; for
``u_combiner.g_write[1]``'s tile at x 310 to 317 um and y 259 to 284 um the
builder's root buffer landed at (315.352, 146.818) um before legalization:
at the right edge of lane 1's blockage in x, and in channel 0-1 in y. The
builder's own blockage avoidance (``-obstruction_aware``, which this
version also applies unasked) moves a buffer that falls on a blockage that
way. Built with ``-no_obstruction_aware``, and legalized by the stage's own
detailed placement as before, the same placed database gave:

.. list-table::
   :header-rows: 1

   * - Core clock before balancing, late SS
     - Ungated registers
     - Gated registers
     - SRAMs
   * - with the builder's avoidance (r39)
     - 491.5 / 906.5 / 1,253.3 ps
     - 531.4 / 802.1 / 1,382.6 ps
     - 624.3 / 809.5 / 893.8 ps
   * - without it (r40)
     - 487.7 / 548.0 / 613.7 ps
     - 463.8 / 625.7 / 723.2 ps
     - 543.0 / 552.7 / 578.5 ps

(min / mean / max.) The stage then balances at 831.7 ps, which the
engines' branch sets (latest engine pin 400.8 ps plus the engine's
420.9 ps insertion and 10 ps), and ends::

    6_cts: setup WNS -200.3 ps, TNS -1894.9 ps, hold WNS 2.1 ps (SS FF)
    6_cts: top registers and SRAMs 812.5 / 828.5 / 857.0 ps, spread 44.5 ps
    6_cts: engine registers 819.7 / 828.7 / 841.4 ps (pin latency plus insertion)

The setup miss is the write master's data-gate enable from
``m_axi_wready``, which the global route's enable stage handles. The same
change tried on the engine's placed database (a scratch run) left its 10
buffers that stand over 30 um from their loads' centre where they were
(at x 116.802 um, a macro's edge), so the engine keeps its tree stage.

Three more stops followed on the way to the global route, each fixed in
the flow:

* Scan stitching: ``scan_in[5]`` reached no scan pin, because the tree
  stage's hold repair, which frees the HB delay cells, put an
  ``HB4xp67`` ahead of engine 0's ``scan_in[5]``. The trace now passes
  HB cells as buffers.
* Detour buffers: 18 connections had no path, from buffers on the first
  row above the notch, 0.1 um above its edge, whose 2 um map cell has its
  centre inside the notch. A pin in a cell blocked for wiring now takes the
  nearest free cell within two.
* Pin access: the router found no access point for
  ``u_engine2/desc_req_ack`` (DRT-0073). Engines 2 and 3 are mirrored about
  the x axis, so a pin at height c stands at y + 140.940 - c; with the
  engine's height 12 nm over a whole number of 48 nm tracks, every M4 pin
  of the mirrored engines stood 12 nm off the top's tracks, and beside
  channel 2-3's supply stubs this one could not be reached. The floorplan
  now moves engines 2 and 3 36 nm down (channel 1-2 11.952 um), which puts
  their pins on the tracks; pin access on the new floorplan's grid then
  reached all 4,588 pins.

Top: global route
-----------------

With the column at 22 um the global route overflows by 1,906 units after
ten extra passes (M3 1,521, M2 173, M4 129, M6 58, M5 23, M7 2). By place:

.. list-table::
   :header-rows: 1

   * - Where
     - Overflow
   * - over the west engines, on tiles of no capacity
     - 1,627
   * - north margin above engine 2
     - 155
   * - the distributor strip
     - 115
   * - channels 0-1 and 1-2, the band
     - 7
   * - the column beside engines 0 and 1, channel 2-3
     - 0

The 1,627 units over the engines come from six nets, each on about 247
tiles, one engine's height: ``test_mode``'s net to the engines' pins at
x 124.3 um, under the engines' centre-line M7 straps, three scan hops
from channel 1-2 to the north margin, and two wire buffers' nets across
engine 1. In r37's trial 2,543 units lay in the column and its junction.
The stage's repair and hold padding left setup at -426.9 ps (the
data-gate enable) and hold at -32.9 ps on 20 endpoints that have no setup
slack to pad; the enable stage then read::

    7_groute_enable_before: setup WNS -415.5 ps, TNS -5715.2 ps, hold WNS -32.9 ps (SS FF)
    7_groute_enable: setup WNS -142.0 ps, TNS -264.3 ps, hold WNS -32.3 ps (SS FF)

The worst path left runs from ingress queue 3 to ``u_engine3/in_data[83]``,
where a detour buffer drives 94.7 fF and the engine's pin sees 2,249 ps of
slew on the estimate.

Top: detailed route
-------------------

The top first routed with up to 24 passes at 8 threads (peak 17.8 GB).
The passes did not converge::

    pass 0   42,595 violations   about 20 minutes
    pass 1    9,990              about 22 minutes
    pass 2    8,335              12.7 minutes
    pass 3   about 6,600 at 40% of the pass, when the run was stopped

The overflow that the global route left in the margin above engine 2 and
the strip, the six nets across the engines, and the channels that the
project's channel count finds over 90% of their tracks (channel 2-3 534
nets on 346 tracks of M4 to M7, the margin above engine 2 410 on 263)
hold the rest. So the top went back to one route pass and one pass in its
timing ECO, with no clean-up round, and keeps its violations for sign-off
to judge, as in r35.

Engine
------

The engine was built again from commit a6501fc at 10 threads, beside the
top's work, to carry the floorplan that stacks the parse-state regfiles
without their 16 nm overlap. Its synthesis was taken from r39's build (the
same RTL, constraints and script); every later stage ran:

.. list-table::
   :header-rows: 1

   * - Stage
     - r39 (12 threads)
     - r40 (10 threads)
   * - placement
     - +2.0 ps
     - +2.6 ps, hold +11.9 ps
   * - tree
     - +1.4 ps
     - +2.0 ps, hold +9.6 ps
   * - global route after repair
     - -126.9 ps, 17 units of overflow
     - +10.7 ps, hold +9.5 ps, 14 units
   * - detailed route
     - 23,059 to 0 violations in seven passes, 28.6 min
     - 23,298, 2,536, 1,479, 32, 3, 3, 0 in 35.0 min, peak 30.6 GB
   * - timing ECO
     - 156 cells, route clean
     - 191 cells (188 hold pads), 340 nets touched; setup -16.6 ps before

The ECO's router session stopped with DRT-1231 on
``u_scheduler.in_flight[7]``'s SE pin, and its retry found no pin in the
error, which gives only the code; the ECO now takes the pins from the
stage's log, and its retry then took the wires off that net and routed.
That route ended with 434 violations (215 shorts, 169 end-of-line
keep-outs) after its fourth pass, and passes 4 to 24 spent no CPU time on
them. A clean-up stage (``flow/common/route_clean.tcl``, before the final
stage) now takes the wires off every signal net that a violation names
(367 nets) and routes them again; its first run stopped on the same SE
pin's DRT-1231, so it retries in the same way.

The top's one route pass on the final floorplan ended with 45,468
violations in about 24 minutes at 8 threads. Its timing ECO first kept the
route (ECO_REROUTE = touched): 1,110 cells added and 2,317 nets touched,
but each of three router sessions stopped with DRT-1231 about ten minutes
in, on a new pin each time (``u_store.access_rdata[11]``'s D,
``u_ingress.g_queue[3].u_queue.g_entry[0].data[260]``'s SI among them),
so the top's ECO went back to routing every signal from the guides in its
one pass, as in r35.

The clean-up's retry routed the 368 nets again and read 2,011 violations
after its first pass; its second pass had run over eight minutes at 30 GB
when it was stopped, since the top's ECO route needed the memory. The
engine's final database, GDS and views are therefore the ECO's route with
its 434 violations (final report: setup -3.3 ps, TNS -5.0 ps, hold
+23.8 ps at SS), made by the flow before the clean-up stage existed, and
the clean-up stage has not completed on any build.

The top's ECO read setup -358.9 ps and hold -61.7 ps on the extracted
one-pass route, padded 802 of 804 hold endpoints (engine outputs taking up
to 196.0 ps of extra margin), added 1,110 cells and touched 2,317 nets,
and its pass from the guides ended with 54,211 violations. The final
report::

    9_final: setup WNS -1033.0 ps, TNS -12542.4 ps, hold WNS -10.4 ps (SS)

The worst paths run from ingress queue 3, fenced at the strip's north end,
into engine 3's ``in_data`` pins on its west edge: the wires cannot cross
engine 2 from west to east (only M7, north to south, is free over an
engine), and the route from the guides takes them round through the
margin above engine 2, where a BUFx2 repair buffer of the ECO now drives
121.1 fF (3,143 ps of slew at the next pin). Feeding engine 3's ingress
from the north, as Design review F1 proposes, is the cure; the flow has
not taken it. The GDS was merged with r40's engine GDS, and the layout
picture is ``runs/r40_hessonite_deser_routed.png``.
