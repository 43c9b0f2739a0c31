Run r43: gaps under 18 nm on M1 to M3, and the top's supply stacks on the M3 tracks
===================================================================================

Run r43 answers a report of spacing faults in the top's GDS of commit
8e29ec8 that sign-off did not show: two edges of M1, M2 or M3 closer
than the kit's 18 nm, at places such as (144.206, 447.496) um on M1,
(28.290, 441.298) um on M2 and (2.360, 322.920) um on M3. The build
folders of earlier runs were gone, so both levels were built again from
synthesis at the flow's 12 threads, in folders outside the checkout.

The check
---------

The kit's design rule manual (Table 3.12.1, M1-M3 design rules) asks at
least 18 nm between any two edges of M1, M2 or M3 (M1.S.1, side to
side), and 25 to 31 nm where one or both edges are 36 nm or shorter
(M1.S.2 to M1.S.5). The flow's KLayout deck, which sign-off's drc runs,
writes M1.S.1, M2.S.1 and M3.S.1 as
``space(18.nm).polygons.not_interacting(edges.with_length(0..36.nm))``,
which drops every marker that touches an edge under 36 nm; its tip-to-side
rules drop every marker that touches an edge over 36 nm, and M1.S.2 writes
its markers under a blank name. A wire's 18 nm end facing another wire's
side is therefore judged by no rule at any distance. On a small layout with
such an end 12 nm from a side on each of M1, M2 and M3
(``tests/checks/spacing_floor_gaps.py``) the deck reports no marker at
all.

``scripts/spacing_floor.drc`` measures the floor alone: any two edges of
M1, M2 or M3 closer than 18 nm, at any length, over the whole layout.
``make spacing-floor`` runs it on both levels' final GDS through
``scripts/spacing_floor.py``, which fails on any gap and on anything that
keeps it from judging (a missing GDS or cell, a KLayout error, a report
without one of the three layers). ``make spacing-floor-bad`` runs it on
the planted layout and requires one gap on each layer; it fails as it
should, and continuous integration runs it. Both sign-off configurations
name the script as an own deck, and on the top sign-off ran it on the
whole GDS, not on the windows that its deck samples
(``runs/r43b_top_drc_seed3.txt``: 117, 78 and 2,341 gaps, as
``make spacing-floor`` counts them, where the deck's rules list nothing
under M1.S.1, M2.S.1 or M3.S.1 on its 451 windows). The check finds no
gap in the kit's cells themselves: all 636 cells of the three flavour
libraries, placed apart in one layout by a script run by hand and not
kept, give none.

Engine (r43a)
-------------

The engine rebuilt from synthesis gave r41's figures at each stage that
was compared: setup +1.8 ps and hold -1.3 ps after global route, 24,286
violations after the first route pass and 0 after the seventh, 24,391 and
0 for the ECO's route from the guides, and +2.0 ps of setup at SS and
+1.1 ps of hold at FF after the threshold stage. Its LEF, its three
timing views and its early-arrival files came out byte for byte as the
committed ones under ``views/deser_engine/``, and its insertion delay as
r41's (mean 395.6 ps, late 425.4 ps at SS). ``make spacing-floor`` finds
no gap under 18 nm in its GDS.

Top, first build (r43b)
-----------------------

