Decode engine
=============

``deser_engine`` decodes the messages of 64 interleaved streams and writes
their fields into host objects through the write-combining buffer of the top.
It is an eight-stage barrel pipeline. Every cycle the scheduler picks one
ready context, the context's operation passes stages P0 to P7, and the
context may be picked again in the cycle after its commit, so a context is
reissued at most every 8 cycles and eight busy streams keep the engine at
one item per cycle. One pick retires one item: a scalar field, a string or
submessage header, a chunk of up to 16 string bytes, a submessage end or a
job end.

The ports are those of the Interface document, section Engine partition,
plus the parameter ``HAZARD_SLOTS`` (default 16, legal 8 to 24). This
document describes the units behind the ports and every rule that the
Interface document leaves to the engine. The RTL is in ``rtl/engine/``, one
module per file.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``deser_engine``
     - The eight macro wrappers, the BIST controller, the P0 hold and
       ``stat_idle``.
   * - ``engine_beat_buffer``
     - Free list, slot lists of the 64 contexts, the context table that gives
       P0 its read addresses, ``in_ready`` and ``in_ctx_full``.
   * - ``engine_scheduler``
     - Context modes, readiness, replay and refill flags, the P0 pick.
   * - ``engine_round_robin``, ``engine_find_first``
     - The 64-way round-robin pick with a priority class, and the lowest-bit
       tree that it and the other pickers use.
   * - ``engine_pipeline``
     - Stages P1 to P7, the parse-state and stack ports, the window-slot
       allocation and the replay decision.
   * - ``engine_varint``, ``engine_field_check``, ``engine_field``
     - The value varint decoder of P3, the checks of P4 that need no
       descriptor, and the field logic of P5.
   * - ``engine_desc_cache``
     - Lookup, refill, replacement and clearing of the descriptor cache.
   * - ``engine_hazard_window``
     - The hazard window, the 16-line write-combining table, lane-pair writes,
       evictions and the FIFO of evictions waiting for their responses.
   * - ``engine_completion``
     - The queue of pending completions and the completion-record writes.

Macros
------

.. list-table::
   :header-rows: 1

   * - BIST bit
     - Instance
     - Wrapper
     - Use
   * - 0, 1
     - ``u_parse_lo``, ``u_parse_hi``
     - ``regfile_64x64``
     - Parse state, bits 63:0 and 127:64, address = context
   * - 2, 3
     - ``u_beat_lo``, ``u_beat_hi``
     - ``regfile_128x64``
     - Beat slots, bytes 0 to 7 and 8 to 15 of slot ``s`` at address ``s``
   * - 4, 5
     - ``g_cache[0].u_way``, ``g_cache[1].u_way``
     - ``ram_256x64``
     - Descriptor cache ways
   * - 6, 7
     - ``g_stack[0].u_bank``, ``g_stack[1].u_bank``
     - ``ram_256x64``
     - Submessage stack, even and odd levels, address = ``{context, level[2:1]}``

``mbist_controller`` runs March C- over all eight on ``bist_start``. While it
runs, the wrappers give the macros to BIST, so the top must keep traffic away
as the Interface document requires.

Beat buffer
-----------

Each quarter is written into a free slot chosen in the cycle before, so that
``in_valid`` goes straight to the regfile write port. A slot keeps a link to
the next slot of its context, its byte count and the ``in_last`` flag. Each
context keeps the head slot, the slot after the head, the tail, the slot
count and the parse position in the head slot (0 to 16). The head and the
slot after it are kept in flip-flops so that P0 reads both beat words with
one 64-way select after the pick.

The two words read at P1 are the word that holds the parse position and the
next one: ``lo[head]`` and ``hi[head]`` when the position is below 8, else
``hi[head]`` and ``lo[next]``. The window therefore holds 9 to 16 bytes, or
fewer when the message ends inside it.

.. list-table::
   :header-rows: 1

   * - Output
     - Rule
   * - ``in_ready``
     - Registered. 1 while at most 120 of the 128 slots are in use and no
       BIST run is in progress. It falls in the cycle after ``bist_start``.
   * - ``in_ctx_full[c]``
     - Registered. 1 while context ``c`` holds more than 8 slots.

