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

![Routed engine, r41](runs/r41_deser_engine_routed.png)

The picture is the engine of run r41 after its route and timing ECO (0
router violations), north up: the beat buffer's two regfiles on the west
edge with the quarter pins below them, the descriptor cache and stack
macros in the middle, the parse-state regfiles at the south end of the
east edge with the refill and write-combining pins above them, and the
control, scan and clock pins on the west half of the north edge. The top's
last routed layout is r43's, on r41's engine views ([runs/r43_hessonite_deser_routed.png](runs/r43_hessonite_deser_routed.png)):
engines 0 to 2 stacked in the west arm beside the distributor strip,
engine 3 in the northeast quarter, the write-combining lanes and the
band's logic between engine 3 and the notch, the descriptor store in the
east margin, and the notch (the filled square) held for the packet-crypto
block. Earlier pictures are under [runs/](runs/).

## Status

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command counts as signed off. The figures here come from runs r41, r42 and
r43 (commits 1e2cd40, 3246141, 02dc029, 2e9cd54, d098434 and 7e5f087)
unless a row names another run.

**Engine.** Run r41 (`runs/r41_engine_rebuild.rst`) built the engine from
synthesis on the final RTL, including the fix for the bytes decoded of a
split submessage whose child does not fit (commit 6cce521), with a new pin
plan (quarter pins on the west edge's south 43%, refill and write-combining
pins on the east edge's north 45%), extra M5 straps at the row ends beside
macros, SRAM rails drawn 40 nm from the pins that face them, tree clusters
held to 30 um, ECO margins, an ECO route from the guides and a
threshold-flavour stage on the routed database. Run r42
(`runs/r42_top_and_engine_slew.rst`) gave that stage a slew round (commit
02dc029) and ran it again on r41's routed ECO database: one driver in
SLVT took the 17 pins that had failed the slew limit at SS (0.346 ns)
under it. Sign-off's whole run with `--record` on r42's final engine
(`runs/r42_engine_signoff.txt`) passes 27 checks: slack (setup +2.0 ps at
SS, hold +1.1 ps at FF in the flow), electrical, ir, drc, macros,
routing, lvs, equiv, rtl, gatesim, bench, coverage, mutants and the rest.
One is open: clocks, with 78 clock pins over 60 ps of slew at TT
(135.4 ps) on gated leaves whose registers spread along the north edge.
The engine's views under views/ are r41's, which r42's final database
gives again byte for byte. Run r43 (`runs/r43_spacing_floor.rst`) built
the engine again from synthesis and read r41's figures at every stage
compared, with the same views byte for byte; `make spacing-floor` finds no
gap under 18 nm on M1 to M3 in its GDS, and sign-off's drc, with that
check as an own deck, passes on it (`runs/r43_engine_drc.txt`).

**Top.** Run r43 (`runs/r43_spacing_floor.rst`) built the top again
from synthesis on the committed engine views, and then again from its
power grid after a grid fix, to a GDS that merges r43's engine. The fix
answers gaps under 18 nm between M1, M2 and M3 edges that sign-off's drc
did not show: the flow's KLayout deck judges no gap that meets an edge
under 36 nm, so `scripts/spacing_floor.drc` now measures the kit's 18 nm
floor at any edge length over the whole GDS, in `make spacing-floor` and
as an own deck in both sign-off configurations (a `tool:` row in
signoff/pending). On the first build it found 2,536 gaps (117 on M1, 78
on M2, 2,341 on M3), nearly all M3 ones where the grid's stacks from the
M2 rails to the M5 straps ran their M3 3 nm from the wire on the next
track. With each strap's centre midway between two M3 tracks (commit
d098434) the second build has 791 (110, 89 and 592). All of them lie at
violations that the router reports itself and leaves, since the top's
route does not converge, so they are a miss, with their figures in
signoff/pending (hessonite_deser:drc). The ECO's route ended with 6,351
router violations (7,274 on the first build, 12,549 on r42's). The flow
reads setup -60.8 ps at SS (TNS -2.103 ns) and hold -45.4 ps at FF in
the threshold stage. Sign-off's whole run on the second build
(`runs/r43_top_signoff.txt`) passes 21 checks; routing, drc, lvs (314
shorts, r42: 251), slack, clocks, electrical, levels and record stay
open. The top's route has not converged on any build: the global route
overflows by 1,715 units and in r41's count 8 of its 14 channel rows
exceeded 60% of their tracks, the margin above engine 2 most (Design
review, F1).

**Closed:** the documents, the protocol models, the reference model and the
testbench (eleven runs, with the directed tests of the seven RTL defects of
runs r38 and r41 and the bad inputs of `tests/bench/run_bad_inputs.sh`),
coverage and mutants at both levels on the RTL, and the engine's layout but
for its clock slew, with no gap under 18 nm on M1 to M3 (r43).

**Open:** the top's layout and everything that rests on it: its route
(which has not converged on any build) and the 791 gaps under 18 nm on M1
to M3 among the violations that its router leaves, timing, sign-off, the channel
rule of the Design review's finding F1, port skew, flat timing,
`make views` and `make signoff` on the final RTL; the engine's clock
slew. `signoff/pending` lists each open item with its figure.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 35 ps uncertainty | WNS no worse than -59 ps after placement, 0 at sign-off | engine: +3.1 ps placed, +1.8 ps at global route, -6.6 ps after the ECO and its route, +2.0 ps after the threshold stage, and sign-off's slack passes (r41, r42; r43 rebuilt the same). Top: -60.8 ps on 43 endpoints by sign-off on r43's layout, the register port's request synchronizer into `response_rdata[30]` (r42: -218.4 ps on 9) | r43 engine and top; top **open** |
| Hold, 8 ps uncertainty | 0 or better | engine: +1.1 ps at FF after the threshold stage, passes in sign-off (r41, r42; r43 rebuilt the same). Top: -45.4 ps at FF on 37 endpoints, -27.0 ps at TT on 2 and -0.7 ps at SS on 1 by sign-off on r43's layout, `u_engine3/wc_wr_mask[12]` into the combiner (r42: -9.9 ps at FF on 4) | r43 engine and top; top **open** |
| Detailed routing | no violation | engine: 0 after the route and after the ECO's route from the guides, sign-off's routing check passes (r41; r43 rebuilt the same). Top: 6,351 after one pass and the ECO's two passes (r43; 5,886 in sign-off's count), 7,274 on r43's first build before the grid fix (r42: 12,549) | r43 engine and top; top **open** |
| Spacing of M1 to M3 | the kit's rules, no class of error beyond a stock block's; 18 nm between any two edges (design rule manual, Table 3.12.1) | engine: no gap under 18 nm (r43). Top: 791 gaps, 110 on M1, 89 on M2 and 592 on M3, all at the router's own violations (r43; 2,536 before the M5 straps were put between the M3 tracks). The kit's cells have none. Not measured by the project or by sign-off: the 25 to 31 nm tip rules (M1.S.2 to M1.S.5) | `make spacing-floor`, r43; top **open** |
| Sustained rate, string-heavy workload | at least 0.9 items per cycle, lowest engine | 0.909 (349.7 Gb/s payload, 0.258 AXI writes per item) over a 4,328 ns window | bench `workload`, engine sign-off r41 |
| Random stream order, short strings, small objects | reported, no target | 0.358, 0.737, 0.193 items per cycle | bench `mixed`, `short_strings`, `small_objects`, r41 |
| Bench time | all runs, 40 s together | 11 runs of 115,770 cycles since the directed phases of r41 (113,876 before them, 26.8 s of simulation in r39); the time was not measured again | r39, r41 |
| Coverage | 90% of lines and branches at both levels | engine 98.3% and 97.8% (r41 sign-off); top 98.6% and 96.5% on the RTL of r38; sign-off's coverage check passes at both levels | engine r41, top r38 (continuous integration's suite on f4eeda3) |
| Engine size, `HAZARD_SLOTS` = 16 | 24,000 cells planned; sign-off allows 72,000 logic cells | 77,725 cells in all at synthesis (77,717 in sign-off's count); sign-off's size check passes (71,838 logic cells on commit 6cce521) | r41 |
| Top's own size | 14,000 cells planned; sign-off allows 42,000 | 34,846 synthesized cells | r34c, passes in r35 |
| SLVT share | at most 32% | engine 11.20%, top 6.85% of cells, final | r35, `make vt-share` |
| Engine utilization | 54% | 54% of synthesized cells and macros over the core; die 195.912 by 140.940 um (27,612 um2, goal 27,770), core 193.752 by 138.780 um | r41 floorplan |
| Channels between engines | at most 12 um | 11.976, 11.976 and 11.718 um on the final database | r35, `make channels` |
| Static IR drop at 1.25 times peak | 3% of nominal per rail, shared 0.75% engine and 2.25% top | engine: sign-off's drop passes on r41's final database (r40: VSS 0.602% against 0.6%). `make ir-report` on r35's final databases: engine 0.595% VDD and 0.484% VSS, top 1.207% and 1.384%, both levels 1.803% and 1.868%, which pass. Sign-off's drop passes at both levels on r42's layouts and at the top on r43's, whose grid moves the M5 straps by 15 nm (1.435%; at the top it had failed on r35's build, 2.12% VDD and 2.91% VSS against its 1.8%, with the grid of that build). All estimates (typical-only SRAM views) | r35, r42 and r43 sign-off |
| Scan | chains within one domain, at most 1,000 flops, shifted in simulation | 20 chains of 781 or 782 per engine, ordered by clock leaf; 11 chains of up to 954 flops and 1 of 87 at the top; the shift simulation passes on both final netlists | r35, `make scan-shift` |
| Clock skew at the engine boundaries | 5% of the period (58.8 ps) | engines 0 to 2 within 39.9, 38.4 and 38.9 ps of their means; engine 3 at 61.7 ps (r34: 84.5 ps). Sign-off's port registers of the top spread 84.4 ps at SS on r43's layout, 94 of 1,228 over (r42: 86.2 ps, 440 over; r35: 65.9 ps, 52 over) | `make port-skew`, r35; sign-off r43; **open** |
| Clock slew | 60 ps | engine: 78 of 15,824 clock pins over at TT, 135.4 ps at a 12-register leaf spread over 83 um (r40: 40 pins, 151.7 ps). Top: 483 of 10,769 clock pins over at TT, up to 96.2 ps (r43; r42: 436 pins, 91.0 ps; r35: 247 pins, 186.5 ps) | r42 engine, r43 top; **open** |
| Four-state reset simulation | no control output unknown after any reset | 0 unknown control bits after each of the four resets, on the RTL and on both final netlists | r35, `make four-state`, `make four-state-netlist` |
| Memory BIST | passes on all 42 macros in simulation of the final netlist | passes on both levels' final netlists: 42 macros, no fail bit, done 2,592 cycles after the start | r35, `make bist-netlist` |
| Protocol models | ownership, data, order, deadlock, no unbounded replay | pass, after two fixes that the models found | `make model` |
| Mutants | 85% of 30 caught, 70% of 20 in control logic | engine 30 of 30 and 19 of 20 (r41 sign-off, the survivor a completion entry's reply count), top 28 of 30 and 17 of 20, so sign-off's mutants check passes at both levels. The engine's one survivor (a completion entry's reply count) and four of the top's five are argued in tests/bench/README.rst; the fifth, the hazard window's reservation term, stays an open survivor there | engine r41 (sign-off's mutants check passes); top r39 |
| Sign-off | SIGNOFF PASS at both levels | engine: 27 checks pass, clocks open (`runs/r42_engine_signoff.txt`); drc with the spacing floor as its own deck passes on r43's rebuilt engine (`runs/r43_engine_drc.txt`). Top: whole run on r43's layout (`runs/r43_top_signoff.txt`), 21 checks pass; routing, drc (791 gaps under 18 nm on M1 to M3 among them), lvs (314 shorts), slack, clocks, electrical, levels and record open | r42 and r43 engine, r43 top; **open** |

`HAZARD_SLOTS` is 16. With 8 slots the workload falls to 0.782 items per
cycle and 24 slots give 0.928 (r10). The engine is far above the
24,000-cell estimate, mostly in the beat buffer's per-context lists and
selects, the hazard window's slot data, line table and eviction FIFO, and
the pipeline registers (doc/engine.rst, section Size), so the window stays
at the planned 16.

Continuous integration (`.ci/run`, which runs `make ci`, in a fresh clone
with an empty build folder and an empty HOME) passed on commit 7e5f087 of
run r43 and again on cd26481 (6 passed, 0 failed each, the spacing
floor's planted gaps among them); the commits after it change the run
record and this README only.

## RTL freeze

The RTL is frozen at commit b6f525c (run r26): the engine's RTL last changed
in commit 9925777, and the top's in b6f525c, which split its two widest
clock gates. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit. These changes went in since
the freeze:

| Commit | Level | Change and reason |
|---|---|---|
| fecedb0 | engine | the hazard window's offered line is selected outside its generate loop, which Icarus could not compile (RTL four-state run); sign-off's equiv proved it equal to r27's netlist |
| 51db2d4 | top | each top unit resets from a registered copy of the core reset (r35 setup miss from the reset synchronizer) |
| 6e4e2cc | top | the combiner's slot assertion is armed by the port reset too (gate-level runs stopped at 1 ns, r37) |
| d009317 | engine | a tag padded to four or five bytes no longer counts as a field above 2047, and a 10-byte length split after its tag is decoded instead of giving `BAD_WIRE` (directed jobs in `malformed`) |
| 93b09c7 | top | the TAP resets asynchronously from `trst_n`, a BIST request survives a core reset without being offered again, and `MBIST_STATUS` is captured current after `tck` stops (directed phases in `bist` and `resets`) |
| f95ced3 | top | an access that the register port has taken completes with the host's command through `reg_rst_n` alone (directed phase in `resets`) |
| 59b6cd6, c2b760c | top, engine | the ingress queue turns to its other beat while the head's context is over its slot limit, and a new message on a disabled engine has no slot limit (8-bit slot count), so it no longer stops the messages already begun (directed phase in `registers`) |
| 6cce521 | engine | a split submessage whose child does not fit the region reports bytes decoded from the field's start (directed phases 10 to 12 in `malformed`) |

Each of the last five rows has a directed test that fails on the RTL before
it and passes after it. The engine's layout carries them from run r41, and
the top's from r41's build on r41's engine, routed to GDS in run r42; the
bench passes in sign-off's whole runs of both levels on those layouts
(r42).

| Figure | deser_engine | hessonite_deser |
|---|---|---|
| Cells at synthesis | 75,332 at the freeze, 74,922 in r34, 77,725 on the final RTL (r41) | 34,860 of the top's own at the freeze, 34,846 in r34, 35,071 on the new RTL (f4eeda3) |
| Standard-cell area for the outline | 10,364 um2 | 5,315 um2 (7,021 um2 placed, r26b) |
| Macros | 4 fakeram_256x64, 2 fakeregfile_128x64, 2 fakeregfile_64x64 | 2 fakeram_256x128, 8 fakeregfile_64x64, 4 engines |
| Macro area | 3,839 um2 | 4,682 um2 and 4 x 27,764 um2 |
| Outline | die 195.912 x 140.940 um, core 193.752 x 138.780 um, 54% utilization (r41) | bounding box 482.598 x 451.440 um (217,864 um2), notch from x 245.072 um and up to y 225.720 um, L area 164,250 um2 with 12 um channels (r43's floorplan log) |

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
| `make engine-final`, `make top-final` | the clock tree, chain stitching, shift-mode hold repair, global and detailed routing, the timing ECO on the routed database (`flow/common/eco.tcl`), the clean-up route of the nets that the ECO's route leaves in violation (`flow/common/route_clean.tcl`), the threshold-flavour stage on the routed database (`flow/common/vt_swap.tcl`), fill and extraction |
| `make engine-gds`, `make engine-abstract` | the engine's GDS, and its LEF and Liberty at each corner |
| `make coverage` | line and branch coverage of the bench at both levels, by `signoff` |
| `make ROUTE_PASSES=N engine-route` | bounds the router's passes; by default the engine routes up to 24 passes and the top stops after its first pass and keeps its violations |
| `make check-targets` | utilization, channels, SLVT share, four-state reset and IR drop |
| `make scan-shift` | the scan shift simulation of each level's final netlist |
| `make port-skew`, `make flat-timing` | clock skew at the engine boundaries, and flat timing of both levels' final netlists in every mode and corner |
| `make views`, `make views-check` | each level's hand-off views in `build/views/`, and their read-back check against flat timing |
| `make spacing-floor` | the kit's 18 nm spacing floor of M1 to M3 at any edge length over each level's whole GDS (`scripts/spacing_floor.drc`), which the flow's KLayout deck that sign-off runs does not judge at short edges; `make spacing-floor-bad` sees it fail on a planted gap |
| `make channel-count`, `make engine-route-maps` | the top's channel and mouth count on its global route, and the engine's route violations mapped against cell density and guides |
| `make signoff` | the engine to GDS and its views, then the engine's `signoff run` beside the top's build, then the top's beside the project's own checks, with a log per step and the time taken in `build/signoff/signoff.log` |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the engine flow through global placement with its checks, `signoff run
--early` on both levels, the floorplan and scan check, and the spacing
floor on its planted gaps. Build output goes
to `build/`, which is never committed.