The top was built from synthesis at commit 8e29ec8 on the committed
engine views, with the insertion delay and the scan-chain file written
into its build folder before the rebuilt engine had produced them (both
were then found equal to the rebuilt engine's). Global route overflowed by
1,721 units; the first route pass left 33,456 router violations, the
timing ECO's two passes 34,518 and 7,274. After final the flow read
setup -167.3 ps at SS (TNS -5.861 ns) and hold +8.0 ps at SS (-21.9 ps
at FF in the threshold stage).

``make spacing-floor`` on its merged GDS: 2,536 gaps under 18 nm, 117
on M1, 78 on M2 and 2,341 on M3. Every one lies at a violation that the
router reported itself (its report after the ECO's route, matched within
10 nm on the same layer); none comes from the kit's cells, the grid alone
(the placed database with its grid gives none) or the merge. Of the
router's M3 violations after the ECO, 1,167 spacing and 778 shorts were
between a signal wire and a supply via stack, and the M3 gaps stood in
columns 2.7 um apart, the pitch of the M5 straps: at (2.360, y) and
(2.650, y) um, (5.060, y) and (5.350, y) um and so on, on every rail.

Cause. The grid takes each M2 rail up to the M5 strap above it through a
stack whose V2 array has six cuts 36 nm apart, and whose M3 therefore
runs 198 nm across the M3 tracks. The straps' centres stood 3 nm from an
M3 track (offset 0.300 um from the core edge at 2.16 um, centre 2.460 um;
tracks at 0.009 um plus multiples of 0.036 um), so each stack's M3 ran
from 2.361 to 2.559 um: 3 nm from the wire on the track at 2.349 um and
3 nm into the wire on the track at 2.565 um. The router flags both and,
where the strip's wiring crowds, cannot move every wire off them. With
each strap's centre midway between two tracks the cuts stand on the
tracks and the stack's M3 ends lie 18 nm from the wires on the next
tracks, which the rule allows, and each stack blocks the six tracks
under its cuts where it blocked seven. The pitch of 2.7 um is 75 tracks, so every strap moves
alike.

Top, second build (r43c)
------------------------

Commit d098434 sets the offset of the top's M5 straps to 0.315 um (strap
centres at 2.475 um plus multiples of 2.7 um); the straps' width, pitch
and net order are as before. The top was built again from its grid on,
with the same synthesis, floorplan and engine views. Placement and the
tree came out as r43b's (the same figures after stitching); global route
overflowed by 1,715 units. The first route pass left 31,377 violations
(r43b: 33,456) and the ECO's two passes 33,552 and 6,351 (r43b: 7,274).
After the threshold stage the flow read setup -60.8 ps at SS (TNS
-2.103 ns) and hold -45.4 ps at FF, and final read hold -0.7 ps at SS.

``make spacing-floor`` on its merged GDS (``runs/r43_spacing_floor.txt``): 791 gaps under 18 nm (r43b:
2,536), 110 on M1, 89 on M2 and 592 on M3 (r43b: 117, 78 and 2,341).
All 791 again lie at the router's own violations. What is left:

* M3, 592: 266 in the distributor strip (x under 27.2 um), 282 east of
  the column, most in the band south of engine 3, 15 in the column and
  29 over the engines' columns, 13 of them where the top's wires reach
  into the corners of engines 2 and 3 (around (27, 441) um and
  (431, 306) um), over their obstructions. The router's M3 spacing
  violations with a supply stack fell from 1,167 to 365; the one
  examined is a signal wire that ends 14 nm below a stack (tip to side).
* M1, 110, 100 of them in the strip: the one examined (on r43b) is pin
  access, where a V1 via's M1 cover on one pin of an OAI22x1 stands
  17 nm from the cell's next pin.
* M2, 89: 58 east of the column, 23 in the strip, 5 at the same engine
  corners.

Of the twelve places named in the report on r42's layout, four hold a
gap on r43c's (matched within 10 nm on the same layer): M1 at (144.206,
447.496) and (229.634, 279.017) um, M2 at (28.290, 441.298) um and M3
at (15.993, 359.664) um; on r43b, four had, among them M3 at (2.360,
322.920) um at a stack's end. The other eight hold none on r43c's.

These go with the top's route, which does not converge (signoff/pending,
top_route and hessonite_deser:routing), and are listed as a miss with
their figures.

Sign-off on the second build
----------------------------

Sign-off's whole run on r43c (``runs/r43_top_signoff.txt``, ``-j 12``,
without ``--record``, in the build folder outside the checkout) passes 21
checks, ir among them (1.435% of drop with the moved straps, an estimate
on the typical-only SRAM views), and leaves eight open, each on its row
in ``signoff/pending``: routing (5,886 violations in its file), drc, lvs
(314 shorts), slack (setup -60.8 ps at SS on 43 endpoints; hold -45.4 ps
at FF on 37), clocks, electrical, levels and record. Its drc check lists
the own deck's items with 110, 89 and 464 gaps on M1, M2 and M3; the own
deck's report in that run holds 110, 89 and 592 edge pairs, the same as
``make spacing-floor``, and why sign-off's item counts 464 of the 592 was
not looked into. The deck's own rules fail 17 items, most of them in the
band south of engine 3 and at engine 2's northwest corner, where the
route keeps its violations.

What was not run
----------------

* No further route pass or clean-up round of the top to remove the gaps
  left; they are router violations among the 6,351 that the ECO's route
  keeps.
* The engine's grid, whose 0.12 um straps take three-cut stacks, was not
  changed: its route ends with no violation and its GDS has no gap under
  18 nm.
* A whole sign-off run of the engine on this build; its drc check ran
  with the own deck (see the README).
