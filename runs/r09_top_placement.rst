Top placement against the grown engine
======================================

The top was floorplanned and placed again against the abstract of the
engine's second placement (``r08``), whose constraint now gives
``scan_en`` 738 ps outside. The engine grew to 195.8 by 141.5 um, so the
die grew to 482.3 by 453.1 um; the engines now stand 11.976 to 11.988 um
apart, since each position is rounded down to the track grid, where the
first floorplan rounded up and left one channel at 12.036 um.

Detailed placement failure
--------------------------

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire5935
   [ERROR DPL-0036] Detailed placement failed.

``repair_design`` put a repeater on a long net over an engine, where there
is no row, and the nearest row lay beyond the legalizer's default reach of
500 sites and 100 rows. The stage now allows 100 um in each direction. With
2,000 um, as first tried, legalization took eight minutes instead of one.
That run ended with an error after writing its database, because the
script was edited while it ran (OpenROAD reads a script as it goes); the
database and its reports are complete.

Timing after placement
----------------------

``5_place: setup WNS -370.1 ps, TNS -392358.4 ps, hold WNS 12.4 ps``, from
-605.5 ps after ``repair_design``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Failing endpoints
     - Worst (ps)
     - Worst path
   * - From an input port
     - 4,800
     - -194.3
     - ``scan_en`` to ``u_combiner.g_write[3].data[66]`` SE, 8 stages
   * - Into an engine pin
     - 45
     - -370.1
     - ``u_control.cfg_enable[0]`` to ``u_engine0/cfg_enable``, 2 stages
   * - To an output port
     - 187
     - -175.0
     - ``u_master.data_head[0]`` to ``m_axi_wdata[493]``, 10 stages
   * - Register to register
     - 131
     - -130.1
     - ``u_core_reset.stage2`` to ``u_master.data_valid[1]``, 15 stages

.. list-table::
   :header-rows: 1

   * - Figure
     - First top (``r05``)
     - This run
   * - WNS (ps)
     - -473.5
     - -370.1
   * - TNS (ps)
     - -910,900
     - -392,358
   * - Failing scan enables
     - 6,401 (worst -347.4)
     - 4,800 (worst -194.3)
   * - Placed cells
     - 37,483
     - 37,815
   * - SLVT share
     - 8.4%
     - 9.6%

The worst path into an engine is two stages long: the engine's model asks
for ``cfg_enable`` earlier than any top register can give it, because in
the engine RTL of that abstract ``cfg_enable`` fed the ready vector ahead of
the pick without a register. The engine RTL has since registered its
inputs. The top's own misses are the scan enable tree, the W data queue's
output multiplexer, and the synchronized core reset fanning out to the
AXI4 master.

The floorplan and scan check passed all 16 items, and signoff's early run
on the top's netlist passed ``sdc`` (22 items), ``constrained`` (19) and
``exceptions`` (3), with two notes: 48 scan outputs have no driver yet
(the engines' chains are not stitched), and ``reg_rst_n`` is timed by its
``set_max_delay`` alone.
