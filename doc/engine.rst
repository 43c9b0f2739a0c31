Decode engine
=============

``deser_engine`` decodes the messages of 64 interleaved streams and writes
their fields into host objects through the write-combining buffer of the top.
It is an eight-stage barrel pipeline. Every cycle the scheduler picks one
ready context, the context's operation passes stages P0 to P7, and the
context may be picked again in the cycle after its commit, so a context is
reissued at most every 8 cycles and eight busy streams keep the engine at
one pick per cycle. A pick retires at most one item: a scalar field, a
string or submessage header, a chunk of up to 16 string bytes or a
submessage end. The job header, the job end and the second pick of a
submessage retire none.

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

Inputs
------

Every input from the top arrives about 470 ps into the cycle, so each one
goes into a flip-flop at the engine's edge before any logic. The engine
therefore sees a quarter, ``cfg_enable``, ``cfg_cache_clear``,
``wc_evict_done`` and a write response one cycle after the top presents
them. ``wc_pair`` advances by one every cycle, so the engine keeps the pair
that it will own two cycles ahead in a register loaded from the input plus 3,
which follows the input whatever its phase. Three inputs act in their own
cycle because their protocol needs it, and each reaches its registers
through a few levels of logic:

- ``wc_evict_ready`` drops ``wc_evict_valid`` and enables the load of the
  next offer. The line state and the completion queue note the taken offer
  one cycle later, and the count of outstanding evictions counts an offer
  one cycle after it loads.
- ``desc_req_ack`` drops ``desc_req_valid``.
- ``desc_resp_valid`` loads the refill half into its register.

Beat buffer
-----------

Each registered quarter is written into a free slot chosen in the cycle
before, so that it goes straight to the regfile write port. A slot keeps a
link to the next slot of its context, its byte count and the ``in_last`` flag.
Each context keeps the head slot, the slot after the head, the tail, the slot
count and the parse position in the head slot (0 to 16). The head and the slot
after it are kept in flip-flops so that P0 reads both beat words with one
64-way select after the pick. The slot of the low word is chosen per context
beside the pick, so that no select follows the 64-way one.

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
     - Registered. 1 while context ``c`` holds more than 8 slots, unless the
       engine is disabled and the context is in the job header mode.

A context in the job header mode on a disabled engine cannot start its job
and free a slot. Its quarters are therefore taken up to the ``in_ready``
threshold, since a set ``in_ctx_full`` bit would hold them in the top's queue
in front of the messages already begun. Such a context can hold almost every
slot, also after the enable returns and its job begins, so the slot count
has 8 bits.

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
   * - Field, value, tenth varint byte, rest of a length
     - The full window: two slots, or one slot with the position below 8,
       or the message's last slot
   * - String, skip, discard
     - One slot
   * - Job end, error
     - One slot, and a free entry in the completion queue
   * - Child header, submessage end
     - Nothing

Readiness is computed from the next state of every context and registered,
so the pick works from flip-flops and a context committed at P7 is ready in
the next cycle. The pick masks the context picked in the previous cycle. A
header waits for ``cfg_enable`` through its readiness alone, so with
``cfg_enable`` at 0 no header is picked from the third cycle on, and a header
picked before finishes its job. Each context's readiness is formed twice, as
if its operation finishes at P7 in this cycle and as if not, and the decode
of the finishing context only selects between the two.

The pick is round robin after the last grant, in two classes. The mask of
the positions after the last grant is kept in 64 flip-flops. Contexts whose
last operation was replayed go first, so that no context is replayed forever,
and so do contexts with ``in_ctx_full`` set. The top holds every later quarter
for the engine behind a quarter for such a context when the other beat in its
queue is for the same context or waits as well, so serving it first shortens
the time that the other contexts go without data.

P0 is left empty in three cases:

- while the descriptor cache is being cleared.
- when a refill half waits and P1 and P2 are both busy, so that a free stage
  reaches P3.
