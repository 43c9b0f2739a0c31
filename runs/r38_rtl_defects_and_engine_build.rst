r38 RTL defects and the engine's build on the new RTL
=====================================================

This run fixes six defects in the RTL, each found against the Interface, the
Specification or the protocol-buffer encoding on an input that the documents
allow, adds a directed test for each to the bench, and starts the engine's
layout on the new RTL. The tests were written apart from the fixes, and each
was run on the RTL before its fix. No layout of the final RTL was finished,
so the README's layout figures still come from r35 and r37.

The defects and their tests
---------------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Test, and its first failing line on the RTL before the fix
   * - A tag padded to four or five bytes skips a known field
     - P2 took every tag of four or more bytes as a field number above 2047
     - ``malformed``, jobs of the padded bodies:
       ``job 1072 (stream 28 ...): host byte a09c0 is not written, expected 88``
   * - A 10-byte length split after its tag gives ``BAD_WIRE`` when it starts
       at position 7 or 15 of its quarter
     - the pick after the split sees nine of its bytes and took the length
       as at least 2^63
     - ``malformed``, the length at every position modulo 16:
       ``job 1079 (stream 2f): record ... status 00000021, expected ... 00000001``
   * - A BIST run starts by itself after ``rst_n`` with ``tck`` stopped, and
       ``trst_n`` without a ``tck`` edge leaves the TAP's state
     - the bridge's request level waited for ``tck`` edges while its ``clk``
       side was reset by ``rst_n``; the TAP reset only on ``tck`` edges
     - ``bist`` and ``resets``: ``register 1002 reads 0000010f, expected
       0000000f`` and ``17 of 18 descriptors not kept through rst_n``
   * - ``MBIST_STATUS`` captured after ``tck`` restarts gives the status from
       before it stopped
     - the status reached ``tck`` only at the end of a round that ``tck``
       drives
     - ``bist``: ``MBIST_STATUS in the first scan after tck restarted:
       running 1 done 0``
   * - ``reg_rst_n`` just after ``rst_n`` drops or replaces a register write
       that ``clk`` had taken
     - the command word was reset in ``reg_clk`` while ``clk`` could still
       take it, and the handshake reset cleared a synchronized request
     - ``resets``, six delays from 0 to 3.0 ns:
       ``register 1003 reads 00000000, expected 00000119``
   * - On a disabled engine one new message stops a message already begun
     - the new message's context stayed over its slot limit, its beats
       filled the two-beat queue, and every later beat for the engine waited
     - ``registers``: ``new message for disabled engine 0 not taken after
       1000 cycles``

The last fix has two parts. The ingress queue turns to its other beat while
its head's context is over its slot limit, which alone lets a new message of
up to about four beats pass, but not the test's 16 beats. The engine now
holds a context to the slot limit only once its job has begun or while the
engine is enabled, and its per-context slot count grows from 5 to 8 bits, so
a disabled engine takes up to 1,904 bytes of new messages with one message
begun (Interface, Ingress AXI4-Stream).

With all six fixes the bench passes whole at the top (sign-off's ``design``
and ``bench`` checks at commit cd68c92, 16 of 16 items), and continuous
integration's suite was run on commit f4eeda3 (below). The rates moved with
the queue change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2d64711)
     - After (cd68c92)
   * - ``workload``, lowest engine
     - 0.9041
     - 0.9133
   * - ``mixed``, random order
     - 0.3737
     - 0.4124
   * - ``short_strings``
     - 0.7316
     - 0.7240
   * - ``small_objects``
     - 0.1924
     - 0.2192
   * - bench cycles, eleven runs
     - 81,065
     - 96,207

Continuous integration's suite (``make ci`` at 3 threads, from an empty
build folder, beside the engine's route) passed on commit f4eeda3: model
tests, generated cases, sign-off's ``design``, ``bench``, ``coverage`` and
``mutants`` at both levels, and the engine flow through global placement
with ``signoff run --early`` at both levels. Mutants caught:

.. code-block:: text

   deser_engine     all 29 of 30 (96.7%), control 18 of 20 (90%)
   hessonite_deser  all 26 of 30 (86.7%), control 17 of 20 (85%)