A slot that is not the last of its message is freed when the parse position
passes its end. The last slot of a message stays until the job-end pick, so
that the job end can tell whether the message ended exactly at its length.
After reset every context expects a job header, and each message's header is
the slot that follows the previous message's last slot. The engine does not
use ``in_first``.

Scheduler and P0
----------------

A context is ready when it has no operation in flight, is not waiting for a
descriptor refill, and has the bytes its mode needs:

.. list-table::
   :header-rows: 1

   * - Mode
     - Needs
   * - Job header
     - One slot, and ``cfg_enable`` at 1
   * - Field, value, tenth varint byte
     - The full window: two slots, or one slot with the position below 8,
       or the message's last slot
   * - String, skip, discard
     - One slot
   * - Job end, error
     - One slot, a free entry in the completion queue, and no earlier job of
       the context still waiting there for its record
   * - Child header, submessage end
     - Nothing

Readiness is computed from the next state of every context and registered,
so the pick works from flip-flops and a context committed at P7 is ready in
the next cycle. The pick masks the context picked in the previous cycle and
every context waiting for a header while ``cfg_enable`` is 0. With
``cfg_enable`` at 0 no header is picked from the next cycle on, and a header
picked before finishes its job.

The pick is round robin after the last grant, in two classes. Contexts whose
last operation was replayed go first, so that no context is replayed forever,
and so do contexts with ``in_ctx_full`` set. The top holds every later quarter
for the engine behind a quarter for such a context, so serving it first
shortens the time that the other contexts go without data.

P0 is left empty in three cases:

- while the descriptor cache is being cleared.
- when a refill half waits and P1 and P2 are both busy, so that a free stage
  reaches P3.
- when a completion record has waited 16 cycles and P1 to P5 are all busy, so
  that a free stage reaches P6. A record normally enters the window in the
  place of an operation that writes nothing (a header, a job end, a
  submessage end, the first pick of a submessage or a skipped field), and
  the 16 cycles give one of those a chance to pass.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - Pick, context-table select, read addresses of the beat and parse-state
       macros.
   * - P1
     - Macro reads, slot sizes of the two slots, window assembly and rotation
       to the parse position, bytes available, message end inside the window.
   * - P2
     - Tag end among the first five bytes, field number and wire type, value
       window after the tag, stack read for a submessage end, unwind or job
       end.
   * - P3
     - Value varint (up to 10 bytes), descriptor index and cache read.
   * - P4
     - Cache data, hit and descriptor. ``engine_field_check``: field length
       against the bytes left and the bytes present, split decisions, string
       placement, child offset, fixed and varint values, header checks.
   * - P5
     - ``engine_field``: kind against wire type, field address and region
       checks, new state, write data and mask, stack entry, completion.
   * - P6
     - Window-slot allocation, placement of the write in its 16-byte slot,
       replay or refill wait.
   * - P7
     - Parse-state write, stack write, window entry, completion push, new
       position and mode, context ready again.

Parse state
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Bytes left in the current message after the current field
   * - 52:32
     - First free offset (byte address, up to 2^20)
   * - 69:53
     - Current object offset in 8-byte units
   * - 80:70
     - Current type
   * - 91:81
     - Highest field number of the current type
   * - 94:92
     - Depth, 0 to 7
   * - 127:95
     - Mode data: the string write pointer, the bytes left to skip, a split
       field's tag, the tenth-byte data of a long varint, the error code or
       the submessage pointer address

The mode itself (11 values) is kept in flip-flops in the scheduler, because
readiness depends on it.

Submessage stack
^^^^^^^^^^^^^^^^

Level 0 of a context holds the job's message length (bits 31:0) and tag
(bits 63:32), written by the header pick. Level ``d`` (1 to 7) holds the
parent's state while a message at depth ``d`` is decoded: bytes left after
the child (31:0), object offset (48:32) and type (59:49). The parent's
highest field number does not fit in the 64-bit entry beside a 32-bit length,
so a submessage end reads the parent's type header again in the same pick.
The job's output offset is not stored either: the job end takes it from the
root object offset, which is the output offset plus 64.

