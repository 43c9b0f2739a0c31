Run r42: the engine's slew item, a clock-split trial, and the top's layout on r41's engine
==========================================================================================

Run r42 worked from the routed databases of run r41: the engine's route
(``8_route``, 0 violations) and the top's first detailed pass on r41's
final engine abstract (32,884 violations). Runs were made in folders
outside the checkout; each step names its commit.

The engine's slew item
----------------------

Sign-off's electrical check failed 17 pins over the 0.32 ns slew limit at
SS on r41's final engine. All 17 are loads of one net, ``net3603``, which
the BUFx2 ``fanout3604`` drives (18 loads, 44.6 to 47.2 fF, 37.3 fF of
it wire; worst ``fanout3485/A`` at 345.48 ps). The flow's own extraction
of ``8_clean`` and of ``8_vt`` reads the same 17 pins with the same
values. Commit ef961f0 gave the cut layers the resistances of the
platform's wire model before extraction, on the guess that the flow's
extraction left the vias out; extracting r41's final database with and
without them gave the same SPEF line for line, so commit 4cdf2a3 took
them out again.

In SLVT the same cell drives the net at 307.6 ps. The threshold stage now
has a slew round after its setup rounds: the driver of each pin over the
limit less 10 ps takes a faster flavour, and its hold round neither slows
those drivers nor leaves a swapped cell's loads over that limit (commit
02dc029).

The engine's result
-------------------

A repeat of r41's timing ECO with that flow read the same figures before
its repairs as r41's (setup -22.6 ps at SS, hold +2.1 ps at FF, 81 slew
violations, 146 cells added) and was stopped before its route, since
nothing in it had changed. The threshold stage of commit 02dc029 then ran
on r41's ECO and clean-up databases (``8_clean``, 0 router violations) at
6 threads: setup -6.6 ps at SS and hold -5.1 ps at FF before it, seven
cells faster for setup (+2.0 ps), one slew round that gave
``fanout3604`` SLVT (19 pins over 310 ps before it, none after), two hold
rounds (+1.1 ps), 12 cells in another flavour in all. Final, views and
GDS followed from the same commit; the LEF and the timing views came out
byte for byte as r41's.

Sign-off's whole run with ``--record`` on that database
(``runs/r42_engine_signoff.txt``) passes 27 checks, electrical and slack
among them, and leaves one open: clocks, with 78 of 15,824 clock pins over
60 ps of slew at TT (135.4 ps), as on r41.

A clock-leaf split, tried and left out
--------------------------------------