- when a completion record has waited 16 cycles and P1 to P5 are all busy, so
  that a free stage reaches P6. The wait count alone stands for the record,
  so the hold does not wait for the queue head. A record normally enters the
  window in the place of an operation that writes nothing (a header, a job end, a
  submessage end, the first pick of a submessage or a skipped field), and
  the 16 cycles give one of those a chance to pass.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - Pick, context-table select, read addresses of the beat macros.
   * - P1
     - Beat macro reads, parse-state read addressed from P1's registered
       context, slot sizes of the two slots, window assembly and rotation to
       the parse position, bytes available, message end inside the window.
       The parse state is used straight from its macro in P2.
   * - P2
     - Tag end among the first five bytes, field number and wire type, value
       window after the tag, stack read for a submessage end, unwind or job
       end.
   * - P3
     - Value varint (up to 10 bytes), descriptor index and cache read. Bytes
       left after the tag, after a fixed value and after a varint, the bytes
       present against the fixed width, and the string's position in its
       16-byte slot.
   * - P4
     - Cache data, hit and descriptor. ``engine_field_check``: length of a
       length-delimited field against the bytes left, split decisions, string
       placement, child offset, fixed and varint values, header checks. The
       bytes-left candidates and the room left in the region for P5.
   * - P5
     - ``engine_field``: kind against wire type, region checks against the
       room, new state chosen by the descriptor's kind, write data and mask,
       stack entry, completion.
   * - P6
     - Window-slot allocation, placement of the write in its 16-byte slot,
       replay or refill wait, parse-state write once the commit is decided.
   * - P7
     - Stack write, window entry, completion push, new position and mode,
       context ready again.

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
       field's tag, the tenth-byte data of a long varint, the first byte of a
       long length, the error code or the submessage pointer address

The mode itself (12 values) is kept in flip-flops in the scheduler, because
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
       unit may start, it requests the row of the missing descriptor.
       Otherwise the row is kept in a one-row pending register if that is
       empty, and the context otherwise retries after the next release.
   * - Refill
     - One row at a time, ``desc_req_valid`` held until ``desc_req_ack``.
       Each half is written into one way (the ways alternate by refill) in a
       cycle in which P3 issues no lookup, which is P4 empty in the next cycle.
       When both halves are written, every waiting context is woken and may
       retry, and one that misses again requests its own row.
   * - Next refill
     - Starts from the pending row first, and only when every context woken
       by the last release has had an operation reach P7. Until then a
       refill could evict the new row before the context that waited for it
       reads it, and two contexts on rows of one set could miss for ever. A
       context that waits for a header while ``cfg_enable`` is 0 is not
       picked and is left out of that condition.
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
     - For wire type 0, the first nine bytes are consumed and the field is
       written with bit 63 set. The next pick checks the tenth byte and writes
       the top byte (or the ``bool`` byte) again with the real bit 63. A
       length has its first byte consumed alone and is decoded whole at the
       next pick. Bits 6:1 of the tenth byte are ignored, and its bit 7 gives
       ``BAD_WIRE``.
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
       across all open levels. When ``tlast`` falls inside the data of a
       string or of a skipped field, the bytes before ``tlast``. A message
       that carries bytes past its length reports its full length with
       ``LENGTH``.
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

Priority alone does not stop a context from being replayed on a full window
for ever, because a write of another context, picked a few cycles earlier,
can take each slot that frees. The first context replayed on a full window
therefore reserves the last free slot. While the reservation stands, a write
of any other context, and a completion record, needs two free slots, and the
reservation ends when an operation of the reserved context commits at P6.

At entry a slot looks up the line table. It takes the line that holds its tag
(context and offset bits 19:6). If that line is being evicted, the slot waits
until ``wc_evict_done`` frees it, and otherwise it has no line yet. Issue
takes two cycles. In the first, the oldest eligible slot is chosen from
registered state and the choice is registered:

- a slot with a line, when ``(quarter + line) mod 4`` is the lane pair that
  the engine owns two cycles later.
- a slot without a line, when a free line with ``line mod 4`` equal to that
  pair less the quarter exists. The lowest such line is registered with the
  choice.

In the second cycle the chosen slot's data is selected into the lane-pair
write register, the slot leaves the window, the slot and line state are
updated, and a slot without a line takes the registered line, as does every
other waiting slot with the same tag. The slot in its second cycle is left
out of the next choice, and no slot without a line is chosen while the
previous choice takes a line. Two slots of one tag therefore never take two
lines, and the registered line is still free when it is taken.

