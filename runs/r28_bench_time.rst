Bench time cut to ten runs of 68,759 cycles
===========================================

The twelve bench runs took 42.5 s and 43.1 s together in
``signoff run signoff/hessonite_deser.toml --only lock,design,bench -j 3`` on a
loaded machine, against the 40 s of the function check's help text. The
frozen RTL was not touched. Old (commit c93c13e) and new (commit 64917d9)
were measured on the same machine, at a load of 10 to 15 with other
sign-off jobs beside them.

Cause
-----

A ``perf`` profile of ``backpressure`` puts 97% of the time in the design's
own evaluation (its active and NBA regions and their trigger vectors of
about 4,400 bits, most of them gated clocks) and under 2% in the bench's
code. A core cycle costs about 0.4 ms whether the engines are idle or busy. A
build of the bench that drives its inputs on the rising edge was not
measurably faster and dropped the workload's rate to 0.897, so only the
cycles could be cut. They went
into these places:

- 694 register accesses of about 45 cycles each. The host sampled
  ``reg_ack`` on the rising edge of ``reg_clk``, where it still read the old
  value, so each access lost a ``reg_clk`` cycle on each edge of the
  acknowledge.
- TAP shifts at 17 core cycles a bit, run one after the other with the
  register loads, the drains and the BIST runs.
- Phases whose last stream carried many more beats than the others, as the
  source shares an engine's beats evenly among its streams: 1,650 cycles of
  ``workload`` after the first stream ran dry, the largest trees of
  ``nesting`` behind other trees on the same stream, and a 1,000-byte string
  discarded one beat at a time at the end of ``malformed``.
- Short jobs whose records waited for slow answers while an engine held its
  eight pending completions, 64 quiet cycles and 16-cycle polling after each
  phase, and three reset runs with a bring-up each.

Changes
-------

- The register host drives and samples on the falling edge of ``reg_clk``
  and raises its next request at the edge where it sees ``reg_ack`` fall.
  A phase is polled every cycle from a count of its open records, and the
  write port must be quiet for 16 cycles.
- ``resets`` replaces ``reset_core``, ``reset_reg`` and ``reset_tap``: the
  two core resets while the TAP reads IDCODE and BYPASS, then the register
  port's and the TAP's resets while the messages sent after the last core
  reset are decoded. ``bist`` and ``registers`` read the TAP and the reset
  values that a BIST run leaves alone while other work goes on.
- Every ``workload`` stream sends strings of the same lengths in its own
  order, six jobs each. The ``nesting`` trees are dealt to each engine's
  streams by the reference model's picks, and trees of fanout 2 stop at
  two levels. ``malformed`` sends its phase 0 cases on 8 streams per engine,
  its jobs of large lengths first and on odd streams, and its region
  overflows as 300-byte strings at 0xFFF00. ``mixed`` and ``backpressure``
  send one round of their general traffic, ``backpressure`` decodes its two
  long strings (now 1,000 bytes) side by side and rewrites 60 times.
- The phases of many short jobs in ``malformed`` and ``backpressure`` are
  answered after 5 to 30 and 5 to 40 cycles.

Two mutants that the old bench had caught survived the first version of the
change (below), both by timing alone: the old bench caught them only in one
race of its random write latencies, which a change of a few cycles anywhere
in the run removes. Each now has a directed case:

- ``backpressure`` sends two pairs of one-field jobs on each engine, 32 bytes
  apart, so that the two records of a pair share a line under back-pressure.
  The second record must wait until the first is answered, or both go out in
  one write and ``JOBS`` counts one record too few.
- ``malformed`` ends with a 10-byte varint from message byte 58 to 67 on each
  of the 64 contexts (context ``c`` on engine ``c`` mod 4), whose second beat
  is sent only once every first beat is in. The context holds one quarter
  with the value in its upper half and must wait for the next beat.

