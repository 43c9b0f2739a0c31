Protocol models
===============

The ordering and replay rules of the engine are checked with two Murphi
models in ``protocol/``, explored exhaustively by Rumur. The message model
(``messages.m``) follows what passes between one engine and the top: quarters
and the ready flags, descriptor refills, lane writes, evictions and their
answers, write responses and completion records. The pipeline model
(``pipeline.m``) follows one engine cycle by cycle from the P0 pick to the P7
commit, with the ready vector, the hazard window, the stack banks, the line
table and the descriptor cache. Both are kept at the smallest size at which
requests collide, so every result below holds for that size only.

Running the models
------------------

You run the models with ``make model`` from the repository root or from
``protocol/``, or directly with ``protocol/run.sh``. The script generates each verifier with Rumur,
compiles it with ``cc -std=c11 -O2 -mcx16``, runs it with two threads and a
limit of five minutes, and prints one line per run. It fails when a run finds
an error, misses a cover property, is cut off, or cannot be generated or
compiled. Generated files and logs go to ``build/protocol/``. Install the
checker with ``apt-get install -y rumur``.

``protocol/run.sh mutants`` breaks one rule at a time in a copy of a model and
checks that the matching property fails. Use it after you change a model, so
that you know each check can still fail.

``make model`` fails today. The two pipeline runs of the specification as
written stop on the replay bound, as described under Faults found. The runs
with the proposed fixes pass.

Message model
-------------

The message model lets every message of the engine partition's interface
happen in any order that the sender's state allows. A message that the
receiver's state does not expect fails an assertion at the receiver.

.. list-table:: Messages in the model
   :header-rows: 1

   * - Interface
     - Modelled as
   * - ``in_valid`` quarters, ``in_ready``, ``in_ctx_full``
     - A beat starts when the registered flags could have allowed it, seen up
       to ``LAG`` quarters late, and its quarters then arrive without another
       look at the flags.
   * - ``desc_req_valid``, ``desc_req_ack``, ``desc_resp_valid``,
       ``desc_resp_half``
     - One refill in flight, acknowledged, then half 0 and half 1.
   * - ``wc_wr_*``
     - One lane write of a field or a completion record into a local line.
   * - ``wc_evict_*``, ``wc_evict_done``
     - Eviction taken by the top, line read and freed later, in order.
   * - ``wc_bresp_valid``, ``wc_bresp_err``
     - Interconnect answers the oldest write, with or without an error.
   * - ``stat_job_done``, ``stat_idle``
     - Completion record written, idle as the Interface document defines it.

Stream 0 runs two jobs and stream 1 runs one. Each job has a header and three
field writes in two quarters. The first and third writes go to the same bytes
and the second to another line. Job 1's record is packed into the line of job
0's string, and job 1 writes the other slots of job 0's lines, so the jobs of
stream 0 meet on every line. The engine has two local lines, two slots per
line, room for two unanswered evictions and a descriptor cache of one row.
One write of the run may fail.

The model checks the following.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No lane write reaches a line between its eviction and
       ``wc_evict_done``. A line is not reused before its answer.
   * - Data
     - When a record becomes visible, each byte of its job holds the job's
       last write. At the end every byte holds the last write of its stream.
   * - Order
     - A record becomes visible only after every data write of its job has
       been answered, also when its context is already decoding the next job.
       The status is ``WRITE_ERROR`` exactly when a data write of the job
       failed.
   * - Ingress
     - A quarter always finds a free slot of the beat buffer, and a context
       never holds more than its slot limit.
   * - Idle
     - An idle engine has no refill in flight, so a descriptor write that the
       register port accepts cannot meet a refill.
   * - Deadlock
     - From every reachable state all jobs can still complete (a Rumur
       liveness property), and no state without a next step exists before
       then.

It leaves out the lane-pair time slots (the pipeline model has them), the
hazard window, the submessage stack, the header and wire errors, engine
enable, descriptor writes, BIST, resets and the other three engines, which
appear only as delay on the shared paths. The two-beat ingress queue is left
out because a beat for a full context can always drain: its context decodes
without waiting on the ingress.

