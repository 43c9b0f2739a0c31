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

The picture is the placed top of run r12: engines 0 to 2 stacked in the west
arm beside the distributor strip, engine 3 in the northeast quarter, the
write-combining lanes in the band above the notch, the descriptor store in
the east margin, and the notch held for the packet-crypto block. The placed
engine is in [runs/deser_engine_placed.png](runs/deser_engine_placed.png).

## Status

This tree is at the trial-netlist step: the RTL, testbench, models,
constraints and the flow through placement exist at both levels. Nothing is
routed, and the design is **not signed off**. Only `SIGNOFF PASS` from the
`signoff` command counts as signed off.

The figures below come from the runs named beside them, all on the RTL of
commit 276f275 except where a run says otherwise. The bench and mutant
figures are from run r10 and the engine's placement from r11 (the CI clone
of commit 186007a). The top's placement (r12) was made against the model of
the engine placed in r11.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 35 ps uncertainty | WNS no worse than -59 ps after placement, 0 at sign-off | WNS engine -90.9 ps, top -378.1 ps; TNS engine -258 ns, top -1,071 ns | r11, r12; **open** |
| Hold, 8 ps uncertainty | 0 or better | engine +12.4 ps, top +12.4 ps at SS, ideal clocks | r11, r12 |
| Sustained rate, string-heavy workload | at least 0.9 items per cycle, lowest engine | 0.912 (350 Gb/s payload, 0.255 AXI writes per item) | bench `workload`, RTL |
| Random stream order, short strings, small objects | reported, no target | 0.419, 0.824, 0.220 items per cycle | bench `mixed`, `short_strings`, `small_objects`, RTL |
| Engine size, `HAZARD_SLOTS` = 16 | 24,000 cells planned, 48,000 ceiling | 84,123 synthesized cells, 86,427 placed | r11; **over** |
| Top's own size | 14,000 cells planned, 28,000 ceiling | 31,585 synthesized cells (9,834 flops) | r05; **over** |
| SLVT share | at most 32% | engine 15.5%, top 9.0% of cells | r11, r12 |
| Engine utilization | 54% | 54.0% at the floorplan (201.6 by 145.3 um die), 59% placed | r11 |
| Channels between engines | at most 12 um | 11.988 um | r12 |
| Static IR drop at 1.25 times peak | 3% of nominal per rail (0.6% engine, 1.8% top at the workload's power) | not run | **open** |
| Memory BIST | passes on all 42 macros in simulation of the final netlist | passes in RTL simulation (bench `bist`); no final netlist yet | **open** |
| Protocol models | ownership, data, order, deadlock, no unbounded replay | pass, after two fixes that the models found | `make model` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | 23 of 30, 12 of 20 at the top | r10; **open** |
| Sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels, early checks pass; nothing is routed | r10, r11; **open** |

`HAZARD_SLOTS` is 16. With 8 slots the engine is about 4,400 cells smaller
but the workload falls to 0.782 items per cycle, and 24 slots give 0.928 for
about 5,400 more cells (r10). Every setting is far above the 24,000-cell
estimate, whose cells go mostly to the beat buffer's per-context lists and
selects, the hazard window with its line table and eviction FIFO, and the
pipeline registers (doc/engine.rst, section Size), so the window stays at
the planned 16.

What is closed: the specification, interface and review documents; the
protocol models; the reference model and the self-checking testbench with
all twelve runs passing; the RTL of both levels; constraints for both modes;
the flow through placement at both levels; CI, run once on a fresh clone (r11).

What is open: placed timing at both levels (the engine's control paths and
the top's scan enable and AXI4 write data), the mutant score, the cell
counts against the plan, routing, clock trees, scan stitching, IR drop, the hand-off views and
every sign-off check after placement. signoff/pending lists each open item
with its figure.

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
with OpenROAD and Yosys (`read_slang`), Verilator, Icarus Verilog, Python 3,
Rumur for the protocol models, and the `signoff` command, which is the
project's sign-off and which the project does not copy or wrap.

| Command | What it does |
|---|---|
| `make ci` | the test suite that continuous integration runs (`.ci/run`) |
| `make model` | the protocol models (outside CI, about five minutes) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make engine`, `make top` | synthesis, floorplan, power grid, scan swap and placement of each level |

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels,
the engine flow through global placement with its checks, `signoff run
--early` on both levels and the floorplan and scan check. Build output goes
to `build/`, which is never committed.
