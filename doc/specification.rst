hessonite-deser specification
=============================

hessonite-deser decodes protocol-buffer messages from the network into
objects in host memory. Your chip carries two of these blocks, one for each
400 GbE port. Four identical decode engines each hold 64 interleaved streams.
The top level spreads the ingress beats over the engines, keeps the message
descriptors and combines the engines' writes into 64-byte AXI4 writes. The
block is built in ASAP7 with its core clock at 850 MHz, from 42 SRAM macros
and about 346,000 placed cells (run r35: 76,426 in each engine and 40,114 of
the top's own, taps aside).

The ports, registers and formats named here are defined in the Interface
document, which is the reference for everything seen at the block's ports.

Levels, clocks, modes and resets
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Item
     - Name
     - Notes
   * - Top level
     - ``hessonite_deser``
     - L-shaped. Its own logic is flat, and it holds the engine instances
       ``u_engine0`` to ``u_engine3``.
   * - Engine partition
     - ``deser_engine``
     - Hardened once and placed four times.
   * - Core clock
     - ``clk``
     - 1.176 ns (850 MHz), both levels.
   * - Register clock
     - ``reg_clk``
     - 5 ns (200 MHz), asynchronous to ``clk``, top only.
   * - Test clock
     - ``tck``
     - 20 ns (50 MHz), IEEE 1149.1, asynchronous, top only.
   * - Functional mode
     - ``func``
     - Every clock at its own rate.
   * - Shift mode
     - ``shift``
     - ``clk`` and ``reg_clk`` at 10 ns (100 MHz), ``scan_en`` and
       ``test_mode`` at 1, ``tck`` at 20 ns.
   * - Resets
     - ``rst_n``, ``reg_rst_n``, ``trst_n``
     - One per clock domain, active low.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in every domain that it resets. The register port's handshake
has a reset synchronizer of its own in each of ``clk`` and ``reg_clk``,
asserted only while ``rst_n`` and ``reg_rst_n`` are both low, so that an
access taken survives either reset alone. Every other flip-flop uses a
synchronous reset or none (the register port's held command), so that all
of them can be scan flip-flops (the kit's scan cell has no reset pin). The
TAP's flip-flops, which are on no chain, reset asynchronously instead, so
that ``trst_n`` needs no edge of ``tck``. The engines receive ``rst_n``
already synchronized. In ``test_mode`` the synchronizers are bypassed and
the resets are controlled from the pins.

Each reset can be asserted alone, with the effects listed in the Interface
document, section Resets alone. Note these three rules:

- After ``rst_n`` is released, the first beat of each stream starts a new
  message, because the stream source is reset with the block.
- ``reg_rst_n`` and ``trst_n`` leave streams, jobs and engine state untouched.
- The descriptor store keeps its contents through ``rst_n``, and the
  descriptor caches are invalid after it.

The flag that marks a context as inside a message and the valid bits of the
descriptor caches are flip-flops. A reset or a BIST run therefore never
depends on the contents of a macro, which are unknown after power-on and
after a March test.

Data flow
---------

A stream is named by the 8-bit ``s_axis_tid``. Bits 7:6 select the engine
and bits 5:0 the context inside it, so a block serves 256 streams. Each
message is one job. It starts on a new beat with a 16-byte job header and
ends with ``tlast``, and only its last beat may be partial.

The ingress distributor takes one 64-byte beat per cycle into a skid register
and moves it to a two-beat queue for its engine. The queue writes the beat
into the engine as up to four 16-byte quarters, one per cycle, because the
engine's beat buffer has two 8-byte write ports. A beat for a context is sent
only while the engine's ``in_ready`` is 1 (at least 8 free slots) and the
context's ``in_ctx_full`` bit is 0 (8 slots or fewer). These thresholds leave
room for quarters already in flight, so that no context holds more than 16
slots. A new message on a disabled engine is the exception, because its
context has no slot limit. While the context of the beat being sent is over
its limit, the queue turns to its other beat if that one is for another
context, so a context at its limit holds back only its own beats. The
registered outputs ``s_axis_engine_ready[3:0]`` say which engine queues can
take another beat.

Full rate needs a source that sends each beat to an engine whose ready bit is
1 and interleaves at least eight streams on every engine. Any other order is
decoded correctly, but ``s_axis_tready`` falls while the skid register holds
a beat for a full queue, and the beats behind it wait.

Each engine runs a barrel pipeline. Every cycle its scheduler picks one ready
context, whose operation passes through eight stages and writes the context's
parse state back in the last one. A context is picked at most once every 8
cycles, so at least eight active streams are needed to keep an engine busy.
A pick retires at most one item: a scalar field (tag and value), a string or
submessage header, a 16-byte string chunk, or a submessage end. The job
header, the job end and the second pick of a submessage retire none.

Offset ``x`` of stream ``s`` is at host address
``OUT_BASE * 2^28 + s * 2^20 + x``. A job with output offset ``o`` writes its
16-byte completion record at ``o`` and its root object at ``o + 64``, and
allocates submessage objects and string data upward from the end of the root
object. String data starts at an offset congruent to the position of its
first byte in the message, modulo 16. Every 16-byte chunk then falls into one
16-byte slot of a 64-byte line and is written in one cycle.

Descriptors are 32 bits, and the top's descriptor store holds 2,048 of them.
A message type ``T`` is a run of entries. Entry ``T`` gives the object size
and the highest field number, and entry ``T + n`` describes field ``n``. Each
engine caches descriptors in a two-way cache of 256 sets. A miss is refilled
from the store through the refill arbiter, which serves the engines round
robin one 128-bit row (four descriptors) at a time and sends it as two 64-bit
halves. A context that misses is not picked until its refill has arrived. A
submessage start takes two picks. The first decodes the field and its
descriptor, and the second reads the child type's first entry for its object
size and highest field number.

Four engines at 0.9 items per cycle, each item a 16-byte chunk, carry
4 × 0.9 × 128 bit × 850 MHz = 392 Gb/s, which is the port's payload after
transport headers. The AXI4 port carries one 64-byte write per cycle
(435 Gb/s), and that is the block's whole output bandwidth. On the
string-heavy workload at least 85% of the retired items are chunks, which
fill 4 × 0.9 × 0.85 × 16 / 64 = 0.77 lines per cycle and leave 0.23 writes
per cycle for object lines. The rate target is therefore set on that
workload. Short strings are bound by the output port, and their rate is
reported without a target.

Engine units and pipeline
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Contents
   * - Input beat buffer and byte aligner
     - 128 slots of 16 bytes shared by the 64 contexts from a free list. Each
       context's slots are kept in order, two per context on average and at
       most 16, or up to the whole buffer for a new message on a disabled
       engine.
   * - Varint and tag decoder
     - Tag, wire type, varint up to 10 bytes, zigzag, fixed32 and fixed64,
       length.
   * - Descriptor cache
     - Two ways in two 256x64 macros, valid bits in flip-flops, refill port
       to the top.
   * - Field writer with string copy
     - Output address, data and byte mask, string chunks, submessage
       pointer, region check, write-combining line table.
   * - Scheduler
     - Ready vector, 64-way round-robin pick, hazard window, replay,
       submessage stack control, write counts and pending completions.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - P0 pick
     - Round-robin choice among the ready contexts. Read addresses to the
       macros from a per-context table.
   * - P1 read
     - Two 8-byte beat words (one from each 128x64). The parse state (two
       64x64) is addressed from P1's registered context and used straight
       from its macros in P2.
   * - P2 align
     - Rotate the window to the parse position and find the varint ends.
   * - P3 decode
     - Tag, wire type, value or length, descriptor index.
   * - P4 lookup
     - Descriptor cache read.
   * - P5 field
     - Hit check, descriptor kind against wire type, region check, output
       address, data and mask, new state, stack read for a pop.
   * - P6 hazard
     - Compare with the hazard window, stack bank check, slot allocation or
       replay, parse-state write once the operation commits.
   * - P7 commit
     - Stack write for a push, window slot write, context ready again.

The loop from P0 to P7 is eight cycles long and holds the descriptor cache
read (P4) and the hazard compare (P6). A context picked in cycle ``t`` writes
its parse state in cycle ``t + 6``, is ready again after P7 and can be picked
again in cycle ``t + 8``. The pipeline model of the Protocol models document
keeps the parse-state write at P7, as first planned. The write is now one
stage earlier and its next read one stage later, so no order that the model
checks depends on it. One more stage in the loop would need nine active streams per
engine, and with eight it caps an engine at 8/9 = 0.89 items per cycle, below
the target.

The two words read at P1 are the 8-byte word that holds the parse position
and the next one, so the window holds 9 to 16 bytes. Their addresses come
from a per-context table of flip-flops that P7 and each newly arrived slot
keep up to date, so P0 is the pick and one 64-way select. Word ``2s`` of
slot ``s`` sits in the first 128x64 and word ``2s + 1`` in the second, so
the two reads always use different macros. A field that does not fit the
window is split after its tag and finished at the next pick. A 10-byte
varint needs its tenth byte only for bit 63. When that byte is outside the
window, the value is written with bit 63 set, and the byte is checked at the
next pick. A 10-byte length in that place has its first byte taken alone and
kept in the parse state, so that the next window holds the other nine bytes
and the length is decoded whole.

Hazard window and replay
------------------------

Every operation that commits puts its output write into a free slot of the
hazard window. The window has 16 slots (parameter ``HAZARD_SLOTS``, 8 to 24
accepted). It moves the engine's size more than any other choice, and the
sustained rate falls as slots are removed. A slot issues when its lane pair
has its time slot, its line is resident or a line is free, and no older slot
overlaps its bytes. Apart from that, slots issue out of order, and writes to
the same bytes reach memory in decode order.

An operation is replayed in any of these cases:

- the window is full at P6,
- its stack read loses its bank to a stack write in the same cycle,
- its pop needs a level whose push is still in flight.

A replayed operation writes nothing, and its context becomes ready again
ahead of the contexts that were not replayed. Priority alone does not stop a
context from being replayed forever, because another context's write, picked
earlier, can take the last slot while the replayed one waits for a line. The
last free slot of the window is therefore kept for the context that was
replayed on a full window, until its operation has passed P6. A context is picked for a write only when it holds the line that the
write needs or a line is free, and full lines and the lines of finished jobs
are evicted first. Each half of a refill row is written into the descriptor
cache in a cycle in which the scheduler leaves P4 empty. The engine requests
its next refill only after every context woken by the previous refill has
passed its descriptor lookup, so that a refill never evicts the row that the
previous one brought in before its contexts have read it.

Submessage stack
----------------

The stack holds eight levels per context in two single-port 256x64 macros,
even levels in one and odd levels in the other. An entry keeps the parent's
remaining length, object offset (in 8-byte units), type and highest field
number. Level 0 keeps the job's output offset, tag and length for the
completion record. A submessage that would need a ninth level (depth 8, with
the root at depth 0) ends the job with ``TOO_DEEP``.

Write-combining buffer and time slots
-------------------------------------

The top's write-combining buffer holds 64 lines of 64 bytes in eight 1R1W
64x64 macros, each one masked 8-byte lane of all 64 lines. Engine ``e`` owns
lines ``16e`` to ``16e + 15`` and keeps their tags and byte masks itself.
The lanes are used in pairs of 16 bytes. Bytes ``16q`` to ``16q + 15`` of
line ``L`` are held in lane pair ``(q + L) mod 4``. In each cycle lane pair
``p`` belongs to engine ``(p + phase) mod 4``, where ``phase`` falls by one
every cycle, so that each engine's ``wc_pair`` (the pair it owns) advances
by one. An engine thus writes one 16-byte slot per cycle, and a write waits
at most three cycles for its pair. Because the pair depends on the line, small objects
at 64-byte-aligned offsets spread over all four pairs.

An engine evicts a line by sending its line number, tag and byte mask. The
top reads the line no earlier than two cycles after it takes the eviction,
so every lane write presented up to then is included. It answers with
``wc_evict_done`` once the eight lanes are read, and only then is the line
free. The top reads one line per cycle and issues one AXI4 write for it
(``awlen`` 0, 64 bytes, ``wstrb`` from the mask, ``awid`` the engine
number). Evictions are answered in the order they are taken, and write
responses return to the engine in the same order, each with an error bit.

Completion ordering
-------------------

Each engine counts a job's writes, not a context's, from the moment they
enter the hazard window until their write responses return. When the job's
last item is decoded, its lines are evicted, its completion data and write
count move to a queue of pending completions, and the context is released for
the stream's next message. The record is written once the job's count reaches
zero, after every data write of the job has been answered, so the host sees
the record last. A write response with its error bit set marks exactly the
jobs that wrote data (not a completion record) into the failed line, and
each ends with ``WRITE_ERROR``.
``stat_job_done`` pulses when the record's own write response returns, with
``stat_job_error`` when the record's status is not ``OK`` or its own write
failed, so that a failed record write is counted in ``ERRORS`` and raises
the interrupt.

An engine is idle when no context is inside a message, its beat buffer is
empty, it holds no line, no write is waiting for its response and no
completion is pending.

The sustained rate depends on the host's write latency in two places only,
because a context no longer waits for its responses and a line is freed when
the top has read it:

- The pending queue must hold every job that ends within one write latency.
  With eight streams and one 2 KiB string per message (about 132 items), an
  engine at 0.9 items per cycle ends a job every 147 cycles, and a latency of
  250 cycles (294 ns) keeps two jobs pending. Jobs of 16 items end every 18
  cycles and keep 14 pending at the same latency. When the queue is full, the
  operation that ends a job is not picked, and the rate falls.
- The interconnect must accept as many outstanding writes as the latency in
  cycles, because the block issues up to one write per cycle.

The ``workload`` run must therefore be made at a write latency no shorter
than your interconnect's.

Errors, region and discard rules
--------------------------------

An error ends its job at once with one of the status codes in the Interface
document, section Completion record. The engine then discards the rest of that
message up to and including its own ``tlast``. If that ``tlast`` has already
arrived (for example when a header length larger than the data is found at
``tlast``), nothing more is discarded, and the stream's next beat starts a
new message.

Every field write and every allocation is checked against the end of the
stream's 1 MiB region. The check uses the full sum of offset and length, so
a large length cannot wrap it. A write or allocation whose offset plus
length exceeds 2^20 is suppressed, and the job ends with ``REGION_OVERFLOW``.
The host cannot bound a job's output by its message length, because an empty
submessage takes two bytes on the wire and allocates a whole object of up to
8,184 bytes.

Descriptor store and caches
---------------------------

You load the descriptor store over the register port while every engine is
disabled and idle and no BIST run is in progress. Any other descriptor write
is refused with ``reg_err`` and changes nothing. Every accepted write
invalidates all four descriptor caches (``cfg_cache_clear``), so the next job
reads the new entry whichever engine runs it. An idle engine has no refill
outstanding, so no old row can arrive after the clear.

The store answers a refill with the row's two halves in consecutive cycles.
Each engine's half passes one more register of its own on the way, because
the store sits beside engine 3, about 440 µm of Manhattan distance from
engine 0's refill pins (run r35). An engine takes a half whenever it arrives
while its refill is outstanding, so the extra cycle changes only the refill
latency.

Enable, idle and BIST start
---------------------------

When you clear an engine's enable bit, it starts no new job and finishes the
messages already begun. Beats of a new message for a disabled engine are
still taken into its beat buffer and wait there, so that they never block
the beats of messages already begun, and the engine is not idle while they
wait. Their context is not held to the slot limit, because its job cannot
start to free a slot. New messages that keep arriving can fill the beat
buffer and hold back the messages already begun until the engine is enabled
again. The Interface document, section Ingress AXI4-Stream (west edge), gives
how much the buffer takes first. Before you wait for an engine to become
idle, the source must stop sending it new messages.

A BIST request from the TAP is taken only when every engine is disabled and
idle and no register access is in progress, and is refused otherwise. While a
run is in progress every engine holds ``in_ready`` low, so quarters wait in
the top's queues and none is lost, and the register port refuses engine
enables and descriptor writes with ``reg_err``. No context is inside a
message, so the March test's patterns in the parse state and stack are never
read. After a run the line tables and descriptor caches are cleared, and the
descriptor store must be loaded again before the engines are enabled. Send
no message from the BIST request until the descriptor store has been loaded
again.

Memories
--------

Sizes are from the kit's LEF views. Every macro has its signal pins on M4
along one long edge and obstructs M1 to M4.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 10 10 28

   * - Macro
     - LEF size (µm)
     - Area (µm²)
     - Per engine
     - Top
     - Use
   * - ``fakeram_256x64``
     - 16.720 × 42.000
     - 702.2
     - 4
     - 0
     - Descriptor cache (one way each), submessage stack (even and odd
       levels)
   * - ``fakeram_256x128``
     - 16.720 × 84.000
     - 1,404.5
     - 0
     - 2
     - Descriptor store, 512 rows of four descriptors
   * - ``fakeregfile_64x64``
     - 8.360 × 28.000
     - 234.1
     - 2
     - 8
     - Parse state (128 bits per context), write-combining lanes
   * - ``fakeregfile_128x64``
     - 8.360 × 33.600
     - 280.9
     - 2
     - 0
     - Input beats, 128 slots of 16 bytes

An engine holds 8 macros (3,838.9 µm²) and the top 10 (4,681.6 µm²), 42 in
all. Every macro sits behind a wrapper that also holds its BIST multiplexer.
The kit's timing and power views of these macros are typical only. Their
delays are derated by 10%, and every figure that rests on them is marked as
an estimate. The typical access time is 218 ps, or 240 ps with the derate
(estimate).

Interfaces
----------

The Interface document gives every port of both levels, the register map,
the message and record formats, and the outcome wherever two requests meet.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 24

   * - Ports
     - Interface
     - Edge
     - Budget (``func``)
   * - ``s_axis_``
     - Ingress AXI4-Stream, 512-bit data, 8-bit ``tid``, and
       ``s_axis_engine_ready``
     - West
     - 470 ps in and out
   * - ``m_axi_``
     - AXI4 write master, AW, W (512 bits) and B channels
     - East, above the notch
     - 590 ps in and out
   * - ``reg_``
     - 32-bit request and acknowledge register port on ``reg_clk``, with
       ``reg_irq``
     - North
     - 2.25 ns in and out
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - Test access port
     - North
     - 40% of the ``tck`` period
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - Scan, 92 chains
     - West
     - 40% of the shift period

The engine's ports fall into groups that the top floorplan routes as
buses. Their wire counts follow from the Interface document, section Engine
partition.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Group
     - Wires
     - Engine side
   * - ``in_`` (quarters, ``in_ready``, ``in_ctx_full``)
     - 207
     - West
   * - ``desc_`` (refill request and response)
     - 77
     - East, at the end toward the band
   * - ``wc_`` (lane writes, evictions, responses, ``wc_pair``)
     - 250
     - East, at the end toward the band
   * - Control (``cfg_``, ``stat_``, ``bist_``, scan, ``rst_n``)
     - 58
     - North, west half

Test
----

Every flip-flop is on a scan chain except the reset synchronizers, the first
stages of the synchronizers and the TAP. A chain stays inside one clock
domain and holds at most 1,000 flip-flops. Engine ``e`` holds chains
``20e`` to ``20e + 19``, the top's ``clk`` flip-flops chains 80 to 90 and its
``reg_clk`` flip-flops chain 91. An engine's 15,625 scan flip-flops need at
least 16 chains, so each engine has 20 of 781 or 782 (run r35). Chains shift
at 100 MHz in the ``shift`` mode.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate``
wrapper, with their test enable on ``scan_en``, so that every gated register
shifts.

Each engine has its own BIST controller for its eight macros, and the top has
one for its ten. The TAP has a 4-bit instruction register with BYPASS,
IDCODE, MBIST_CTRL and MBIST_STATUS. A request through MBIST_CTRL starts the
five controllers together, and each runs March C- on its macros, one
operation per cycle over addresses 0 to 255, which a register file ignores
beyond its depth. March C- makes 10 operations per address, so the done bit
is set 2,564 cycles (3.0 µs) after the request is accepted: one cycle to
start the controllers, 2,560 operations and three cycles to collect their
done bits. The run reports done and one fail bit per macro through
MBIST_STATUS and the registers ``STATUS``, ``BIST_FAIL0`` and
``BIST_FAIL1``. The start condition and what a run clears
are given under Enable, idle and BIST start.

Floorplan
---------

Engine
^^^^^^

The plan estimated the engine's cell area from the kit's cell sizes. A
quarter of the cells were taken as ``SDFHx1`` scan flip-flops (0.365 µm²)
and the rest at the size of a two-input gate (``NAND2x1``, ``AOI22xp5``,
0.087 µm²), about 0.16 µm² per cell on average, and the outline was to be
derived again from the first synthesis. The floorplan stage does that on
every build. It sizes the core from the synthesized cells and macros at 54%
utilization and 1.4:1, on whole sites and an even number of rows, and keeps
1.08 µm (four rows) between the core and the pins on every side.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Term
     - Plan
     - Built (run r41)
   * - Cells
     - 24,000 × 0.16 µm² = 3,840 µm²
     - 77,725 cells, 10,633 µm² (0.137 µm² each)
   * - Macros, 4 × 702.2 + 2 × 280.9 + 2 × 234.1
     - 3,839 µm²
     - 3,839 µm²
   * - Core area at 54% utilization
     - 7,679 / 0.54 = 14,220 µm²
     - 14,472 / 0.54 = 26,800 µm²
   * - Core at 1.4:1
     - 141.1 µm wide
     - 193.752 × 138.780 µm
   * - Die
     - about 142 × 101 µm
     - 195.912 × 140.940 µm (27,612 µm²)

The engine has three times the planned cells, while its cells are smaller
than estimated. The first synthesis, of the engine's early RTL, gave 71,408
cells with 13,045 flip-flops (run r01). After the size changes of run r15
the engine has 15,560 flip-flops against the 6,000 that a quarter of the
planned cells would be, and most of its logic lies in the beat buffer's
64-way and 128-way selects and in the hazard window's slot data, line masks
and eviction FIFO. The Decode engine document, section Size, gives the split
by unit. The limits' ceiling is twice the planned 24,000 cells, and
sign-off's size check, which allows 1.5 times that in logic cells (72,000),
passes with 69,139 logic cells of the 74,922 (run r34a, with the same total
in r35). Well-tap cells add 0.35 points of utilization (54.26% in all,
r35).

The macros stand with their pin edge toward the logic. Placing all eight in
one column per side would need 291 µm of height against the 278 µm of two
138.8 µm sides of the core, so they are placed in three groups:

- The beat buffer (two 128x64, 67.2 µm tall together) stands on the west
  edge from y = 36.9 to 104.1 µm, above most of the ``in_`` pins, which
  take that edge from y = 4.0 to 60.6 µm.
- The parse state (two 64x64, 56 µm) stands at the south end of the east
  edge, away from the ``desc_`` and ``wc_`` pins, which take that edge from
  y = 77.5 to 136.9 µm.

The ``in_`` pins keep to the south of the west edge and the bus pins to the
north of the east edge because the top mirrors engines 2 and 3 about the x
axis: engine 2's bus and engine 3's ``in_`` pins then face the channel
between them at its two ends instead of along its whole length.
- The four 256x64 (descriptor cache and stack) form a central block of two
  back-to-back pairs from x = 81.2 to 114.7 µm, 33.5 µm wide and 84.3 µm
  tall,
  with pins facing out toward the decoder on the west and the field writer
  on the east.

The control, status, BIST, scan and clock pins take the west half of the
north edge.

Top
^^^

Coordinates are in µm from the southwest corner of the bounding box, as
placed in run r39. The floorplan stage derives the outline from the
engine's abstract. Three engines stacked with two 12 µm channels need
3 × 140.940 + 2 × 12 = 446.82 µm, which the core rounds up to 447.12 µm on
an even number of rows, and the 2.16 µm margins give a height of
451.440 µm. The channel between engines 0 and 1 is then narrowed to 6 µm
(5.988 µm on the M4 track grid), and engines 1 to 3 stand 6 µm further
south. This leaves 8.484 µm between engines 2 and 3 and the north edge for
engine 3's ingress wires. Across, the 25 µm strip, two engines, the 12 µm
channel between engines 2 and 3 and a 49.44 µm east margin for the
descriptor store (two 16.72 µm macros, a 12 µm gap and their halos) give a
core of 478.170 µm and a width of 482.490 µm. The packet-crypto block holds
the southeast quarter, east of the 21.944 µm column beside engines 0 and 1
and up to half the core's height (237.472 × 225.720 µm), so the L covers
217,815 − 53,602 = 164,213 µm². The column carries engine 0's 327 bus
wires and the lower part of engine 1's up to the band, and is 8 µm wider
than the plan's 14 µm, because at 14 µm its tiles overflowed by 2,543 units
in global routing (run r37). The outline frozen with the RTL (run r26) was
483.246 × 453.060 µm.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Region
     - x, y (µm)
     - Contents
   * - Strip
     - 0 to 27.216, 0 to 451.440
     - Ingress distributor with its skid register and four queues, the
       reset synchronizers, and the strip side of the register port
   * - Queue 3 fence
     - 2.160 to 25.216, 397.440 to 449.280
     - Ingress queue 3, in an exclusive region at the strip's north end
   * - Engine 0 (R0)
     - 27.216 to 223.074, 2.160 to 143.100
     -
   * - Channel 0-1
     - 27.216 to 223.074, 143.100 to 149.088
     - Soft placement blockage, rows kept
   * - Engine 1 (R0)
     - 27.216 to 223.074, 149.088 to 290.028
     -
   * - Channel 1-2
     - 27.216 to 223.074, 290.028 to 302.016
     - Soft placement blockage, rows kept
   * - Engine 2 (MX)
     - 27.216 to 223.074, 302.016 to 442.956
     -
   * - Margin above engine 2
     - 27.216 to 223.074, 442.956 to 451.440
     - Engine 3's ingress wires from queue 3 to channel 2-3
   * - Channel 2-3
     - 223.074 to 235.008, 302.016 to 442.956
     - Placement blockage, rows cut
   * - Engine 3 (MX)
     - 235.008 to 430.866, 302.016 to 442.956
     -
   * - Junction
     - 223.074 to 235.008, 290.028 to 302.016
     - Where channels 1-2 and 2-3 meet the band. Placement blockage, rows
       cut
   * - Column
     - 223.074 to 245.018, 2.160 to 225.720
     - Engine 0's ``desc_`` and ``wc_`` buses up to the band, facing
       engine 1's ``desc_`` pins at its north end. Soft placement blockage,
       rows kept
   * - Band
     - 223.074 to 482.490, 225.720 to 302.016
     - Write-combining buffer, AXI4 master, refill arbiter, control
       registers, TAP, test bridge and the top's BIST controller
   * - East margin
     - 430.866 to 482.490, 302.016 to 451.440
     - Descriptor store, two 256x128 facing each other across a 12 µm gap
   * - Notch
     - 245.018 to 482.490, 0 to 225.620
     - Packet-crypto block, ending 0.1 µm below the first full row so that
       the row's rail stays out of it

Engines 2 and 3 are mirrored about the x axis, so that the bus pins of every
engine sit at the end of its east edge nearest the band. The four engines
(110,417 µm²) leave 53,796 µm² of the L for the top's own logic. Its 35,071
synthesized cells (5,354 µm², run r39) fill 14% of the 38,030 µm²
that the engines, the ten macros and their halos leave, and 41,314 cells
(7,330 µm²) stand after placement (r39). The rest is channel. The top's own
logic came to 31,585 cells at its first synthesis against the 14,000
planned, 9,834 of them flip-flops and 2,662 buffers (run r05). The port
registers and the refill-response register of each engine (run r15) and the
two spare entries of each AXI channel (625 flip-flops, run r22) added to it
since.

The write-combining lanes stand on the first bump row above the notch
(y = 275 µm), not along the notch's edge. The notch has no bumps and no
supply metal, so a lane at its edge draws its current from bumps 50 µm away
on one side. Each lane pair, with its two lanes facing each
other across a 10 µm gap, is centred between a VDD and a VSS bump of that
row, at x = 300, 350, 400 and 450 µm. Each lane is then within 35 µm of a
bump of each net. The bump at x = 275 µm is left clear, because the buses
from engines 0 to 2 enter the band at the inner corner beside it. The rest
of the band logic is placed around the lanes, above and below the row.

The engines stand on multiples of 0.432 µm in x, a common multiple of the
site (54 nm) and the M5 track pitch (48 nm), and on the 48 nm M4 grid in y,
so that every engine pin lies on the top's tracks. Off that grid the router
finds no access point on the engines' M5 pins.

The top's pins stand where their logic meets the edge. The ingress pins
take the west edge up to 82% of its height, and the top's own scan chains,
``scan_en`` and ``test_mode`` the rest of it. The write master's pins take
the east edge above the notch, and the register port's and the TAP's the
north edge above the strip, with ``reg_rst_n`` beside ``reg_ack``, because
the reset forces the acknowledge low through one gate. Each engine's chains
enter where its scan pins face: engine 0's at the west end of the channel
between engines 0 and 1, those of engines 1 and 2 at the west end of the
channel between them, and engine 3's on the east edge, in the strip between
the write-combining lanes and engine 3, from where they run west along the
band to the engine's scan pins. Over the engine, on M7, these wires could
not be buffered, and each port drove about 60 fF (run r27).
``m_axi_wready`` stands level with the eight data clock gates beside the
descriptor store, whose enables it drives, and ``s_axis_tvalid`` level with
the middle of engine 1, because it enables the skid registers' clock gates
along the whole strip.

Channels
^^^^^^^^

Ingress quarters reach engines 0 to 2 straight from the strip. Engine 3's
``in_`` pins face the channel between engines 2 and 3, and so do engine 2's
``desc_`` and ``wc_`` pins, which gives the channel 534 engine pins. Engine
3's ingress therefore enters the channel mostly from its north end, and
leaves the south mouth to engine 2's buses and the band. Ingress queue 3 is
placed in a fence at the strip's north end, and its wires to engine 3 run
east along the 8.508 µm margin above engine 2. Engine 0's buses run up the
column, and engine 1's face the band directly, apart from its ``desc_``
pins at the north end of the column. Channel 0-1 carries little beyond
engine 0's control and scan wires, and is narrowed to 6 µm.

The fence holds the queue's flip-flops and every gate whose outputs reach
only those flip-flops or engine 3's ``in_`` pins (2,362 cells, 588 µm² in
the r36 trial). It spans the strip from the core's west edge to engine 2's
keep-out and reaches down from the core's north edge far enough for twice
the queue's area, because the placer pads every cell by one site on each
side. Global placement stops with GPL-0304 when the fence exists from the
start, because it counts the fixed area of the whole core against the
fence. The placement stage therefore places the design once, spreads the
queue over the fence in the order that this placement gave it, places the
rest again around the queue, and only then creates the fence for the
legalizer and the later stages.

Each channel's nets are counted against the tracks that run free along its
whole length, and each mouth's nets against the tracks that cross it. The
rule counts the tracks on M4 to M7 only, the layers above the cells' own
wiring, and the count must stay under 60% of them. A track is taken where a
wire on it would come within the spacing of a supply strap, a via of the
grid, a keep-out or an engine's obstruction. ``scripts/channel_count.tcl``
makes the count from a global-routed database, its guides and its
congestion report, and prints the share on M2 to M7 beside it, since
channel 2-3 holds no cells and channel 1-2 only buffers, so that their M2
and M3 tracks are free as well. A channel's nets are the most that cross
any tile boundary across it, and no fewer than the engine pins on its
sides. The figures below are from the r36 trial, which placed the top on
this floorplan with r35's engine views and power grid, and routed it
globally after placement with 10 extra passes of the router, before the
clock tree. Only channel 0-1 and its two mouths meet the rule, so the top
floorplan does not meet it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 10 10 10

   * - Channel or mouth
     - Tracks, M2 to M7
     - Tracks, M4 to M7
     - Nets
     - Share, M2 to M7
     - Share, M4 to M7
   * - Channel 0-1 (5.976 µm)
     - 336
     - 189
     - 59
     - 18%
     - 31%
   * - Channel 1-2 (11.976 µm)
     - 628
     - 349
     - 274
     - 44%
     - 79%
   * - Channel 2-3 (11.718 µm)
     - 663
     - 338
     - 534
     - 81%
     - 158%
   * - Column (13.944 µm)
     - 717
     - 401
     - 456
     - 64%
     - 114%
   * - Margin above engine 2 (8.508 µm)
     - 460
     - 257
     - 295
     - 64%
     - 115%
   * - Channel 0-1, west mouth
     - 336
     - 189
     - 59
     - 18%
     - 31%
   * - Channel 0-1, east mouth
     - 349
     - 202
     - 1
     - 0%
     - 0%
   * - Channel 1-2, west mouth
     - 628
     - 349
     - 211
     - 34%
     - 60%
   * - Channel 1-2, east mouth
     - 684
     - 405
     - 274
     - 40%
     - 68%
   * - Channel 2-3, south mouth
     - 663
     - 338
     - 491
     - 74%
     - 145%
   * - Channel 2-3, north end
     - 663
     - 338
     - 426
     - 64%
     - 126%
   * - Junction, south side
     - 607
     - 336
     - 283
     - 47%
     - 84%
   * - Junction, east side
     - 642
     - 369
     - 230
     - 36%
     - 62%
   * - Column, north mouth
     - 731
     - 401
     - 456
     - 62%
     - 114%

In channel 2-3 the M5 straps take 66 of the 244 M5 tracks and the M7 straps
23 of the 183 M7 tracks, and M3 keeps all 325. On M5 and M7 alone the
channel has 338 free tracks, which engine 2's 327 bus pins would fill to
97%.

Channel 2-3 and the column miss the rule on their engine pins alone. The
534 pins of channel 2-3 fill its 338 tracks on M4 to M7 to 158%, and the
413 pins that face the column fill its 401 tracks to 103%. The rule would
need about 890 and 690 tracks there. Channel 2-3 cannot be widened past the
specification's 12 µm, and the column's east edge is the notch's, which the
packet-crypto block fixes at x = 237.234 µm. With the notch 2.06 µm further
east, the r36 trial gave the column 462 tracks and a share of 97%, so that
width alone would not have met the rule either.

The r36 trial's global route reports 1,294 units of overflow on 1,291
tiles, 1,253 (97%) of them on tiles of no capacity, and 51 within
x = 210 to 270 µm and y = 300 to 330 µm at the junction. The r35 floorplan,
placed and routed the same way in the r36 trial, gave 1,865 units, 842 of
them in that window (r35's own global route after the clock tree gave 1,928
and 1,202). Of the 1,294 units, 1,240 lie on tiles that four nets cross
straight over engines 1 and 2: ``test_mode_buffered``, which reaches all
four engines, and three nets between long-wire repeaters of the placement's
repair (``net3098``, ``net5914`` and ``net5921``). Setup slack after
placement at SS is +3.2 ps, against +6.0 ps on the r35 floorplan (both
estimates, on the typical-only SRAM views).

In r35 the placer put 270 of ingress queue 0's cells in the west end of
channel 0-1 and 213 of queue 3's cells in the band, the column and the
junction, and engine 3's ``in_`` wires came up the column and reached the
junction from the band. With the fence and the soft blockages, channel 0-1
carries 59 nets, 57 of them engine control, and no ``in_`` net of engine 3
crosses the column. The rest of the shortage is the top's own logic and
engine 3's ingress. Channel 1-2 carries 82 nets of the register port, 61 of
the top's other logic, 43 of engine 3's ``in_`` bus and 42 of the control
registers. The margin above engine 2 carries 164 nets of the ``in_`` bus and
77 of queue 3's own, and the north end of channel 2-3 takes 426 nets.

Moving part of the engine's bus pins from its east edge to the east end of
its north edge does not remove the shortage alone. Engines 1 and 2 both
face channel 1-2 with that edge, so each pin moved lands there twice, and
with the r35 count no split brings both mouths of the junction below about
64%. The fix is an open point of the top floorplan.

Clocking
--------

``clk`` is the only clock of the engines and of the top's data path. Each
engine has its own clock tree, and the top's tree drives the four engine
clock pins as sinks with the insertion delay of the engine's timing model,
so that the top's registers and the engines' port registers see the same
edge. ``reg_clk`` clocks only the register port's side of the register block,
and ``tck`` only the TAP.

The trees are built from LVT buffers (``BUFx16f`` at the root, ``BUFx4`` to
``BUFx12f`` below), with the clock wires estimated on M5. The SRAM clock
pins are taken off the clock net while the tree is built, because the tree
builder would otherwise give them a shallow tree of their own and clock
them well ahead of the registers that read them. Each SRAM clock pin is
then joined to the leaf net of the nearest tree buffer that drives
registers of the same clock without a clock gate between. Clock gates are
sinks of the upper tree, so an enable reaches its gate about one gated
subtree earlier than its register's clock edge. Gate enables must therefore
come from short paths.
The ingress skid register and the write master's data register
(585 and 576 bits) have eight gates each, one for every 64 data bits, so
that each gated subtree is shallow and an enable that an input port decides
in the same cycle still reaches its gate in time.

The crossings between the domains (register request and acknowledge, BIST
request and status, reset releases) go through the ``synchronizer`` wrapper.
The register command and response cross only while a handshake holds them
stable. The BIST status crosses bit by bit, so that a scan after ``tck`` has
been stopped still reads the current status. Its copy in ``clk`` changes the
fail bits only while done is low, so that no sample pairs done with the fail
bits of another run, and at the end of a run drops running only after done
has risen.

Power and bump grid
-------------------

Engines use M1 and M2 rails and M5 and M6 straps, with their supply pins on
M6 and signals up to M6. The top routes signals up to M7. Its grid runs M7
straps over the engines and uses M8 and M9 for power only.

VDD and VSS bumps sit on a 50 µm checkerboard, with sites at
(25 + 50i, 25 + 50j) µm from the die's southwest corner and VDD where
``i + j`` is even. Only the sites over the L are used. The top's die of
482.922 × 453.060 µm (run r35) holds 10 × 9 = 90 sites, and the notch covers
25 of them (``i`` from 5 to 9 and ``j`` from 0 to 4), which leaves 65 sites,
33 VDD and 32 VSS.

Peak power is the string-heavy workload at full rate with every macro
accessed each cycle, with the macros at the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macro
     - mW each
     - Per engine
     - Top
     - Block
   * - ``fakeram_256x64``
     - 3
     - 12
     - 0
     - 48
   * - ``fakeregfile_64x64``
     - 2
     - 4
     - 16
     - 32
   * - ``fakeregfile_128x64``
     - 2.5
     - 5
     - 0
     - 20
   * - ``fakeram_256x128``
     - 5
     - 0
     - 10
     - 10
   * - Total
     -
     - 21
     - 26
     - 110

The logic's share of the peak comes from the workload's activity. The macros
alone draw 157 mA at 0.7 V, about 5 mA per VDD bump (estimate).

The static IR drop limit is 3% of nominal at 1.25 times peak power. Drop
scales with current, so that is 3 / 1.25 = 2.4% at the workload's power. The
engine and top drops add, and the limit is shared between the levels.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level, at the workload's power
     - Share
     - mV at 0.7 V
     - mV at 0.63 V
   * - Inside an engine, from its M6 pins
     - 0.6%
     - 4.2
     - 3.78
   * - Top, from the bumps to the engine pins and top cells
     - 1.8%
     - 12.6
     - 11.34
   * - Total
     - 2.4%
     - 16.8
     - 15.12

The limit applies to each rail (VDD drop and VSS rise) at each level.

Load
^^^^

The drop is judged at the SS corner (0.63 V) at 1.25 times peak, where the
limits are 0.75% (4.7 mV) inside an engine and 2.25% (14.2 mV) at the top.
The placed databases give the peak below. Cell power is OpenSTA's at the
workload's activity, and each macro is taken at its figure above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Peak
     - 1.25 times peak
     - Current at 0.63 V
   * - Engine: 17.8 mW of cells, 21 mW of macros
     - 38.8 mW
     - 48.5 mW
     - 77 mA
   * - Top: four engines, 26 mW of macros, 17.7 mW of cells
     - 198.9 mW
     - 248.7 mW
     - 395 mA

An engine draws 2.8 µA/µm² on average, but the drop is set by clusters of
SLVT buffers, which draw up to 0.15 mA from 5.4 µm of one rail pair. Each
VDD bump carries 395 / 33 = 12.0 mA on average. The eight write-combining
lanes draw 32 mA from each net in the band, whose bump row at y = 275 µm
holds three VDD bumps and two VSS bumps.

Engine grid
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Layer
     - Width and pitch of each net
     - Vias below
     - Purpose
   * - M1, M2
     - 0.018 µm rails, 0.54 µm
     - V1 bar along the rail
     - cell rails
   * - M5
     - 0.12 µm, 5.4 µm (pairs 0.072 µm apart)
     - V2 and V3 stacks at every rail, V4 at every macro pin
     - rails and macro pins
   * - M5 over each macro
     - 0.216 µm, 1.08 µm (pairs 0.324 µm apart)
     - V4 at every macro pin
     - macro pins
   * - M6
     - 0.288 µm, 5.4 µm
     - V5 four cuts at every M5 crossing
     - supply pins for the top

The M1 and M2 rails in parallel have 27.8 Ω/µm. A load *I* midway between
two straps of one net that are *P* apart sees *I·r·P*/4 along the rail,
which is 5.6 mV for 0.15 mA at *P* = 5.4 µm and 2.8 mV at 2.7 µm. The via
stack from the rail to M5 adds to it: a 0.12 µm strap takes three V2 and two
V3 cuts (14.3 Ω together), and a 0.216 µm strap six and four (7.2 Ω). Each
stack carries half of such a load. The solver gives 1.1 mV with this grid,
1.9 mV with 0.12 µm straps every 2.7 µm and 3.0 mV with 0.12 µm straps every
5.4 µm, each at the parse-state macro ``u_parse_hi``. The grid uses the
last, which leaves the most M3 and M5 tracks. The M6 pitch stays at 5.4 µm,
so the engine's abstract and the top's M7 connections are unchanged.

On that grid a register file, 8.36 µm wide, met only two M5 straps of each
net, and sign-off put the engine's worst drop at ``u_parse_hi`` (0.718%
against 0.6%, run r27). Each macro therefore has M5 straps of its own,
0.216 µm wide every 1.08 µm, joined to its M4 pins and to the M6 straps.
No cell stands under a macro, so they take no M2 or M3 track. The project's
IR script, run on r27's placement with each grid, moved the worst VDD drop
from 0.471% at ``u_parse_hi`` to 0.366% beside the stack macros (run r29,
estimates). The macro grid has no halo: with a 2 µm halo it took the core
straps off the rows beside each macro, and the drop there rose to 1.46%.

The cost is in signal tracks. Wide M5 needs 0.072 µm of space to a signal
wire, so a pair of 0.216 µm straps blocks about 14 of the 56 M5 tracks in
every 2.7 µm (25%, against about 10 of 112 tracks, or 9%, with the 0.12 µm
straps every 5.4 µm). The via stacks also block about seven M3 tracks
under each strap, or 14 of the 75 M3 tracks in every 2.7 µm (19%, against
about 5%). M2, M4 and M6 keep their tracks, apart from the M4 track that
lies on each rail.

Top grid
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Layer
     - Width and pitch of each net
     - Vias below
     - Purpose
   * - M1, M2, M6
     - as in the engine
     - as in the engine
     - the top's own cells and SRAMs
   * - M5
     - 0.216 µm, 2.7 µm, each strap's centre midway between two M3 tracks
     - stacks from the M2 rails with six V2 cuts on M3 tracks and four V3
     - the top's own cells and SRAMs, three straps of each net over each
       write-combining lane
   * - M7
     - 0.544 µm, 10.8 µm, and one pair over each write-combining lane
     - V6 at a cut pitch of 0.34 by 0.08 µm
     - onto the engines' M6 pins and the top's M6
   * - M8
     - 1.4 µm, 5 µm (pairs 1.1 µm apart)
     - V7 arrays at every M7 crossing
     - power only
   * - M9
     - 1.4 µm, 5 µm, VDD on multiples of 5 µm
     - V8 at a cut pitch of 0.114 µm
     - power only, fed by the bumps

The M5 straps' centres lie at 0.027 µm plus a multiple of 0.036 µm in die
coordinates, midway between two M3 tracks, and 2.7 µm is 75 tracks, so
every stack's six V2 cuts stand on M3 tracks and its M3 ends 18 nm from
the wires on the next tracks: a stack blocks six M3 tracks, where with its
centre 3 nm from a track it blocked seven and left a wire 3 nm from one
end (run r43, 1,167 router spacing violations and 2,341 gaps under 18 nm
on M3 before the change).

M8 and M9 have 0.4 Ω/sq and each cover 56% of their layer, which gives
each net 1.43 Ω/sq in each direction. A bump pad of 12 µm square lands on
three VDD straps or two VSS straps. Spreading 12.0 mA from a pad of about
6.8 µm equivalent radius to the 40 µm radius of the 5,000 µm² that each bump
feeds costs *I·R*/2π·(ln(40/6.8) − 0.5) = 3.5 mV. The bumps along the notch
feed a half plane, which doubles that along the band. Every write-combining
lane has its own M7 pair, since the 10.8 µm M7 pitch misses some of the
8.36 µm wide lanes.

The M7 straps take 22 of the 169 M7 tracks in every 10.8 µm (13%) in the
band and in the channels between engines, 23 of the 183 tracks in the
11.718 µm channel between engines 2 and 3 (13%, run r35), and 22 of the 131
tracks over each lane (17%). A track is taken when a 32 nm wire on it would
come within 72 nm of a strap.

Evaluation
^^^^^^^^^^

``scripts/ir_report.tcl`` solves each rail with OpenROAD's PDNSim. The
solver adds OpenSTA's own power of each instance to the power that is set
for it with ``set_pdnsim_inst_power``. The script therefore sets every
instance to its target less OpenSTA's figure, read just before the solve, so
that the solver draws the load above and nothing else (3.97 mA for each
write-combining lane, 77 mA for each engine). The platform gives M8 and M9
no resistance, and the script gives them the 0.4 Ω/sq of the sign-off IR
check.

The solver ties a macro's supply pin to one node at the middle of each of its
shapes. The engine's M6 pins run across its whole width, so at the top the
script splits them into pieces 5.4 µm long for its own session, and the
engine's current then enters the top's grid along every strap and not in a
column at the engine's middle. The engine's own drop is solved with ideal
sources on its M6 pins and is added to the top's.

``scripts/bump_sources.tcl`` writes the bump feed points of the top's
``[power]`` table: one every 2.5 µm along each strap of the bump's net
under its 12 µm pad, which gives a VDD bump 15 points and a VSS bump 10.

The figures below are from the placed databases of run r22, with the grid
that the flow builds at the floorplan, so they are estimates before routing,
and the SRAM figures rest on typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 28 14 24 34

   * - Level and rail, at 1.25 times peak
     - Limit
     - Drop
     - Worst at
   * - Engine VDD
     - 4.7 mV
     - 1.09 mV (0.17%)
     - ``u_parse_hi``, (189.7, 16.1) µm
   * - Engine VSS
     - 4.7 mV
     - 1.14 mV (0.18%)
     - ``u_parse_hi``, (189.7, 16.1) µm
   * - Top VDD
     - 14.2 mV
     - 7.04 mV (1.12%)
     - ``u_combiner.g_lane[2]``, (340.8, 274.9) µm
   * - Top VSS
     - 14.2 mV
     - 7.81 mV (1.24%)
     - ``u_combiner.g_lane[7]``, (459.2, 274.9) µm
   * - Both levels, VDD
     - 18.9 mV
     - 8.12 mV (1.29%)
     -
   * - Both levels, VSS
     - 18.9 mV
     - 8.95 mV (1.42%)
     -

Both levels meet their shares, the top with 45% to spare. The top's worst
points are the write-combining lanes, each of which draws 3.97 mA from
8.36 by 28 µm. Under lane 7 the VSS straps on M8 and M9 stand at 5.7 mV, most
of which builds up within 15 µm of the bumps. The lane's M7 pair and its V6
cuts add 1.0 mV, and M6, M5 and the lane's own M4 pins add 1.1 mV. VSS is
worst at the east end of the band, where the nearest VSS bumps are at
x = 425 µm on the row and at (475, 325) µm beside the descriptor store. The
band's cells reach 6.7 mV (VDD) and 6.6 mV (VSS). The top's other cells
reach at most 4.0 mV (VDD) and 5.1 mV (VSS), between the two descriptor-store
macros. With the kit's extraction values for M8 and M9 (0.34 and
0.36 Ω/sq) the top's figures are 0.5 mV (VDD) and 0.6 mV (VSS) lower.