The ingress sizes are scaled with the rule that the real sizes follow. The
flags are taken to be at most ``LAG`` quarters late, so ``in_ready`` must
promise a beat plus ``LAG`` free slots, and a context marked not full must
still take ``LAG`` plus one beat below its limit. The model uses a one-quarter
beat, a lag of one, three slots and a limit of two, at which both margins are
exact. At the specified sizes, with a beat of four quarters and a lag of two
cycles, 8 free slots leave a margin of 2, and a context at 8 slots reaches at
most 14 of its 16.

Pipeline model
--------------

One rule of the pipeline model is one clock cycle. Inside it the engine is
deterministic, and the only choices are the next item of the context that
commits, and how long the top takes to take an eviction, read its line,
answer the write and deliver refill halves. Each wait of the top has a bound,
so that a context replayed without bound is a fault of the engine and not of
the top.

.. list-table:: Tables and rules in the model
   :header-rows: 1

   * - Stage or table
     - Modelled as
   * - P0 pick
     - Round robin over ready contexts, replayed contexts first. A context
       whose next operation writes is ready only when it holds an open line
       of its job or a line is free.
   * - P1 to P4
     - Stage registers. A refill half is written into the cache in a cycle in
       which P4 is empty.
   * - P5
     - Stack read for a pop or a job end, descriptor hit check.
   * - P6
     - Replay when the descriptor missed, the stack read lost its bank, a pop
       needs a level whose push is in flight, the job end finds its context's
       previous record still pending, or the window is full. Otherwise a
       write takes a window slot.
   * - P7
     - Parse state, stack write for a push or a header, window slot write,
       context ready again.
   * - Hazard window
     - Slots in age order. The oldest slot issues whose lane pair owns this
       cycle, whose line is resident or can be taken from the free lines, and
       which has no older slot on the same bytes.
   * - Lines and top
     - Line table, eviction request held until taken, reads in order at least
       one cycle after the taking, write responses in order.
   * - Completion
     - Per-job write count of window slots, lines and unanswered evictions.
       One record may wait per context.

It checks ownership, data (the tracked bytes reach the lanes and host memory
in decode order), order (a record leaves the pending queue only when no write
of its job is left in the window, the lines or the answer queue), the single
port of each stack bank, the window capacity, and two bounds. No context is
aborted more than ``REPLAY_BOUND`` times in a row, whether by replay or by a
descriptor miss, and no ready context is passed over more than
``WAIT_BOUND`` times before it is picked. An unbounded replay therefore shows
up as a failed assertion. It is the only deadlock that can occur here,
because the clock rule is always enabled.

The model runs at two sizes, because no single size within five minutes
reaches both the window-full replay and two writes to the same bytes in the
window.

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - ``pipeline``
     - ``pipeline_one_slot``
   * - Contexts
     - 2
     - 2
   * - Window slots
     - 2
     - 1
   * - Lines, lane pairs
     - 1, 2
     - 1, 2
   * - Cache ways (one set)
     - 1
     - 2
   * - Stack levels
     - 0 and 1 (both banks)
     - 0 and 1 (both banks)
   * - Top: take, read, response
     - up to 4, 1 to 2, up to 8 cycles
     - up to 4, 1 to 2, up to 6 cycles
   * - Top: refill acknowledge, each half
     - up to 1, up to 1 cycle
     - up to 1, up to 1 cycle
   * - ``REPLAY_BOUND``, ``WAIT_BOUND``
     - 2, 4
     - 2, 4

Each context writes one tag, slot 0 for a field and slot 1 for a submessage
pointer. The model leaves out the string line of a context, four lane pairs,
the second pick of a submessage start, descriptor reads for headers, error
responses (the message model has them) and the record's own write. With one
cache way, two contexts never hit in consecutive cycles, so the window-full
race needs the run with two ways.

Results
-------

.. list-table:: ``make model``, two threads, with the fixes in the specification
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - ``messages``
     - pass, all nine covers reached
     - 971,883
     - 38 s
   * - ``pipeline``
     - pass, all six covers reached
     - 2,368,282
     - 99 s
   * - ``pipeline_one_slot``
     - pass, all six covers reached
     - 2,796,790
     - 114 s
   * - ``pipeline_planned`` (the plan before the fixes, expected to fail)
     - fails as expected: ``context replayed without bound``
     - stops at the first counterexample
     - 1 to 2 s

