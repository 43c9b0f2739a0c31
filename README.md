# hessonite-deser

hessonite-deser is a protocol-buffer wire-format deserializer for the RPC
offload chip, one block per 400 GbE port. Four decode engines each hold 64
interleaved streams and write every decoded field into a host-memory object
at its descriptor's offset. The top level spreads the ingress beats over the
engines, keeps 2,048 message descriptors, combines the engines' writes into
64-byte AXI4 writes, and holds the register port, the TAP and memory BIST.
It is built in ASAP7 at 850 MHz with 42 SRAM macros, as a hardened engine
partition (`deser_engine`) placed four times in an L-shaped top
(`hessonite_deser`).

![Routed top](runs/hessonite_deser_routed.png)

The picture is the routed top of run r34c, north up: engines 0 to 2 stacked
in the west arm beside the distributor strip, engine 3 in the northeast
quarter, the write-combining lanes and the band's logic between engine 3
and the notch, the descriptor store in the east margin, and the notch (the
filled square) held for the packet-crypto block. The wiring crowds the
column between engine 1 and the notch and the channels' mouths. The placed
top of r31d (density 0.75, on the engine's r29 views) is in
[runs/hessonite_deser_placed.png](runs/hessonite_deser_placed.png),
the engine's routed database of r34b is in
[runs/deser_engine_routed.png](runs/deser_engine_routed.png), and its
placement of r27 in [runs/deser_engine_placed.png](runs/deser_engine_placed.png).

## Status

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command counts as signed off.

The figures come from run r34 unless the table names another. r34 rebuilt
both levels on a new machine: the engine from the files of commit 93e8aed
(r34a), then the timing ECO stage of commit ac7590a on its routed database
(r34b), whose views are the ones committed under views/; and the top from
synthesis through one pass of detailed routing, the same ECO stage, fill,
extraction and GDS (r34c), on the engine's r34a views up to its global route
and r34b's after it. The bench is that of commit 67efc39. Sign-off ran
whole on the engine (`runs/r34_engine_signoff.txt`) and on the top in four
parts (`runs/r34_top_signoff.txt`), and the project's
own checks ran on both final databases. The record is
`runs/r34_timing_eco.rst`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 35 ps uncertainty | WNS no worse than -59 ps after placement, 0 at sign-off | placed: engine +2.8 ps, top +1.2 ps. Engine: -3.4 ps at global route, -80.0 ps on the one-pass route (r34a, as r33) and -12.9 ps on 18 endpoints (TNS -77.9 ps) after the timing ECO, by sign-off (r34b). Top: -62.4 ps at global route, -63.1 ps on the one-pass route, extracted, and -38.6 ps on 27 endpoints (TNS -214.2 ps) after the ECO by sign-off, from the core reset synchronizer into u_ingress's queue state (r34c) | r34; **open** |
| Hold, 8 ps uncertainty | 0 or better | engine: met at every corner after the ECO (+3.4 ps at FF, r34b; -2.9 ps before it). Top: -33.6 ps at FF on the one-pass route and, after the ECO's 1,884 delay cells, -19.7 ps at FF on 33 endpoints (TNS -254.8 ps), -10.7 ps at TT and -8.0 ps at SS (r34c; r32: -29.9 ps on 860) | r34; top **open** |
| Detailed routing | no violation | one pass at each level, then the ECO's pass from the guides: engine 30,704 violations (r34b), top 38,851 (r34c); the top's global route overflows by 1,863 units at a placement density of 0.75. A full engine route (r31) repeated the first pass's violations in 74.6 minutes, and its second pass would take about three hours | r34, r31; **open** |
| Sustained rate, string-heavy workload | at least 0.9 items per cycle, lowest engine | 0.908 (349 Gb/s payload, 0.257 AXI writes per item) over a 3,667-cycle window | bench `workload`, r34 |
| Random stream order, short strings, small objects | reported, no target | 0.374 (over 2,723 cycles), 0.741, 0.203 items per cycle | bench `mixed`, `short_strings`, `small_objects`, r34 |
| Bench time | all runs, 40 s together | 10 runs of 73,611 cycles: 17.6 s (engine) and 18.3 s (top) in sign-off runs on a loaded machine | r34 |
| Coverage | 90% of lines and branches at both levels | engine 98.3% and 97.7%, top 98.6% and 96.3%; sign-off's coverage check passes at both levels | r34 |
| Engine size, `HAZARD_SLOTS` = 16 | 24,000 cells planned; sign-off allows 72,000 logic cells | 74,922 cells in all at synthesis, 69,139 logic cells; sign-off's size check passes | r34a |
| Top's own size | 14,000 cells planned; sign-off allows 42,000 | 34,846 synthesized cells | r34c |
| SLVT share | at most 32% | engine 11.16%, top 6.74% of cells, final | r34, `make vt-share` |
| Engine utilization | 54% | 54.26% at the floorplan; die 196.074 by 141.480 um, core 191.754 by 137.160 um | r34, `make utilization` |
| Channels between engines | at most 12 um | 11.976, 11.976 and 11.718 um on the final database | r34, `make channels` |
| Static IR drop at 1.25 times peak | 3% of nominal per rail, shared 0.75% engine and 2.25% top | `make ir-report` on the final databases: engine 0.602% VDD and 0.404% VSS, top 1.208% and 1.382%, both levels 1.810% and 1.786%, which pass. Sign-off's drop at the workload's power passes at the engine (0.567%) and fails at the top with the bump sites as sources, 2.12% VDD at engine 1 and 2.91% VSS at engine 3 against its 1.8% (r32 passed). All estimates (typical-only SRAM views) | r34; top's sign-off ir **open** |
| Scan | chains within one domain, at most 1,000 flops, shifted in simulation | 20 chains of 781 or 782 per engine, ordered by clock leaf; 11 chains of up to 954 flops and 1 of 87 at the top; the shift simulation passes on both final netlists (the top with the engines' chains, 92 chains and 115,704 bits checked) | r34, `make scan-shift` |
| Clock skew at the engine boundaries | 5% of the period (58.8 ps) | on both final databases, extracted: engines 0 to 2 within 37.7, 46.4 and 41.9 ps of their means; engine 3 at 84.5 ps, where the top's registers at its boundary arrive from 713.0 to 832.2 ps (r32 passed all four at 48.2 ps). Sign-off's port registers of the top spread 69.1 ps at SS | `make port-skew`, r34; **open** |
| Four-state reset simulation | no control output unknown after any reset | passes on the RTL (r29) and on both levels' final netlists: 0 unknown control bits after each of the four resets | r34, `make four-state`, `make four-state-netlist` |
| Memory BIST | passes on all 42 macros in simulation of the final netlist | passes on both levels' final netlists: 42 macros, no fail bit, done 2,592 cycles after the start | r34, `make bist-netlist` |
| Protocol models | ownership, data, order, deadlock, no unbounded replay | pass, after two fixes that the models found | `make model` |
| Mutants | 85% of 30 caught, 70% of 20 in control logic | engine 29 of 30 and 18 of 20, top 27 of 30 and 16 of 20; sign-off's mutants check passes at both levels. A backpressure pair added with the bench's own random states catches a hazard-window mutant that the new draw order no longer hit by chance; the top's seven survivors survive the earlier bench too | r34 |
| Sign-off | SIGNOFF PASS at both levels | engine (r34b): whole run, then its function checks again after the bench change; all pass but slack (-12.9 ps), clocks (74.8 ps of clock slew at TT on 32 pins), electrical (one pin), routing, drc (511 markers) and lvs (1,563 shorts). Top (r34c): every check, in four runs; 19 pass, among them equiv, rtl, crossings and power, gatesim passes every item (it failed only on a pending row left from r32, since removed), and slack, electrical (265 pins), clocks, routing, ir, levels, lvs (1,354 shorts, traced in full for the first time) and drc (11,640 markers) are open (signoff/pending gives each) | r34; **open** |

`HAZARD_SLOTS` is 16. With 8 slots the workload falls to 0.782 items per
cycle and 24 slots give 0.928 (r10). The engine is far above the
24,000-cell estimate, mostly in the beat buffer's per-context lists and
selects, the hazard window's slot data, line table and eviction FIFO, and
the pipeline registers (doc/engine.rst, section Size), so the window stays
at the planned 16.

What is closed: the documents, the protocol models, the reference model and
the testbench (ten runs, all passing, at about 18 s), coverage and mutants
at both levels, gatesim on both levels' synthesized and final netlists, the
RTL of both levels and its freeze, the constraints of both modes, placed
timing of both levels, the engine's tree, chains, shift-mode hold repair and
global route, both levels' GDS, the engine's hand-off views, which sign-off's
rebuilt check compares, the engine's hold, and the engine's IR drop in
sign-off. The four-state reset simulation passes on the RTL and on both
final netlists, and the scan shift simulation, memory BIST of all 42 macros,
the project's IR script at 1.25 times peak, the channel widths and the SLVT
shares pass on the final databases. The timing ECO stage repairs each
level's routed database on its extracted wires and routes it again. The
top's GDS is written by `scripts/merge_gds.py`, which keeps the engine drawn
exactly as in its own GDS (its check passes on r34c's files). Each of the
project's own checks has been seen to fail on a bad input.

What is open: detailed routing at both levels (one pass each, then the
ECO's), and with it sign-off's routing, lvs and drc at both levels (the top's
first DRC run: 11,640 markers on a fifth of its windows); setup at both levels
(engine -12.9 ps, top -38.6 ps) and the top's hold (-19.7 ps at FF on 33
endpoints); slew at both levels (engine one pin, top 265); clock slew at
both levels (engine 74.8 ps on 32 pins, the top's register-port clock
300.5 ps) and the spread of the top's port registers (69.1 ps); the top's
sign-off IR drop; its global route overflow (1,863); clock skew at engine
3's boundary (84.5 ps); flat timing (-351.2 ps setup at engine 3's scan
inputs and -56.9 ps hold at func FF); and a timed `make signoff` from a
clean checkout. signoff/pending lists each open item with its figure.

## RTL freeze

The RTL is frozen at commit b6f525c (run r26): the engine's RTL last changed
in commit 9925777, and the top's in b6f525c, which split its two widest
clock gates. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit. Since the freeze the engine's
RTL changed once, in commit fecedb0: the RTL four-state simulation failed
because Icarus could not compile the hazard window's eviction FIFO, so the
offered line's fields are now selected outside its generate loop. Sign-off's
equiv item proved the new RTL equal to r27's engine netlist.

| Figure | deser_engine | hessonite_deser |
|---|---|---|
| Cells at synthesis | 75,332 at the freeze, 74,922 in r34 | 34,860 of the top's own at the freeze, 34,846 in r34 |
| Standard-cell area for the outline | 10,364 um2 | 5,315 um2 (7,021 um2 placed, r26b) |
| Macros | 4 fakeram_256x64, 2 fakeregfile_128x64, 2 fakeregfile_64x64 | 2 fakeram_256x128, 8 fakeregfile_64x64, 4 engines |
| Macro area | 3,839 um2 | 4,682 um2 and 4 x 27,764 um2 |
| Outline | die 196.236 x 141.480 um, core 191.916 x 137.160 um, 53.9% utilization | bounding box 483.246 x 453.060 um (218,939 um2), L area 163,247 um2 with 12 um channels |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification, with floorplan, clocking, derived sizes and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, register map, formats, resets and the outcome of meeting requests |
| [doc/engine.rst](doc/engine.rst) | the engine's microarchitecture |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models of the ordering and replay rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | the run table and a record of each run that decided something |

## Building and testing

The tools are the ones installed on the build machine: OpenROAD-flow-scripts
with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, Python 3
(with Pillow for the layout pictures),
Rumur for the protocol models, and the `signoff` command, which is the
project's sign-off and which the project does not copy or wrap.

| Command | What it does |
|---|---|
| `make ci` | the test suite that continuous integration runs (`.ci/run`) |
| `make model` | the protocol models (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine`, `make top` | synthesis, floorplan, power grid, scan swap and placement of each level |
| `make engine-final`, `make top-final` | the clock tree, chain stitching, shift-mode hold repair, global and detailed routing, the timing ECO on the routed database (`flow/common/eco.tcl`), fill and extraction |
| `make engine-gds`, `make engine-abstract` | the engine's GDS, and its LEF and Liberty at each corner |
| `make coverage` | line and branch coverage of the bench at both levels, by `signoff` |
| `make ROUTE_PASSES=64 engine-route` | a full detailed route; by default the router stops after its first pass and keeps its violations |
| `make check-targets` | utilization, channels, SLVT share, four-state reset and IR drop |
| `make scan-shift` | the scan shift simulation of each level's final netlist |
| `make port-skew`, `make flat-timing` | clock skew at the engine boundaries, and flat timing of both levels' final netlists in every mode and corner |
| `make signoff` | every level to GDS, `signoff run` at each, then the project's own checks, with the time taken in `build/signoff/signoff.log` |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the engine flow through global placement with its checks, `signoff run
--early` on both levels and the floorplan and scan check. Build output goes
to `build/`, which is never committed.