Slots to one address always become eligible together, so issuing the oldest
keeps their decode order. The lane-pair write leaves from a register, so a
slot chosen in a cycle must match ``wc_pair + 2``. The engine takes that pair
from its register of the input plus 3, which is right from the second cycle
after reset at the latest, long before the first write reaches the window.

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
at a time. The next line to offer is chosen from registered state one cycle
ahead into a register, leaving out the line in that register, and it loads
into the eviction registers when it is still a candidate and the current
offer is taken or there is none, so an offer may follow in the cycle the
previous one is taken. It waits while a write enters the window for the same
line, which then stays held for that write. A line chosen as urgent or under
pressure may load a cycle after it stopped being either, which costs at most
an early eviction.

An offered eviction enters a FIFO of 80 entries, which it leaves when its
write response returns. Responses come back in the order evictions are taken,
so the FIFO head always belongs to the next response. Each entry keeps the
line's context, its set of job generations and its record flags (below).
When the FIFO is full, no eviction is offered until a response arrives. The
bench workload keeps up to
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
window at P7 in the place of an operation that writes nothing, and its line
is marked finished. A record waits in the queue while an earlier record of its
context is still at P7, in the window or in a line that the top has not yet
read. The records of a stream therefore reach the host in job order, and a
line holds at most one record. The line and
its FIFO entry note the record and whether its status is ``OK``. When the
line's write response returns, ``stat_job_done`` pulses, with
``stat_job_error`` when the status is not ``OK`` or the response failed, so
that a record the host never received is still counted as an error.

A job's writes are all answered before its record, so the jobs that a line
can hold writes of are all open: the one running on the context and those
waiting in the queue. A 3-bit generation number per context, counted up at
each job start, tells them apart. To keep a context at eight open jobs, its
next job header is not picked while the queue is full of its own jobs, or
fills with them in that cycle. When the queue is full, job ends wait.

The queue holds eight entries because the ``workload`` run keeps a
completion about 300 cycles in the queue and ends a job every 100 cycles or
so per engine. With seven entries the run falls to 0.896 items per cycle on
the lowest engine.

A context may have any number of its jobs in the queue. A limit of one per
context, which an earlier version of this engine had, stops a stream at its
second job end while an earlier record waits for responses. Its next
message's quarters then fill its slots, and the top holds every later quarter
for the engine behind them, so the other streams stall as well. The
``backpressure`` run holds one job's responses until the next job of its
stream has written, and fails on such a limit.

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
with no slot (so none is inside a message), the input register, the beat
buffer, the pipeline, the window, the FIFO and the queue are empty, and no
line is held. The descriptor
cache sweep is not counted. A refill or an operation in the pipeline always
belongs to a context inside a message, so those terms never decide the value.

Clock gating and test
---------------------

``clock_gate`` cells, with their test enable on ``scan_en``, drive the
context table entries (one gate per context), the slot links and sizes (one
per slot), the window-slot contents, the entries of the eviction FIFO and of
the pending queue, and the lane-write and eviction output registers.
``scan_out`` is tied low in RTL and ``scan_in`` and ``test_mode`` are not
used, because the flow stitches the chains.

Timing
------

A stage has about 950 ps at SS, and a macro read takes 240 ps of it. The
three stages on the 8-cycle loop that come first are:

.. list-table::
   :header-rows: 1

   * - Path
     - Depth in RTL
   * - P0 pick
     - Registered ready vector, priority class and round-robin mask, a
       64-bit prefix OR for each of the four groups (two classes, two
       round-robin halves) that gives a one-hot grant, and an AND-OR select
       of the two beat read addresses, each chosen per context beforehand.
       The parse-state address comes from P1's registered context, so the
       pick drives no parse-state address.
   * - Descriptor read
     - P3 adds the type and field number (11 bits) into the cache address.
       For a submessage end the type comes from the stack macro read in the
       same stage.
   * - Hazard compare
     - P6 picks a free window slot from 16 to 24 flip-flops, and beside that
       tree finds whether a second slot is free for the reservation. The line
       lookup (16 tags of 20 bits) is at P7, and the window's own issue logic
       is outside the loop and split over two cycles.