``make model`` passes only when the first three pass and the last one fails
with its counterexample. Before the fixes entered the specification, the
plan's pipeline failed in both sizes (11,085 to 82,526 states at two slots
and 156,433 to 181,727 at one slot, in three runs each).

The whole set takes about 4 minutes 20 seconds. A failing run stops at its
first counterexample, so its state count varies with the thread schedule, and
the ranges are those of three runs. Three contexts could not be explored within five
minutes. A three-context run with three cache ways and a faster top found the
pass-over listed under Other findings after 7,700,000 states in 271 s, and a
one-slot three-context run was cut off at 11,290,000 states after 393 s.

Faults found in the specification
---------------------------------

Refill livelock
^^^^^^^^^^^^^^^

A refill can evict the row that the previous refill brought in before the
context that waited for it has read it. Two contexts whose descriptors share
a cache set then miss for ever. One trace of run ``pipeline`` (one way), with
cycle numbers from reset:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 21
     - Half 1 of row 0 is written. Context 0 wakes, and the refill of row 1
       for context 1 is requested in the same cycle.
   * - 22
     - Context 0 is picked, ahead of others as a replayed context.
   * - 22 to 25
     - Row 1 is acknowledged, half 0 is written (the way is now invalid) and
       half 1 is written.
   * - 27
     - Context 0's operation reaches P5 and misses. It is aborted at cycle 28.
   * - 29 to 48
     - The same happens to context 1 and then again to context 0.

The specification's two ways need three rows in one set. A woken context that
is picked at once reads the cache about five cycles after its row is
written, and two more refills take longer than that when the arbiter answers
at once. Any delay of the pick, for example behind other replayed contexts,
removes that margin. The smallest fix is to request the next refill only
after every context woken by the previous one has passed its P5 lookup
(``REFILL_HOLD`` in the model). With it, ``pipeline`` passes and never
aborts an operation more than twice in a row.

Replay starvation at a full window
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Picking a replayed context first does not stop it from being replayed on every
visit. The context cannot be picked while it has no line (the line gate), so
its priority is useless until a line is freed. By then the other context's
next write was picked a fixed number of cycles earlier and takes the last
window slot. Run ``pipeline_one_slot`` stops on the bound. A run at the same
size with ``REPLAY_BOUND`` 3, a response bound of 8, the refill hold in place
and full traces shows the loop below. The states at cycles 47, 63 and 79 are
identical apart from the replay counter, so the loop repeats for ever.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 47
     - Context 1's submessage push is replayed: the window was full. Context 1
       has no line and context 0 holds the only one.
   * - 49
     - The engine requests eviction of context 0's line for the gated
       context 1.
   * - 53
     - Context 0's write (picked at cycle 46) enters the window.
   * - 54
     - The top takes the eviction, which it held for four cycles. Context 0, which still
       holds the line at the start of the cycle, is picked again.
   * - 56, 57
     - The line is read and freed. Context 0's waiting slot takes it, and
       context 1 is picked because a line was free at the start of the
       cycle.
   * - 61
     - Context 0's write from cycle 54 takes the only window slot.
   * - 62, 63
     - Context 1's push finds the window full at P6 and is replayed. The
       state equals that of cycle 47.

The smallest fix is to keep the last free window slot for the context that
was replayed on a full window, until its operation passes P6. Only one such
reservation exists at a time (``SLOT_RESERVE`` in the model). With it,
``pipeline_one_slot`` passes with at most two aborts in a row.

Failed record write
^^^^^^^^^^^^^^^^^^^

The Interface document pulses ``stat_job_done`` when a record is written and
counts errors from the record's status. When the AXI4 write of the record
itself gets SLVERR or DECERR, the host never sees the record and nothing
reports it. The smallest fix is to pulse ``stat_job_done`` when the record's
write response returns, with ``stat_job_error`` also set when that response
failed.

Per-context write count
^^^^^^^^^^^^^^^^^^^^^^^

The specification's Data flow section counts writes per context and does not
pick a job's end until the count is zero. The Interface document releases the
context at the job's last item and writes the record from a queue. With one
count per context, a response for the previous job's line is taken from the
next job's count. The message model shows the count running below zero
(mutant ``m_count_per_context``). The models therefore keep a count per job,
as listed under Decisions, and the Data flow section needs the same change.

Other findings
--------------

