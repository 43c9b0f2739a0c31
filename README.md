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

![Placed top](runs/hessonite_deser_placed.png)

The picture is the placed top of run r25: engines 0 to 2 stacked in the west
arm beside the distributor strip, engine 3 in the northeast quarter, the
channel between engines 2 and 3 and the one between engines 1 and 2 kept
free of logic for the wires that pass through them, the eight
write-combining lanes on the bump row above the notch with the band's logic
around them, the descriptor store in the east margin, and the notch held for
the packet-crypto block. The engine's first routed database is in
[runs/deser_engine_routed.png](runs/deser_engine_routed.png), and its
placement in [runs/deser_engine_placed.png](runs/deser_engine_placed.png).

## Status

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command counts as signed off.

The figures below come from runs r19 to r25, each named in the table. The
RTL is that of commit 9925777, which packed five arrays so that sign-off's
rtl check can read them; the engine's layout was made from the RTL and M5 grid
of commit 40facc3, and passes the rtl check against the new RTL (r25);
commit 0cf4d08 lightens that grid for the engine's next build. The
flow and constraints are those of commit a986a59, but for the bound on the
register port's reset into the core clock, which r25's top placements took
as a false path. The engine has a database with one pass of
detailed routing, its GDS and timing views, and a whole sign-off run
(r25a, `runs/r25_engine_signoff.txt`), which fails on the unfinished route
alone: routing, drc, lvs, slack, clocks and electrical. The top has been
placed, given its tree and taken through the shift and detour stages with
two channels kept free (r25); its global route still overflows (18,359
units after three extra passes), so it has no routed database, GDS or
sign-off run.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 35 ps uncertainty | WNS no worse than -59 ps after placement, 0 at sign-off | placed: engine +1.0 ps (r19), +1.6 ps in the rebuild (r25c); top -7.3 ps with one channel free (r25d), -345.1 ps with both, on one port-to-port path (r25h). After the tree: top -342.3 ps (r25h). Engine at global route +0.2 ps (r25c); on the one-pass route, extracted, -57.5 ps (r25a) | r19, r25; **open** |
| Hold, 8 ps uncertainty | 0 or better | engine +10.0 ps at global route (r25c), -2.2 ps at FF on the one-pass route (r25a); top +4.7 ps after the tree, +9.9 ps after the shift stage (r25h) | r25; **open** |
| Detailed routing | no violation | engine: one pass, 35,196 router violations in sign-off's count (r25a); a full route ran out of memory (r25b), and a full route of the rebuilt engine was running at the end of the session; top: global route overflows, 18,359 units after three extra passes (r25i) | r25; **open** |
| Sustained rate, string-heavy workload | at least 0.9 items per cycle, lowest engine | 0.9076 (347.9 Gb/s payload, 0.257 AXI writes per item) over a 2,900-cycle window | bench `workload`, r25 |
| Random stream order, short strings, small objects | reported, no target | 0.291, 0.752, 0.211 items per cycle | bench `mixed`, `short_strings`, `small_objects`, r25 |
| Bench time | 12 runs, 40 s together | 39.8 s and 41.1 s in sign-off's two function runs on a loaded machine, 35.9 s at a load of 7 to 10 (**open**) | r25 |
| Coverage | 90% of lines and branches at both levels | engine 98.3% and 97.7%, top 98.6% and 96.3% | sign-off `coverage`, r25 |
| Engine size, `HAZARD_SLOTS` = 16 | 24,000 cells planned; sign-off allows 72,000 logic cells | 69,254 logic cells (75,032 in all) | r25a |
| Top's own size | 14,000 cells planned; sign-off allows 42,000 | 34,977 synthesized cells | r25 |
| SLVT share | at most 32% | engine 11.0% (r19), top 10.3% (r25) of cells, placed | r19, r25 |
| Engine utilization | 54% | 53.9% at the floorplan, 64.3% on the routed database (sign-off); die 196.074 by 141.480 um | r21, r25a |
| Channels between engines | at most 12 um | 11.976, 11.976 and 11.718 um | r25 |
| Static IR drop at 1.25 times peak | 3% of nominal per rail, shared 0.75% engine and 2.25% top | engine 0.17% VDD, 0.18% VSS on placement, 0.28% by sign-off on the routed database; top 1.12% VDD, 1.24% VSS on placement (estimates; the script counted power twice before r25) | r25 |
| Scan | chains within one domain, at most 1,000 flops, shifted in simulation | 20 chains of 781 or 782 per engine, ordered by clock leaf, shift 18,535 bits correctly in the engine's routed netlist; 11 chains of up to 954 and 1 of 87 at the top, not yet simulated | r21, r23, r25 (`make scan-shift-engine`) |
| Clock skew at the engine boundaries | 5% of the period (58.8 ps) | each boundary within 31.6 ps of its mean on the engine's routed database and the top's shift stage, estimated wires | `scripts/port_skew.tcl`, r25 |
| Four-state reset simulation | no control output unknown after any reset | passes on the RTL and with the engine's routed netlist in the top's RTL; the top's final netlist does not exist | r15, r25 |
| Memory BIST | passes on all 42 macros in simulation of the final netlist | passes in RTL simulation (bench `bist`, and `registers` with two stuck cells); no final netlist of the top | **open** |
| Protocol models | ownership, data, order, deadlock, no unbounded replay | pass, after two fixes that the models found | `make model` |
| Mutants | 85% of 30 caught, 70% of 20 in control logic | engine 27 of 30 and 16 of 20, top 27 of 30 and 15 of 20 (pass) | r25 |
| Sign-off | SIGNOFF PASS at both levels | engine: whole run on the one-pass route, FAIL on routing, drc, lvs, slack, clocks and electrical, every other check passing once rerun (r25a); top: no final database, no whole run | **open** |

`HAZARD_SLOTS` is 16. With 8 slots the workload falls to 0.782 items per
cycle and 24 slots give 0.928 (r10). The engine is far above the
24,000-cell estimate, mostly in the beat buffer's per-context lists and
selects, the hazard window's slot data, line table and eviction FIFO, and
the pipeline registers (doc/engine.rst, section Size), so the window stays
at the planned 16.

What is closed: the documents, the protocol models, the reference model and
the testbench (twelve runs, all passing), coverage and mutants at both
levels, the RTL of both levels, the constraints of both modes, placed
timing of the engine, the engine's tree, chains, shift-mode hold repair and
global route, the top's tree with hold closed, IR drop on the placed
databases, clock skew across the engine boundaries on estimated wires, and
the own checks of utilization, channels, SLVT share, four-state reset, IR
drop, port skew and flat timing (the last seen to fail on a bad input, and
run only in its development mode).

What is open: the engine's detailed route and with it its sign-off; the
top's global route (overflow), so the top has no routed database, GDS,
views or sign-off run; the top's setup after placement and its tree (a
port-to-port reset path and two clock-gate enables taken straight from
input ports, which need registered inputs in the RTL); flat timing,
memory BIST and four-state simulation of the final netlists; the scan shift
simulation of the top's chains; the bench's time, which is
at 40 s; and the RTL freeze. signoff/pending lists each open item with its
figure.

## RTL freeze

The RTL is frozen at commit b6f525c (run r26): the engine's RTL last changed
in commit 9925777, and the top's in b6f525c, which split its two widest
clock gates. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

| Figure | deser_engine | hessonite_deser |
|---|---|---|
| Cells at synthesis | 75,332 | 34,860 of the top's own |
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
| `make engine-final`, `make top-final` | the clock tree, chain stitching, shift-mode hold repair, global and detailed routing, fill and extraction |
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
