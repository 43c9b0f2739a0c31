r36 drc markers traced to their sources
=======================================

r36 builds nothing. It reads r35's sign-off drc output (commit 691ad97) and
finds the layout objects under each marker. The data are the kit deck's
window reports at each level (60 windows at the engine, 451 of the 2,254 at
the top), the markers that sign-off counts in ``violations.txt`` (539 and
11,849), each level's ``9_final.gds`` and ``9_final.def``, and the
router's last report, ``8_eco.drc.rpt``. Every counted marker was looked up
in the level's GDS on the rule's layer with KLayout's Python module. For a
spacing edge the lookup also took the shapes within the rule's distance
outside the edge. A wire's net comes from its GDS property. A via's net
comes from the wires that its metal overlaps. The DEF gives each net's use
and rule and the router's patches (its ``RECT`` shapes). At the top, a
shape counts as the engine's when it lies in an engine instance. A window
shape that the level's GDS lacks was drawn by sign-off for a black-box
macro. Each marker was then matched against the router's own report within
50 nm on the same layer. The scripts ran outside the flow and are not in
the repository. No flow, database or GDS was changed, and the deck was not
run again.

.. list-table::
   :header-rows: 1

   * - Source
     - deser_engine
     - top, own shapes
     - top, inside the engines' layout
     - at a router violation
   * - grid vias on the engine SRAMs' M4 supply pins
     - 0
     - 0
     - 8,361
     - 0
   * - routed wires, vias and patches against the supply grid
     - 300
     - 1,050
     - 756
     - all but 3
   * - routed wires, vias and patches alone (of them with a patch)
     - 239 (73)
     - 752 (201)
     - 413 (118)
     - all
   * - top routes inside an engine's blockage, M2 to M6
     - none
     - 416
     - none
     - 414
   * - top M7 routes over an engine
     - none
     - 101
     - none
     - all
   * - total
     - 539
     - 2,319
     - 9,530
     - 539 at the engine, 3,483 at the top

The classes that sign-off's summaries name break down as follows. The
"alone" column includes the routes with patches.

.. list-table::
   :header-rows: 1

   * - Level, rule
     - markers
     - SRAM pin vias
     - against the grid
     - routes alone
     - top routes in or over an engine
   * - engine M4.AUX.3, M4.S.2, M4.S.1
     - 159, 140, 131
     - none
     - 159, 2, 131
     - 0, 138, 0
     - none
   * - engine V4.S.1-2-3, other rules
     - 66, 43
     - none
     - 0, 8
     - 66, 35
     - none
   * - top M4.W.3
     - 8,327
     - 8,327
     - 0
     - 0
     - 0
   * - top M4.S.2, M4.S.1, M4.AUX.3
     - 775, 642, 731
     - 34, 0, 0
     - 64, 640, 729
     - 662, 0, 0
     - 15, 2, 2
   * - top V4.S.1-2-3, other rules
     - 441, 933
     - 0, 0
     - 62, 311
     - 304, 199
     - 75, 423

Grid vias on the SRAM pins
--------------------------