* The replay of a pop whose push is still in flight never happens. A context's
  next pick comes after its previous operation commits at P7, so its push has
  always been written. The model asserts that the case never occurs, and the
  assertion held in both passing runs. The RTL can keep it as an assertion
  instead of replay logic.
* Issuing the oldest eligible slot keeps writes to the same bytes in decode
  order even without the overlap compare, because such writes need the same
  line, slot and lane pair and so become eligible together. A run of
  ``pipeline`` without the compare passed. With the youngest slot first and no
  compare, byte order fails at once (mutant ``p_youngest_first``). With the
  youngest slot first and the compare kept, the run stopped on the replay
  bound after 1,100,000 states with no byte-order failure up to then. The RTL
  needs age order or the compare, and the specification has both.
* At the pipeline's speed a finished job's line is always evicted before the
  next job of the same context reaches the window, unless the top holds the
  eviction for more than about 14 cycles. The message model, which has no
  timing, reaches the case.
* Three contexts with one line showed a context passed over five times in a
  row. The line gate kept it unready in every cycle but the one in which a
  line was free, and in each of those cycles another context came first in
  round-robin order. Whether this is bounded was not settled within five
  minutes, so treat it as open. The two-context runs bound it at four.

Decisions
---------

The models had to settle the following points, which the specification leaves
open. Each is a rule for the RTL.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule taken
   * - Write count
     - Kept per job: window slots, plus lines holding the job's writes, plus
       evictions not yet answered. A response lowers it by one.
   * - Pending records
     - One per context. A job end whose context still has a record pending
       is replayed at P6.
   * - Record write
     - Enters the write path only when its job's count is zero.
   * - Line ownership
     - A line holds writes of one job. A later job's write to the same host
       line waits until that line is evicted and freed.
   * - Eviction choice
     - Full lines, then lines of finished jobs, then, when a write or a gated
       context cannot get a line, the lowest open line.
   * - Unanswered evictions
     - Held in a queue of fixed depth. No eviction is requested when it is
       full.
   * - Refills
     - One in flight. Halves come in order after the acknowledge. The way is
       invalid from half 0 until half 1, waiting contexts wake after half 1,
       and the victim is the least recently used way.
   * - Descriptor miss
     - Aborts the operation like a replay, and the woken context is picked
       ahead of others.
   * - Window slot
     - Allocated at P6, written at P7. The full check counts the slot being
       written at P7. A slot freed by an issue is free from the next cycle.
   * - Line for a slot
     - The lowest free line whose lane pair owns the cycle.
   * - Line gate
     - Uses a per-context flag telling that the next operation writes.
   * - Stack
     - The job header writes level 0 and the job end reads it.
   * - Flag lag
     - ``in_ready`` and ``in_ctx_full`` are at most two quarters late.

Mutant checks
-------------

``run.sh mutants`` ran all 21 mutants, and each failed on the property that
guards its rule. The first run of the youngest-first mutant changed only part
of the choice and passed, so it now changes both branches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule broken
     - Failing property
   * - ``m_write_taken_line``
     - field written into a taken line
     - no lane write to a taken line
   * - ``m_free_on_take``
     - line freed when its eviction is taken
     - no line reused before its answer
   * - ``m_two_lines_one_tag``
     - a second line for a host line already held
     - host sees the last write of each byte
   * - ``m_record_early``
     - record queued with one write outstanding
     - record waits for every data write of its job
   * - ``m_count_per_context``
     - response charged to the context's current job
     - count underflow
   * - ``m_error_dropped``
     - error bit ignored
     - record status is ``WRITE_ERROR``
   * - ``m_ready_threshold``
     - ``in_ready`` one slot short
     - quarter finds a free slot
   * - ``m_full_threshold``
     - ``in_ctx_full`` one slot late
     - quarter within the slot limit
   * - ``m_no_demand_eviction``
     - partial lines never evicted
     - deadlock
   * - ``m_idle_with_quarters``
     - idle ignores buffered quarters
     - idle engine has no refill in flight
   * - ``m_half_before_ack``
     - refill half before the acknowledge
     - refill half 0 not expected
   * - ``m_second_pending``
     - job end while a record is pending
     - deadlock
   * - ``p_no_refill_hold``
     - the specification's refill timing
     - context replayed without bound
   * - ``p_bank_not_checked``
     - stack read kept against a write
     - stack bank read and written in one cycle
   * - ``p_full_ignores_p7``
     - full check without the slot written at P7
     - hazard window overflow
   * - ``p_youngest_first``
     - youngest slot first, no overlap compare
     - writes reach the lanes in decode order
   * - ``p_write_taken_line``
     - slot issued into a taken line
     - no lane write to a taken line
   * - ``p_free_on_take``
     - line freed when taken
     - ``wc_evict_done`` for a line not taken
   * - ``p_record_on_current_count``
     - record released on the current job's count
     - record waits for every data write of its job
   * - ``p_finish_not_held``
     - job end not held behind a pending record
     - one completion pending per context
   * - ``p_round_robin_stuck``
     - round-robin pointer never moves
     - ready context passed over without bound