On r41's routed engine (``8_route``) the flow read 130 pins of clock nets
over 60 ps at TT (worst 124.1 ps) on 56 leaves; it counts every load of a
clock net, buffers and gates too, where sign-off counts 15,824 clock pins. The slow leaves are the gated
branches of the hazard window's slots (``u_window.g_slot[*].load_clk``),
the completion entries and some beat-buffer contexts: a BUFx12f driving
11 registers over 82 um (135.4 ps at r41's sign-off), and a BUFx16f
driving 26 register-file clock pins of 61 to 65 fF (97.3 ps). M2 to M5
carry 19 to 46 ohm a micron in the platform's model, so the wires' RC
sets these slews.

``flow/common/clock_split.tcl`` (commit 98fab21) cut each such leaf into
groups of at most 6 pins within 25 um and gave each group but the
nearest a copy of the leaf driver, fed from the driver's input: 149
copies, legalized with every other cell locked (largest move 6.2 um).
After the timing ECO and its route from the guides (0 violations) and the
threshold stage, the flow read 32 leaves over 60 ps, worst 165.4 ps: the
copies hang on the level above (``clknet_1_0_0_u_window.g_slot[*]``),
whose nets then spanned up to 131.6 um from one BUFx12f. The ECO had also
timed the copies' nets without wires, which have none to extract before
its own route, and hold at FF ended at -32.8 ps on
``u_window.g_slot[14].tag_q[10]``'s scan input (its clock 331.4 ps,
74 ps after the port budgets' mean). The stage was taken out of the flow
(commit aaacfef); the script stays in the tree, outside the build.

Threshold stage at the top
--------------------------

On the top's ECO database from one route pass the threshold stage
stopped in OpenSTA (``Path::prevArc`` assertion): its hold round swapped
cells and queried timing while it still held the paths found before,
which the query frees. The stage now reads the cells of all paths first,
each once a round (commit 79bed84); on the same database it then ran to
the end (setup -304.2 to -228.0 ps at SS, hold -16.8 to -12.0 ps at FF,
78 cells swapped). That database was not kept: its one route pass left
36,783 violations and broken wires into the engines (a 106.7 fF net to
``u_engine3/in_ctx[0]`` at 2.7 ns of slew), so the top's ECO now routes
three passes (commit dfc83e1).

The top on r41's engine
-----------------------

The top's timing ECO ran again from ``8_route`` on r41's engine views
(the same as r42's) with two route passes (commit 2e9cd54). A first try
with three passes was killed at its third pass, with 12,549 violations
after its second, when a second make that ``make engine-views`` started
without the first one's ``-o`` options began the engine's route again
and ran the machine out of memory (fixed in commit 922a272). Its repairs
read setup -111.1 ps at SS and hold -53.1 ps at FF before them, inserted
242 buffers for 399 slew violations, and padded 1,119 of 1,126 hold
endpoints under 8 ps (with the engines' margins); 1,361 cells were added.
The ECO's route ended its two passes with 12,549 violations (37,359
after the first). The threshold stage read setup -294.8 ps at SS and hold
-14.8 ps at FF before it; its setup rounds took setup to -218.4 ps, its
slew rounds gave 445 drivers a faster flavour for 723 pins over 310 ps
and left 456, and its hold rounds left -9.9 ps at FF, with 519 cells in
another flavour in all. The final stage reads setup -218.4 ps (TNS
-528.5 ps) and hold +5.1 ps at SS. The worst path runs from ingress queue
3 into ``u_engine3/in_ctx[0]``: an INVx3 drives 106.5 fF of wire, whose
far end sees 2.57 ns of slew and 860 ps of wire delay. The ECO's repairs
did not buffer that net: on the extraction of the first route pass that
they read, the path was not among the worst (those ran through the write
master's data-gate enable, -111.1 ps), and only after the ECO's own route
does the net read 106.5 fF (106.7 fF after the one-pass ECO route of the
first try). Why its first-pass wire read less was not looked into. The top's GDS merged r42's engine GDS and passed the
merge's layer-by-layer check of the engine.

Sign-off's whole run on the top (``runs/r42_top_signoff.txt``, ``-j 12``,
without ``--record``, 66 minutes) passes 19 checks. Ir and macros pass
every item of their own and fail only because their pending rows no
longer name a failure; the rows are removed. Open: routing (37 of 41
items fail; 11,957 lines in its violations file, most of them M2
end-of-line keep-out and cut spacing on V3 to V6, with cut shorts where
the northwest corner's wires crowd), drc (22 of 25 judged items, 471,397
markers in rules that stock blocks break too and that are not judged),
lvs (251 shorts, r40: 1,338), slack (setup -218.4 ps at SS on 9
endpoints, -57.6 ps at TT on 1; hold -9.9 ps at FF on 4 and -1.5 ps at TT
on 1), clocks (ports' registers spread up to 86.2 ps from their mean at
SS, 440 of 1,228 over 58.8 ps; 436 of 10,769 clock pins over 60 ps of
slew at TT, up to 91.0 ps), electrical (116 pins over the slew limit at
SS, and the INVx3 into ``u_engine3/in_ctx[0]`` at 106.5 fF against
92.16 fF), levels (no run at the engine's level has judged the engine
GDS that the top merges) and record (the file holds r34c's top figures).

A tree trial
------------

The tree stage was run once more on r41's placement with
``-distance_between_buffers 30`` added to ``clock_tree_synthesis``, in a
scratch folder, and judged on the estimated wires at TT (M5 for the
clock, as the flow sets it) against r41's tree read the same way: 76 pins
of clock nets over 60 ps (r41's tree: 84), worst 117.6 ps (115.6 ps),
2,589 clock buffers (2,458), and hold after the stage's repairs -24.9 ps
at FF (+8.1 ps). It was not kept and no file of the flow changed.

What is left
------------

The engine's one open item is clock slew on gated branches whose
registers spread along its north edge; a fix belongs in the tree's
construction (buffers along the long branches, or registers held closer),
not in a split on the routed database. The top's route does not converge
in its floorplan, and its worst timing, slew and capacitance rest on the
wires between ingress queue 3 and engine 3. Neither was worked on further
in this run.