The field stages are arranged so that the descriptor, which arrives at P5,
only selects. P3 subtracts the tag length, the fixed width and the varint
length from the bytes left, because none of these needs the decoded value.
P4 then has one 34-bit subtraction for a length-delimited field, whose sign
is the overrun, and a select by wire type. P4 also forms every bytes-left
value that P5 may choose (after the tag, less 1, less 9, with the unread part
of a run added back, with the parent's length added for an unwind, and the
bytes decoded for the job end), and the room left in the region for a field
of 1, 4 and 8 bytes, for a child object and for a root object. P5 compares
the descriptor's field offset or object size with that room, so no sum comes
before a compare. These sums use a parallel-prefix carry, written out in
``engine_pipeline``, because the default mapping of an adder ripples its
carry and a 32-bit ripple takes more than a stage in the estimate below.

The pick has no term for ``cfg_enable``. A header context takes the enable
into its readiness, which is registered, so the enable register drives the
64 readiness terms and no gate of the pick. The refill hold leaves out header
contexts from a copy of the enable one cycle older, which matches the
readiness that the pick sees. The priority class (replayed or over the slot
limit) is registered from the next state of both terms.

A 64-way select of the 31 bits that P0 reads per context (mode, head, next,
position, word addresses) on a 6-bit index makes the lowest index bit drive
about 1,000 multiplexer inputs, and that buffer tree cost more than the
select itself. Each bit of the one-hot grant drives 31 AND gates instead.

The write-error paths are kept off the loop. The FIFO head is read into a
register with the response, and the marks are made from that register in the
next cycle: a 64-way select of the context's generation number, an 8-way
select of its bit in the set, a decode of the
context, and a 64-way select of the mark at P7 for a job that ends in the same
cycle. The eviction choice gains one 2-way select in front of its lowest-bit
tree, and the FIFO write uses the line select that the eviction registers
already have.

Four more paths are cut by work done one cycle early:

.. list-table::
   :header-rows: 1

   * - Path
     - What is registered a cycle ahead
   * - Window line allocation
     - The lowest free line of each residue and whether a residue has a free
       line, from the next line state (free unless taken by the allocation
       register, free again on ``wc_evict_done``). The choice then only ANDs
       the chosen slot's residue, one-hot, with those registers.
   * - Commit to the slot after the head
     - The link of the slot after the head, read for the context at P6, with
       a link written in that cycle taken from the new slot. The context has
       no other operation in flight, so the value is still right at the
       commit whenever it is used (three slots or more).
   * - Completion record to P6
     - Whether the next cycle's queue head waits for an earlier record of its
       context, looked up for the head and the entry after it and selected by
       the record taken in this cycle. Only the queue's own records start a
       wait, so the early answer is safe, and a line counts as free once its
       eviction answer is in, so the wait ends in the same cycle as before.
   * - Reset
     - ``rst_n`` loads one register, and every other register is reset from
       that copy one edge later. ``in_ready``, ``desc_req_valid``,
       ``wc_wr_valid``, ``wc_evict_valid``, ``stat_job_done`` and
       ``stat_job_error`` are gated by a second register loaded with the
       port and the copy.

The second reset register falls at the same edge as the copy and rises one
edge later. The outputs it gates are registers reset to 0, so each of them
falls at the first edge after ``rst_n`` asserts, as it did when the port
reset it directly, stays low while the engine is in reset (also for a reset
of one cycle), and rises no earlier than before. A gate on the port itself
would make a path from port to port with 81 ps left between the input budget
of 470 ps and the output budget of 590 ps. The second register is not merged
with the copy, so the outputs do not hang on the reset tree.

The engine therefore enters and leaves reset one edge after the top. What it
takes in at the extra edge at the start is cleared at the next one. At the
end, the top's outputs can first differ from their reset values after the
top's first running edge, and the engine runs from the edge after that, so
nothing that the top sends is lost.

The estimate below was made before the engine was first placed: Yosys maps
the engine to the kit's SS libraries (LVT flip-flops, RVT, LVT and SLVT
logic, the macros' Liberty views), the resizer buffers every net to a fanout
of 16, and OpenSTA times it with the functional constraints and no wires. The estimate is optimistic about wires
and pessimistic about gate sizes, so it ranks paths rather than closes them.

