Top clock tree against the global route, on the engine's r29 views
====================================================================

This run rebuilt the top from synthesis on the engine's r29 final views
(the ones committed under views/), at 8 threads, with the stages run
directly rather than through make, since make would have rebuilt the
engine: its databases are r29's, made from the files of commit add7e54,
and the global-route script has changed since. The engine itself was not
rebuilt. All figures are the flow's own, at SS unless named, with the
SRAMs' typical-only views (estimates).

Engine insertion delay
----------------------

The top's tree drives each engine's clock pin ahead of the top's registers
by the engine's insertion delay. Until now that delay came from the
engine's 6_shift database with the placement estimate (418.2 ps late),
while the engine's views, which the top is timed with, come from its final
database with extracted wires. ``scripts/engine_insertion.tcl`` now reads
the database that the views come from, with its SPEF: 369.2 ps late
(341.9 ps midway between early and late) on r29's final engine. The
Makefile passes the SPEF when ``ABSTRACT_SOURCE`` is ``9_final``.
With an unreadable SPEF named, the script stops with ``FAIL cannot run``
and exit code 1 (run by hand on r29's final engine).

First tree (r31a): as in r29, with the new insertion
-----------------------------------------------------

The tree stage balanced the top's registers and SRAMs at 762.9 / 832.8 /
847.2 ps (min / mean / max) with 1,150 delay cells, and the engines' pins
at 456 ps. A diagnostic session (not committed) then routed that tree
globally, without repair, and compared each clock pin's arrival on the
placement estimate with its arrival on the global route:

.. list-table::
   :header-rows: 1

   * - Top registers (10,548 pins)
     - p5
     - mean
     - p95
     - max
   * - placement estimate
     - 824
     - 833
     - 844
     - 847
   * - global route
     - 862
     - 1,031
     - 1,300
     - 1,313

The engines' pins read 469 to 524 ps on the global route, so their
registers arrived at 838 to 893 ps, some 140 to 190 ps ahead of the top's
mean. The largest single difference was one net of the trunk, from a
repair buffer at (138.7, 153.1) µm in the channel between engines 0 and 1
to a delay buffer at (110.2, 299.2) µm in the channel between engines 1
and 2: 74.5 ps on the estimate, which draws it straight across engine 1,
and 400.4 ps on the global route, whose guides run west along the lower
channel, 150 µm north up the distributor strip and east along the upper
channel. Leaf nets differed too: an 80 µm leaf net of the combiner's hold
registers read 20.7 ps and 147.9 ps. The global router lays a leaf clock
net like a signal (its clock layers apply to non-leaf clock nets only), and
that one took 84 µm of M3 and 78 µm of M2.

Second tree (r31b): committed
-----------------------------

Changes in ``flow/hessonite_deser/cts.tcl`` and the new
``flow/hessonite_deser/clock_util.tcl``:

- The tree builder keeps its buffers off the engines and SRAMs
  (``-obstruction_aware``) and its leaf clusters within 40 µm.
- Every engine and SRAM blocks clock wires in both directions, and
  ``scripts/detour.py`` puts a buffer at the corner of any clock connection
  that cannot run inside its own box. On this tree it found one (on tck).
- The balancing procedures moved into clock_util.tcl unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - r31a
     - r31b
   * - tree as built: top registers min / mean / max
     - 633.7 / 704.1 / 824.3 (r29's figures, same tree)
     - 611.9 / 682.5 / 768.3
   * - delay cells to balance
     - 1,150
     - 672
   * - after repair, estimate: setup / hold
     - -34.9 / +7.5 ps
     - -21.3 / +4.5 ps
   * - global route: top registers min / mean / max
     - 627 / 1,031 / 1,313 (diagnostic)
     - 792.5 / 901.7 / 1,125.7
   * - global route: engine registers
     - 838 to 893
     - 800.0 / 816.8 / 846.2

The gap at the engine boundaries on the global route fell from about 190
to 85 ps of mean arrival, but the top's registers still spread over 333 ps
there, against 55 ps on the estimate.

Balancing again on the global route was tried and dropped: padding the
tree to the 98th percentile of the routed arrivals (1,099 ps) took 695
delay cells, and once the router had laid the changed nets again the
top's registers spread from 963.5 to 1,349.1 ps, wider than before; the
stage then stopped in repair_design with EST-0104.

Shift-mode hold repair and the clock gates' enables
---------------------------------------------------

``flow/common/shift_hold.tcl`` now leaves the 1,096 nets in the fan-in of
the top's 48 clock-gate enables alone. In r29 and in r31a it put a 167 ps
HB4xp67 on s_axis_tvalid ahead of the ingress skid gates, and their
enables missed setup in func mode by 148.0 ps at the detour stage. In
r31b s_axis_tvalid has no hold buffer; the shift session ends at -30.7 ps
of hold on paths through those nets, which the functional hold repair at
global route sees again with their setup slack.

Congestion
----------

The global route of r31b overflows by 13,769 units. Its congestion report,
binned by region (``horizontal`` and ``vertical`` overflow, and the part of
it on tiles of zero capacity, that is over an engine or the notch):

.. list-table::
   :header-rows: 1

   * - Region
     - Overflow
     - at zero capacity
   * - engine 1, horizontal
     - 2,601
     - 2,490
   * - channel between engines 0 and 1, horizontal
     - 2,300
     - 0
   * - engine 0, horizontal
     - 2,060
     - 2,060
   * - band and notch, vertical
     - 1,783
     - 1,427
   * - column between the west arm and the notch, vertical
     - 1,739
     - 0
   * - engine 1, vertical
     - 1,565
     - 1,469

The hottest 20 µm bins lie at the west mouth of the channel between
engines 0 and 1 (x 20 to 60 µm, y 120 to 180 µm), where the ingress
queues stand, and in the column beside engine 1 (x 220 to 240 µm, y 180
to 230 µm). The worst setup path on the global route crosses that mouth:
scan chain 90's hop from the descriptor store to an ingress queue, whose
one wire read 375.2 ps for 78.6 fF (-707.0 ps, SS). The placement alone,
routed globally by ``flow/common/congestion.tcl`` with ten extra passes,
overflows by 5,350; the tree, the scan hops and the repairs add the rest.
A global placement at a density of 0.40 instead of 0.55 overflowed by
22,247 at the same check, and one at 0.30 missed setup by 326.8 ps after
placement; both were dropped.

The r31b tree's global route went on through repair with the density of
0.55 (r31c): repair_design, then setup repair from -419.5 ps to -157.5
ps in 437 iterations (an ingress queue's scan input), then hold repair,
which began at -163.7 ps with 172.8 ns of hold TNS and stood at -151.1 ps
(102.9 ns) after 100 iterations, when the run was stopped for r31d.

Placement density (r31d)
------------------------

The top's global placement ran at densities of 0.30, 0.40, 0.65 and 0.75
against the committed 0.55, each from r31's scan database at 4 threads in
a folder of its own, and each placement was routed globally by
``flow/common/congestion.tcl`` with ten extra passes:

.. list-table::
   :header-rows: 1

   * - Density
     - Setup after placement
     - Overflow
     - Largest share
   * - 0.30
     - -326.8 ps
     - not routed
     -
   * - 0.40
     - +2.7 ps
     - 22,247
     - over engine 1, horizontal (5,659)
   * - 0.55
     - (r31's placement)
     - 5,350
     - column beside engine 1, vertical (1,333)
   * - 0.65
     - +0.4 ps
     - 2,356
     - column beside engine 1, vertical (505)
   * - 0.75
     - +1.8 ps
     - 1,428
     - over engine 1, vertical (515)

At the lower densities the placer spreads the logic into the channels
between the engines, and their wiring then spills onto the tiles over the
engines, where the top has no horizontal layer. The Makefile now places the
top at 0.75 (``PLACE_DENSITY_hessonite_deser``), and r31d rebuilt it at 8
threads from placement (setup +1.8 ps, the same as at 4 threads) with the
r31b tree stage:

.. list-table::
   :header-rows: 1

   * - Stage (r31d, density 0.75)
     - Figure
   * - tree as built: top registers min / mean / max
     - 473.5 / 650.4 / 734.1 ps
   * - balanced, 649 delay cells: top registers
     - 709.7 / 732.8 / 748.8 ps
   * - engines' registers after the tree (pin plus 369.2 ps)
     - 725.3 / 727.6 / 731.5 ps
   * - after the tree's repair: setup / hold
     - -77.6 / +5.7 ps
   * - shift-mode hold, session's own view
     - -5.0 ps
   * - detour stage: setup
     - -99.4 ps (an ingress queue's scan input; the master's data gate enables at -48.8 to -67.8 ps)
   * - global route, ten extra passes: overflow
     - 1,885 (M3 1,085, M5 285, M4 179, M2 166)
   * - global route, before repair: setup / hold
     - -387.3 ps (TNS -24.911 ns) / -46.2 ps
   * - after setup repair (476 iterations)
     - -124.7 ps on 15 endpoints (TNS -4.494 ns), engine 3's scan input 4
   * - hold repair
     - from -45.0 ps on 1,515 endpoints (TNS -6.900 ns) to -11.9 ps (TNS -114.0 ps) by its 840th pass, where it stood until its 1,110th, when the run was stopped

The worst path before repair was the BIST enable into the descriptor
store's write data, with up to 696.6 ps of slew before repair_design.

On r31e's database after the setup repair (``7_groute_setup.odb``, the same
global route as r31d's), with the global route's parasitics, the clock
arrives as follows (late, SS; a session of its own, not committed):

.. list-table::
   :header-rows: 1

   * - Group
     - min / mean / max
   * - top registers and SRAMs
     - 754.5 / 795.8 / 864.4 ps (5th and 95th percentiles 771.1 and 828.2)
   * - engine registers (pin plus 369.2 ps)
     - 749.0 / 759.2 / 774.6 ps
   * - reg_clk registers
     - 362.8 / 374.2 / 391.1 ps

At the lower overflow the router's clock wires stay close to the estimate:
the top's registers spread over 110 ps, against 333 ps at a density of
0.55 (r31b), and the engines' registers arrive 37 ps ahead of the top's
mean, against about 85 ps in r31b and 210 ps in r29.

Hold repair bound (r31e)
------------------------

``flow/common/global_route.tcl`` now writes ``7_groute_setup.odb`` after the
setup repair, so that a stalled hold repair can be stopped and taken up
again from there. r31e ran the global-route stage again on r31d's detour
database with that checkpoint and with ``-max_passes 1000`` on the hold
repair. The stage repeated r31d exactly up to the hold repair (overflow
1,885, setup -124.7 ps after repair), wrote the checkpoint, and the hold
repair again reached -11.9 ps (TNS -114.0 ps) and stood there; at its
1,440th pass the bound had not stopped it, so the run was stopped and the
bound taken out again. The top has no global-route database with its hold
repaired; the next step is the few endpoints where it stalls
(``u_master.wdata[53]`` the worst), from the checkpoint.

Engine: a full detailed route
-----------------------------

Beside the top, the engine's r29 global route was routed again in detail
with no bound on the passes (``ROUTE_PASSES=64``, 8 threads, a build folder
of its own). The first pass took 74.6 minutes (92 in r29, with other runs
beside it) and ended with the same 30,507 violations. The second pass had
reached 10% after 17 minutes, which puts it near three hours, and the run
was stopped to give the top its memory and threads; it wrote no database.

The worst stalled endpoint, read on the checkpoint with the global route's
parasitics at FF (a session of its own, not committed): the hold path runs
from ``u_master.data_spare_value[1077]`` through an OA211 and an inverter
into ``u_master.wdata[53]`` (-45.0 ps before the hold repair), while the
same endpoint has 381.9 ps of setup slack at SS on its long path. The
capture clock arrives 129 ps after the launch clock at FF, and 89.5 ps of
that is one delay cell of the tree's balancing, ``clk_delay_115`` (a
BUFx2), driving a long wire ahead of the master's data gate. The balancing
puts each delay chain at its node and lets the legalizer move it up to
150 µm; wire delay does not shrink at FF as cell delay does, so a chain
that balances at SS can leave such skew at FF. That is the next thing to
look at, before the hold repair is run again from the checkpoint.
