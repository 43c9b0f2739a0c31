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

![Routed top, r40](runs/r40_hessonite_deser_routed.png)

The picture is the top of run r40 on the new RTL after its one route pass
and its ECO's pass, violations and all, north up, in the same arrangement
as r35's routed top ([runs/hessonite_deser_routed.png](runs/hessonite_deser_routed.png)): engines 0 to 2 stacked
in the west arm beside the distributor strip, engine 3 in the northeast
quarter, the write-combining lanes and the band's logic between engine 3
and the notch, the descriptor store in the east margin, and the notch (the
filled square) held for the packet-crypto block. The wiring crowds the
column between engine 1 and the notch and the channels' mouths. The placed
top of r31d (density 0.75, on the engine's r29 views) is in
[runs/hessonite_deser_placed.png](runs/hessonite_deser_placed.png),
the engine's routed database of r39, on the new RTL, is in
[runs/r39_deser_engine_routed.png](runs/r39_deser_engine_routed.png) and
r35's in [runs/deser_engine_routed.png](runs/deser_engine_routed.png), and its
placement of r27 in [runs/deser_engine_placed.png](runs/deser_engine_placed.png).

## Status

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command counts as signed off.

The RTL changed at both levels in run r38 for six defects found against
the Interface, the Specification and the protocol-buffer encoding (see RTL
freeze), each with a directed test that fails on the RTL before its change
and passes after it. The engine's layout carries the new RTL from run
r39; the top's layout figures below come from the RTL before it. Run r40
took the top's build on the new RTL through its tree stage, global route,
enable stage and one detailed route pass for the first time
(`runs/r40_top_build.rst`). Its timing ECO routed every signal from the
guides in one pass and left 54,211 router violations, and its final report
reads setup -1,033.0 ps at SS (ingress queue 3 into engine 3's `in_data`,
whose wires detour round engine 2 through the margin above it) and hold
-10.4 ps; the GDS is merged. The engine's sign-off on its r40 database
(`runs/r40_engine_signoff.txt`, with `--record`) passes 21 checks, macros
(the regfile overlap is gone), rebuilt, routing, lvs, equiv, gatesim and
mutants among them, and leaves open setup -3.3 ps on 2 endpoints, 23 slew
pins at SS, 40 clock pins over 60 ps at TT (151.7 ps), 16 M4.S.2 markers,
and a VSS drop of 0.602% against 0.6%. The top's sign-off on its r40
database ran without drc and without the RTL-level checks, which passed on
the same RTL in r39 (`signoff run --only`, so PARTIAL; folder
build/signoff/top_r40): size, structure, equiv, rtl, crossings, grid,
placement, power, parasitics, corners and gatesim pass, gatesim running the
bench, the six defects' directed tests among it, on the top's final
netlist; lvs (1,338 shorts), slack (setup -1.033 ns on 71 endpoints, hold
-16.6 ps at FF) and electrical (333 slew pins at SS) are open, macros fails
because the top was built on r39's engine abstract (obstructions 24 nm
apart from r40's, same pins), and routing, ir, clocks, sdc, constrained,
exceptions, levels and goals were still running at this landing. `make signoff` has
not run on the new RTL. On the new RTL the bench passes whole at both
levels (sign-off's bench check, 16 of 16 items at the top, commit
571816a), and runs r38 and r39 rebuilt the engine, r39 on the final RTL
(`runs/r39_engine_rebuild.rst`).

The figures come from run r35 unless the table names another, this README's r39 figures from commits 0499c8e (engine layout) and 571816a (bench and mutants), and its r40 figures for the top from commit 8c81f0e (tree, scan trace, detour and floorplan fixes), built on r39's engine views. r35 is a
timed `make signoff` from a clean clone of commit 691ad97 with an empty
build folder, at make's 8 threads: both levels built to GDS, `signoff run`
whole at each level, and the project's own checks, in 288 minutes. The
engine's views under views/ are r35's (committed in 1d5a488). The record is
`runs/r35_make_signoff.rst`, with sign-off's summaries in
`runs/r35_engine_signoff.txt` and `runs/r35_top_signoff.txt`.

Since r35, and not yet carried by a full build, the following went in
(each run record names its trial): each top unit resets from its own
registered copy of the core reset, the port-gated outputs stand at their
pins, the registers of widely spread clock gates have their own clock
tiles, scan inputs left short of shift-mode hold are padded, channel 0-1
is narrowed to 6 um with ingress queue 3 fenced at the strip's north end
(global-route overflow on the placed top 1,865 to 1,294, r36 trial), each
engine takes M7 straps on its centre line with wider M8 and M9 (sign-off's
ir passes on r35's database with that grid, 1.48% and 1.673%,
`runs/r36_top_grid_ir.rst`), the GDS steps draw the SRAM cells with their
LEF pins (top drc markers 11,849 to 3,932 on r35's data,
`runs/r36_drc_sources.rst`), the reset tests cover each reset alone in
traffic and an access in the first cycle after each release, and `make
views`, `make views-check` and `make channel-count` exist.

Run r37 (`runs/r37_engine_route_and_top_clock.rst`, trial folders, no full
build) routed the engine to the end for the first time: 26,344 violations
after the first pass and 21 after the fourth, 2 left after 64 passes at
abutted SRAM pins, in 165 minutes at 31.5 GB. On that route, with no timing
ECO, the engine's sign-off finds lvs clean, 2 routing violations, 16 drc
markers, setup -40.8 ps and 166 slew pins (`runs/r37_engine_signoff.txt`,
picture `runs/r37_deser_engine_routed.png`). The engine now routes to the
end by default, its middle SRAM pairs stand 0.288 um apart, and its ECO
keeps the route, whose router session still walked the whole die in its
first pass (40 minutes). The top's trial on the new RTL now passes its
data-gate enable stage (-109.4 ps) with 3,031 hold pads, and its global
route overflows by 2,863 in the column beside engines 0 and 1, which the
engine's pin plan fills. The notch ends 0.1 um below the first full row,
and the combiner's slot assertion is armed by the port reset, which the
final netlist's gate-level runs needed.

Run r38 (`runs/r38_rtl_defects_and_engine_build.rst`) built the engine from
commit ad08e21, which holds the tag and length fixes but not the slot-count
change, at 12 threads, with its middle SRAM pairs apart for the first time
and a repair at global route that works to 35 ps of setup margin and 25% of
slew margin. Its global route has no overflow and reads +6.0 ps of setup
and -24.2 ps of hold at scan inputs after the repair. Its detailed route
left 27,243 violations after the first pass (54 min) and 3,386 after the
second (86 min, peak 34.0 GB), beside continuous integration's run and the
test work; the session ended during the third pass, so the route, the ECO
and sign-off of this build were not reached.
Run r39 (`runs/r39_engine_rebuild.rst`) built the engine from commit
0499c8e, which carries all six RTL changes, to GDS and its views. Its
floorplan keeps four rows between the core and the pins instead of eight,
so that the die (195.858 x 140.940 um, 27,604 um2) stays within the
specification's 27,770 um2 and the top's bounding box (482.490 x 451.440
um, 217,815 um2) within its 219,000 um2 at the same 54% utilization. Its
global route stops after 20 extra passes with 17 units of overflow left and
routes the clock nets without double spacing, after a route that ran 48
passes and stopped with GRT-0183. Detailed routing ended with no violation
after seven passes in 28.6 minutes at 12 threads (peak 31.3 GB), and the
timing ECO that keeps the route ended with none as well. On that final
database sign-off gives setup -18.3 ps on 10 endpoints at SS (TNS
-60.2 ps), 21 pins over the slew limit at SS, 27 clock pins over 60 ps of
slew at TT, and a 16 nm overlap of the two parse-state regfiles, with the
other results in the table's Sign-off row. The floorplan script now stacks
those regfiles without the overlap, which the next engine build will carry.
A second ECO round with margins routed clean but read -31.9 ps, so it was
not kept. The engine's views under
views/ are r39's.

Run r40 (`runs/r40_top_build.rst`) took the top's build on the new RTL,
on r39's engine views with the column beside engines 0 and 1 at 22 um,
past its tree stage for the first time. The tree builder's own blockage
avoidance had moved 52 of its buffers, the core clock's root among them,
into the column at (240, 147) um, so the core clock's registers arrived
464 to 1,383 ps after the edge; built without it, they arrive 464 to
723 ps after, and the stage balances them with the engines at 831.7 ps,
44.5 ps of spread and hold met. Three later stops were fixed in the flow:
the scan trace now passes the tree's HB hold cells, detour buffers on the
first row above the notch find their map cell, and the mirrored engines 2
and 3 stand 36 nm lower so that their M4 pins lie on the top's tracks (the
router found no access point for one of them). The top's global route
then overflows by 1,906 units, none in the column or channel 2-3, 1,627 of
them from six nets over the engines; the enable stage leaves -142.0 ps of
setup (a detour buffer on 94.7 fF into engine 3's `in_data[83]`) and
-32.3 ps of hold on 20 endpoints without setup slack to pad. The detailed
route does not converge (42,595, 9,990 and 8,335 violations after three
passes), so the top keeps one route pass and one ECO pass from the
guides. The engine was built again at 10 threads with the regfiles'
overlap fixed: route with 0 violations in 35 minutes and -3.3 ps of setup
in its final report, but its ECO's route ended with 434 violations. A new
clean-up stage, which routes the nets that violations name again, stopped
once on DRT-1231 and read 2,011 violations after the first pass of its
retry; it was stopped to leave memory to the top's route, so the engine's
final database, GDS and views (committed under views/) are the ECO's, with
the 434 violations, and the clean-up stage has not completed on any
build. The
table below is still r35's except where it names r37, r38, r39 or r40.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 35 ps uncertainty | WNS no worse than -59 ps after placement, 0 at sign-off | engine: -64.0 ps on the one-pass route, extracted, and -8.8 ps on 13 endpoints (TNS -36.5 ps) after the timing ECO, by sign-off. Top: -26.0 ps at global route and -78.2 ps on 50 endpoints (TNS -2.007 ns) after the ECO by sign-off, from the core reset synchronizer into u_ingress's queue state, where a BUFx2 repeater drives 31.9 fF after the route from the guides (r34c: -38.6 ps) | r35; **open** |
| Hold, 8 ps uncertainty | 0 or better | engine: met at every corner (+4.4 ps at FF). Top: -21.1 ps at FF on 25 endpoints (TNS -160 ps), -7.2 ps at TT and -0.3 ps at SS, u_ingress.skid_data into queue entries; no path from an engine among the misses. Flat timing: -26.3 ps at FF (r34: -56.9 ps) | r35; top **open** |
| Detailed routing | no violation | engine: full route, 2 violations at abutted SRAM pins (r37; the floorplan now separates them, not yet built). Top: one pass, then the ECO's pass from the guides, 36,240 violations (r35); its global route overflows by 1,904 units (r35) and by 2,863 on the current RTL (r37 trial), in the column beside engines 0 and 1 | r35, r37; **open** |
| Sustained rate, string-heavy workload | at least 0.9 items per cycle, lowest engine | 0.909 (350 Gb/s payload, 0.258 AXI writes per item) over a 4,328 ns window on the new RTL with the register host's held requests (r39, bench of 571816a); 0.913 in r38 before them, 0.908 in r34 and r35 | bench `workload`, r39 |
| Random stream order, short strings, small objects | reported, no target | 0.358, 0.737, 0.193 items per cycle (r39, bench of 571816a; 0.412, 0.724, 0.219 in r38) | bench `mixed`, `short_strings`, `small_objects`, r39 |
| Bench time | all runs, 40 s together | 11 runs of 113,876 cycles: 26.8 s of simulation in sign-off's bench run on the bench of 571816a, beside the engine's layout runs (23.7 s on the bench before its new phases, in the same session) | r39 |
| Coverage | 90% of lines and branches at both levels | engine 98.5% and 98.0%, top 98.6% and 96.5% on the new RTL; sign-off's coverage check passes at both levels | r38 (continuous integration's suite on f4eeda3) |
| Engine size, `HAZARD_SLOTS` = 16 | 24,000 cells planned; sign-off allows 72,000 logic cells | 74,922 cells in all at synthesis, 69,139 logic cells; sign-off's size check passes | r34a, passes in r35 |
| Top's own size | 14,000 cells planned; sign-off allows 42,000 | 34,846 synthesized cells | r34c, passes in r35 |
| SLVT share | at most 32% | engine 11.20%, top 6.85% of cells, final | r35, `make vt-share` |
| Engine utilization | 54% | 53.8% of synthesized cells and macros over the core; die 195.858 by 140.940 um (27,604 um2, goal 27,770), core 193.698 by 138.780 um | r39 floorplan |
| Channels between engines | at most 12 um | 11.976, 11.976 and 11.718 um on the final database | r35, `make channels` |
| Static IR drop at 1.25 times peak | 3% of nominal per rail, shared 0.75% engine and 2.25% top | `make ir-report` on the final databases: engine 0.595% VDD and 0.484% VSS, top 1.207% and 1.384%, both levels 1.803% and 1.868%, which pass. Sign-off's drop passes at the engine and fails at the top, 2.12% VDD at engine 1 and 2.91% VSS at engine 3 against its 1.8%, because its solver draws each engine's power at the middle of the engine's supply pins (open in signoff/pending; the grid committed since passes sign-off's solver on r35's database, r36). All estimates (typical-only SRAM views) | r35; top's sign-off ir **open** (tool) |
| Scan | chains within one domain, at most 1,000 flops, shifted in simulation | 20 chains of 781 or 782 per engine, ordered by clock leaf; 11 chains of up to 954 flops and 1 of 87 at the top; the shift simulation passes on both final netlists | r35, `make scan-shift` |
| Clock skew at the engine boundaries | 5% of the period (58.8 ps) | engines 0 to 2 within 39.9, 38.4 and 38.9 ps of their means; engine 3 at 61.7 ps (r34: 84.5 ps). Sign-off's port registers of the top spread 65.9 ps at SS | `make port-skew`, r35; **open** |
| Clock slew | 60 ps | engine 58.2 ps, passes (r34b: 74.8 ps, before the SRAM-loaded leaves took BUFx16f). Top: the register-port clock passes now that its registers have 30 um tiles; 247 pins of the core clock reach 186.5 ps at TT, on gated leaves such as u_combiner.g_hold[0]'s, whose 12 registers stand in a 117 um column | r35; top **open** |
| Four-state reset simulation | no control output unknown after any reset | 0 unknown control bits after each of the four resets, on the RTL and on both final netlists | r35, `make four-state`, `make four-state-netlist` |
| Memory BIST | passes on all 42 macros in simulation of the final netlist | passes on both levels' final netlists: 42 macros, no fail bit, done 2,592 cycles after the start | r35, `make bist-netlist` |
| Protocol models | ownership, data, order, deadlock, no unbounded replay | pass, after two fixes that the models found | `make model` |
| Mutants | 85% of 30 caught, 70% of 20 in control logic | engine 30 of 30 and 19 of 20, top 28 of 30 and 17 of 20, so sign-off's mutants check passes at both levels. The engine's one survivor (a completion entry's reply count) and four of the top's five are argued in tests/bench/README.rst; the fifth, the hazard window's reservation term, stays an open survivor there | r39 (bench of 571816a, `signoff run --only design,mutants`) |
| Sign-off | SIGNOFF PASS at both levels | r40 (see Status): engine SIGNOFF FAIL with 21 checks passing, macros and rebuilt passing now; open setup -3.3 ps, slew, clock slew, drc (16 markers), ir (VSS 0.602%) (`runs/r40_engine_signoff.txt`); top partial run on the new RTL with lvs, slack and electrical open. Earlier: engine on r39's final database (one ECO round): 21 checks pass, mutants, gatesim, lvs, equiv, ir and goals among them; routing passes but for its stale pending row (removed), and rebuilt passes with r39's views committed (`--only rebuilt`); macros (a 16 nm regfile overlap), slack (-18.3 ps on 10 endpoints), electrical (21 slew pins at SS), clocks (27 pins at TT), drc (50 M4.S.2 markers at the beat buffer's pin edge) and record (runs/signoff.csv holds r34's figures) are open (`runs/r39_engine_signoff.txt`). Engine on r37's full route without the ECO and on r35: see `runs/r37_engine_signoff.txt` and `runs/r35_engine_signoff.txt`. Top (r35, the RTL before r38): whole run in 65 minutes; 19 checks pass; routing, ir, drc (11,849 markers), lvs (1,266 shorts), slack, clocks, electrical (211 pins), levels and record are open | r39 engine, r35 top; **open** |

`HAZARD_SLOTS` is 16. With 8 slots the workload falls to 0.782 items per
cycle and 24 slots give 0.928 (r10). The engine is far above the
24,000-cell estimate, mostly in the beat buffer's per-context lists and
selects, the hazard window's slot data, line table and eviction FIFO, and
the pipeline registers (doc/engine.rst, section Size), so the window stays
at the planned 16.

Continuous integration (`make THREADS=3 ci`, empty build folder) passed
on commit 541d14a in r39. What is closed on the new RTL (r38): the documents, the protocol models,
the reference model and the testbench (eleven runs, all passing, with the
directed tests of the six defects), coverage at both levels, and mutants at
both levels (see the table for the survivors). The engine's size check passes on its new
netlist (77,813 cells).

What was closed on r35's and r37's layouts, and must be shown again on the
new RTL's: gatesim on both levels' synthesized and final netlists, the
constraints of both modes, placed timing of both levels, the engine's tree
and its clock slew, chains, shift-mode hold repair and global route, both
levels' GDS, the engine's hand-off views with each output's early and late
arrival, the engine's hold, the engine's IR drop in sign-off, and the
engine's lvs on its full route (r37). The four-state reset simulation passes
on the RTL and passed on both final netlists, and the scan shift simulation,
memory BIST of all 42 macros, the project's IR script at 1.25 times peak,
the channel widths and the SLVT shares passed on the final databases. The
timing ECO stage repairs each level's routed database on its extracted
wires, pads hold at the top by each engine output's early arrival, and
routes it again. `make signoff` has run from a clean checkout in one piece,
in 288 minutes (r35). Each of the project's own checks has been seen to fail
on a bad input.

What is open: the top's routed layout on the new RTL (r40 reached its
detailed route, which does not converge; the tree stage now balances the core clock at 831.7 ps
with 44.5 ps of spread and hold met, once the tree builder's own blockage
avoidance, which had moved 52 buffers into the column, was turned off; the
global route overflows by 1,906 units, 1,627 of them from six nets over
the engines and none in the column), and so the top's sign-off and `make
signoff`; the engine's sign-off items listed above
(setup -18.3 ps, 21 slew pins, 27 clock slew pins at TT, the regfile
overlap, and the checks the Sign-off row names); the top's global route
overflow and the channel rule, which the Design review's row F1 finds
still over its limit in channels 1-2 and 2-3 with the 22 um column, and
the notch at 24.6% of the bounding box with its edge 3.8 um east of the
middle; setup and hold at the top (r35: -78.2 ps, -21.1 ps at FF); the
top's clock slew and port-register spread; the top's sign-off IR drop on
a built grid; the top's LEF; clock skew at engine 3's boundary; flat
timing; and the known weaknesses listed in
`runs/r38_rtl_defects_and_engine_build.rst` (a split submessage that
overflows the region counts its tag in bytes decoded, and the reference
model orders a kind mismatch before a broken varint). signoff/pending lists
each open item with its figure.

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

Each of the last four rows has a directed test that fails on the RTL before
it and passes after it. The engine's layout carries them from run r39; the
top's does not yet.

| Figure | deser_engine | hessonite_deser |
|---|---|---|
| Cells at synthesis | 75,332 at the freeze, 74,922 in r34, 77,821 on the new RTL (f4eeda3, continuous integration's flow; sign-off's size check passes with 77,813) | 34,860 of the top's own at the freeze, 34,846 in r34, 35,071 on the new RTL (f4eeda3) |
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
| `make engine-final`, `make top-final` | the clock tree, chain stitching, shift-mode hold repair, global and detailed routing, the timing ECO on the routed database (`flow/common/eco.tcl`), the clean-up route of the nets that the ECO's route leaves in violation (`flow/common/route_clean.tcl`), fill and extraction |
| `make engine-gds`, `make engine-abstract` | the engine's GDS, and its LEF and Liberty at each corner |
| `make coverage` | line and branch coverage of the bench at both levels, by `signoff` |
| `make ROUTE_PASSES=N engine-route` | bounds the router's passes; by default the engine routes up to 24 passes and the top stops after its first pass and keeps its violations |
| `make check-targets` | utilization, channels, SLVT share, four-state reset and IR drop |
| `make scan-shift` | the scan shift simulation of each level's final netlist |
| `make port-skew`, `make flat-timing` | clock skew at the engine boundaries, and flat timing of both levels' final netlists in every mode and corner |
| `make views`, `make views-check` | each level's hand-off views in `build/views/`, and their read-back check against flat timing |
| `make channel-count`, `make engine-route-maps` | the top's channel and mouth count on its global route, and the engine's route violations mapped against cell density and guides |
| `make signoff` | the engine to GDS and its views, then the engine's `signoff run` beside the top's build, then the top's beside the project's own checks, with a log per step and the time taken in `build/signoff/signoff.log` |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the engine flow through global placement with its checks, `signoff run
--early` on both levels and the floorplan and scan check. Build output goes
to `build/`, which is never committed.