.. list-table::
   :header-rows: 1

   * - Estimate (ps)
     - Before the input registers
     - Before the field rework
     - Now
   * - Worst slack
     - −695 (``cfg_enable`` to the round-robin state)
     - −336 (P4 wire type to the value error)
     - −188 (P4 mode to the restored bytes left)
   * - Total negative slack
     - −908,711
     - −10,057
     - −6,005
   * - P0 to the beat macro address
     - −595
     - −113
     - −87
   * - P4 field check (value error, remaining length)
     - −515
     - −336
     - −28
   * - P5 to P6 (new state)
     - above −491
     - −186
     - above +43 (not among the 400 worst endpoints)
   * - P4 string end
     -
     - −131
     - −11
   * - P3 bytes-left sums
     -
     -
     - −133
   * - P4 bytes-left candidates
     -
     -
     - −188

The middle column is the RTL with the check that stops a job start while the
completion queue fills, timed again with the same scripts. The previous
estimate of −223 for the same paths shows how far a synthesis of nearly the
same RTL can move, and Yosys gives the same netlist for ABC delay targets of
1,176 and 950 ps, so the mapping is not driven by the target. The remaining
failures are the sums themselves: the unread run bytes added back after the
mode's select in P4, the varint length subtracted after the varint decode in
P3, and the 64 request masks of P0. Below them come the P3 field number
through the lookup into the refill-wait flags of the scheduler (−43) and the
window issue (−5).

The ORFS synthesis that the flow now uses is timed in the same way from
``1_synth.odb`` with the SS libraries and no wires. It passes with margin and
does not rank the loop paths: the worst 50 endpoints are the clock-gate
enables of the eviction FIFO, reached from ``wc_evict_ready`` (+247 ps before
the changes above, +184 ps after, for logic that they did not touch). Placed
timing is therefore the figure that counts. The table compares run r11 with
the engine placed through ``5_place`` after the changes of this section:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesized cells
     - 84,123
     - 82,861
   * - WNS after ``repair_design`` (ps)
     - −553.5
     - −296.9 (P0 to the parse-state address)
   * - WNS placed (ps)
     - −90.9
     - +2.6
   * - TNS placed (ns)
     - −258
     - 0
   * - Placed cells, area (um2)
     - 86,427, 12,580
     - 84,383, 12,441
   * - SLVT share
     - 15.5%
     - 10.6%
   * - Hold at SS, ideal clocks (ps)
     - +12.4
     - +12.4

The resizer stops at zero slack, so the placed figure carries no margin for
clock tree and routing. The P0 pick is still the deepest path before repair,
now through the encoding of the grant into the parse-state address.

Throughput
----------

With the eight streams per engine of the bench ``workload`` run, the 8-cycle
loop has no spare context: a context that is not ready when its turn comes
costs a cycle. The bench counts no item for the job header, the job end and
the second pick of a submessage, which is 3 picks in 97 for the run's jobs of
94 items on average, so the loop alone allows about 0.97 items per cycle.

The table gives the lowest engine's ``retired_per_cycle`` of the
``workload`` run as the changes were made, with the block's AXI writes per
item. The first three rows ran the bench before its directed cases were
added and the last row the current bench, whose regenerated ``workload``
case differs slightly.

.. list-table::
   :header-rows: 1

   * - Change
     - Lowest engine
     - AXI writes per item
   * - Starting point (``stat_idle`` and ``in_ready`` corrected)
     - 0.805
     - 0.277
   * - Completion queue of 8 in place of 4, nothing else
     - 0.893
     - 0.271
   * - String lines finished at their last byte, write-error FIFO (with a
       limit of one ending job per context), records in the place of
       writeless operations, object lines evicted first, over-limit contexts
       first in the pick, record hold after 16 cycles
     - 0.904
     - 0.256
   * - One record per line, refill hold, slot reservation (current bench)
     - 0.905
     - 0.256
   * - No limit of ending jobs per context, 3-bit job generation
     - 0.905
     - 0.256
   * - Input registers, window issue over two cycles, eviction offer chosen
       a cycle ahead, registered round-robin mask, no job start while the
       queue fills with the context's own jobs
     - 0.912
     - 0.255
   * - The top's queue sends its other beat while the context of the first
       is over its slot limit (current bench and RTL, on which the row above
       gives 0.904 and 0.258)
     - 0.913
     - 0.257

Counted over the measuring window of the run on the RTL of the third row, the
lowest engine picks in about 94% of the cycles. It finds no ready context in
about 5% of them, in most of which the contexts in a string have used up their
slots. The top then holds the engine's next quarter behind a context that is
over its slot limit of 8, which happens in about 20% of the window, so the
other contexts get no data. P0 is held for a record in under 1% of the cycles,
and replays are a few per thousand picks. The window was never full.

