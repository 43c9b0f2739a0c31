Top clock tree of its own
=========================

The stock tree of r14 and r20 balanced the top's registers up to the
engines' internal latency, spread them from 239 to 1,005 ps, and its hold
repair ran out of buffers (RSZ-0060) twice. The top now has its own stage,
``flow/hessonite_deser/cts.tcl``, run by an explicit rule in the Makefile.
The engine keeps ``flow/common/cts.tcl``.

What the stage does
-------------------

#. It takes the SRAM and engine clock pins off the clock nets.
#. It groups the ungated registers into tiles of 75 um, each behind its own
   buffer, and builds the tool's tree over the top's own sinks.
#. Each SRAM clock pin gets its own buffer on a leaf of the register tree,
   outside any clock gate.
#. Each engine's clock pin gets a branch of its own from the clock port, a
   BUFx12f repeater every 110 um along the channels.
#. Delay cells (BUFx2) are added top-down until every top register reaches
   the target: the later of the latest top register and the latest engine
   pin plus the engine's insertion plus 10 ps. reg_clk and tck are balanced
   to their own latest registers.
#. Each engine pin is padded to the top's mean arrival less the engine's
   insertion, so that the registers on both sides of every engine boundary
   see the same mean arrival.
#. The constraints are read again (port budgets follow the tree), and setup
   and then hold are repaired at SS and FF with 10 ps of hold margin and at
   most a tenth of the cells in buffers.

``scripts/engine_insertion.tcl`` writes the engine's register latency at SS
from its shift-stage database (mean 370.1 ps, late 398.7 ps), and refuses a
database without a tree. Before that check it read 10,399 ps from the
engine's placement, with its ideal clock.

The hold repair frees the kit's HB delay cells (RVT), which the platform's
pattern for x0p67 cells bars. With BUFx2 alone it stopped at RSZ-0060 after
5,234 buffers with -25.1 ps left, in a separate build on r20's placement.

Result
------

On r22's placement, in the main build at 8 threads (SS latencies, late):

.. code-block:: text

   6_cts_tree: setup WNS -420.1 ps, TNS -3601.6 ps, hold WNS -119.7 ps (SS FF)
   6_cts: setup WNS -370.5 ps, TNS -651.2 ps, hold WNS 7.7 ps (SS FF)
   [INFO RSZ-0032] Inserted 2345 hold buffers.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pins
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - Ungated top registers
     - 1,760
     - 728.2
     - 742.4
     - 761.7
   * - Gated top registers
     - 8,740
     - 678.6
     - 741.9
     - 759.5
   * - SRAM clock pins
     - 18
     - 734.5
     - 748.6
     - 758.5
   * - Engine clock pins
     - 4
     - 337.6
     - 347.5
     - 353.1
   * - Engine registers (pin plus 398.7 ps)
     -
     - 736.3
     - 746.2
     - 751.8
   * - reg_clk registers
     - 91
     - 305.8
     - 436.5
     - 449.1
   * - tck registers
     - 123
     - 252.8
     - 423.8
     - 435.2

The top's registers and SRAMs spread 83.1 ps (34.8 ps in the separate
build on r20's placement, where no gated register lagged). Insertion is
about 742 ps, set by engine 0, whose pin is about 500 um of wire from the
clock port and cannot be clocked before about 330 ps. Against r20's tree:
1,450 hold endpoints before repair instead of 3,431, and 2,345 hold buffers
that fit within the limit, instead of 12,920 that did not.

Setup after the stage fails at 19 endpoints:

.. code-block:: text

   reg_ack (output)                         -388.9 ps
   u_master.u_data_gate.u_icg/ENA            -60.5 ps
   u_engine0/scan_in[0], [1], [4], [2], [18] -49.6 to -4.7 ps
   scan_out[19], [16], [17] and 8 more       -15.8 to -0.5 ps
   u_combiner.g_lane[7].u_lane.u_macro/raddr_in[3]  -11.4 ps

``reg_ack`` came from the constraints: the bound from ``reg_rst_n`` with
``-ignore_clock_latency`` dropped the capture latency but kept the launch
side's mean arrival of reg_clk (436 ps). That bound is removed from the
functional constraints, and ``reg_rst_n`` is now timed as a reg_clk input
with the register port's budget, as the rest of the port is. The stages of
this run read the old line. The other misses are open.

Not run yet on this tree: global route, the clock slew limit, and
``scripts/port_skew.tcl``, which failed on all four engines in the separate
build (its latency file gives 0.0 for 327 of the engine's 544 ports, and the
engine's own port registers spread from 274 to 444 ps).