The engine's survivors are the new slot-limit term in the beat buffer
(``ctx_begun | cfg_enable`` stuck at 0) and two in the completion queue;
the top's are the register port's ``reg_ack`` clear inverted, the
handshake reset's ``rst_n`` stuck at 1, the hazard window's reservation
term, a context made ready at a message end with no beat, and three argued
in ``tests/bench/README.rst``. After that run the bench gained checks
that kill the slot-limit survivor (a least time from first to last beat
for context 63's long messages, ``slot_limit_off.patch``), the completion
phase survivor (``workload`` fails below 0.9 items per cycle,
``completion_entry_falls_back.patch``) and the ``reg_ack`` survivor (the
host holds ``reg_req`` past ``reg_ack`` on every 16th access,
``register_ack_one_cycle.patch``). The completion ``replies`` term and the
handshake reset's ``rst_n`` term are argued in ``tests/bench/README.rst``,
and the reservation term and the scheduler's end readiness on a single
engine are listed there as open survivors. The mutants check was not run
again after these changes. All three new bad inputs fail the bench with
their expected lines in ``run_bad_inputs.sh`` (``register_ack_one_cycle``
was run in r39).

The bench took 48.6 s in sign-off's run on a machine loaded to 20 on 15
cores, which is over the 40 s that sign-off asks for all runs together; it
was not timed on a quiet machine.

Weaknesses found on the way and left open:

- A submessage field split after its tag that fails with
  ``REGION_OVERFLOW`` reports its tag in its bytes decoded (Decode engine,
  Limits). It is outside these fixes and needs an engine change.
- The reference model checks a field's kind before its value, so it would
  give ``BAD_WIRE_TYPE`` where the design gives ``BAD_WIRE`` or ``LENGTH``
  (Interface, Status codes). No bench case breaks both.
- When ``rst_n`` and ``reg_rst_n`` overlap, a taken access may complete or be
  lost, as at power-on (Interface, Meeting requests).
- ``tck`` stopped in Select-DR-Scan, which is not a stable state, still
  captures a status sampled before the stop.
- The bench's ``DESC`` read during a BIST run is not checked: its host gives
  up after 2 us and a run takes about 3 us.

The engine's build (r38a)
-------------------------

The engine was built with ``make engine-gds`` from commit ad08e21, which
holds the tag and length fixes but not the slot-count change, at 12 threads,
with three flow changes of commit 51fdcf2: the repair at global route works
to a 35 ps setup margin and a 25% slew margin, the timing ECO keeps a route
that its round leaves unchanged, and the route stops after 24 passes. The
middle SRAM pairs stand 0.288 um apart (d49b626) for the first time in a
build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Synthesis
     - 76,136 cells
     - 7 min
   * - Floorplan
     - die 196.722 by 142.020 um (r35: 196.074 by 141.480), 10,433 um2 of
       cells
     - 3 min with the grid and scan swap
   * - Placement
     - setup -0.1 ps
     - 9 min
   * - Clock tree
     - setup +1.2 ps, hold +9.0 ps
     - 24 min
   * - Chains and shift hold
     - 0 scan endpoints under 10 ps
     - 7 min
   * - Global route
     - no overflow after about 40 extra passes; setup -259.3 ps before the
       repair and +6.0 ps after it (the 35 ps margin was not reached), hold
       -24.2 ps at scan inputs (RSZ-0064)
     - 87 min
   * - Detailed route
     - 27,243 violations after pass 1, 3,386 after pass 2 (peak 34.0 GB);
       stopped in pass 3 when the session ended
     - 54 and 86 min, beside continuous integration and the test work

The placed engine is in ``runs/r38_deser_engine_placed.png`` (north up,
the beat buffer's regfiles on the west edge, the descriptor cache and stack
macros in the middle with the new gap between their pairs, the parse state
regfiles at the south end of the east edge).

The repair at global route took about 40 minutes to work towards its
margin, and stopped at +6.0 ps on 479 endpoints that it could not lift
further. The hold misses that it left are at scan inputs of the scheduler's
mode registers, which the timing ECO pads.

The engine larger than r35's by 0.6 by 0.5 um gives the top narrower
channels. On the final RTL (commit f4eeda3, continuous integration's flow)
the engine synthesizes to 77,821 cells and its floorplan to a die of
198.018 by 143.100 um, 1.9 by 1.6 um more than r35's, and the top's own
logic to 35,071 cells. Sign-off's size check passes on that engine netlist
(77,813 cells).

Not done in this run: the engine on the final RTL, its timing ECO, sign-off
at either level, the top's layout, and ``make signoff``.
