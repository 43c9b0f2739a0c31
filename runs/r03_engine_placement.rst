Engine placement: scan enable chain, then the RTL's long paths
==============================================================

The first complete placement of ``deser_engine`` ran on a synthesis of the
engine RTL as it stood early in its writing: 71,408 cells, 13,045 of them
flops. The floorplan came out at 188.9 by 136.6 um (core 184.6 by 132.3 um,
53.8% from the synthesized cells and the macros), against the 142 by 101 um
planned for 24,000 cells.

First attempt: a buffer chain on scan_en
----------------------------------------

``repair_design`` left the setup slack at -1278 ps, and the worst path was
the scan enable, not logic:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_pipeline.p3_state[65]$_DFF_P_
     65   87.0  102.2   74.6  665.7 v input204/Y (BUFx12_ASAP7_75t_R)
     67   85.6   70.0   90.2  759.3 v load_slew1230/Y (BUFx24_ASAP7_75t_R)
     ... twenty BUFx24 and BUFx16f in series ...
                                 -1278.4   slack (VIOLATED)

The swap to scan flops gives ``scan_en`` 13,045 loads, and the reset reaches
nearly as many. With no fanout bound, the repair only mends slew, and it
did so by cutting the net into a chain of buffers, each driving the next and
about sixty flops. Gain-based buffering (``repair_design -buffer_gain``)
stopped with ``EST-0104 inconsistent parasitics state`` on the placed
database, so the stage now sets ``set_max_fanout 24`` on the design before
``repair_design``, which then builds a tree.

Second attempt: the RTL's paths
-------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - After repair_design, no fanout bound
     - -1278.4
     - -8,494,874
     -
   * - After repair_design, fanout 24
     - -899.2
     - -3,149,842
     - 14,261
   * - After repair_timing (bounded effort) and legalization
     - -524.5
     - -1,171,400
     - 14,261 at the start of repair

``repair_timing`` resized 6,672 instances (4,017 of them by threshold
flavour), added 327 buffers and ended with ``RSZ-0062 Unable to repair all
setup violations``. Hold at the slow corner is +21.2 ps with ideal clocks.
The placed engine has 73,405 cells (10,475 um2 without macros and taps),
15.3% of them SLVT, and fills 59.0% of its core.

The remaining paths are the RTL's, not the placement's. Worst paths at the
end of this run, at the slow corner with 5% derate and 35 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cell stages
   * - -524.5
     - port ``wc_pair[0]`` (470 ps budget)
     - ``u_window.slot_pair[*]``
     - 36
   * - -511.9
     - port ``cfg_enable`` (470 ps budget)
     - ``u_beat_lo`` macro ``raddr_in``
     - 32
   * - -272.4
     - ``u_window.line_state[1]``
     - ``u_window.slot_pair[2]``
     - 28
   * - -225.9
     - ``u_completion.head[1]``
     - ``u_scheduler.u_pick.last_grant[2]``
     - 19
   * - -207.3
     - ``u_pipeline.done_ctx[0]``
     - ``u_scheduler.ready[2]``
     - 22
   * - -205.2
     - ``u_completion.head[1]``
     - ``u_beat_lo`` macro ``raddr_in[5]``
     - 21
   * - -195.5
     - ``u_pipeline.p5_tag_length[1]``
     - ``u_pipeline.p6_state[75]``
     - 29
   * - -185.0
     - ``u_window.line_state[7]``
     - ``u_window.line_mask[248]``
     - 37

None of these paths reads a macro. Two input ports drive the deepest logic
directly: ``wc_pair`` feeds the hazard window's issue selection, and
``cfg_enable`` feeds the ready vector ahead of the 64-way pick and the
beat-buffer address select. Both arrive 470 ps into the cycle, so each needs
a register at the engine's edge (``wc_pair`` follows a fixed rotation, so the
engine can keep its own copy a cycle ahead). Among register paths, the
hazard window's issue selection (from ``line_state`` to ``slot_pair``,
``slot_line``, ``line_mask`` and ``wc_wr_line``) and the scheduler's pick
loop (completion head, ready update, grant) miss by about 200 to 270 ps.