The stack is read in P2 and written in P7. When both want the same bank in
one cycle, the write wins and the reading operation is replayed. A pop never
needs a level whose push is still in flight, because a context has one
operation in the pipeline and its push is written before it can be picked
again, so that replay cause does not occur in this design.

Descriptor cache
----------------

Set ``i`` of a way holds a pair of descriptors: set = index bits 8:1, tag =
index bits 10:9, and index bit 0 selects the half. The valid bit and tag are
kept in reserved bits 27:24 of the lower descriptor of the pair (bit 27
valid, bits 26:25 tag), which the engine never reads as descriptor data.

.. list-table::
   :header-rows: 1

   * - Event
     - Behaviour
   * - Miss
     - The operation is dropped at P6 and its context waits. If the refill
       unit is free, it requests the row of the missing descriptor.
   * - Refill
     - One row at a time, ``desc_req_valid`` held until ``desc_req_ack``.
       Each half is written into one way (the ways alternate by refill) in a
       cycle in which P3 issues no lookup, which is P4 empty in the next cycle.
       When both halves are written, every waiting context may retry, and one
       that misses again requests its own row.
   * - Clearing
     - After reset, a ``cfg_cache_clear`` pulse and the end of a BIST run,
       the engine writes all 256 sets of both ways with zero, one set per
       cycle, while P0 picks nothing. Lookups miss meanwhile, and a refill in
       flight is dropped. Clearing takes about 260 cycles. A pulse that
       arrives during a sweep starts it again from set 0, because a
       descriptor written since the sweep began may sit in a set already
       cleared and refilled.

The sweep is not part of ``stat_idle``. Every accepted descriptor write sends
a clear pulse, and the top accepts the next write only from an idle engine,
so an engine that counted its sweep as busy would refuse every write after
the first. Picks wait for the sweep instead, so a job that you start at once
after a descriptor write reads the new entry.

Field rules
-----------

The engine follows the Interface document's formats and status codes. Where
the document leaves a case open, the engine behaves as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Message shorter than its 16-byte header
     - ``BAD_HEADER``, with the missing header bytes read as zero.
   * - ``BAD_HEADER`` record
     - Written at output offset bits 19:4, with 0 bytes decoded and first free
       offset = that offset + 64.
   * - Root or child object that does not fit
     - ``REGION_OVERFLOW``. An allocation may end at 2^20 exactly, and an
       object that would start at or above 2^20 overflows.
   * - Field write
     - Checked as well: object offset + field offset + width must not
       exceed 2^20.
   * - Tag longer than 5 bytes
     - ``BAD_WIRE``: a tag is a 32-bit varint.
   * - Field number 0, above the highest field number, type index + number
       above 2047, kind 0 or 10 to 15
     - Skipped, like an absent field.
   * - Field that does not fit the window
     - Split after its tag. The next pick decodes the value with the same
       descriptor index.
   * - 10-byte varint that does not fit after a split
     - The first nine bytes are consumed and the field is written with bit 63
       set. The next pick checks the tenth byte and writes the top byte (or
       the ``bool`` byte) again with the real bit 63. Bits 6:1 of the tenth
       byte are ignored, and its bit 7 gives ``BAD_WIRE``.
   * - Length varint that needs that split
     - ``BAD_WIRE``, as its value is taken as at least 2^63.
   * - Empty string
     - Its data offset is placed as for any string, and the first free offset
       moves to it.
   * - Submessage
     - The first pick checks the depth and pushes the parent. The second pick
       reads the child's type header, allocates the child at the first free
       offset rounded up to 8 and only then writes the pointer field, so a
       child that does not fit leaves the pointer unwritten.
   * - Type header entry
     - Its kind bits are not checked.
   * - Bytes decoded of a failed job
     - The bytes of the root message before the field that failed, counted
       across all open levels. A message that carries bytes past its length
       reports its full length with ``LENGTH``.
   * - Discard after an error
     - The job-end pick frees the head slot. If it was not the message's
       last slot, the context drops whole slots up to and including the one
       with ``in_last``.

