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

The picture is the placed top of run r20: engines 0 to 2 stacked in the west
arm beside the distributor strip, engine 3 in the northeast quarter, the
write-combining lanes in the band above the notch, the descriptor store in
the east margin, and the notch held for the packet-crypto block. The placed
engine is in [runs/deser_engine_placed.png](runs/deser_engine_placed.png).

## Status

The design is **not signed off**. Only `SIGNOFF PASS` from the `signoff`
command counts as signed off.

The RTL of commit 40facc3, unchanged since, changes the engine for timing, size and unknown
values after reset, and the top for its port paths and the refill
response (r15), and the power grids are redesigned (r17). On it, the
engine has been built through its clock tree, stitching and shift stage
(r19) and the top through placement (r20). The first pass past placement
(runs r13, r14 and r18) was made on the RTL of commit 6f66338. Each figure
below names its run.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV and 35 ps uncertainty | WNS no worse than -59 ps after placement, 0 at sign-off | this RTL: engine +1.0 ps placed and +1.3 ps after the tree (SS and FF loaded); top -150.6 ps placed (11 endpoints, all from `m_axi_wready`). RTL of r13: engine -9.9 ps at global route | r19, r20, r13; **open** at the top |
| Hold, 8 ps uncertainty | 0 or better | engine +4.3 ps after the tree and +9.9 ps after the shift stage, SS and FF (r19); +8.1 ps at global route (r13); top not built past placement | r19, r13; **open** at the top |
| Detailed routing | no violation | engine stopped after the first pass with 41,667 violations, two thirds on M2; top not routed | r18; **open** |
| Sustained rate, string-heavy workload | at least 0.9 items per cycle, lowest engine | 0.9156 (350.5 Gb/s payload, 0.255 AXI writes per item); 0.9119 on the RTL of r13 | bench `workload`, r15 |
| Random stream order, short strings, small objects | reported, no target | 0.378, 0.813, 0.213 items per cycle | bench `mixed`, `short_strings`, `small_objects`, r15 |
| Engine size, `HAZARD_SLOTS` = 16 | 24,000 cells planned; sign-off allows 72,000 logic cells | 69,262 logic cells (75,040 in all); 84,131 in all on the RTL of r13 | r19, r13 |
| Top's own size | 14,000 cells planned; sign-off allows 42,000 | 34,204 synthesized cells | r20 |
| SLVT share | at most 32% | engine 11.0%, top 7.7% of cells, placed | r19, r20 |
| Engine utilization | 54% | 54.3% at the floorplan, 59.1% placed (r13, `scripts/utilization.tcl`); die 196.074 by 141.480 um on this RTL | r13, r19 |
| Channels between engines | at most 12 um | 11.988 um | r14, `scripts/channels.tcl` |
| Static IR drop at 1.25 times peak | 3% of nominal per rail, shared 0.75% engine and 2.25% top | engine 0.53%; top 3.88% VDD, 4.04% VSS (estimates on placed databases) | r17; **open** at the top |
| Scan | chains within one domain, at most 1,000 flops | 20 chains of 809 per engine, 11 of 875 and 1 of 87 at the top; shift simulation passes at both levels | r16 |
| Four-state reset simulation | no control output unknown after any reset | passes on this RTL and on its synthesized engine netlist; final netlists not yet simulated | r15, r19 |
| Memory BIST | passes on all 42 macros in simulation of the final netlist | passes in RTL simulation (bench `bist`); no final netlist yet | **open** |
| Protocol models | ownership, data, order, deadlock, no unbounded replay | pass, after two fixes that the models found | `make model` |
| Mutants | 85% of 30 caught, 70% of 20 in control logic | top 26 of 30 and 14 of 20 (pass); engine 25 of 30 (**open**) and 16 of 20 | r15 |
| Sign-off | SIGNOFF PASS at both levels | lock, design and bench pass at both levels; early checks pass on the engine's global placement and the top's netlist | r15, r19; **open** |

`HAZARD_SLOTS` is 16. With 8 slots the workload falls to 0.782 items per
cycle and 24 slots give 0.928 (r10). The engine is far above the
24,000-cell estimate, mostly in the beat buffer's per-context lists and
selects, the hazard window's slot data, line table and eviction FIFO, and
the pipeline registers (doc/engine.rst, section Size), so the window stays
at the planned 16.

What is closed: the documents, the protocol models, the reference model and
the testbench (twelve runs, all passing), the RTL of both levels, the
constraints of both modes, the flow at both levels through placement, the
engine's clock tree, chain stitching, shift-mode hold repair and global
route, the scan shift simulation, and the own checks of utilization,
channels, SLVT share, four-state reset and IR drop.

What is open: the engine's detailed route (r18), the top's clock tree and
everything after it (r14), placed timing and IR drop at the top, memory
BIST on the final netlist, the bench's time (about 50 s against 40 s since
the engine's new clock gates), and every sign-off check after placement.
signoff/pending lists each open item with its figure.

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
| `make check-targets` | utilization, channels, SLVT share, four-state reset and IR drop |
| `make scan-shift` | the scan shift simulation of each level's final netlist |

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels,
the engine flow through global placement with its checks, `signoff run
--early` on both levels and the floorplan and scan check. Build output goes
to `build/`, which is never committed.