The write port carries 0.94 writes per cycle in the run, so it is close to
its limit. The generated case needs 0.240 lines per item when every line is
written once, against the 0.256 that the engine reaches. Most of the rest are
object lines that are evicted under line pressure and written again later.

The rate depends on the sizes as follows. The 16-slot default and 24 slots
meet the 0.9 target, by a small margin, and 8 slots do not.

.. list-table::
   :header-rows: 1

   * - Setting
     - Lowest engine, ``workload``
     - ``short_strings``
   * - ``HAZARD_SLOTS`` 8
     - 0.782
     - 0.650
   * - ``HAZARD_SLOTS`` 16
     - 0.912
     - 0.824
   * - ``HAZARD_SLOTS`` 24
     - 0.928
     - 0.877
   * - Eviction FIFO of 64 (16 slots, earlier bench)
     - 0.877
     -
   * - Eviction FIFO of 80 or 96 (16 slots, earlier bench)
     - 0.904
     -
   * - Completion queue of 6, one ending job per context (16 slots, earlier
       bench)
     - 0.891
     - 0.781
   * - Completion queue of 7 (16 slots)
     - 0.896
     - 0.780

Size
----

The sign-off size check counts the cell instances of the flow's synthesized
netlist, leaving out buffers and tie cells. For the engine it allows 1.5 times
the 48,000 cells of its limits, which is 72,000 logic cells. The table gives
the counts of the flow's synthesis (the ABC speed script at the 1,176 ps
period, LVT, RVT and SLVT cells, macros as black boxes, no scan) at
``HAZARD_SLOTS`` = 16, before and after the changes below. The eight macros
are counted as logic cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - All cells
     - 82,861
     - 75,334
   * - Buffers and tie cells
     - 7,579
     - 5,905
   * - Logic cells
     - 75,282
     - 69,429
   * - Flip-flops
     - 16,272
     - 15,560
   * - Inverters
     - 7,866
     - 7,444
   * - Clock gates
     - 298
     - 522

The changes keep every port, the cycle behaviour at the ports, the 8-cycle
loop and the macros as they were. The bench figures of the ``workload`` run
and of the directed runs are unchanged to the last digit. Each row was
synthesized on top of the rows above it.

.. list-table::
   :header-rows: 1

   * - Change
     - Logic cells saved
   * - The parse state is read with P1's registered context and used straight
       from the macro in P2, and it is written at P6 from the P6 register once
       the commit is decided. The pick no longer drives a macro address, and
       the P2 and P7 copies of the state (256 flip-flops) are gone.
     - 1,076
   * - The scheduler's registered header flag, which always equals the mode
       being the header mode, is taken from the mode. The window's age order
       keeps one bit per pair of slots (120 flip-flops in place of 256). Line
       masks and job generations are cleared when a line frees and load behind
       a clock gate per line, and line tags behind their own gate, so neither
       needs a hold multiplexer.
     - 1,408
   * - The beat buffer's tail pointer and parse position, and the scheduler's
       mode, load behind their own clock gates (about 500 cells for the mode
       alone). The link of an arriving quarter is decided from the arrival
       decode instead of a 64-way select of the count. A window slot keeps its
       line as a 4-bit number. The fixed value of P5 is the value window that
       P3 already selects. A job end's tag and bytes decoded share the P6 and
       P7 register of the stack entry, because a job end writes no stack entry.
     - 3,369

At 16 slots the units split as follows in a quick Yosys synthesis to the RVT
SS library alone, each unit kept as its own module. Such a run varies by a
few hundred cells from one RTL change to the next, so use it for the split
and the flow's synthesis for the total.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``engine_beat_buffer``
     - 19,152
   * - ``engine_hazard_window``
     - 18,360
   * - ``engine_pipeline`` with ``engine_field``, ``engine_field_check`` and
       ``engine_varint``
     - 13,878
   * - ``engine_scheduler`` with ``engine_round_robin``
     - 7,433
   * - ``engine_completion``
     - 5,004
   * - ``engine_desc_cache``
     - 953

