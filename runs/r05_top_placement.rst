Top placement: scan enable budget and the engine's model
========================================================

The top was placed with the engines as fixed blocks, timed by the engine's
slow-corner model written from its own placement (``r03``). The top
synthesized at 31,599 cells: 31,585 of its own (9,834 flops, 24 clock
gates, 2,662 buffers) beside the four engines and ten SRAMs. That is above
the 14,000 planned for the top's own logic, and below the 42,000 that the
limits allow a synthesized top.

Global placement
----------------

Routability-driven placement finished without a fault but steered nothing:
its congestion model counts the engines' M1 to M6 obstructions, and 70.8%
of its tiles stayed over capacity in all eight passes.

.. list-table::
   :header-rows: 1

   * - Global placement
     - Iterations
     - HPWL (um)
     - Overflow
   * - Routability-driven
     - 985
     - 7.7227e5
     - 0.099
   * - Wire length only (kept)
     - 368
     - 7.7252e5
     - 0.099

The first attempts stopped with a segmentation fault in ``insert_buffer``
on ``test_mode``, which ``buffer_ports`` passes over because the functional
SDC holds it by case analysis. The stage now builds that input buffer in
the database.

Timing after placement
----------------------

``5_place: setup WNS -473.5 ps, TNS -910900.3 ps, hold WNS 12.3 ps``, from
-960.7 ps after ``repair_design``. The failing endpoints, by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Failing endpoints
     - Worst (ps)
     - Worst path
   * - From an input port
     - 6,401
     - -347.4
     - ``scan_en`` to ``u_combiner.line_tag[8]`` SE, 10 stages
   * - Into an engine pin
     - 105
     - -473.5
     - ``scan_en`` to ``u_engine3/scan_en``, 8 stages
   * - To an output port
     - 279
     - -356.8
     - ``u_master.data_head[0]`` to ``m_axi_wdata[497]``, 7 stages
   * - Register to register
     - 144
     - -133.0
     - ``u_ingress.g_queue[3].u_queue.head`` to ``...in_data[19]``, 19 stages

Almost every failing endpoint is a scan enable. The limits time ``scan_en``
in functional mode with half the period outside the block, which leaves
about 500 ps to reach 9,710 top flops across a 469 by 438 um die and the
four engines' pins. The repair built a fanout tree but ran out of effort
before sizing it for speed. The engine's model makes it worse: the engine
was placed with ``scan_en`` at 588 ps, so its pin needs the signal before
the top's tree can deliver it. The engine's constraint now gives ``scan_en``
738 ps outside (150 ps for the top's tree), so that the engine builds the
faster tree; this takes effect at the engine's next placement.

The worst output path is the AXI4 master's W data: a four-entry queue
selected by ``data_head`` drives ``m_axi_wdata`` through an OA222 and an
inverter with 185 to 234 ps slews, and the port keeps 590 ps outside. The
worst register path is the ingress queue's head pointer steering its
write data, 19 stages.

The top's figures depend on the engine's RTL through its model, and on the
RTL's size: 37,483 placed cells, 15.4% more than synthesized, 8.4% of them
SLVT.
