Design review
=============

The specification was reviewed before any design work by reviewers who had
only the block's requirements and the first draft of the specification. They
worked concrete cases through it step by step (area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clocking and
power grid, and the design's own hazards) and reported only faults they
could show with a failing case. A second review of the revised draft worked
six more cases (S1 to S6). Every fix below is part of the hessonite-deser
specification. The testbench runs and ``make model`` in the last column
have been run and pass (run records r10 and the Protocol models document).
The floorplan and placement runs exist for both levels, and BIST on the
final netlist and the top's global-route congestion report have not been
run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With one skid register and one beat per engine, a message sent back
       to back on one stream moves at one beat per 4 cycles (109 Gb/s), and
       random stream order caps the port near 0.57 beats per cycle against
       0.9 needed.
     - blocking
     - Two-beat queue per engine, registered ``s_axis_engine_ready``, and
       the source rule (ready engines only, eight streams per engine).
     - ``workload``, ``mixed``
   * - R2
     - Sixteen lines per engine thrash when 12 to 24 contexts each hold an
       object line and a string line. Lines leave a quarter full, and the
       port would need 1.1 to 3.6 writes per cycle against one.
     - blocking
     - A write is picked only when its line is held or free, full lines and
       finished jobs' lines are evicted first, and the rate target is set on
       a workload with at least 85% chunks. Short strings are reported
       without a target.
     - ``workload``, ``short_strings``
   * - R3
     - Small objects at 64-byte-aligned offsets all land in lane pair 0,
       which an engine owns one cycle in four (0.25 fields per cycle). Once
       the window fills, the same contexts keep winning the freed slots.
     - serious
     - Lane pair ``(q + L) mod 4``. A replayed operation is picked ahead of
       others.
     - ``small_objects``, ``make model``
   * - R4
     - Without an eviction answer, an engine reused a line before the top
       had read it and sent wrong bytes to another stream's address. Without
       write responses, a completion record could pass a write still in the
       window.
     - serious
     - ``wc_evict_done`` frees a line. ``awid`` is the engine, responses go
       back to it, and each job's writes are counted until answered before
       its record is written.
     - ``backpressure``, ``make model``
   * - R5
     - The beat-buffer word addresses came with the parse state at P1, too
       late for P0. Reading the beats at P2 makes the loop 9 cycles
       (0.89 per cycle).
     - serious
     - Per-context flip-flop table of the next two word addresses, written
       at P7 and when a slot arrives.
     - Placed timing at SS in the engine's run record
   * - R6
     - One stream can fill the shared beat buffer (a 1 KiB message takes 65
       slots and drains at 2 bytes per cycle) and starve the other contexts.
     - serious
     - At most 16 slots per context, and eight streams per engine in the
       source rule. A new message on a disabled engine has no slot limit,
       since its job cannot start to drain it; the engine's ``in_ready``
       still protects the buffer.
     - ``mixed``, ``registers``
   * - R7
     - A submessage start needs the child type's first entry as a second
       descriptor read, and a pop lost the parent's highest field number.
     - minor
     - Two picks per submessage start. Parse state and stack entries keep
       the highest field number, offsets are in 8-byte units, and refill
       rows come in two halves.
     - ``nesting``, ``make model``
   * - R8
     - With ``rst_n`` asserted alone in mid-traffic, a source that was not
       reset resumes mid-message and payload is taken as a header, AXI4
       writes in flight lose their responses, and port outputs stay valid
       for an edge inside reset.
     - serious
     - ``rst_n`` also resets both AXI4 interfaces, and ready and valid
       outputs are forced low by the asserted reset itself. The discard rule
       is as amended by S2.
     - ``resets``, in ``tb/tb_hessonite_deser.sv``. Each reset falls alone
       with beats waiting and writes in flight (``check_alone_in_traffic``).

       - ``rst_n`` alone: ``core_resets``, twice, with the TAP in Shift-DR
         of BYPASS (``assert_core_reset``, and the BYPASS bits checked in
         ``run_resets``), ports low at once and during reset
         (``check_core_outputs_low``) and a register read waiting through
         it. First cycle: ``release_core_reset`` presents the first beat of
         a stream that the reset cut mid-message, and that job and every
         other cut stream's new message must end.
       - ``reg_rst_n`` alone: ``register_resets``, during a write, with
         ``reg_ack`` high, with a request held through it and between
         accesses, with ``reg_ack`` low at once and during reset and the
         traffic decoded through it. First cycle:
         ``release_register_reset`` requires a request before the first
         ``reg_clk`` edge after each release, the last one a write that is
         read back.
       - ``trst_n`` alone: ``tap_resets``, in Shift-DR of BYPASS with
         register reads during it, with MBIST_STATUS selected, and the
         traffic decoded through it. First cycle: IDCODE read by an access
         that starts in the first ``tck`` cycle after each release, once
         with TMS low on the two edges that the TAP must ignore.
   * - R9
     - A BIST run started with the engines disabled but lines still held
       overwrote them, and the engine then evicted the patterns. Enables and
       descriptor writes were not refused during a run.
     - serious
     - BIST starts only when every engine is idle (as amended by S4).
       Enables and descriptor writes get ``reg_err`` during a run. Line
       tables and caches are cleared after it, and the store is reloaded.
     - ``bist``, BIST on the final netlist
   * - R10
     - One macro column per engine side needs 291 µm of height against the
       202 µm of two sides of a 101 µm engine.
     - serious
     - The four 256x64 form a central block 84 µm tall, the beat buffer
       stands on the west edge and the parse state on the east edge.
     - Engine floorplan run and the floorplan check script
   * - R11
     - The channel between engines 1 and 2 carried engine 3's ports and
       engine 0's write bus, about 550 wires against 437 tracks.
     - serious
     - A 14 µm column carries engine 0's buses to the inner corner, engine
       3's control uses the channel between engines 0 and 1, and refill rows
       are sent as halves. Every channel must stay under 60% of its tracks.
       The column is still open, at 114% of its tracks on M4 to M7 in the
       specification's count (r36 trial).
     - The top's global-route congestion report per channel
   * - R12
     - A stage budget of 1,000 ps was about 50 ps too generous. Clock to
       output of 97 to 118 ps and setup of about 35 ps at SS, with 35 ps
       uncertainty and 5% OCV, leave about 950 ps.
     - minor
     - Every flop-to-flop stage is budgeted at 950 ps.
     - Placed timing at SS in the engine's run record
   * - S1
     - The host disables the engines, changes a field's offset from 8 to 16
       and enables them again. An engine that cached the old entry still
       writes at 8, another writes at 16, and both report a good job.
     - serious
     - Every accepted descriptor write invalidates all four caches, and
       writes are refused unless every engine is disabled and idle.
     - ``registers``
   * - S2
     - Dropping beats up to the next ``tlast`` after any reset loses the
       first message of every stream after power-on, also after
       ``reg_rst_n`` and ``trst_n``. After an error found at ``tlast`` it
       drops the next good message.
     - serious
     - After ``rst_n`` each stream's first beat starts a message. After an
       error only the rest of that message up to its own ``tlast`` is
       discarded. ``reg_rst_n`` and ``trst_n`` leave streams untouched.
     - ``resets`` (every stream cut mid-message by a core reset sends a
       new message that must end), ``malformed``
   * - S3
     - A job at output offset 0xFF000 with an 8 KiB string writes past the
       end of its 1 MiB region, over its own earlier objects or into the
       next stream's region, and reports a good job. A remote sender can
       corrupt host memory this way.
     - blocking
     - Every write and allocation is checked against the region's end. An
       overflow is suppressed and ends the job with ``REGION_OVERFLOW``.
     - ``malformed``
   * - S4
     - A stream is halfway through a message when BIST starts with no
       lines, writes or register accesses outstanding. After the run it
       continues from the March patterns left in its parse state and stack,
       and a quarter taken during the run is lost.
     - serious
     - A disabled engine finishes the messages it has begun. BIST starts
       only when every engine is disabled and idle, and ``in_ready`` stays
       low during a run.
     - ``bist``
   * - S5
     - Waiting for write responses before a job's last operation holds its
       context. With eight streams of 2 KiB strings, 0.9 per cycle needs
       responses within 117 cycles (138 ns), and 250 cycles gives 0.81.
     - serious
     - At job end the completion goes to a pending queue and the context is
       released. The record is written after all of the job's responses.
     - ``workload`` at the chip's write latency, ``backpressure``
   * - S6
     - A write answered with SLVERR or DECERR is counted as good, and the
       record reports a good job whose data never reached memory.
     - serious
     - Each write response carries an error bit, and a failed write ends its
       job with ``WRITE_ERROR``.
     - ``backpressure``
   * - M1
     - Found by the pipeline model. Context 0's refill wakes it, context 1's
       refill of another row of the same set is requested in the same cycle
       and evicts context 0's row before its lookup. The two contexts then
       miss in turn for ever.
     - serious
     - The next refill is requested only after every context woken by the
       previous one has passed its lookup.
     - ``make model``; a directed case in ``registers`` (three streams whose
       descriptors share a set, cold caches)
   * - M2
     - Found by the pipeline model. A context replayed on a full window waits
       for a line, and each time a line is free another context's write,
       picked earlier, takes the last slot. The 16-cycle loop repeats with
       the replay counter rising.
     - serious
     - The last free window slot is kept for the context replayed on a full
       window until its operation passes P6.
     - ``make model``; a directed case in ``small_objects``
   * - M3
     - Found by the message model. The AXI4 write of a completion record
       fails, and nothing reports it.
     - minor
     - ``stat_job_done`` pulses on the record's own write response, with
       ``stat_job_error`` when that write failed, so ``ERRORS`` and the
       interrupt show it.
     - ``backpressure``
   * - F1
     - Floorplan change of run r39, reviewed by arithmetic on the
       requirements, the plan and the change alone. The engine keeps
       1.08 µm between core and pins (die 27,604 µm² against 27,770) and the
       column beside engines 0 and 1 widens from 14 to 22 µm. The column
       then holds about 468 wires against 479 at 60% of its M5 and M7
       tracks, so it has room for at most two strap pairs. Channel 2-3 still
       carries 534 wires (engine 2's bus and engine 3's ``in_`` pins)
       against 260 at 60% of M5 and M7, and channel 1-2's mouth 325 against
       262 on M4 and M6. The notch shrinks to 24.6% of the bounding box, and
       its west edge stands 3.8 µm east of the box's middle.
     - serious
     - Open. The engine's pins now keep ``in_`` to the south of its west
       edge and the bus to the north of its east edge, so that engine 3's
       quarters meet channel 2-3 at its north end, fed along the margin
       above engine 2, and engine 2's bus at its south mouth. That margin
       is then the tightest place. Routing over the engines' edges on M7
       is the other proposed cure. A notch of a full quarter with the
       22 µm column needs a 490.104 µm wide box (221,253 µm²), over the
       219,000 µm² goal.
     - the top's global route on the r39 engine views (run r40): 1,906
       units of overflow, 11 of 14 channel rows over 60% (``make
       channel-count``; channel 2-3 534 nets on 346 tracks of M4 to M7,
       the margin above engine 2 410 on 263, the column 472 on 640), and
       42,595 violations after the first detailed route pass. The r41
       trial on an abstract with the new pin plan: 1,552 units, 8 rows
       over (the column 363, 57%, passes; channel 2-3's south mouth 426
       and north end 360; the margin 554, 211%), and 70,905 violations
       after the first pass. The top on r41's final engine abstract: 1,711
       units, 8 rows over (the margin 408 on 263), and 32,884 violations
       after the first pass (``runs/r41_engine_rebuild.rst``)
