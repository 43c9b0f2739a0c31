RTL changes for timing and size
===============================

The RTL of commit 40facc3 changes the engine for placed timing and for the
sign-off size check, and the top for its port paths. The engine figures
come from the flow through placement in a separate build at 4 threads, so
they do not repeat exactly at the 8 threads of the main flow. The top
figures are an estimate from a Yosys synthesis with the engines as budget
models and no placement.

Engine timing
-------------

The worst placed paths of r11 were the pick and its disable mask into the
beat macro address and ``p1_mode``, the window's line allocation, the
commit into the beat buffer's ``next_q``, the reset port into ``slot_free``
and the completion queue into P6. The changes:

- The pick's grant is one-hot, from a prefix OR in each of the four groups,
  and every 64-way select is an AND-OR on it. The disable mask is gone from
  the pick. A header context already waits for ``cfg_enable`` through its
  registered readiness, so headers stop from the third cycle after the
  enable falls rather than the second.
- The lowest free line and a free flag of each residue are registered from
  the next line state.
- The slot after the head is looked up one cycle early, at P6, with a bypass
  for a link written in the same cycle.
- Whether the completion queue's next head is blocked is registered.
- ``rst_n`` loads a local reset register. The ready, valid and event
  outputs are gated by a second register, so that they still fall at the
  first edge of a reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - After the timing changes
   * - WNS after ``repair_design`` (ps)
     - -553.5
     - -296.9
   * - WNS placed (ps)
     - -90.9
     - +2.6
   * - TNS placed (ns)
     - -258
     - 0
   * - Placed cells
     - 86,427
     - 84,383

Engine size
-----------

Sign-off's size check allows 1.5 times the specification's 48,000 cells,
buffers and ties aside: 72,000 logic cells. The engine had 75,282. The
parse state is now addressed from P1's registered context and written at
P6, which removes the pick's path to the parse-state address and 256 flops.
The scheduler's header flag comes from the mode, the window's age order
keeps one bit per slot pair, line masks and generations load behind one
clock gate per line, and the beat buffer's tail and position and the
scheduler's mode load behind their own clock gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - All synthesized cells
     - 82,861
     - 75,334
   * - Logic cells (buffers and ties aside)
     - 75,282
     - 69,429
   * - Flip-flops
     - 16,272
     - 15,560
   * - Clock gates
     - 298
     - 522
   * - WNS placed (ps)
     - +2.6
     - +1.2
   * - Placed cells, area (um2)
     - 84,383, 12,441
     - 76,815, 11,604

The 224 new clock gates slow the Verilator bench: the twelve runs took
57 s on a loaded machine against about 38 s before, over the 40 s that the
bench should keep. The beat buffer's position gates cost about 10 s of it.
An ABC area script gave 80,831 logic cells and was not kept.

Top ports
---------

Every ``m_axi_aw*`` and ``m_axi_w*`` output now comes straight from a port
register, with two spare entries behind it. The ingress queue's head context,
last quarter and quarter select have registers of their own, each queue's
next state is worked out for both values of its pop, and the write
combiner reads its holding register directly (88 flops fewer). The idle
check uses the queue's offer rather than the sent quarter, which rests on
the engine never reporting itself idle in a cycle in which it flags a
context full.

.. code-block:: text

   estimate, own logic:   WNS -237.2 ps -> +14.2 ps, TNS -49,290 ps -> 0
   head -> in_message:    -237.2 ps (20 stages) -> path removed
   m_axi_wdata:           head select, 6 stages -> port register

The own logic grew from 28,387 to 29,132 cells in that synthesis.

The worst path of the top's placement (r14, -212.4 ps) is the descriptor
store's refill response, which crosses about 400 um from the store beside
engine 3 to engine 0 in one cycle. Each engine's response now passes one
more register of its own (65 flops each), which the placer can put on the
way. The engine takes a half whenever it arrives during its refill, so only
the refill latency changes. The top has not been placed with this change.

Unknown values in the engine's netlist
--------------------------------------

The four-state reset simulation passed on the RTL, but with the engine's
synthesized netlist of r13 in place of its RTL, ``wc_wr_valid`` and
``wc_evict_valid`` went unknown at 1,231 ns, right after traffic started.
Tracing each first unknown back flop by flop found three sources, each
exposed once the one before was fixed:

.. code-block:: text

   wc_wr_valid <- u_window.issue <- u_window.bound[1] <- u_pipeline.enter_tag[5]
     <- p6_write_offset[11] <- f_write_offset[11] <- p5_state[106] <- u_parse_hi read bit 42

#. Parse-state words that no commit has written yet. A field that the next
   state keeps reduces in the netlist to ``a | ~a`` on the old bit, which is
   1 in logic but unknown in a four-state simulation, so the unknown bits
   were written back and reached the window's slot tags.
#. The completion queue's ``drain``, ``lines`` and ``replies`` counts, which
   were not reset and whose synthesized load reads the old value.
#. Descriptor-cache halves holding store entries never loaded, which a
   refill copies with its row and which ``p5_descriptor`` took on picks
   without a lookup.

None of them changes what the RTL computes. The fix reads a context's parse
state as zero until its first commit (a reset flag per context, looked up
with P1's context beside the macro read), resets the three counts, and
zeroes the descriptor of a miss. On the RTL of r13 with this fix, the
re-synthesized engine netlist passed the four-state run (0 unknown control
bits after each reset, 952 beats in, 766 writes out), and the bench's
figures did not change.

Checks on this RTL
------------------

- Bench: all 12 runs pass at both levels, in 44 to 57 s depending on the
  machine's load. The workload rate is 0.9156
  (0.9119 before), random order 0.378 (0.419), short strings 0.813, small
  objects 0.213. The random-order figure moved with the top's changes; the
  old and new distributor and AXI master gave no mismatch over 200,000
  random cycles each side by side, so the difference is taken to come from
  the bench's shared random source, which two blocks draw from at the same
  edge. That is a diagnosis, not a proof.
- Four-state reset simulation (``scripts/four_state.sh``) on the RTL:
  passes. Icarus first refused a signal of the window used before its
  declaration, which Verilator and slang had accepted; the declaration was
  moved.
- Mutants, ``signoff run --only lock,design,bench,mutants`` at each level:
  the top catches 26 of 30 over all modules and 14 of 20 in control logic
  (passes); the engine's draw catches 25 of 30 (85% needed) and 16 of 20 in
  control logic. Three of the engine's survivors were caught by new bench
  data in commit 40facc3 (the tenth-byte pending bytes, a carry of the
  bytes-left adder shown by a job with more than 2^31 bytes left, and a
  round-robin group term shown by a lone crowded context 63). The bench now
  also compares a failed job's bytes-decoded count with the model. Of the
  five left, two (a carry term of ``p5_remaining_less_9`` and the region
  compare of ``engine_field.sv`` line 339) cannot change an output by a
  reading of the mutated netlist, which is not a proof; the crowding
  compare of one context, the BIST compare and the line flush change only
  timing, or need a macro fault that the block cannot be given.
- Not run on this RTL yet: clock tree and routing, gate-level simulation,
  equivalence, coverage.
