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

The picture is the routed top of run r32, north up: engines 0 to 2 stacked
in the west arm beside the distributor strip, engine 3 in the northeast
quarter, the write-combining lanes and the band's logic between engine 3
and the notch, the descriptor store in the east margin, and the notch (the
filled square) held for the packet-crypto block. The wiring crowds the
column between engine 1 and the notch and the channels' mouths. The placed
top of r31d (density 0.75, on the engine's r29 views) is in
[runs/hessonite_deser_placed.png](runs/hessonite_deser_placed.png),
the engine's routed database of r29 is in
[runs/deser_engine_routed.png](runs/deser_engine_routed.png), and its
placement of r27 in [runs/deser_engine_placed.png](runs/deser_engine_placed.png).

## Status

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command counts as signed off.

Latest runs: r32 routed the top on the engine's r29 views (files of
commits 472d1a5 and ffb08a8) in one pass with 39,142 violations, setup
-69.1 ps and hold -29.9 ps at FF by sign-off, and r33 rebuilt the engine
from ffb08a8 (setup -80.0 ps, 30,757 violations), whose views are now the
committed ones (`runs/r32_top_route_and_r33_engine.rst`). The table below
still gives the earlier runs where it names them.

The engine's figures come from run r29 and the top's routed figures from
run r27 unless the table names another. r29 rebuilt the engine from the
files of commit add7e54 (the engine's RTL, power grid and global-route
settings as committed there; the later re-reading of the constraints after
the global route was not in that run), through one pass of detailed
routing, fill, extraction, GDS and its hand-off views, which are the ones
committed under views/, and ran sign-off on it whole
(`runs/r29_engine_signoff.txt`). r31 rebuilt the top from synthesis on
those views with the tree, shift-repair and placement-density changes of
commit 6d3942c, as far as its global route and setup repair (its hold repair stalled and was stopped), and did not route
it in detail, so the top's latest routed database is still r27's. r27
built that top on the engine's placed views, through one pass of detailed
routing, fill, extraction and GDS, and ran sign-off on it without the DRC
deck (`runs/r27_top_signoff.txt`), with the project's own checks on both
final databases. The top has no DRC figure. The records are
`runs/r27_rebuild_and_signoff.rst`,
`runs/r29_engine_layers_and_top_ports.rst`,
`runs/r31_top_clock_estimates.rst` and, for the bench,
`runs/r30_nesting_pop_miss.rst`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 35 ps uncertainty | WNS no worse than -59 ps after placement, 0 at sign-off | placed: engine +2.8 ps (r29), top +1.8 ps on the engine's r29 final views at a placement density of 0.75 (r31d). Engine -5.1 ps (TNS -7.6 ps) at global route and -74.6 ps (TNS -1.212 ns, 109 endpoints) on the one-pass route, extracted, by sign-off (r29). Top: r27's one-pass route gives -304.2 ps in the flow's report and -276.6 ps by sign-off (engine 3's scan inputs). At r31d's global route the setup repair ends at -124.7 ps on 15 endpoints (engine 3's scan inputs); there the top's registers arrive from 754.5 to 864.4 ps (mean 795.8) and the engines' at 759.2 ps on average (r31e), against 792.5 to 1,125.7 ps for the top's at a density of 0.55 (r31b) | r31, r29, r27; **open** |
| Hold, 8 ps uncertainty | 0 or better | engine +7.3 ps at global route, -3.1 ps at FF on 2 endpoints (the descriptor cache's write data into its macro) on the route by sign-off (r29); top -46.1 ps at FF on 760 scan inputs by sign-off (r27); at r31d's global route the hold repair took 1,515 misses (-45.0 ps) down to -11.9 ps (TNS -114.0 ps) and then stalled; no option bounded it, so the stage keeps a database from before it | r31, r29, r27; **open** |
| Detailed routing | no violation | engine: one pass, 30,507 violations (r29; 40,379 in r27 before the global route held back more of M2 and M3); top: one pass, 51,722 violations (r27); its global route overflows by 1,885 units at a placement density of 0.75, against 13,769 at 0.55 (r31). A full engine route (r31) repeated the first pass's 30,507 violations in 74.6 minutes, and its second pass would take about three hours | r31, r29, r27; **open** |
| Sustained rate, string-heavy workload | at least 0.9 items per cycle, lowest engine | 0.912 (351.0 Gb/s payload, 0.257 AXI writes per item) over a 3,660-cycle window; r27's sign-off runs measured 0.9076 with the earlier bench | bench `workload`, r28 |
| Random stream order, short strings, small objects | reported, no target | 0.288, 0.751, 0.201 items per cycle | bench `mixed`, `short_strings`, `small_objects`, r28 |
| Bench time | all runs, 40 s together | 10 runs of 68,988 cycles: 29.2 s in sign-off on a loaded machine (r30). At 68,759 cycles they took 28.8 to 33.0 s, where the 12 runs of r27 took 44 to 45 s | r28, r30 |
| Coverage | 90% of lines and branches at both levels | sign-off's coverage check passes at both levels; engine 98.3% and 97.7%, top 98.6% and 96.3% in r25 | r27, r25 |
| Engine size, `HAZARD_SLOTS` = 16 | 24,000 cells planned; sign-off allows 72,000 logic cells | 74,930 cells in all at synthesis; sign-off's size check passes | r29 |
| Top's own size | 14,000 cells planned; sign-off allows 42,000 | 34,860 synthesized cells | r27 |
| SLVT share | at most 32% | engine 12.1%, top 7.7% of cells, placed | r27 |
| Engine utilization | 54% | 53.9% at the floorplan; die 196.236 by 141.480 um | r26, r27 |
| Channels between engines | at most 12 um | 11.976, 11.976 and 11.988 um on the final database | r27, `make channels` |
| Static IR drop at 1.25 times peak | 3% of nominal per rail, shared 0.75% engine and 2.25% top | engine: sign-off's drop at the workload's power is 0.56% VDD and 0.38% VSS against its 0.6%, which passes, once each macro got M5 straps of its own (0.718% and 0.676% in r27); `scripts/ir_report.tcl` on the final database gives 0.606% VDD and 0.417% VSS at 1.25 times peak (r29); top: `make ir-report` gives 1.184% VDD and 1.404% VSS, 1.655% and 1.937% with r27's engine drop, while sign-off's drop with the bump sites as sources is 2.090% VDD and 2.883% VSS against its 1.8% (r27). All estimates (typical-only SRAM views) | r29, r27; top's sign-off ir **open** |
| Scan | chains within one domain, at most 1,000 flops, shifted in simulation | 20 chains of 781 or 782 per engine, ordered by clock leaf; 11 chains of up to 954 and 1 of 87 at the top; the shift simulation passes on the engine's final netlist (20 chains, r29) and on the top's with the engines' (92 chains, 2,052 cycles, r27) | r29, r27, `make scan-shift` |
| Clock skew at the engine boundaries | 5% of the period (58.8 ps) | on both final databases, extracted: engines 0 and 2 within 47.1 and 56.0 ps of their means, engines 1 and 3 at 71.5 and 74.4 ps, where the top's boundary registers spread over 135 and 115 ps. On r31e's global route (not yet routed in detail or measured by the script) the engines' registers arrive 37 ps ahead of the top's mean | `make port-skew`, r27, r31; **open** |
| Four-state reset simulation | no control output unknown after any reset | passes on the RTL again (0 unknown control bits after each of the four resets, r29), once the hazard window selects its offered line outside the generate loop that Icarus could not compile, and on both levels' final netlists (r27) | r29, r27, `make four-state`, `make four-state-netlist` |
| Memory BIST | passes on all 42 macros in simulation of the final netlist | passes on both levels' final netlists: 42 macros, no fail bit, done 2,592 cycles after the start | r27, `make bist-netlist` |
| Protocol models | ownership, data, order, deadlock, no unbounded replay | pass, after two fixes that the models found | `make model` |
| Mutants | 85% of 30 caught, 70% of 20 in control logic | sign-off's mutants check passes at both levels. The engine had a new survivor in r29 (109, `hit` stuck at 0 in `refill_wait` of `engine_field.sv` line 448), which came with the shorter bench of r28; r30's `nesting` traffic catches it, and the engine's draw is at 29 of 30 and 18 of 20. The top's draw passes on r30's cases with seven survivors (eight in r27), in CI on a fresh clone of commit bb314e5 | r30, r29, r27 |
| Sign-off | SIGNOFF PASS at both levels | engine (r29): whole run on the one-pass route, 21 checks pass, among them ir, gatesim, equiv, rtl, mutants and coverage; FAIL on ir only because its pending row had no miss left to cover (the row is removed); open on routing, drc, lvs (1,547 shorts), slack, clocks (75.0 ps of clock slew at TT) and electrical (90 pins over the slew limit). Top (r27): every check but drc, 16 pass, and macros, routing, ir, lvs, slack, clocks, electrical and levels fail (signoff/pending gives each) | r29, r27; **open** |

`HAZARD_SLOTS` is 16. With 8 slots the workload falls to 0.782 items per
cycle and 24 slots give 0.928 (r10). The engine is far above the
24,000-cell estimate, mostly in the beat buffer's per-context lists and
selects, the hazard window's slot data, line table and eviction FIFO, and
the pipeline registers (doc/engine.rst, section Size), so the window stays
at the planned 16.

What is closed: the documents, the protocol models, the reference model and
the testbench (ten runs, all passing, at about 30 s), coverage and mutants
at both levels, the RTL of both levels and its freeze, the constraints of
both modes, placed timing of both levels, the engine's tree, chains,
shift-mode hold repair and global route, both levels' GDS, the engine's
hand-off views, which sign-off's rebuilt check compares, and the engine's
IR drop in sign-off. The four-state reset simulation passes on the RTL and
on both final netlists, and the scan shift simulation, memory BIST of all
42 macros, the project's IR script at 1.25 times peak, the channel widths
and the SLVT shares pass on the final databases. The top's GDS is written
by `scripts/merge_gds.py`, which keeps the engine drawn exactly as in its
own GDS (checked on r27's files). Each of the project's own checks has been
seen to fail on a bad input.

What is open: detailed routing at both levels (one pass each), and with it
sign-off's routing, lvs, slack, clocks and electrical checks at both levels
and the engine's drc; the top's DRC, not yet run to its end; the engine's
setup (-74.6 ps) and a 3.1 ps hold miss at FF; the top's sign-off IR drop;
the top's timing, where the top's registers spread over 110 ps on the global
route against 40 ps on the tree's estimate (r31), setup misses engine 3's
scan inputs by 124.7 ps there, and the hold repair stalls on a few
endpoints; its global route overflow (1,885);
a routed top built on the engine's committed r29 views; clock skew at the boundaries of
engines 1 and 3; flat timing (-276.5 ps setup and -52.1 ps hold at func SS,
r27); and a timed `make signoff` from a clean checkout. signoff/pending lists each open item with
its figure.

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
| Cells at synthesis | 75,332 at the freeze, 74,930 in r29 | 34,860 of the top's own |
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
