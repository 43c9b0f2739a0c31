Engine from synthesis to global route
=====================================

The engine was built again from an empty build folder on the RTL of commit
6f66338 (the RTL of 276f275 with 20 scan chains per engine), with the
functional constraints now holding ``scan_en`` and ``test_mode`` at 0. The
run then went on through the new stages: clock tree, chain stitching,
shift-mode hold repair and global routing. All stages ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Note
   * - Synthesis
     -
     -
     -
     - 84,131 cells, 14,929 um2
   * - Placement, after ``repair_design``
     - -420.9
     - -228,697
     - +12.3
     - ideal clocks, SS
   * - Placement
     - +2.1
     - 0
     - +12.3
     - 85,577 cells, 12,496 um2, SLVT 14.9%
   * - Clock tree, before repair
     - -221.6
     - -52,259
     - -98.2
     - SS and FF
   * - Clock tree
     - -0.8
     - -0.8
     - +8.5
     - 2,206 hold buffers
   * - Stitch
     -
     -
     -
     - 20 chains of 808 or 809 flops
   * - Shift-mode hold
     -
     -
     - +9.6
     - 846 buffers on ``scan_en``, 9,145 hold buffers
   * - Global route, before repair
     - -66.3
     - -14,511
     - -3.2
     - no overflow
   * - Global route
     - -9.9
     - -50.9
     - +8.1
     - 575 more hold buffers

Placement
---------

The same RTL placed at -90.9 ps in r11. Holding the scan enable at 0 in the
functional mode gave +2.1 ps here. Before, 1,500 repair moves were spent on
paths from ``scan_en`` at 850 MHz, which do not exist while the core runs.

Clock tree
----------

The tree is built from LVT buffers with the clock wires estimated on M5, and
the 12 SRAM clock pins are taken off the net while it is built. Each pin is
then joined to the nearest leaf of the register tree. The first version
chose the nearest leaf of any kind and put ``u_parse_lo``'s clocks behind an
eviction-FIFO clock gate. The stage now follows each leaf up through the
buffers and accepts only a leaf of the SRAM's own net.

Before repair, the worst 981 endpoints were clock-gate enables:

.. code-block:: text

   quarter_ctx[1] -> u_beat_buffer.g_slot[80].u_slot_gate.u_icg/ENA   -221.6 ps
   418.3 source latency quarter_ctx[2]/CLK
   -214.1 target latency u_beat_buffer.g_ctx[22].u_entry_gate.u_icg/CLK

The gates are sinks of the upper tree, so their clock edge comes about
200 ps before the registers' own edge. A beat-buffer slot gate's enable comes
from a 64-way select of the context's tail and a compare, which then has
200 ps less than a register path. Repair sized these paths to -0.8 ps. The
RTL should give each slot and entry gate an enable from a register, so that
the routed design keeps margin there. This is open.

Scan
----

The chains are stitched by location on the tree database: 20 chains, 808 or
809 flops each, 23,607 um of chain wire. This run used an earlier form of
the stitch stage, which ended with a ``repair_design`` over the whole design
(43 buffers in 17 nets). The committed stage buffers only the long hops of
the chains, because the general repair also changed functional nets. The functional constraints hold
``scan_en`` constant, and the resizer passes over constant nets, so the net
still reached 16,477 pins when the shift stage began. That stage frees
``scan_en`` and ``test_mode``, gives them their buffer trees (846 buffers)
and repairs hold at 10 ns at both corners. It needed 9,145 hold buffers,
about one for every two flops, because a chain ordered only by location
crosses clock leaves with up to about 80 ps between them. Ordering each
chain by clock leaf first would cut this. This is open.

Global route
------------

.. code-block:: text

   M2   60.02%   M3   51.37%   M4   46.52%   M5   20.09%   M6   19.51%
   Total 40.91%, overflow 0

Setup came to -9.9 ps after repair with routed wires, and hold to +8.1 ps
with the 10 ps margin not quite reached.
