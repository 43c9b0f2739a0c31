Top placement against the retimed engine
========================================

The top was placed again against the abstract of the engine placed from the
retimed RTL (``r11``, -90.9 ps), with all three corner models written from
that placement. The engine is now 201.6 by 145.3 um, so the die is 493.9 by
464.4 um, with the southeast blockage 251 by 232 um (25%) and the engines
11.988 um apart. The bump sources did not change: every VDD and VSS strap
is still on its 5 um grid, and the same 65 sites lie over the L.

``5_place: setup WNS -378.1 ps, TNS -1070630.8 ps, hold WNS 12.4 ps``, from
-829.2 ps after ``repair_design``; 38,358 cells, 6,790 um2, 9.0% SLVT.

.. list-table::
   :header-rows: 1

   * - Kind
     - Failing endpoints
     - Worst (ps)
     - Worst path
   * - From an input port
     - 7,725
     - -282.8
     - ``scan_en`` to ``u_master.g_entry[2].entry_value[132]`` SE, 21 stages
   * - Into an engine pin
     - 40
     - -378.1
     - ``scan_en`` to ``u_engine3/scan_en``, 9 stages
   * - To an output port
     - 257
     - -262.1
     - ``u_master.data_head[0]`` to ``m_axi_wdata[499]``, 11 stages
   * - Register to register
     - 230
     - -230.4
     - ``u_ingress.g_queue[3].u_queue.head`` to ``...in_data[19]``, 20 stages

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r09`` (engine of ``r08``)
     - This run (engine of ``r11``)
   * - Die (um)
     - 482.3 x 453.1
     - 493.9 x 464.4
   * - WNS (ps)
     - -370.1
     - -378.1
   * - TNS (ps)
     - -392,358
     - -1,070,631
   * - Failing scan enables
     - 4,800
     - 7,725
   * - Worst into an engine
     - ``cfg_enable``, -370.1
     - ``scan_en``, -378.1
   * - Worst register path (ps)
     - -130.1
     - -230.4

The engine's registered inputs removed the ``cfg_enable`` miss, and the
worst path into an engine is now the scan enable. The top itself got worse:
its scan enable tree spans a larger die and has more failing endpoints, and
the setup repair, whose effort is bounded, spent it on them, so the output
multiplexer of the W data queue and the ingress queue's head paths were
left further from closure than in ``r09``. With 7,725 of 8,252 failing
endpoints on ``scan_en``, the scan enable budget decides the top's timing:
the limits give it half the period outside the block in functional mode,
and no tree of this flow delivers it to 9,710 flops and four engines across
the die in the other half.

The floorplan and scan check passed all 16 items. Signoff's early run on
this netlist passed ``sdc`` (22 items), ``constrained`` (19) and
``exceptions`` (3).

Congestion: the engine's placement routes globally with no overflow (38%
of the tracks on M2 to M6, 57.7% on M2). The top's global route entered
extra iterations to remove overflow and had reached 23 of 50 after
twelve minutes, each slower than the last, when it was stopped; the top's
overflow, and where it lies, is not known yet.
