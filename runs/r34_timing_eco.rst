r34 timing ECO on the routed databases, and the bench's random draws
=====================================================================

r34 rebuilt both levels on a new machine and added a timing ECO stage,
``flow/common/eco.tcl``, between the detailed route and the final database.
The stage extracts the routed wires, annotates both corners, reads the
constraints again so that the port budgets count from the extracted clock
arrivals, and then repairs slew, capacitance and setup on those wires. It
pads every endpoint short of hold at FF with an HB delay cell where the
endpoint's setup slack at SS allows, legalizes with every untouched cell
locked, and routes every signal again from the guides in one pass. A second
router session on a route with tens of thousands of violations had not
finished a tenth of its first pass after 20 minutes (r29), while a pass from
the guides takes as long as the first route.

The ECO's own extraction agreed with sign-off on the engine before the
repair: -80.0 ps of setup and -2.9 ps of hold at FF, the figures of r33's
sign-off.

Engine
------

r34a rebuilt the engine from the files of commit 93e8aed at 12 threads. Its
global route and final report equal r33's (-80.0 ps, TNS -1,353.4 ps, hold
+13.2 ps at SS). A second route session that make started by mistake
overwrote r34a's route log and was stopped, and make then deleted
``8_route.odb``, so r34b took the ECO from r34a's final database with its fill
removed (the stage now does that itself). Make's chain runs the stage on
``8_route.odb``, which differs from that database only by the fill.

.. list-table::
   :header-rows: 1

   * - Engine, func mode
     - r34a (as r33)
     - r34b, after the ECO
   * - setup at SS, sign-off
     - -80.0 ps on 117 endpoints (TNS -1.353 ns)
     - -12.9 ps on 18 endpoints (TNS -77.9 ps)
   * - hold at FF, sign-off
     - -2.9 ps on 1 endpoint
     - +3.4 ps
   * - slew misses at SS
     - 94 pins, worst 0.359 ns
     - 1 pin, 0.3244 ns
   * - router violations
     - 30,757 (r33)
     - 30,704
   * - cells added by the ECO
     -
     - 74 repair buffers, 62 cells resized, 73 hold pads

The route took 23.8 minutes at 11 threads (peak 32.2 GB). The engine's
views under ``views/deser_engine`` are r34b's.

Engine sign-off (``signoff run signoff/deser_engine.toml -j 4``, then
``--only lock,design,bench,gatesim,coverage,mutants,rebuilt`` after the bench
change below): lock, rebuilt, design, size, structure, placement, grid,
equiv, crossings, bench, coverage, gatesim (20 of 20), mutants, parasitics,
corners, macros, power, rtl, ir (0.567%), exceptions, constrained and sdc
pass. Open: slack (setup above), clocks (74.8 ps of clock slew at TT on 32
pins of five leaf nets), electrical (one pin), routing (sign-off counts
18,615), drc (511 markers, most of them M4 spacing and bends) and lvs (1,563
shorts). The first whole run failed gatesim on the backpressure case while
the bench was being edited, and failed rebuilt until the new views were
committed; both passed in the second run. The record check failed on the
bench's random-order and long-message rates, which the bench change moved,
and on the setup figure; ``runs/signoff.csv`` now holds r34b's figures.

Top
---

r34c built the top from synthesis on the engine's r34a views (equal to r33's
byte for byte) at 4 threads to global route and 10 threads from there. The
engine's views changed to r34b's while the top was in its global route, so
the top's stages after synthesis were run by their make recipes by hand and
the top was signed off against r34b's views. Make would rebuild the top from
synthesis on r34b's views.

