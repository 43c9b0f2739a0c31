r35 make signoff from a clean checkout
======================================

r35 is the first timed ``make signoff`` in one piece: a fresh clone of
commit 691ad97 with an empty build folder, on this machine (15 cores,
47 GB), at make's 8 threads. It builds the engine to GDS, then signs the
engine off beside the top's build on the engine's new views, then signs the
top off beside the project's own checks.

Three changes went into the run, each from a read cause.

- The engine's timing model gives every clock-to-output arc one table, the
  latest arrival without derates. On r34b's engine that was 434.4 ps at
  wc_wr_data[78] at SS, where the engine's own early, derated path takes
  381.5 ps, so the top read hold at the engine's outputs about 30 ps late.
  Writing the model with the derates removed gave the same file byte for
  byte, so the derates were not the cause. The abstract step now writes
  each output's early and late arrival per corner (``.early``), and the
  top's timing ECO pads every path that leaves an engine by the difference,
  less the top's own early derate.
- The four engine clock leaves over the clock slew limit in r34b each
  carried two SRAM clock pins on a BUFx8. Leaves that take SRAM pins now get
  a BUFx16f.
- The top's register-port clock had eight leaves up to 116 um long for its
  91 registers. Its registers now take 30 um tiles like the core clock's.
  At the tree stage, with the clock wires estimated on M3, its worst
  register went from 270.6 to 12.3 ps of slew, and the core clock's tree was
  unchanged.

Engine
------

.. list-table::
   :header-rows: 1

   * - Engine
     - r34b
     - r35
   * - setup at SS, sign-off
     - -12.9 ps on 18 endpoints
     - -8.8 ps on 13 endpoints (TNS -36.5 ps)
   * - hold at FF, sign-off
     - +3.4 ps
     - +4.4 ps
   * - clock slew at TT
     - 74.8 ps on 32 pins
     - 58.2 ps, none over 60 ps
   * - slew misses at SS
     - 1 pin
     - 4 pins, worst 0.3328 ns
   * - router violations, one pass from the guides
     - 30,704
     - 30,604 (sign-off's count 18,396)
   * - drc markers, lvs shorts
     - 511, 1,563
     - 539, 1,585

The engine took 94 minutes from the clean checkout to its GDS: its first
route pass 28.7 minutes (30,490 violations, peak 28.3 GB) and the ECO's
route 30.0 minutes (peak 31.1 GB). The ECO took setup from -64.0 ps to the
figure above with 112 cells, 38 of them hold pads.

The engine's sign-off (``signoff run -j 4``, 41 minutes, beside the top's
build) passed 21 checks, clocks among them for the first time. rebuilt
errored, because the top's build writes the views and had not yet done so;
make signoff now builds the views before the engine's sign-off, and the
committed views are r35's. Run alone afterwards on r35's build (``--only
rebuilt``), rebuilt passes 4 of 4 items. Open: routing, drc, lvs, slack and electrical.

Top
---

The top took 105 minutes from the engine's GDS to its own, the engine's views included, at 8 threads
beside the engine's sign-off: global route -134.5 ps, -26.0 ps after the
data-gate enable stage (r34c: -62.4 ps), 1,904 units of overflow, a routing
pass of 15.5 minutes (peak 15.4 GB), and the ECO. The ECO gave engine
outputs up to 144.8 ps of extra hold margin: 1,324 of the 23,957 hold paths
it read leave an engine, and it padded 983 endpoints, against 1,884 in
r34c, whose padding was judged on the model's late arrivals.

