Top placement and a first clock tree
====================================

The top was synthesized and placed against the engine of r13 (views written
from the engine's placement), on the RTL of commit 6f66338. The clock tree
was then built against views written from the engine's shift-mode database,
which has its own tree.

Placement
---------

.. code-block:: text

   5_place_repaired: setup WNS -488.8 ps, TNS -77580.6 ps, hold WNS 12.4 ps (SS)
   5_place: setup WNS -212.4 ps, TNS -6682.8 ps, hold WNS 12.4 ps (SS)
   place: 37844 cells, 6750 um2; SLVT 10.1%, LVT 37.0%, RVT 52.9%

With ``scan_en`` held at 0 in the functional mode, TNS fell from -1,071 ns
(r12) to -6.7 ns and 229 endpoints fail. The worst path is now the
descriptor store's refill response to engine 0:

.. code-block:: text

   u_store.desc_resp_data[55] -> u_engine0 (desc_ in pin)   -212.4 ps

The store sits in the east margin beside engine 3, and engine 0 at the
south end of the west arm, about 400 um of wire away. One clock period
cannot hold that wire and the engine's 470 ps input budget. The response
needs a register stage on the way (at the inner corner or in the column),
which the refill protocol allows because a context waits for its refill
anyway. This is open.

Congestion before the tree
--------------------------

A global route of the placement, cut to three extra iterations, left
47,692 overflow, most of it on tiles over engines 1 to 3 where M2 to M6 have
no capacity. At this point ``scan_en`` (9,739 pins) and every clock net are
still single unbuffered nets that cross the die, so the figure is not the
routed design's. It is to be read again after the tree and the shift stage.

Clock tree
----------

The first attempt stopped in legalization (``DPL-0036``): 17 tree buffers of
``reg_clk`` had been put over engines or the notch, further from a row than
the default displacement. The stage now builds the tree with
``-obstruction_aware`` and legalizes within 150 um.

The second attempt built the tree but stopped in hold repair:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5035 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Latency at SS after the tree (clock pins of all three clocks):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Pins
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - Registers on the ungated tree
     - 1,498
     - 786
     - 854
     - 995
   * - Registers behind clock gates
     - 8,346
     - 239
     - 836
     - 1,005
   * - Clock gates
     - 26
     - 568
     - 707
     - 869
   * - Engine clock pins
     - 4
     - 418
     - 430
     - 435

The engine's view gives 395 ps from its clock pin to its registers at SS, so
the tree builder delayed every top register to about 813 ps with chains of
delay buffers, and the insertion reached 1 ns. The clock gates and the
engines share one upper tree, and the gates of the write-combining buffer
were delayed past their registers' target. Their gated registers then clock
about 190 ps after the engine that drives them launches:

.. code-block:: text

   u_engine1/clk 381.5 -> u_engine1/wc_wr_data[7] 810.9 (launch)
   u_combiner.g_write[1].u_write_gate.u_icg/GCLK 902.9 -> data[7]/CLK about 1000 (capture)

Of the worst 440 hold endpoints, 355 are the write-combining buffer's write
registers fed by engine outputs, and 44 the ingress queue entries. A tree
built with ``-balance_levels`` in addition gave the same latencies to the
tenth of a picosecond, so that option does not reach this imbalance. No top
database was written past placement. The top's tree needs a structure of
its own: the engine pins driven from a short branch near the root, and the
clock gates of the write path balanced to their registers rather than to
the engines. This is the next work at the top.
