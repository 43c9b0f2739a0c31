Top floorplan and power grid
============================

The top's size follows from the engine's placed outline, 188.9 by 136.6 um:
a 25 um strip, two engines and a 12 um channel across, and a 49 um east
margin for the descriptor store give a die of 468.6 by 438.5 um, and three
engines with two channels give its height. The southeast blockage starts
14 um east of engines 0 and 1 and runs up to half the height: 238.5 by
219.2 um, 25% of the die. The top's own cells (4,895 um2 synthesized) fill
14% of what the engines, macros and the notch leave. The plan's 360 by
335 um assumed 24,000 cells an engine; the engine synthesized at 71,408.

First grid: VSS cut at the notch and between lanes
--------------------------------------------------

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_804_10_9671/VSS at location (456.786um, 219.240um).
   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_922_6_Left_6263/VSS at location (295.542um, 251.100um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

257 cells were off VSS in two places. The first row above the notch has its
lower VSS rail on the notch's edge, and the routing keep-out over the notch
reached that edge, so ``pdngen`` removed the rail. Between the write-combining
lanes, the 8 um gaps left rows of 4 um between the halos, narrower than the
5.4 um pitch of the M5 strap pairs, so some row pieces had no strap at all.

The keep-out now stops 0.1 um below the first row, the lane gaps are 10 um
(6 um rows), and ``tapcell -row_min_width 6`` drops any shorter row. Both
nets then passed ``check_power_grid``.

Second grid: straps off the bump sites
--------------------------------------

The M8 and M9 straps are meant to put a VDD strap's centre on every
multiple of 5 um, so that each VDD bump site (25 + 50i, 25 + 50j) lies on a
VDD strap. The offset was computed as if ``pdngen`` measured it to a
strap's edge and placed VDD first; it measures to the centre and placed VSS
first, so the VDD centres came out at 1.8 um past each multiple of 5. The
stripes now start with ``-starts_with POWER`` and the offset is to the
centre. ``scripts/bump_sources.tcl`` reads the grid and fails if a bump
finds no strap of its net; it found all 65 sites over the L, and its output
is the ``[power]`` table of ``signoff/hessonite_deser.toml``.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS
     - VDD M9 centres (um)
     - Bump sources
   * - First
     - 257 cells unconnected
     - 6.8, 11.8, ...
     - not written
   * - Keep-out and rows fixed
     - connected
     - 6.8, 11.8, ...
     - off the sites
   * - Offset to the centre, VDD first
     - connected
     - 5.0, 10.0, ...
     - 161 points at 65 sites

The grid took 3.5 minutes, most of it in ``check_power_grid``. No IR drop
was computed: that needs the routed layout and the workload's power, so the
drop estimates in ``flow/*/pdn.tcl`` are hand calculations only.