Most of the beat buffer is the 64-way selects of the context table (for P0,
the commit and the arriving quarter) and the 128-way selects of slot links
and sizes. Most of the window is its 128-bit slot data, the 16-way select that
issues it, the 1,024 flip-flops of the line masks and the 1,280 flip-flops of
the eviction FIFO. The completion queue holds about 150 bits per entry.

ASAP7 has only inverting-output flip-flops, so most of the 7,444 inverters sit
behind flip-flops. These synthesis settings were tried and are not used,
because none of them pays:

- The ABC area script gives 80,831 logic cells against 75,282, because it
  maps to smaller cells and more inverters.
- Mapping every flip-flop with its inverter on the D side, where it can fold
  into the logic, gives 74,175 against 74,206.
- The Yosys Brent-Kung carry chain in place of the flow's Kogge-Stone saves
  167 cells.

The size changes shrink the engine from 201.2 by 145.3 um to 196.0 by 141.5 um
at the floorplan's 54%. Placed at SS, the engine has 76,815 cells in
11,604 um2 (84,383 and 12,441 um2 before) with setup WNS +1.2 ps (+2.6 ps
before) and TNS 0.

The 224 added clock gates cost simulation time. Run one after the other, the
twelve bench runs of the Verilator build take about 43 s together against
about 27 s before, which is above the 40 s that keeps gate-level simulation
and mutant runs quick. The beat buffer's 128 gates account for about 10 s of
that. The bench was later cut to ten runs of 68,759 cycles, which take about
30 s on a loaded machine (r28).

Limits
------

These points are known and open:

- The top's queue sends an engine nothing while its beat waits for a context
  over the slot limit of 8, which the Interface document fixes, and its
  other beat is missing, is for the same context or waits as well. In the
  ``workload`` run the queue holds a beat and sends nothing in 16% to 18% of
  the window. A limit of 12, tried on an earlier state of the RTL, gained
  about 2% on the lowest engine.
- New messages that a disabled engine took can hold most of the beat buffer
  when the enable returns. Each context drains at most one 16-byte slot per
  loop of 8 cycles, and the other streams share the free slots until then.
- ``in_ready`` falls in the cycle after ``bist_start``, and the top sees that
  a cycle later. A quarter that the top sends in those cycles is written into
  the beat buffer just before or while BIST owns it, and is lost. The top
  starts BIST only with every engine idle, so you must stop the source before
  you request a run.
- A job marked ``WRITE_ERROR`` goes on decoding to its end, as the Interface
  document and the testbench expect.
- A line may hold writes of several consecutive jobs of a stream, and a
  failed write then marks each of them. The protocol model keeps one job per
  line and one ending job per context instead, so its results do not cover
  these two rules of the RTL.
- When the completion queue has one free entry, several job ends may be in
  the pipeline, and all but the first are replayed. No bound on these replays
  is shown. A private test on an earlier state of the RTL, with 16 contexts,
  slow evictions and 400-cycle responses, saw one context replayed 55 times
  in a row before it committed.
- Setup is not met after routing. The engine meets setup when placed
  (+2.8 ps at SS, run r35) and after its clock tree (+0.8 ps), and reads
  -3.3 ps at global route. On the extracted wires of its one-pass detailed
  route it reads -64.0 ps, and after the timing ECO and its routing pass
  sign-off gives -8.8 ps on 13 of 32,357 endpoints (TNS -36.5 ps), the worst
  from ``u_scheduler.ready[35]`` to ``u_pipeline.p1_pos[0]``. Hold is met at
  every corner (+4.4 ps at FF). The route has one pass and 30,604
  violations, so these figures will move when it is finished, and paths
  through the macros rest on their typical-only views (estimates).
- ``wc_evict_ready``, ``desc_req_ack`` and ``desc_resp_valid`` still act in
  their own cycle, through a few gates, because the handshakes need it.
- The quarter register delays every quarter by one cycle. The ``in_ready``
  and ``in_ctx_full`` thresholds were set for the earlier timing, and the
  bound of 14 slots per context from the protocol model was not derived
  again for it.
- The eviction offer chosen one cycle ahead and the registered
  ``wc_evict_done`` make a line free again a cycle or two later. Line-bound
  runs lose a little: ``small_objects`` fell from 0.229 to 0.220 items per
  cycle on the lowest engine, while ``workload`` rose from 0.905 to 0.912.