.. list-table::
   :header-rows: 1

   * - Top, func mode
     - r34c
     - r35
   * - setup at SS, sign-off
     - -38.6 ps on 27 endpoints
     - -78.2 ps on 50 endpoints (TNS -2.007 ns)
   * - hold at FF, sign-off
     - -19.7 ps on 33 endpoints
     - -21.1 ps on 25 endpoints (TNS -160 ps)
   * - hold at FF, flat timing
     - -56.9 ps (TNS -7.755 ns)
     - -26.3 ps (TNS -1.777 ns)
   * - slew misses at SS
     - 265 pins
     - 211 pins
   * - clock slew at TT
     - 300.5 ps, register-port clock
     - 186.5 ps on 247 pins, gated core-clock leaves
   * - router violations
     - 38,851
     - 36,240 (sign-off's count 25,967)
   * - drc markers, lvs shorts
     - 11,640, 1,354
     - 11,849, 1,266

The worst setup path runs, as in r34c, from the core reset synchronizer into
u_ingress's queue state. Its repeater wire10510, a BUFx2, drives 31.9 fF
after the route from the guides, and the next pin sees 482 ps of slew:

.. code-block:: text

     1   31.9  141.1   31.4 1561.1 v wire10510/Y (BUFx2_ASAP7_75t_L)
               482.2  157.1 1718.2 v detour_1_08491/A (BUFx4_ASAP7_75t_L)
     2    1.6   37.8  106.8 1825.0 v detour_1_08491/Y (BUFx4_ASAP7_75t_L)

The ECO read -53.9 ps on the routed wires before its repair. r34d met the
same BUFx2 on the same wire. The hold misses are queue entries fed from
u_ingress.skid_data, and no path from an engine is among them. The clock
slew misses sit on small gated trees of the core clock: u_combiner.g_hold[0]'s
leaf has 12 registers in a column 117 um long, as the register port's had
before its tiles.

The top's sign-off (``signoff run -j 8``, 65 minutes, whole) passed 19
checks: size, structure, equiv, bench, design, placement, coverage, gatesim,
rtl, power, parasitics, corners, crossings, mutants, grid, constrained,
exceptions, sdc and macros. goals now passes its layout item, since the run
was whole, and fails only on the pending row that said it was split, which
is removed. record fails because ``runs/signoff.csv`` holds r34c's figures.
Open: routing, ir (a tool row, below), drc, lvs, slack, clocks, electrical
and levels.

Sign-off's IR solve reads 2.12% VDD at engine 1 and 2.91% VSS at engine 3,
as in r34c. The worst node of each is the engine instance's own, at the
engine's centre column (x = 125.253 um, engine 1 spans 27.216 to 223.290 um),
because the solver draws the engine's 51.2 mW at the middle of each M6
supply pin that runs across the engine. The project's IR script, which
splits those pins, stands in and passes.

Own checks
----------

make signoff's own checks ran beside the top's sign-off: check-targets
passed (utilization 54.26%, channels, SLVT 11.20% and 6.85%, four-state on
the RTL, and the IR script at 1.803% VDD and 1.868% VSS over both levels),
port-skew failed at engine 3 (61.7 ps, engines 0 to 2 within 39.9 ps) and
scan-shift and four-state-netlist passed. bist-netlist passed: 42 macros, no fail bit, done 2,592 cycles after the start (15 minutes, nearly all in the Verilator build).

flat-timing failed in every run. Its script at 691ad97 lost the top's
exception on the engines' scan inputs, which names the engine pins with -to,
and read -412.8 ps at func SS. The script now applies such exceptions
through the pins. Run again on r35's databases in func mode (13 minutes):

.. code-block:: text

   flat_timing:   func SS: setup WNS -78.2 ps, TNS -2281.4 ps, hold WNS -9.1 ps, TNS -18.3 ps, unconstrained endpoints 0
   flat_timing:   func FF: setup WNS 141.6 ps, TNS 0.0 ps, hold WNS -26.3 ps, TNS -1776.5 ps, unconstrained endpoints 0

make signoff's shift runs met setup and missed hold by 8.5 ps at SS and
18.7 ps at FF (r34: 56.4 and 49.0 ps).

Time
----

``build/signoff/signoff.log``:

.. code-block:: text

   2026-12-23 06:49 691ad97 make signoff: 288 min, failed: engine-signoff port-skew flat-timing top-signoff

That is 4 hours 48 minutes from an empty build folder, 94 of them for the
engine's GDS, 105 for the top's build beside the engine's sign-off (41
minutes) and 88 for the top's sign-off (65 minutes) beside the own checks.
The largest process reached 36.1 GB. The failed steps are sign-off's and the
checks' own misses, listed above; no build step failed.
