Bench and mutants on the committed RTL
======================================

``signoff run signoff/hessonite_deser.toml --only lock,design,bench,mutants
-j 4`` ran on the RTL of commit 276f275 (run ``mut_top``, 44 minutes).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 34 s
   PASS  bench        17 of 17 items passed, 153 s
   FAIL  mutants      0 of 2 items passed, 2631 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

Bench figures of the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_retired_per_cycle`` (lowest engine, ``workload``)
     - 0.9119
   * - ``bench_payload_gbps``
     - 350.1
   * - ``bench_axi_writes_per_item``, ``bench_axi_writes_per_cycle``
     - 0.2548, 0.9386
   * - ``bench_random_order_retired_per_cycle`` (``mixed``)
     - 0.4189
   * - ``bench_long_message_others_retired_per_cycle`` (``mixed``)
     - 0.772
   * - ``bench_short_strings_retired_per_cycle``
     - 0.8241
   * - ``bench_small_objects_retired_per_cycle``
     - 0.2197

The rate passes its goal of 0.9 with little margin. At 8 hazard window
slots the same workload gives 0.782 and at 24 slots 0.928 (the official
bench on scratch copies of the tree with ``HAZARD_SLOTS`` edited), so the
window stays at 16 slots, the planned size, and 8 slots would miss the
goal.

Survivors
---------

Fifteen mutants survived. Most sit in one context, slot or line of one
engine, which the twelve runs never reach with the state the mutant needs:

.. code-block:: text

   survivor 1 (all): engine_scheduler.sv:92: 'has_one & room' stuck at 1, in u_engine3 ... g_ctx[48].ready_finish
   survivor 6 (all): engine_beat_buffer.sv:102: u_engine2.u_beat_buffer.pos_next[200] stuck at 0
   survivor 13 (all): clock_gate.sv:10: clk inverted at pin CLK of u_engine3.u_window.g_fifo[44].u_entry_gate.u_icg
   survivor 26 (all): test_bridge.sv:63: u_test_bridge.status_tck[9] stuck at 0
   survivor 96 (control): engine_beat_buffer.sv:88: u_engine1.u_beat_buffer.commit_hit[62] stuck at 0
   survivor 101 (control): engine_desc_cache.sv:100: u_engine0.u_bist.running stuck at 1 in '~bist_en'

The engine's own configuration draws its mutants from the engine's modules,
with the same bench (run ``engine_function``, 16 minutes at ``-j 6``):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 961 s
           fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)

Its control-logic draw passes. Its survivors include a refill wake-up bit of
context 37, the tenth-byte varint mode, a bit of the eviction FIFO's line
tag and the error-code compare of the completion queue.

They need tests that spread traffic over every context of every engine,
fill the eviction FIFO, and check each bit of the BIST status register.
That is the next work on the bench; the design is not changed for them. The
check stands in signoff/pending.
