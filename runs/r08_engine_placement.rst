Engine placement on the grown RTL
=================================

The engine RTL grew between the runs, and its second full placement ran
from ``make flow`` with the stages as they now stand (fanout bound, global
placement for wire length and routability, bounded setup repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - First RTL (``r03``)
     - Grown RTL
   * - Synthesized cells
     - 71,408
     - 77,070
   * - Flops, clock gates
     - 13,045, 22
     - 14,904, 298
   * - Synthesized cell area (um2)
     - 9,301
     - 10,291
   * - Die (um)
     - 188.9 x 136.6
     - 195.8 x 141.5
   * - WNS after repair_design (ps)
     - -899.2
     - -1036.5
   * - WNS placed (ps)
     - -524.5
     - -542.3
   * - TNS placed (ps)
     - -1,171,400
     - -2,576,470
   * - Hold at the slow corner (ps)
     - +21.2
     - +21.7
   * - Placed cells, area (um2)
     - 73,405, 10,475
     - 79,465, 11,658
   * - SLVT share
     - 15.3%
     - 14.0%

In shift mode the placed engine has +4639 ps of setup slack and +21.7 ps of
hold, with ideal clocks.

Worst paths at the slow corner after placement:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Stages
   * - -542.3
     - port ``wc_pair[0]``
     - ``u_window.slot_pair[21]``
     - 
   * - -532.0
     - port ``cfg_enable``
     - ``u_beat_lo`` macro ``raddr_in[6]``
     -
   * - -336.0
     - ``u_completion.head[0]``
     - ``u_scheduler.u_pick.last_grant[2]``
     - 29
   * - -309.8
     - ``u_completion.head[0]``
     - ``u_parse_hi`` macro ``ren_in``
     - 26
   * - -289.3
     - ``u_pipeline.done_ctx[0]``
     - ``u_scheduler.ready[23]``
     - 21
   * - -272.7
     - ``u_pipeline.p3_state[84]``
     - ``u_scheduler.ready[12]``
     - 28
   * - -270.7
     - ``u_window.slot_busy[2]``
     - ``u_window.slot_pair[21]``
     - 34
   * - -259.7
     - ``u_window.line_mask[497]``
     - ``u_window.g_fifo[68].gens_q[1]``
     - 27

Every macro read meets timing: the worst path from a macro's clock is
+313 ps (stack read to the descriptor cache address, 11 stages), and the
beat buffer, parse state and cache reads have +398 to +550 ps. The misses
are all in flop-to-flop control: the completion queue's head steering the
scheduler's pick and the macro read enables, the scheduler's ready and
replay vectors updated from P3 and from the completion, and the hazard
window's issue selection. The two input ports ``wc_pair`` and
``cfg_enable`` still enter the deepest logic without a register.
