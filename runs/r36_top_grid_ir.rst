r36 Top grid under sign-off's drop model
=========================================

r35's sign-off read 2.12% VDD at engine 1 and 2.91% VSS at engine 3 against
its 1.8%, while the project's IR script passed. Sign-off's own files of r35
show why. ``ir/VDD.current.csv`` puts each engine's whole current into one
M6 node at the middle of each of its supply pins (x = 125.253 um for
engines 0 to 2, 333.045 um for engine 3), and the only path from there is
along the 0.288 um pin to the nearest core M7 strap:

.. code-block:: text

   M6,116.5600,223.4730,M6,125.2530,223.4730,9.820e-04
   M6,125.2530,218.0730,M6,127.3600,218.0730,2.861e-03
   u_engine1,VDD,M1,125.2530,226.1730,0.685138
   u_engine3,VSS,M1,333.0450,380.3790,0.020386

Summed over those nodes each engine draws 73.11 mA on each net, its
51.18 mW at 0.7 V. The nearest core VDD strap stands 2.1 um from the centre
line over engines 0 to 2 and the VSS straps 3.3 um, and 4.9 and 5.9 um at
engine 3.

Each trial grid was put into r35's final database in place of its own grid,
and sign-off's r35 IR scripts were run on it, changing only the database
path (the unchanged copy gives r35's figures exactly):

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD
     - Worst VSS
     - M7 tracks per engine
   * - r35
     - 2.12%, engine 1
     - 2.91%, engine 3
     - 400 of 3,064 taken
   * - an extra M7 pair over each engine's centre
     - 1.52%
     - 1.75%
     - 21 more
   * - each engine its own M7 pairs every 10.8 um, one on its centre, M8 2.0 um at 6.0 um pitch
     - 1.51%
     - 1.71%
     - 399
   * - the same with M9 1.5 um wide (now in flow/hessonite_deser/pdn.tcl)
     - 1.48%, lane 2
     - 1.673%, engine 3
     - 399

With the last grid, ``signoff run --only ir`` on that database passes
(1.48% and 1.6729% at 272.5 mW, 12 minutes), and ``--only grid,macros``
passes (7 of 7 and 15 of 15). The project's IR script gives 1.156% VDD and
1.272% VSS at the top and 1.751% and 1.756% over both levels (r35: 1.803%
and 1.868%). The bump points are unchanged, so the sign-off configuration
stays as it is. The engines' grid takes a halo of 0.4 um above and below,
since with none pdngen could not repair the 0.35 um strip above engines 2
and 3 (PDN-0179).

The centre pair helps mostly because of the solver's model, while the wider
M8 and M9 help under either. VSS keeps 0.13 points of margin. No router,
rule deck or LVS has seen the new grid: r35's M7 signal wires overlap the
moved straps in the trial databases, so only a full build can confirm it.
All figures rest on r35's netlist and power and on the typical-only SRAM
views, so they are estimates.