Bench tests from the counterexamples
------------------------------------

Each counterexample met while writing and running the models is listed below
as a directed test for the top-level testbench. Where the model used a port
checker, the test states the checker and the traffic that exercises it.

.. list-table::
   :header-rows: 1

   * - Test
     - Inputs
     - Expected outcome
   * - Refill livelock
     - Three streams on engine 0, each with a type whose field descriptors
       have indices that differ by 512 (one cache set). Caches cold, other
       engines idle so refills are answered at once. Messages start together
       and each has 20 fields.
     - Every job completes with ``OK`` within 2,000 cycles. No context is
       aborted by a miss more than twice in a row.
   * - Replay starvation
     - ``HAZARD_SLOTS`` 8. Eight streams on engine 0 write fixed32 fields of
       small objects back to back, and a ninth starts with a submessage.
       ``m_axi_wready`` is low for 4 of every 16 cycles.
     - The ninth stream's job completes, and no context is replayed more than
       four times in a row (bench probe on the engine's replay signal).
   * - Record behind the next job
     - Stream 5 sends job A with two lines of data and job B right behind it.
       ``m_axi_bvalid`` holds A's responses until B's writes have been issued.
     - A's record is written after A's last response and B's after B's. Both
       have status ``OK``.
   * - Failed data write
     - As above, with SLVERR on one of A's data writes.
     - A's record has status ``WRITE_ERROR``. ``stat_job_error`` pulses,
       ``ERRORS[0]`` and ``IRQ_STATUS`` bit 0 are set, and B reports ``OK``.
   * - Failed record write
     - SLVERR on the write of A's record.
     - Reported as in the fix under Faults found (fails on the Interface
       document as written).
   * - Three short jobs
     - One stream sends three jobs of one field each, with write responses
       delayed by 50 cycles.
     - Three records in job order, each after its own data.
   * - Same bytes twice across an eviction
     - A job writes field 1 twice with different values. Sixteen other
       streams force the first line out in between.
     - Host memory holds the second value when the record appears.
   * - Record packed behind a string
     - Job B's output offset is the first free offset of job A on the same
       stream, so B's record shares a line with A's string. A's responses are
       delayed.
     - Both records and A's string bytes are correct in memory.
   * - More writers than lines
     - 17 streams on engine 0 each start a new object (16 lines).
     - All jobs complete. Partial lines are evicted on demand.
   * - Nested pops against pushes
     - Two streams with nesting to depth 7, arranged so that one stream's pop
       and the other's push fall on the same stack bank in one cycle.
     - Every parent field after a pop is written into the parent object.
   * - Ingress margins
     - One stream sends back-to-back beats while its context waits for a
       refill delayed by the other engines. Then 16 streams do the same.
     - No quarter is lost, and every job completes with ``OK``. Bench
       assertions: at most 128 slots in use, at most 16 per context.
   * - Idle during a refill
     - While a context waits for a refill, the host disables the engine and
       writes a descriptor.
     - ``reg_err`` is returned, ``STATUS`` shows the engine not idle, and the
       job completes with the old descriptor.
   * - Engine port checker
     - Runs in every test.
     - No ``wc_wr_valid`` to a line between its taken eviction and
       ``wc_evict_done``. No eviction of a line before its answer.
       ``desc_resp_valid`` only after ``desc_req_ack``. ``wc_bresp_valid``
       only with an eviction outstanding.
   * - Pick fairness
     - Sixteen streams on engine 0 with lines contended by long strings.
     - Every ready context is picked within 64 cycles (bench probe).