Hazard window and lines
-----------------------

Every committed write (one 16-byte slot of a line, with its byte mask) enters
a free window slot at P7. An operation is replayed at P6 when no slot is free,
when its stack read lost its bank, or when it ends a job and the completion
queue is full. A replayed operation changes nothing and its context is picked
ahead of the others.

At entry a slot looks up the line table. It takes the line that holds its tag
(context and offset bits 19:6). If that line is being evicted, the slot waits
until ``wc_evict_done`` frees it, and otherwise it has no line yet. Each cycle
the oldest eligible slot issues:

- a slot with a line, when ``(quarter + line) mod 4`` is the lane pair that
  the engine owns in the next cycle.
- a slot without a line, when a free line with ``line mod 4`` equal to that
  pair less the quarter exists. It takes the lowest such line, and every
  other waiting slot with the same tag takes it too.

Slots to one address always become eligible together, so issuing the oldest
keeps their decode order. The lane-pair write leaves from a register, and
``wc_pair`` advances by one every cycle, so a slot chosen in a cycle must match
``wc_pair + 1``. This holds from the first cycle after reset.

Besides its data, a slot keeps the job generation of its context (below) and
whether it is a string chunk. A line keeps, besides its tag and byte mask, the
set of job generations that wrote into it, a finished flag, and whether every
write into it so far was a string chunk.

A line is evicted only when no window slot uses it. Finished lines and full
lines go first. A line is marked finished when its context ends a job, when it
holds a completion record, or when a string chunk writes its last byte while
it has held string chunks only. String bytes are allocated upward and written
once, so such a line gets no further write. Without that rule the gap of up to
15 bytes that the placement rule leaves between two strings keeps a line from
ever being full, and it stays until the line table runs out.

Other lines are evicted only while a slot waits for a line and none is free.
Lines that hold object fields then go before string lines, because the string
line of a context gets its next chunk within a few cycles and would be needed
again at once. Within each group the choice rotates. One eviction is offered
at a time, and the next one may follow in the cycle it is taken.

An offered eviction enters a FIFO of 80 entries, which it leaves when its
write response returns. Responses come back in the order evictions are taken,
so the FIFO head always belongs to the next response. Each entry keeps the
line's context and its set of job generations. When the FIFO is full, no
eviction is offered until a response arrives. The bench workload keeps up to
78 evictions outstanding per engine at 270 to 330 ns of write latency. An
engine sustains at most 80 evictions per write latency (0.28 per cycle at
330 ns), which is above the quarter of the write port that an engine gets
while all four are busy.

Completions
-----------

At the job-end pick the completion (context, job generation, tag, status,
bytes decoded, first free offset, record offset) enters an eight-entry queue
and the context is free for its next message. Each entry then waits in three
steps, all entries at once:

1. Every window slot that was busy when the entry was made has issued.
2. Every line of the context that is held or offered for eviction at that
   moment has been taken by the top.
3. As many write responses have arrived as evictions were outstanding when
   step 2 ended. Responses come in eviction order, so the job's last data
   write has then been answered.

The entries then write their records in job-end order. A record enters the
window at P7 in the place of an operation that writes nothing, its line is
marked finished, and ``stat_job_done`` pulses as it enters, with
``stat_job_error`` when the status is not ``OK``.

A context may have only one ending job in the queue. Its next job-end pick
waits until that record is written. A job's writes are all answered before
its record, so a line can hold writes of at most two open jobs of a context:
the one running and the one waiting for its record. One generation bit per
context, toggled at each job start, tells them apart. The queue holds eight
entries because the ``workload`` run keeps a completion about 300 cycles in
the queue and ends a job every 100 cycles or so per engine. With six entries
the run falls from 0.904 to 0.891 items per cycle, because an engine whose
queue is full stops at its job ends.

A failed response (``wc_bresp_err``) marks ``WRITE_ERROR`` on exactly the
jobs that wrote into the failed line. The FIFO head gives the context and the
generations, and one cycle later the engine marks:

