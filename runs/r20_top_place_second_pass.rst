Top placement on the RTL of r15
===============================

The top was synthesized and placed on the RTL of commit 40facc3, against the
views of the engine placed in r19.

.. code-block:: text

   synthesis: 34,204 cells
   floorplan: die 482.922 x 453.060 um, notch from x 237.234 and up to y 226.530
   5_place_repaired: setup WNS -379.8 ps, TNS -4977.0 ps, hold WNS 12.4 ps (SS)
   5_place: setup WNS -150.6 ps, TNS -1060.8 ps, hold WNS 12.4 ps (SS)
   place: 39742 cells, 6793 um2; SLVT 7.7%, LVT 34.9%, RVT 57.4%

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - This run
   * - WNS (ps)
     - -212.4
     - -150.6
   * - TNS (ps)
     - -6,683
     - -1,061
   * - Failing endpoints
     - 229
     - 11

The refill response, r14's worst path, no longer fails: each engine's
register stage was placed on the way. The AXI master's and the ingress
queues' own paths are gone from the list too. All 11 failing endpoints now
start at ``m_axi_wready``:

.. code-block:: text

   m_axi_wready (590 ps outside) -> input buffer -> AXI master -> write combiner
     -> u_combiner.evict_ready[2]    -150.6 ps, 12 stages, 678 ps inside

The ready input reaches the write combiner's eviction handshake in the same
cycle, through the master's count of free entries: a pop in this cycle
lets the combiner read its next line at once. Counting the room from
registers alone, without the pops of this cycle, was tried on the bench
and dropped the workload to 0.758 items per cycle (0.75 AXI writes per
cycle against 0.94), because with three entries the combiner then loses a
cycle at every full master. That change was not kept. The ready inputs
need a register before any logic with an entry more behind it, so that the
full rate holds; that is the next RTL change at the top.

The top's cells are 14% of the area left to them beside the engines, the
descriptor store and the lanes.

Clock tree
----------

The tree was built against views written from the engine's shift-mode
database of r19. A first attempt against views written from the engine's
placement, whose clock is ideal, started repair at -5,548 ps setup and
-3,456 ps hold and was stopped.

.. code-block:: text

   6_cts_tree: setup WNS -328.0 ps, TNS -13272.5 ps, hold WNS -168.8 ps (SS FF)
   [INFO RSZ-0046] Found 3431 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12920 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

For this run the hold repair was allowed a quarter of the cells in
buffers, and it still ran out, as in r14. The limit is back at a tenth.
The tree's structure has to change first, as r14 says.