.. list-table::
   :header-rows: 1

   * - Top, func mode
     - setup at SS
     - hold
   * - global route, after setup repair and 1,074 padding cells
     - -273.8 ps (one padding cell's input wire)
     - +5.0 ps
   * - data-gate enable stage
     - -62.4 ps (TNS -764.9 ps)
     - +3.0 ps
   * - one routing pass, 36,090 violations (14.5 min at 10 threads)
     - -63.1 ps (TNS -339.4 ps), extracted in the ECO
     - -33.6 ps at FF
   * - ECO: 340 repair buffers, 12 resized, 1,884 hold pads; route from the guides, 38,851 violations
     - -38.6 ps on 27 endpoints (TNS -214.2 ps), sign-off
     - -19.7 ps at FF on 33 endpoints (TNS -254.8 ps), sign-off

The worst setup path after the ECO runs from the core reset synchronizer's
second stage to u_ingress's queue state. The hold misses are queue entries
fed from u_ingress.skid_data and two combiner registers fed by engine 2. The
final stage's own report read -90.9 ps, because it read the constraints
before the extracted wires and took a register that arrives at 906.3 ps as
the mean; read again after them, it gives -38.6 ps like sign-off, and the
final stage now reads them again.

r34d ran the ECO again from r34c's route with 20% slew and capacitance
margins, 20 ps of setup margin and the hold misses padded up to 25 ps. It
added 927 repair buffers and 2,106 pads, and after its route from the
guides (41,705 violations) the final report gave -107.3 ps, on the core
reset's wire, where a BUFx2 drove 31.9 fF with 484 ps of slew. r34d was dropped
and r34c's databases restored; the stage keeps r34c's settings. A first
try padded every endpoint under 25 ps (13,255 cells) and was stopped
at the start of its route.

Top sign-off (``runs/r34_top_signoff.txt``), every check but drc, lvs and
the four function checks, which ran apart (``--only
bench,gatesim,coverage,mutants``): lock, size, structure, equiv, design,
rtl, placement, crossings, power, grid, parasitics, corners, macros,
constrained, exceptions, sdc, bench (15 of 15), coverage, gatesim (every
item; the pending row that was left is removed) and mutants (27 of 30, 16 of
20) pass. Open: slack; electrical, 265 pins over the slew limit at SS
against 797 in r32, the worst wire3089/A at 0.926 ns; clocks, port
registers within 69.1 ps of their mean at SS against 58.8 ps and 300.5 ps of
clock slew at TT on 292 pins of the register-port clock; routing (29,219 in
sign-off's count); levels, since the engine has not passed at its own
level; and ir, which passed in r32 and now fails (VDD 2.12% at engine 1 and
VSS 2.91% at engine 3, against 1.8%). goals failed because the layout run
measured no bench figure, and record because ``runs/signoff.csv`` had no
row for the top; it now holds r34c's figures. lvs ran on its own in 15
minutes and traced the connections, since the merged GDS holds the engine
as drawn in its own GDS: 6 of 7 items pass and 1,354 shorts remain. drc ran
last, in 32 minutes on 451 of the die's 2,254 windows, the top's first DRC
figure: 28 of 31 items fail with 11,640 markers, 7,859 of them M4 widths
that are an even multiple of the minimum, then M4 spacing and bends and via
spacing on V4 to V6.

r34e tried the ECO again on r34c's route, keeping the wires of every net
that it did not touch, with r34c's final extraction in place of a new one
(extraction drops the router's patches). It padded 287 endpoints and added
110 repair buffers, and the router stopped at once with DRT-1231 on
u_ingress.g_queue[0].u_queue.g_entry[0].data[91]/SI, both with only the
touched nets' wires taken off and with those of the 1,965 cells beside the
changed ones too, and again with the new and resized cells kept one site
from their neighbours (r34f). The nets that the repairs touched had no
wires left to take off by then. The cause was not found, and the stage was
left as r34c ran it.

Own checks on both final databases (r34b engine, r34c top): utilization,
channels, SLVT share (engine 11.16%, top 6.74%), the four-state simulation
and the IR report (engine 0.602% and 0.404%, top 1.208% and 1.382%, both
levels 1.810% and 1.786%) pass. Port skew passes engines 0 to 2 (37.7, 46.4
and 41.9 ps) and fails engine 3 at 84.5 ps, where the top's registers at its
boundary arrive from 713.0 to 832.2 ps. Flat timing fails in all four runs
(22 minutes): func SS setup -351.2 ps at engine 3's scan inputs, which the
hierarchical run leaves unchecked in func mode, and -92.9 ps from the core
reset synchronizer into engine 0's local reset register; func hold -54.7 ps
at SS and -56.9 ps at FF (TNS -7.75 ns), where engine 2's outputs into the
combiner read about 25 ps worse than in the hierarchical run.

Bench
-----

The bench's stream source and AXI memory drew from one random state on the
same clock edge, so the simulator's process order decided which streams a
build was sent, and the mixed case's window floor capped the rate at 0.249
beats per cycle. Each process now has a state of its own, phase 0 of the
mixed case holds 1,137 beats, and a directed pair at the end of the
backpressure case catches a hazard-window mutant that the new draw order no
longer reached by chance. The bench runs 73,611 cycles (68,988 before); the
random-order rate is 0.3739 over 2,723 cycles. Top mutant survivors 1, 2,
19, 97, 103, 105 and 109 survive the earlier bench too.

A fresh clone of commit c24dda4 passed ``.ci/run`` on this machine with an
empty HOME in 26.3 minutes (5 passed, 0 failed), while the top's drc ran
beside it.