Timing budgets
--------------

A flop-to-flop stage at SS (0.63 V, 100 °C) is budgeted as follows, with the
kit's ``SDFHx1`` at a 20 ps clock slew and loads of 3 to 6 fF.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - ps
   * - Period
     - 1,176
   * - Setup uncertainty
     - 35
   * - Setup
     - about 35
   * - Clock to output
     - 97 to 118
   * - Left, 1,176 − 35 − 35 − (97 to 118)
     - 988 to 1,009
   * - After the 5% OCV derate, divided by 1.05
     - 941 to 961, budget about 950
   * - Macro read, 218 ps with the 10% derate (estimate)
     - 240
   * - Left after a macro read (estimate)
     - about 710

The port budgets are the share of the period used outside the block. The
share left inside holds the port register's clock to output or setup and the
wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 15 20

   * - Ports
     - Period
     - Outside budget
     - Share
     - Left, less uncertainty
   * - ``s_axis_``
     - 1,176 ps
     - 470 ps
     - 40%
     - 671 ps
   * - ``m_axi_``
     - 1,176 ps
     - 590 ps
     - 50%
     - 551 ps
   * - ``reg_``
     - 5,000 ps
     - 2,250 ps
     - 45%
     - 2,600 ps
   * - TAP
     - 20 ns
     - 8 ns
     - 40%
     - 11.85 ns
   * - Scan, ``shift`` mode
     - 10 ns
     - 4 ns
     - 40%
     - 5.85 ns