Every M4.W.3 marker at the top lies on a pad of the engine's macro grid.
These are the M4 to M5 vias that ``add_pdn_connect -grid macros -layers
{M4 M5}`` in ``flow/deser_engine/pdn.tcl`` draws on each SRAM's M4 supply
pins (``via4_5_216_96_2_1_250_58``, and ``VIA45_1_3_58_58`` where a strap
overhangs a pin's end). Each pad has the pin's height, 96 nm, which is
four times the M4 minimum width. At the engine level, sign-off draws the
black-box SRAM's pins in each window, so every pad merges into a pin
16.624 um long and no marker arises. At the top it draws pins for the top's
own SRAMs only. The engine's GDS has no shapes for its SRAMs, because the
Makefile streams the kit's empty abstracts and ``scripts/merge_gds.py``
copies the engine's GDS unchanged. So every pad inside an engine stands
alone and gives a marker on each of its vertical edges. Another 34 M4.S.2
markers lie between such a pad and a routed wire. The router does not know
this rule, so none of these markers is in its report.

.. code-block:: text

   top M4.W.3 at (29.884, 192.816), window78: only shape u_engine1 via4_5_216_96_2_1_250_58 (VSS), M4 29.668 192.768 29.884 192.864
   engine window59: pad M4 108.076 43.344 108.292 43.440 on a window shape 98.112 43.344 114.736 43.440 (g_stack[0]'s VSS pin), absent from 9_final.gds
   pads 96 nm tall in the engine's windows: 210, all on pins drawn by sign-off
   pads 96 nm tall in the top's windows: 1,354 over the top's SRAMs, all on pins drawn by sign-off, and 5,405 over the engines, none on a pin

To remove these markers, stream the SRAMs' M4 supply-pin rectangles into
the engine's top cell together with its GDS, so that the top checks what
the engine's windows check. The other course is a tool row, if sign-off is
expected to draw the pins of macros nested in a hardened block. Neither has
been tried.

Routes against the supply grid
------------------------------

The M4.S.1 and M4.AUX.3 markers at both levels, and most V3 markers, lie
between the router's wires or vias and the grid's M2 to M5 via stacks. The
command ``add_pdn_connect -layers {M2 M5}`` in each level's ``pdn.tcl``
puts a stack wherever an M5 strap crosses a rail of its net. These are
``VIA34_1_2_58_52`` and ``VIA45_1_2_58_58`` in the engine (15,086 stacks,
as in the platform's stock grid) and ``VIA34_1_4_58_52`` and
``via4_5_216_32_1_1_250_58`` at the top (50,483 stacks, with M5 at 2.7 um
and 0.216 um wide). A stack's M4 pad is centred on its rail, and the
0.27 um rows put a rail on an M4 track (12 nm plus a multiple of 48 nm) for
one rail in eight. The offsets of the engine's stacks spread evenly over
0, 6, 12 up to 42 nm, about 1,900 stacks each. So each pad reaches into a
neighbouring track. At the engine, 132 of these 300 markers (495 of 1,050
at the top, and 295 of 756 in the engines' layout) have a signal wire
overlapping the supply metal, which is a short. At the top, straps of M5
to M7 add the M5.S.1, M6.S.1, M6.AUX.3 and M7.AUX.3 markers.

.. code-block:: text

   engine M4.AUX.3 at (40.208, 14.040): signal wire _031310_ M4 39.741 14.016 41.544 14.040 over VSS stack pad VIA45_1_2_58_58 40.208 14.028 40.312 14.052
   engine M4.S.1 at (40.452, 18.072): signal wire _028107_ up to y 18.072, VDD stack pads 40.400 18.078 40.504 18.102, 6 nm apart
   top M4.AUX.3 at (423.840, 265.944): signal wire _27531_ M4 422.832 265.920 424.245 265.944 over VDD pad via4_5_216_32_1_1_250_58 423.840 265.938 424.056 265.962

Routes alone
------------

The rest of the M4.S.2 markers and most of the V4, V5 and V6 spacing
markers lie between the router's own shapes on one track or in one via
column. These are line ends under 40 nm apart, double cuts under 33 nm
apart and min-area patches. ``flow/common/final.tcl`` writes the patches
into the DEF, and so into the GDS.

.. code-block:: text

   engine M4.S.2 at (47.006, 14.700): patch of _031320_ 46.973 14.688 47.006 14.712, 23 nm from scan_hop_4_264_out's VIA45 at 47.029
   engine V4.S.1-2-3 at (39.684, 14.364): two VIA45 cuts of clknet_0_u_beat_buffer.g_slot[53].slot_clk, 24 nm apart
   top M4.S.2 at (423.205, 273.180): net1633's VIA34 at 423.205, 32 nm from u_combiner.g_lane[3].u_lane.rdata[33]'s VIA34 ending at 423.173

Every marker in this class and the grid class is at a violation in the
router's own report, except three V4.M4.EN.1 markers at the top, where a
signal wire overlaps a stack's pad. These markers come from the final
route, the ECO's one pass from the guides (``detailed_route
-droute_end_iter`` in ``flow/common/eco.tcl``, and the same in
``route.tcl``), because the Makefile sets ``ROUTE_PASSES`` to 1. A full
route (``ROUTE_PASSES=64``) lets the router repair them. The stock grid has
the same stacks, and stock blocks break none of these rules. The top's
denser M5 doubles its stacks. A 5.4 um pitch there would halve them, at a
cost in IR drop that has not been estimated. Neither change has been run.
The engine's full route was stopped in r26d, when its second pass was
heading for about two and a half hours.

Top routes in and over the engines
----------------------------------

At the top, 416 markers lie inside an engine's outline on M2 to M6, where
the engine's abstract blocks every layer (``write_abstract_lef
-bloat_occupied_layers`` in ``flow/deser_engine/abstract.tcl``). Another
101 lie on the top's M7 over an engine. Of these 517, only 21 lie within
the engine pins' 0.24 um of an edge, and 438 lie within 25 um of engine 3's
southwest corner, at the channel mouth by the L's inner corner. The top's
DEF holds top wires more than 0.3 um inside an outline for 55 nets in
engine 3 (75 um of M6 and 53 um of M2), 5 nets in engine 1, 3 in engine 2
and none in engine 0. The global route's guides lead them there. For
example, in ``7_groute_enable.guide`` the net ``u_combiner.evict_tag[35]``
has an M3 guide from (237.12, 308.37) to (237.69, 318.06), up to 2.7 um
inside engine 3. The top's global route runs with ``-allow_congestion``
(``GROUTE_ALLOW_CONGESTION=1`` in the Makefile, and again in ``eco.tcl``).
In r35 it left 1,904 units of overflow, and on r34c 82% of the overflow lay
on tiles of no capacity over the engines and at this mouth. The detailed
router follows these guides through the blockage. Only 75 of the markers
touch the engine's own shapes, and none comes from the merge, whose engine
cell matches the engine's GDS layer by layer. To remove them, the top's
global route must end without overflow at that mouth.

.. code-block:: text

   top V3.S.1 at (237.480, 311.238): top VIA34 of u_combiner.evict_tag[35] beside u_engine3's VSS stack VIA34_1_2_58_52, 2.4 um inside the engine's west edge
   top M7.S.1 at (235.648, 311.984): 23 top signal wires on the one M7 track 235.648 to 235.680, from y 308.8 to 311.2, with their VIA67 cuts

Other objects
-------------

No marker comes from a wider wire. The engine's clock nets carry the
tree's non-default rule (``CTS_NDR_*``, from ``clock_tree_synthesis`` in
``flow/common/cts.tcl``). That rule keeps the default width and doubles the
spacing. 14 of the engine's 539 markers touch a clock net, in the same
classes as signals. The top's clock nets carry no rule
(``GROUTE_CLOCK_NDR=0``), and 122 of its markers touch one. Block pins are
streamed to the pin datatype (for example 40/251), which the deck does not
read.

Not checked: the deck covers a fifth of each die, so these counts describe
its windows only. The cut between classes rests on the shapes that touch
each marker, and a via's net is inferred from overlapping wires. Two V2.S.2
markers in engine 3's blockage and the three V4.M4.EN.1 markers have no
router violation within 50 nm. None of the changes above has been run.

SRAM pins drawn in the GDS
--------------------------

The first course above has since been built and checked on r35's data. The
GDS step of each level now draws the kit's SRAM cells (``fakeram_*`` and
``fakeregfile_*``) with their LEF pins. ``scripts/macro_pin_shapes.py``
reads the SRAM LEFs from the platform's ``lef/`` folder and writes
``sram_pins.gds`` into the level's build folder. That file has one cell per
SRAM, with every pin rectangle, signal and supply, on its metal (M4, 40/0)
and the pin's name as a label on the layer map's label datatype (40/2).
Obstructions are not drawn. The engine's def2stream reads the file together
with the kit's cell GDS and no longer allows empty ``fake*`` cells, so it
fails when an SRAM has no cell. The top's ``merge_gds.py`` reads the file as
one more cell library and runs without ``--allow-empty``, so its kit check
holds the top's SRAM cells to the file. The engine's ``fakeregfile_64x64``
equals the top's and is shared with it. The engine's other SRAM cells come
in with the engine's GDS.