.. code-block:: text

   top, first version:  survivor 98 (control): rtl/engine/engine_hazard_window.sv:739:
                        'record_lines != '0' stuck at 0, in the logic of u_engine2.u_completion.record_blocked
   engine, first version: survivor 27 (all): rtl/engine/engine_beat_buffer.sv:190:
                        u_beat_buffer.ctx_low_half[56] stuck at 1
   with the pairs:      ERROR at cycle 6073: register 100a reads 0000000f, expected 00000011
   with the varints:    ERROR at cycle 8905: job 808 (stream 38 tag fd559059): host byte 00285 is 03, expected 2b

Results
-------

Core cycles are exact. The seconds are sign-off's per-run wall times. At
``-j 3`` the old tree's come from a run made in turn with a first version of
the change, and the new tree's from the bench check of its mutant run. At
``-j 1`` old and new ran in turn beside a mutant run of the engine.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Seconds before (-j 3, -j 1)
     - Seconds after (-j 3, -j 1)
   * - ``workload``
     - 7,588
     - 6,986
     - 3.5, 3.3
     - 4.0, 3.2
   * - ``mixed``
     - 7,970
     - 6,042
     - 3.5, 3.3
     - 2.7, 2.4
   * - ``short_strings``
     - 3,638
     - 3,436
     - 1.5, 1.4
     - 1.7, 1.6
   * - ``small_objects``
     - 7,873
     - 7,399
     - 3.6, 3.5
     - 4.2, 3.1
   * - ``nesting``
     - 5,105
     - 3,513
     - 2.5, 2.1
     - 2.0, 1.1
   * - ``malformed``
     - 11,725
     - 9,133
     - 5.2, 4.7
     - 4.1, 4.0
   * - ``reset_core``, ``reset_reg``, ``reset_tap``; ``resets``
     - 14,796
     - 5,353
     - 6.8, 7.4
     - 2.5, 2.4
   * - ``backpressure``
     - 14,497
     - 10,679
     - 6.1, 6.3
     - 4.5, 4.6
   * - ``registers``
     - 9,616
     - 7,973
     - 4.2, 4.8
     - 3.5, 3.1
   * - ``bist``
     - 12,958
     - 8,245
     - 6.2, 5.0
     - 3.6, 3.3
   * - All runs
     - 95,766
     - 68,759
     - 43.1, 41.8
     - 33.0, 28.8

At ``-j 3`` the old tree took 43.1 s and 42.5 s, in turn with the first
version (70,584 cycles, before the two directed cases), which took
30.7 s and 34.4 s. At ``-j 1`` the old tree took 41.8 s and 38.5 s, in turn
with the final tree, which took 28.8 s and 31.7 s.

The figures moved with the traffic: ``retired_per_cycle`` 0.912 over a
3,660-cycle window (0.9076 over 2,900 before), ``payload_gbps`` 351.0
(347.9), random order 0.2877 (0.2905), the others beside the long message
0.7797 (0.8066), short strings 0.751 (0.7517), small objects 0.2012 (0.2108).
The workload's rate moves by about 0.01 with the ends of its window, so it
was kept at six jobs a stream. Five jobs gave 0.893 to 0.901 over four
seeds.

Mutants, with ``--only lock,design,bench,mutants``:

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - Top, all
     - 27 of 30; survivors 1, 2, 19
     - 27 of 30; survivors 1, 2, 19
   * - Top, control
     - 15 of 20; survivors 93, 97, 103, 105, 109
     - 16 of 20; survivors 97, 103, 105, 109
   * - Engine, all
     - 29 of 30; survivor 1
     - 29 of 30; survivor 1
   * - Engine, control
     - 17 of 20; survivors 92, 94, 109
     - 17 of 20; survivors 92, 94, 109

Coverage is unchanged, with the same lines and branches uncovered: top
98.564% of lines and 96.268% of branches, engine 98.286% and 97.732%.

Not checked: gate-level simulation of the new runs, and the power check,
whose workload activity now comes from a shorter run with a longer window.
