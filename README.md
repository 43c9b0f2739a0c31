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

The picture is the placed top of run r22: engines 0 to 2 stacked in the west
arm beside the distributor strip, engine 3 in the northeast quarter, the
eight write-combining lanes on the bump row above the notch with the band's
logic around them, the descriptor store in the east margin, and the notch
held for the packet-crypto block. The placed engine is in
[runs/deser_engine_placed.png](runs/deser_engine_placed.png).

## Status

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command counts as signed off.

The figures below come from runs r19 to r24, each named in the table, and
the flow and RTL that made them are those of commit 3a0c48e, but for two
lines that the runs showed wrong: r21's router took its pass count one
higher, and r23's tree stage still read the `reg_rst_n` bound that commit
4f18349 removed. The engine's RTL
has not changed since commit 40facc3 (r15, r19). The top's AXI master
registers its ready inputs since commit 4f18349 (r22). The engine has been
taken through global route and a first pass of detailed routing, with
49,798 violations left (r21). The top has been taken through its own clock tree and the
shift stage (r23), and its global route overflows (r24).

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 35 ps uncertainty | WNS no worse than -59 ps after placement, 0 at sign-off | placed: engine +1.0 ps, TNS 0 (r19); top -7.1 ps, TNS -14.4 ps (r22, three `scan_out` ports). After the tree: engine +1.3 ps (r19), top -370.5 ps (r23, 19 endpoints; the worst, `reg_ack`, came from a constraint since corrected). Engine at global route -2.9 ps (r21) | r19, r21, r22, r23; **open** after the tree at the top |
| Hold, 8 ps uncertainty | 0 or better | engine +10.0 ps at global route (r21); top +7.7 ps after the tree, +10.0 ps after the shift stage (r23) | r21, r23 |
| Detailed routing | no violation | engine: a first pass alone leaves 49,798 violations, half on M2 (r21, 1 h 8 min at 14 threads); later passes not run; top: global route overflows, mostly where nets cross the engines (r24) | r21; **open** |
| Sustained rate, string-heavy workload | at least 0.9 items per cycle, lowest engine | 0.9076 (347.9 Gb/s payload, 0.257 AXI writes per item) over a 2,900-cycle window | bench `workload`, r21 function runs |
| Random stream order, short strings, small objects | reported, no target | 0.332, 0.790, 0.211 items per cycle | bench `mixed`, `short_strings`, `small_objects`, r21 |
| Bench time | 12 runs, 40 s together | 45 s (**open**) | r21 |
| Coverage | 90% of lines and branches at both levels | engine 98.3% and 97.7%, top 98.5% and 96.3% | sign-off `coverage`, r21 |
| Engine size, `HAZARD_SLOTS` = 16 | 24,000 cells planned; sign-off allows 72,000 logic cells | 69,262 logic cells (75,040 in all) | r19 |
| Top's own size | 14,000 cells planned; sign-off allows 42,000 | 34,977 synthesized cells | r22 |
| SLVT share | at most 32% | engine 11.0% (r19), top 10.4% (r22) of cells, placed | r19, r22 |
| Engine utilization | 54% | 53.9% at the floorplan, 63.6% after stitching (`scripts/check_floorplan.tcl`); die 196.074 by 141.480 um | r21 |
| Channels between engines | at most 12 um | 11.976, 11.976 and 11.988 um | r22 |
| Static IR drop at 1.25 times peak | 3% of nominal per rail, shared 0.75% engine and 2.25% top | engine 0.50% VDD, 0.52% VSS; top 2.60% VDD, 2.90% VSS with the lanes on the bump row (estimates on placed databases) | r22; **open** at the top |
| Scan | chains within one domain, at most 1,000 flops | 20 chains of 781 or 782 per engine, ordered by clock leaf (817 shift-stage hold buffers, 7,248 before); 11 chains of up to 954 and 1 of 87 at the top | r21, r23 |
| Four-state reset simulation | no control output unknown after any reset | passes on the RTL and on the engine's synthesized netlist; final netlists not yet simulated | r15, r19 |
| Memory BIST | passes on all 42 macros in simulation of the final netlist | passes in RTL simulation (bench `bist`); no final netlist yet | **open** |
| Protocol models | ownership, data, order, deadlock, no unbounded replay | pass, after two fixes that the models found | `make model` |
| Mutants | 85% of 30 caught, 70% of 20 in control logic | top 26 of 30 and 14 of 20 (pass); engine 25 of 30 (**open**) and 16 of 20 | r21 |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and coverage pass at both levels and mutants at the top (r21); early checks pass on the engine's global placement and the top's netlist; no level has a final database, so no whole run has been made | **open** |

`HAZARD_SLOTS` is 16. With 8 slots the workload falls to 0.782 items per
cycle and 24 slots give 0.928 (r10). The engine is far above the
24,000-cell estimate, mostly in the beat buffer's per-context lists and
selects, the hazard window's slot data, line table and eviction FIFO, and
the pipeline registers (doc/engine.rst, section Size), so the window stays
at the planned 16.

What is closed: the documents, the protocol models, the reference model and
the testbench (twelve runs, all passing), coverage at both levels, the RTL
of both levels, the constraints of both modes, placed timing at both levels,
the engine's clock tree, chain stitching, shift-mode hold repair and global
route, the top's clock tree with hold closed within the buffer limit, and
the own checks of utilization, channels, SLVT share, four-state reset and
IR drop. The scan shift simulation passed on r16's chains; the chains
ordered by clock leaf have not been simulated yet, since it runs on the
final netlists.

What is open: the engine's detailed route (r21) and the top's global route (r24), so neither level has a final database, GDS, views or a whole sign-off run; setup after the top's tree (r23); the top's IR drop (r22); clock skew across the engine boundaries (r23); memory BIST and four-state simulation of the final netlists; the bench's time (45 s against 40 s); and the engine's mutant score (25 of 30). signoff/pending lists each open item with its figure.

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
| `make ROUTE_PASSES=1 engine-route` | a first pass of detailed routing alone, violations and all (64 passes by default) |
| `make check-targets` | utilization, channels, SLVT share, four-state reset and IR drop |
| `make scan-shift` | the scan shift simulation of each level's final netlist |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` at both levels,
the engine flow through global placement with its checks, `signoff run
--early` on both levels and the floorplan and scan check. Build output goes
to `build/`, which is never committed.
