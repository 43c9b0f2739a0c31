Power grid and IR drop at 1.25 times peak
=========================================

``scripts/ir_report.tcl`` gives the static drop of each rail at 1.25 times
peak power, at SS and 0.63 V. Standard-cell power comes from 2,000 cycles of
the bench's ``workload`` run (``scripts/workload_activity.sh``), the SRAMs
draw their specified figures (3, 2, 2.5 and 5 mW), and each engine at the
top draws its own peak. The runs were made on copies of the placed
databases of r13 and r14, with the old grid removed and a new one built, so
no clock tree or routing is counted and the figures are estimates. The
SRAM figures rest on the typical-only views.

The limits at 1.25 times peak are 0.75% (4.7 mV) in the engine and 2.25%
(14.2 mV) at the top, the specification's 0.6% and 1.8% at the workload's
power.

.. list-table::
   :header-rows: 1

   * - Rail
     - Old grid
     - New grid
     - Worst point
   * - Engine VDD
     - 8.97 mV (1.42%)
     - 3.32 mV (0.53%), passes
     - cells at (25.8, 76.4) um
   * - Engine VSS
     - 8.17 mV (1.30%)
     - 3.35 mV (0.53%), passes
     - ``u_parse_hi``
   * - Top VDD
     - 35.3 mV (5.60%)
     - 24.4 mV (3.88%), fails
     - ``u_combiner.g_lane[4]``
   * - Top VSS
     - 34.1 mV (5.41%)
     - 25.4 mV (4.04%), fails
     - ``u_combiner.g_lane[2]``

The old top column already uses the corrected current and bump models
below. The first run of the script, with a whole engine's current on one
node and one feed point per bump, gave 6.27% and 6.80%.

The engine's drop came from the cell rails and the via stacks up to M5,
around clusters of SLVT buffers that draw about 0.15 mA from 5.4 um of
rail. Its M5 straps go from 0.12 um every 5.4 um to 0.216 um every 2.7 um
for each net, which gives six-cut V2 and four-cut V3 and V5 stacks at every
rail. 0.12 um every 2.7 um gave 5.47 mV and 0.216 um every 4.05 um gave
5.10 mV, both over the limit. The M1, M2 and M6 layers and the supply pins
do not change. Wide M5 costs about 14 of 56 M5 tracks every 2.7 um (25%,
against 9% before) and the via stacks about 14 of 75 M3 tracks (19%,
against 5%). The routing cost has not been measured yet.

At the top, M5 follows the engine, and each write-combining lane gets an
M7 pair of its own from a macro grid, because the 10.8 um M7 pitch missed
some of the 8.36 um lanes. M6, M7 and M8 and M9 are as before. The drop
away from the band above the notch is at most 7.4 mV. Along the band the
cells reach 17 mV (VDD) and 20 mV (VSS), and the lanes 24 to 25 mV. The
band sits against the notch, which has no bumps and no supply metal, and
the middle lanes are about 50 um from the nearest bump of their net, fed
from one side. M8 and M9 cannot be made much wider (M8 is at most 2 um, and
straps of 1 um or more need 1 um of space). Moving the lanes onto the bump
row at y = 275 um, or letting the band reach it, is expected to close the
top, and needs a floorplan change. This is open.

Two changes to the model: the solver ties each supply pin to one node at
the middle of its shape, which put an engine's whole current on 26 points
of its centre line, so the top's session splits the engine's M6 pins into
5.4 um pieces. The engine's own drop is still added to the top's. A bump
is taken as a 12 um pad with a feed point every 2.5 um along each strap
under it (495 VDD and 320 VSS points, from 99 and 64).

The grid changes are in commit 40facc3 and take effect at the next floorplan
of each level. The check of the new via arrays against the rules, and the
routing cost, come with that run.