Only the GDS step and sign-off's ``drc`` and ``lvs`` were run again
(``signoff run ... --only drc,lvs -j 3``), in a separate clone whose build
folder held r35's final DEF and database at both levels (commit 691ad97).
The routing and the grid are r35's. The new engine GDS differs from r35's
only in its three SRAM cells (249, 298 and 245 rectangles, each with its
label), and the merged top only in its four SRAM cells. The merge's own
check passes, ``make gds-merge-bad`` still fails all three bad engine
files, and a merge on r35's engine GDS, whose SRAM cells are empty, now
fails. The script stops on a pin drawn as a polygon, on a layer that the
layer map lacks, on a macro given twice, on a LEF that ends inside a macro,
on an origin offset and on a missing file. def2stream stops when one SRAM
is left out of the pin file.

.. code-block:: text

   macro_pin_shapes: fakeram_256x64: 141 pins, 249 on M4 40/0 with labels on 40/2
   merge_gds: checked deser_engine flat against build/flow/deser_engine/9_final.gds, layer by layer (213 s)
   merge_gds: PASS build/flow/hessonite_deser/9_final.gds
   merge_gds: FAIL empty cells: deser_engine_fakeregfile_64x64, fakeram_256x64, fakeregfile_128x64
   [ERROR] LEF Cell 'fakeregfile_64x64' has no matching GDS/OAS cell. Cell will be empty.