Port registers sit next to their pins, in the strip for the ingress and in
the band for the AXI4 master. The ``m_axi_`` outputs, with the least margin,
keep 551 − 118 = 433 ps for wire and buffering from the band to the east
edge.

In ``func`` mode the scan ports keep half the core period outside the block.
``scan_en`` is 0 there, so every flop takes its data input, but the engines'
timing models carry no such condition on their scan inputs. Setup into the
engines' scan inputs is therefore not checked in ``func`` mode, and hold is.
The engine's equivalence check with ``scan_en`` at 0 shows that those inputs
then reach no register and no output, and ``shift`` mode times the paths.

Targets
-------

Timing is met at SS, 0.63 V, 100 °C with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Target
     - Value
     - Where it is measured
   * - Core clock
     - 850 MHz, setup uncertainty 35 ps
     - Both modes, both levels, and flat
   * - Register clock
     - 200 MHz, asynchronous, setup uncertainty 150 ps
     - Top
   * - Scan shift
     - 100 MHz, setup uncertainty 150 ps
     - ``shift`` mode, both levels
   * - Hold
     - 8 ps uncertainty at SS and FF
     - Both modes, both levels
   * - Port budgets
     - 470 ps ``s_axis_``, 590 ps ``m_axi_``, 2.25 ns ``reg_``
     - Top, ``func`` mode
   * - Throughput
     - At least 0.9 items per cycle per engine on the string-heavy workload
     - Bench figure ``retired_per_cycle``, lowest engine, with a source
       that takes the engines whose ready bit is 1 in turn, and each
       engine's streams in turn, one beat at a time
   * - Cells
     - 24,000 per engine and 14,000 of the top's own (estimates), at most
       twice that
     - Synthesis
   * - SLVT cells
     - At most 32%
     - Each level
   * - Engine utilization
     - 54%
     - Cells, taps and macros over the engine core
   * - Channels between engines
     - At most 12 µm
     - Top floorplan
   * - Static IR drop
     - 0.6% engine, 1.8% top, at the workload's power
     - Each rail, each level
   * - Memory BIST
     - Passes on all 42 macros
     - Simulation of the final netlist

Protocol model findings
-----------------------

The protocol models are described in the Protocol models document, which
gives their sizes, what they leave out and the traces. Run with ``make
model``, they found two faults in the plan and one gap in the interface,
and this specification now carries the fixes:

- Refill livelock. Two contexts that miss on rows of one set can evict each
  other's row before either reads it. The next refill now waits until every
  context woken by the previous one has passed its lookup.
- Replay without bound. Replay priority did not stop a context from losing
  the last window slot on every visit. The last free slot is now kept for
  the context replayed on a full window.
- A failed write of a completion record was reported nowhere. The record's
  own response now drives ``stat_job_done`` and ``stat_job_error``.

They also confirm that writes must be counted per job, that a pop never
waits for a push in flight under the eight-cycle loop, and that the
ingress margins keep every context at 14 slots or fewer. Each counterexample
is a directed case of the testbench.
