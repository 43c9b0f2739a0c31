CI on a fresh clone, and the engine placed from the retimed RTL
==============================================================

``bash .ci/run`` ran in a fresh clone of commit 186007a (the RTL of commit
276f275) with ``CI=true`` and an empty ``HOME``, as CI does.
Its flow part synthesized and globally placed the engine. The same clone's
global placement was then taken through ``make
build/flow/deser_engine/5_place.odb``, the stage that repairs timing.

Engine
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08 (inputs not registered)
     - This run (commit 276f275)
   * - Synthesized cells
     - 77,070
     - 84,123
   * - Synthesized area, of which macros (um2)
     - 14,130, 3,839
     - 14,929, 3,839
   * - Die (um)
     - 195.8 x 141.5
     - 201.6 x 145.3
   * - WNS after repair_design (ps)
     - -1036.5
     - -553.5
   * - WNS placed (ps)
     - -542.3
     - -90.9
   * - TNS placed (ns)
     - -2,576
     - -258
   * - Placed cells, area (um2)
     - 79,465, 11,658
     - 86,427, 12,580
   * - SLVT share
     - 14.0%
     - 15.5%
   * - Hold at SS, ideal clocks (ps)
     - +21.7
     - +12.4

.. code-block:: text

   5_place_repaired: setup WNS -553.5 ps, TNS -3609993.9 ps, hold WNS 12.4 ps (slow corner)
   [WARNING RSZ-0062] Unable to repair all setup violations.
   5_place: setup WNS -90.9 ps, TNS -258473.0 ps, hold WNS 12.4 ps (slow corner)
   place: 86427 cells, 12580 um2; SLVT 15.5%, LVT 23.2%, RVT 61.3%

The input registers, the split hazard window issue and the pick loop
rework removed every path of r08's table. The worst paths left:

.. code-block:: text

   -90.9  disabled_q               -> u_beat_lo macro raddr   (P0: pick and address select)
   -87.6  disabled_q               -> u_pipeline.p1_mode[1]   (P0)
   -84.3  u_window.line_state[19]  -> u_window.alloc_onehot[10]  (window line allocation)

The P0 path was estimated at -87 ps before placement, so the estimate held.
WNS is 7.7% of the period against the 5% (-59 ps) that this step aims at,
so placed timing stays open in signoff/pending. The next RTL change splits
the request mask out of the pick and precomputes the free line per residue
one cycle ahead.

CI parts
--------

The flow part passed in the clone in 33 minutes: the flow's checks after
global placement (setup, macros, both supplies), the floorplan and scan
check (12 items), and signoff's early runs on the engine's database and the
top's netlist.

.. code-block:: text

   check: 12 passed, 0 failed
   SIGNOFF PARTIAL deser_engine (not signed off): 5 passed; ...
   SIGNOFF PARTIAL hessonite_deser (not signed off): 4 passed; not applicable: placement; ...

The model's unit tests and the generated-case check passed. The case check
regenerates ``tests/cases`` and compares it with the committed files. It was
seen to fail on a copy of the cases with one line added to
``workload/beats.hex`` (``Files ... beats.hex ... differ``, exit 1).

The engine's function checks in this run stopped at the bench build,
because the engine's configuration did not name the descriptor store's
macro, which the top bench that the engine is tested in needs. The
configuration and the engine's design file now name it, and the bench then
passed at the engine level too (run ``engine_function`` in r10). The top's
function run in the clone was stopped to free the cores; the same checks
on the same RTL are run ``mut_top`` of r10.