The engine's "before" run is a new run on r35's GDS, and it gives exactly
r35's markers. The top's "before" is r35's own run, on the same sign-off
version (1.6d). The sampled windows are the same in each pair (60 of 300 at
the engine, 451 of 2,254 at the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - engine, r35 GDS
     - engine, pins drawn
     - top, r35
     - top, pins drawn
   * - drc markers judged
     - 539
     - 555
     - 11,849
     - 3,932
   * - M4.W.3
     - 0
     - 0
     - 8,327
     - 0
   * - M4.S.2
     - 140
     - 156
     - 775
     - 1,179
   * - M4.AUX.3
     - 159
     - 159
     - 731
     - 737
   * - markers in stock rules, not judged
     - 24,852
     - 24,884
     - 405,083
     - 405,850
   * - lvs shorts
     - 1,585
     - 1,585
     - 1,266
     - 1,266
   * - lvs opens, ports without labels
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - drc and lvs time
     - 755 s, 141 s
     - 708 s, 137 s
     - 2,643 s, 1,069 s
     - 3,902 s, 806 s

At the top, all 8,361 markers that the first section traced to the grid's
pads are gone: 8,327 M4.W.3, 17 M4.S.2 and 17 M4.S.3 (a stock rule). The
first section's 34 M4.S.2 on those pads were 17 markers at the pad's end and
17 at the signal wire beside it. The 17 at the pad's end remain, since the
supply pin now ends in the same place. LVS did not get worse at either
level. Its shorts, opens and ports are the same, and the first five shorts
that it names are the same too.

New markers come from the SRAMs' own pins. The deck finds the same 32,125
markers in the engine's 60 windows in both runs, rule by rule, because
sign-off drew these same pins before for each empty SRAM. What changed is
what sign-off counts. Once the cells hold shapes, sign-off no longer takes
the SRAMs as black boxes, and it counts the markers between one SRAM's own
pins that it had left out before. The kit's LEFs place the signal pins 0 to
24 nm from the macro's edge and start the supply pins 48 nm in, so a signal
pin beside a supply pin is 24 nm from it, below the 40 nm of M4.S.2. There
are 35 such pins in ``fakeram_256x64``, 52 in ``fakeregfile_128x64``, 67 in
``fakeram_256x128`` and none in ``fakeregfile_64x64``. All 48 new markers at
the engine lie on 8 of these pins of ``g_stack[0]``'s macro (16 M4.S.2 and
32 M4.S.3). At the top, 421 new M4.S.2 markers lie on such pins, 159 of them
on the engines' SRAMs and 262 on the top's own ``fakeram_256x128``, together
with 783 new M4.S.3 markers. The six new M4.AUX.3 markers and one new
V3.M4.AUX.2 marker lie where other M4 (a routed wire, or a via's pad over an
engine's SRAM) overlaps or abuts a supply pin, so that the merged shape
bends.

.. code-block:: text

   engine before, lvs: note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
   engine after, lvs:  note: traced to their pins, and not checked inside: fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
   engine after, new M4.S.2 at (114.736, 38.016) and (114.760, 38.016): VSS pin 98.112 37.968 114.736 38.064, rd_out[32] 114.760 38.016 114.784 38.040
   top after, M4.AUX.3 at (444.907, 267.264): supply pin 436.740 267.216 444.908 267.312 and a signal wire from 444.901 on the same track

A variant was also checked at the engine only. The same pin metal, without
labels, was placed in the engine's own cell, and the SRAM cells were left
empty. Sign-off then still took the SRAMs as black boxes and gave r35's
figures exactly (539 markers, 24,852 stock markers, 1,585 shorts). Its lvs,
however, now named extra metal (``the database has no metal on M4 at
109.804 99.216 um``). That variant has not been merged into the top or run
there, and it is not in the flow.

Not checked: the windows cover a fifth of each die. Over the full die, the
LEF's 24 nm gaps give 244 such pins in each engine and 134 in the top's two
``fakeram_256x128`` macros. None of the other classes above was changed.
The other open items still stand at r35's figures (the router's patches,
the stacks against routed wires, and the top's routes in the engines'
blockage).