- the job running on that context, when its generation is in the set. The
  mark is kept with the context until its next job starts and joins the
  status at the job-end pick.
- each queued completion of that context whose generation is in the set.

A completion record names no job in its line, because its job has already
reported. A line that holds bytes of two consecutive jobs of a stream marks
both. A job keeps a decode error in place of ``WRITE_ERROR``, and it goes on
decoding to its end.

``stat_idle`` is registered. It is 1 when every context is in the header mode
with no slot (so none is inside a message), the beat buffer, the pipeline, the
window, the FIFO and the queue are empty, and no line is held. The descriptor
cache sweep is not counted. A refill or an operation in the pipeline always
belongs to a context inside a message, so those terms never decide the value.

Clock gating and test
---------------------

``clock_gate`` cells, with their test enable on ``scan_en``, drive the
context table entries (one gate per context), the slot links and sizes (one
per slot), the window-slot contents, the entries of the eviction FIFO and of
the pending queue, and the lane-write and eviction output registers. ``scan_out`` is tied low in RTL and
``scan_in`` and ``test_mode`` are not used, because the flow stitches the
chains.

Timing
------

A stage has about 950 ps at SS, and a macro read takes 240 ps of it. The
three stages on the 8-cycle loop that come first are:

.. list-table::
   :header-rows: 1

   * - Path
     - Depth in RTL
   * - P0 pick
     - Registered ready vector, a 256-leaf lowest-bit tree (two classes, two
       round-robin halves), a 64-way select of head, next and position, and a
       2-way address select into the beat macros. The priority class is the
       OR of two flip-flops (replayed, ``in_ctx_full``), formed beside the
       request terms, so the leaves keep their depth.
   * - Descriptor read
     - P3 adds the type and field number (11 bits) into the cache address.
       For a submessage end the type comes from the stack macro read in the
       same stage.
   * - Hazard compare
     - P6 picks a free window slot from 16 to 24 flip-flops. The line lookup
       (16 tags of 20 bits) is at P7, and the window's own issue logic is
       outside the loop.

P5 holds the deepest logic of the loop after the pick (field address and
region compares, next-state selection). The length arithmetic that needs no
descriptor is done one stage earlier, in P4, to shorten P5.

The write-error paths are kept off the loop. The FIFO head is read into a
register with the response, and the marks are made from that register in the
next cycle: a 64-way select of the context's generation bit, a decode of the
context, and a 64-way select of the mark at P7 for a job that ends in the same
cycle. The eviction choice gains one 2-way select in front of its lowest-bit
tree, and the FIFO write uses the line select that the eviction registers
already have.

No placed timing of the engine has been run yet, so these depths are not yet
checked against the 950 ps stage budget.

Size
----

A quick Yosys synthesis to the ASAP7 RVT SS library, with the eight macros
as black boxes and no scan insertion, gives the counts below. They are well
above the plan's 24,000 cells per engine, and the floorplan must be sized from
them rather than from the plan.

.. list-table::
   :header-rows: 1

   * - ``HAZARD_SLOTS``
     - Cells
     - Flip-flops
     - Clock gates
   * - 8
     - 50,683
     - 11,486
     - 206
   * - 16
     - 55,182
     - 13,222
     - 214
   * - 24
     - 59,535
     - 15,086
     - 222

At 16 slots the units split as follows (each synthesized alone).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - ``engine_beat_buffer``
     - 19,890
     - 3,855
   * - ``engine_hazard_window``
     - 14,740
     - 4,920
   * - ``engine_pipeline``
     - 12,115
     - 2,892
   * - ``engine_scheduler``
     - 4,586
     - 710
   * - ``engine_completion``
     - 2,472
     - 655
   * - ``engine_desc_cache``
     - 809
     - 152

Most of the beat buffer is the 64-way selects of the context table (for P0,
the commit and the arriving quarter) and the 128-way selects of slot links
and sizes. Most of the window is its 128-bit slot data and the 16-way select
that issues it. ASAP7 has only inverting-output flip-flops, so about 4,300 of
the cells are inverters behind them.

