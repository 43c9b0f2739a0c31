r32 top route and r33 engine rebuild
====================================

r32 routed the top on the engine's r29 views with the files of commits
472d1a5 and ffb08a8. Its global route was taken up from r31e's checkpoint
after setup repair, so that repair ran under the earlier func constraints.
The figures below were read from its logs and sign-off report before the
machine was replaced; the build folder did not survive.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold
   * - global route, before padding
     - -66.6 ps (TNS -375.2 ps)
     - -45.0 ps at FF
   * - after 1,132 padding cells (7 min)
     - -66.5 ps
     - +2.9 ps
   * - data-gate enable placed at its gates
     - -10.4 ps (TNS -193.6 ps)
     - +2.9 ps
   * - one detailed-routing pass, final report
     - -69.1 ps (TNS -940.9 ps)
     - -1.8 ps at SS
   * - sign-off
     - -69.1 ps on 19 endpoints
     - -29.9 ps at FF on 860 endpoints

The routing pass took 31.8 minutes at 14 threads and left 39,142
violations (r27: 51,722). Sign-off ran without drc, lvs, mutants, coverage
and record. lock, size, design, structure, equiv, bench, crossings, rtl,
placement, power, grid, parasitics and corners passed; macros and ir
passed but for their pending rows, which are removed. gatesim failed on
the mixed case of the synthesized netlist, electrical on 797 slew pins and
on m_axi_wready without a port buffer. The port skew script passed on all
four engines (worst 48.2 ps against 58.8 ps). The results of clocks,
routing, sdc, constrained, exceptions, levels, goals and flat timing were
not read before the machine went.

The gate-enable stage now puts a buffer back at m_axi_wready's pin when its
walk takes the port's buffer off, and stops if the repair removes it
again. This change has not been run.

r33 rebuilt the engine on a new machine from the files of commit ffb08a8
at 12 threads in about 50 minutes: global route -3.4 ps and +7.3 ps of
hold, one routing pass of 20.6 minutes (peak 29.8 GB) with 30,757
violations, and -80.0 ps of setup in the final report. The committed views
now come from r33. A partial sign-off (``runs/r33_engine_signoff.txt``)
passed lock, parasitics, placement, macros, grid, power and ir, and left
slack (-80.0 ps setup, -2.9 ps hold at FF on one endpoint), clocks (74.9 ps
at TT), electrical (94 pins) and routing open.

The gatesim miss was traced in a copy of the tree after r33 (Verilator,
sign-off's own build command with a bound monitor). The synthesized netlist
and the RTL match on every traced signal until cycle 1384, where the
bench's stream source and AXI memory draw from one random state in a
simulator-chosen order and so pick different streams. With the source on a
generator of its own, the two traces match for all 6,012 cycles, but the
mixed case then fails on the RTL too (483 cycles), because the 500-cycle
floor over 3/4 of a 266-beat phase caps the acceptance rate at 0.249 beats
per cycle. The bench is not yet changed.
