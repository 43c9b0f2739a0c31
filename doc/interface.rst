Interface
=========

hessonite-deser is seen from outside through four interfaces: the ingress
AXI4-Stream, the AXI4 write master, the register port and the test ports.
This document gives every port of both levels, the register map, the message
and record formats, and the outcome wherever two requests can meet on one
address or resource. All multi-byte fields are little-endian.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.176 ns (850 MHz). Clocks the engines, the ingress,
       the AXI4 master, the descriptor store and memory BIST.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously and released through
       a two-stage synchronizer in ``clk``. Also the reset of both AXI4
       interfaces.
   * - ``reg_clk``
     - in
     - Register port clock, 5 ns (200 MHz), asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, released through a synchronizer in
       ``reg_clk``.
   * - ``tck``
     - in
     - IEEE 1149.1 test clock, 20 ns, asynchronous.
   * - ``trst_n``
     - in
     - Test reset, active low, asynchronous.

Every flip-flop other than the reset synchronizers and the register port's
held command uses a synchronous reset taken from its domain's synchronizer,
except in the TAP, whose flip-flops reset asynchronously so that ``trst_n``
needs no edge of ``tck``. In ``test_mode`` the synchronizer is bypassed so
that the reset is controlled from the pin.

Ingress AXI4-Stream (west edge)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_axis_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - 1
     - out
     - Registered. Forced low while ``rst_n`` is asserted.
   * - ``s_axis_tdata``
     - 512
     - in
     - Beat data, byte 0 in bits 7:0.
   * - ``s_axis_tkeep``
     - 64
     - in
     - Byte enables. All ones except on the last beat of a message, where it
       is contiguous from byte 0 and not zero.
   * - ``s_axis_tlast``
     - 1
     - in
     - Last beat of a message.
   * - ``s_axis_tid``
     - 8
     - in
     - Stream ID. Bits 7:6 select the engine, bits 5:0 the context.
   * - ``s_axis_engine_ready``
     - 4
     - out
     - Registered. Bit ``e`` is 1 when engine ``e``'s ingress queue can
       take another beat. Forced low while ``rst_n`` is asserted.

A message is one job. Its first beat starts with the 16-byte job header, and
the remaining bytes of the message are the protocol-buffer encoding of the
root message. The beat that carries ``tlast`` may be partial. A beat is
accepted when ``s_axis_tvalid`` and ``s_axis_tready`` are both 1. The block
takes one beat per cycle into a skid register and moves it to a two-beat
queue for its engine. The queue writes the beat into the engine as up to
four 16-byte quarters, one per cycle, and quarters with no kept byte are not
sent.

Full rate needs a source that takes the engines whose
``s_axis_engine_ready`` bit is 1 in turn, and each engine's streams in turn,
one beat at a time, with at least eight streams on every engine. A source
that picks a random ready stream for every beat is decoded correctly at a
lower rate. With any other order the data is still decoded correctly, but
``s_axis_tready`` falls while the skid register holds a beat for a full
queue.

A disabled engine (``CTRL``) finishes the messages already begun and starts
no new one. The beats of a new message are taken into its beat buffer and
wait there, and their context has no slot limit. A message of L bytes, job
header included, takes ⌈L/16⌉ slots. The messages already begun go on as long
as the new messages take at most 120 slots less one for each message begun.
With one message begun that is 119 slots, or 1,904 bytes of new messages
whose lengths are multiples of 16. Beyond that the beat buffer is full, and
every stream of the engine waits until the engine is enabled again.

Job header
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Rule
   * - 0 to 3
     - Message length
     - Bytes of the root message that follow the header. The beats of the
       message must carry exactly header plus length bytes.
   * - 4 to 7
     - Output offset
     - Offset of the completion record in the stream's 1 MiB region. Bits
       3:0 and 31:20 must be 0.
   * - 8 and 9
     - Root type
     - Descriptor index of the root message type, below 2048.
   * - 10 and 11
     - Reserved
     - Must be 0.
   * - 12 to 15
     - Job tag
     - Copied to the completion record.

A header that breaks a rule ends the job at once with status ``BAD_HEADER``.

AXI4 write master (east edge, above the notch)
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``m_axi_awvalid``
     - 1
     - out
     - Forced low while ``rst_n`` is asserted.
   * - ``m_axi_awready``
     - 1
     - in
     -
   * - ``m_axi_awid``
     - 2
     - out
     - Engine number.
   * - ``m_axi_awaddr``
     - 40
     - out
     - ``{OUT_BASE, stream_id, offset[19:6], 6'b0}``, 64-byte aligned.
   * - ``m_axi_awlen``
     - 8
     - out
     - Always 0 (one beat).
   * - ``m_axi_awsize``
     - 3
     - out
     - Always 6 (64 bytes).
   * - ``m_axi_awburst``
     - 2
     - out
     - Always 1 (INCR).
   * - ``m_axi_wvalid``
     - 1
     - out
     - Forced low while ``rst_n`` is asserted.
   * - ``m_axi_wready``
     - 1
     - in
     -
   * - ``m_axi_wdata``
     - 512
     - out
     - Line data, byte 0 of the line in bits 7:0.
   * - ``m_axi_wstrb``
     - 64
     - out
     - The line's byte mask.
   * - ``m_axi_wlast``
     - 1
     - out
     - Always 1.
   * - ``m_axi_bvalid``
     - 1
     - in
     -
   * - ``m_axi_bready``
     - 1
     - out
     - Forced low while ``rst_n`` is asserted.
   * - ``m_axi_bid``
     - 2
     - in
     - Engine number of the write being answered.
   * - ``m_axi_bresp``
     - 2
     - in
     - OKAY (0) or EXOKAY (1) count as success, SLVERR and DECERR as a
       failed write.

Every write is one 64-byte beat with ``awlen`` 0. The AW and W channels are
independent, and the block may present a write's W beat before, with or
after its AW. Responses for one ``awid`` must return in issue order, as
AXI4 requires. The block issues at most one write per cycle.

Register port (north edge, ``reg_clk``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``reg_req``
     - 1
     - in
     - Request, held until ``reg_ack`` rises.
   * - ``reg_we``
     - 1
     - in
     - 1 for a write.
   * - ``reg_addr``
     - 13
     - in
     - Word address.
   * - ``reg_wdata``
     - 32
     - in
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - Acknowledge, held until ``reg_req`` falls. Forced low while
       ``reg_rst_n`` is asserted.
   * - ``reg_rdata``
     - 32
     - out
     - Read data, valid while ``reg_ack`` is 1. 0 for a write or an error.
   * - ``reg_err``
     - 1
     - out
     - Valid while ``reg_ack`` is 1. The access was refused and had no
       effect.
   * - ``reg_irq``
     - 1
     - out
     - Level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero.

The port is a four-phase handshake. The host holds ``reg_req``, ``reg_we``,
``reg_addr`` and ``reg_wdata`` until ``reg_ack`` rises, then drops
``reg_req``, and the block drops ``reg_ack``. The request is synchronized
into ``clk``, the access is done there, and the acknowledge is synchronized
back. Outside resets, ``reg_ack`` rises at most 5 ``reg_clk`` cycles plus
12 ``clk`` cycles after the first ``reg_clk`` edge that finds ``reg_req`` at
1, and up to 5 of the ``clk`` cycles wait for the previous access's
acknowledge to clear. After ``reg_rst_n`` rises, the port first samples
``reg_req`` on the third ``reg_clk`` edge. A ``DESC`` access can take 6
``clk`` cycles more, because it reads the descriptor store and may wait for
a refill in progress. A ``DESC`` read during a BIST run is answered at most
4 ``reg_clk`` cycles plus 7 ``clk`` cycles after the run's done bit is set.

Register map
^^^^^^^^^^^^

Addresses are word addresses on ``reg_addr``. Any other address returns
``reg_err`` with ``reg_rdata`` 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000 to 0x07FF
     - ``DESC[n]``
     - RW
     - kept
     - Descriptor ``n`` of the descriptor store. A write is refused with
       ``reg_err`` unless every engine is disabled and idle and no BIST run
       is in progress. Every accepted write invalidates the descriptor caches
       of all four engines.
   * - 0x1000
     - ``ID``
     - RO
     - 0x4853_0001
     - Block identification.
   * - 0x1001
     - ``CTRL``
     - RW
     - 0
     - Bits 3:0: engine enable. A write that sets a bit while BIST runs is
       refused with ``reg_err``.
   * - 0x1002
     - ``STATUS``
     - RO
     - 0x0000_000F
     - Bits 3:0: engine idle. Bits 7:4: engine enabled. Bit 8: BIST
       running. Bit 9: BIST done. Bit 10: BIST failed (any macro).
   * - 0x1003
     - ``OUT_BASE``
     - RW
     - 0
     - Bits 11:0: bits 39:28 of every host address. Write it only while
       every engine is disabled and idle.
   * - 0x1004
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bits 3:0: engine ``e`` counted an error in ``ERRORS[e]``. Bit 4: a
       BIST run ended. An event in the same ``clk`` cycle as its clear, or
       later, stays set.
   * - 0x1005
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Enable for each ``IRQ_STATUS`` bit.
   * - 0x1008 to 0x100B
     - ``JOBS[e]``
     - RO
     - 0
     - Completion records of engine ``e`` whose write has been answered,
       wrapping.
   * - 0x100C to 0x100F
     - ``ERRORS[e]``
     - RO
     - 0
     - Those of them with an error status, or whose own write failed,
       wrapping.
   * - 0x1010
     - ``BIST_FAIL0``
     - RO
     - 0
     - Fail bits of macros 0 to 31.
   * - 0x1011
     - ``BIST_FAIL1``
     - RO
     - 0
     - Bits 9:0: fail bits of macros 32 to 41.

A write to an RO register is acknowledged without ``reg_err`` and changes
nothing. Reserved bits read 0.

An engine is idle when no context is inside a message, its beat buffer is
empty, it holds no write-combining line, no write is waiting for its
response and no completion record is waiting to be written. A disabled
engine still takes the beats of a new message into its beat buffer, but
does not start the job, so it is not idle until the engine is enabled again
and the job has finished. Stop the source from sending an engine new
messages before you wait for it to become idle.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``tms``, ``tdi``
     - 1
     - in
     - IEEE 1149.1, sampled on the rising edge of ``tck``.
   * - ``tdo``
     - 1
     - out
     - Changes on the falling edge of ``tck``.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - 1
     - in
     - 1 in scan modes: bypasses the reset synchronizers.
   * - ``scan_in``
     - 92
     - in
     - Scan chain inputs. Chains 20e to 20e+19 run through engine ``e``,
       chains 80 to 90 through the top's ``clk`` flip-flops and chain 91
       through its ``reg_clk`` flip-flops.
   * - ``scan_out``
     - 92
     - out
     - Scan chain outputs.

The TAP has a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, 0x1D35_E001. Selected after test reset.
   * - 0x8
     - MBIST_CTRL
     - 1 bit. A 1 in Update-DR requests a BIST run.
   * - 0x9
     - MBIST_STATUS
     - 45 bits. Bit 0 running, bit 1 done, bit 2 refused, bits 44:3 fail
       bit of macros 0 to 41.
   * - 0xF
     - BYPASS
     - 1 bit.

Any other code selects BYPASS. ``trst_n`` resets the TAP as soon as it is
asserted, even with ``tck`` stopped. It is released through a two-stage
synchronizer in ``tck``, so the TAP stays in Test-Logic-Reset for the first
two rising edges of ``tck`` after ``trst_n`` rises, whatever ``tms`` is. Hold
``tms`` at 1 for those two edges.

A BIST request is taken only when every engine is disabled and idle and no
register access is in progress. Otherwise it is refused, and the refused bit
is set until the next accepted request. A request made while ``rst_n`` is
asserted waits, and is taken or refused after the core leaves reset. From
Update-DR of the request until the TAP has the core's answer, MBIST_STATUS
reads 0x1 (running). Otherwise Capture-DR loads the status as it was at the
rising edge of ``tck`` that entered Select-DR-Scan. A scan that passes
through Select-DR-Scan after ``tck`` restarts therefore reads the current
status, at any clock ratio.

Macros are numbered 8e to 8e+7 in engine ``e`` (0 and 1 parse state, 2 and 3
beat buffer, 4 and 5 descriptor cache ways, 6 and 7 stack even and odd
levels), then 32 and 33 for the descriptor store and 34 to 41 for the
write-combining lanes 0 to 7. Each macro gets a March C- run. After a run
the descriptor caches are invalid and the descriptor store must be loaded
again.

Descriptors
-----------

A descriptor is 32 bits. A message type ``T`` is the run of entries from
``T``: entry ``T`` is the type header, and entry ``T + n`` describes field
number ``n``.

.. list-table:: Type header
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - Object size in 8-byte units (up to 8,184 bytes)
   * - 20:10
     - Highest field number
   * - 27:21
     - Reserved, 0
   * - 31:28
     - Kind, 0xF

.. list-table:: Field descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 12:0
     - Offset of the field in the object, in bytes, naturally aligned to its
       width (8 for strings, bytes and submessages). A field that lies past
       the object's size is written at its offset, like any other.
   * - 23:13
     - Child type, for a submessage
   * - 27:24
     - Reserved, 0
   * - 31:28
     - Kind

.. list-table:: Field kinds
   :header-rows: 1

   * - Kind
     - Name
     - Wire type
     - Written to the object
   * - 0
     - absent
     - any
     - nothing; the field is skipped
   * - 1
     - ``uint64``, ``int64``
     - 0
     - 8 bytes
   * - 2
     - ``uint32``, ``int32``
     - 0
     - low 4 bytes
   * - 3
     - ``sint64``
     - 0
     - 8 bytes, zigzag decoded
   * - 4
     - ``sint32``
     - 0
     - 4 bytes, zigzag decoded from the varint's low 32 bits
   * - 5
     - ``bool``
     - 0
     - 1 byte, 0 or 1
   * - 6
     - ``fixed64``, ``double``
     - 1
     - 8 bytes
   * - 7
     - ``fixed32``, ``float``
     - 5
     - 4 bytes
   * - 8
     - ``string``, ``bytes``
     - 2
     - 8 bytes: data offset in the stream's region (4) and length (4);
       data bytes allocated
   * - 9
     - submessage
     - 2
     - 8 bytes: child object offset in the stream's region (4) and child
       type (4); child allocated

A field number above the type's highest field number, or one whose
descriptor is absent, is skipped. A wire type that does not match the kind
ends the job with ``BAD_WIRE_TYPE``.

Output layout
-------------

The host address of offset ``x`` of stream ``s`` is
``OUT_BASE * 2^28 + s * 2^20 + x``. A job with output offset ``o`` writes its
completion record at ``o``, its root object at ``o + 64``, and allocates
submessage objects and string data upward from the end of the root object.
An object is 8-byte aligned. A string's data starts at the first free offset
congruent to the position of its first byte in the message, modulo 16,
where position 0 is the first byte of the job header. The block writes only
the fields that appear, so the host clears the region beforehand. Every
write and allocation must end at or below offset 2^20 (offset plus length at
most 2^20). One that would not is suppressed, and the job ends with
``REGION_OVERFLOW``.

Completion record
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - Job tag
   * - 4 to 7
     - Status: bit 0 is 1, bits 7:4 the code below, and the other bits 0
   * - 8 to 11
     - Bytes of the root message decoded
   * - 12 to 15
     - First free offset after the job's allocations. For a failed job, the
       end of the last allocation made (``o + 64`` if the root object did
       not fit).

.. list-table:: Status codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     -
   * - 1
     - ``BAD_HEADER``
     - A job header rule is broken.
   * - 2
     - ``BAD_WIRE``
     - Wire type 3, 4, 6 or 7, a tag over 5 bytes, a varint over 10 bytes,
       or a field that runs past its enclosing message.
   * - 3
     - ``BAD_WIRE_TYPE``
     - The wire type does not match the field's kind.
   * - 4
     - ``LENGTH``
     - ``tlast`` arrived before the message length, or after it.
   * - 5
     - ``TOO_DEEP``
     - A submessage at depth 8 (the root is depth 0).
   * - 6
     - ``REGION_OVERFLOW``
     - A write or allocation past the end of the stream's region.
   * - 7
     - ``WRITE_ERROR``
     - A data write of the job got SLVERR or DECERR. A failed write of the
       record itself is counted in ``ERRORS`` instead.

A field whose tag or varint breaks the wire format (``BAD_WIRE``, or
``LENGTH`` at ``tlast``) reports that code even if its wire type also does
not match its kind. Two cases are decided before that is seen, and report
``BAD_WIRE_TYPE``: a varint whose tenth byte is read in a later pick, and
the data of a length-delimited field, which is not read once its wire type
does not match, so ``tlast`` inside it is not seen. A length that runs past
the enclosing message still reports ``BAD_WIRE``. Any other field that runs past both its enclosing message
and ``tlast`` reports ``BAD_WIRE`` or ``LENGTH``.

After an error the engine discards the rest of the message up to and
including its own ``tlast``. If that ``tlast`` has already arrived, nothing
more is discarded.

The completion record is written after every data write of its job has been
answered by the interconnect, so it becomes visible last. The context is
free for the stream's next message as soon as the job's last item is
decoded, and the record is written from a queue of pending completions.

Engine partition ``deser_engine``
---------------------------------

The four engines are copies of one hardened partition. Inputs are driven
and outputs registered at the top as noted.

The engine takes ``rst_n`` into one register of its own and resets its
logic from that register, one edge later. The ready, valid and event
outputs (``in_ready``, ``desc_req_valid``, ``wc_wr_valid``,
``wc_evict_valid``, ``stat_job_done`` and ``stat_job_error``) are each a
register ANDed with a second register that is loaded with ``rst_n`` and the
local reset together. They fall at the first clock edge after ``rst_n`` is
asserted, stay low for the whole reset, including a reset of one cycle, and
rise no earlier than the engine's logic leaves reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock; reset already synchronized at the top, used
       synchronously.
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - Scan controls.
   * - ``scan_in``, ``scan_out``
     - 20
     - in, out
     - Scan chains.
   * - ``cfg_enable``
     - 1
     - in
     - 1: the engine may start new jobs. 0: jobs already begun finish and no
       new one starts.
   * - ``cfg_cache_clear``
     - 1
     - in
     - One-cycle pulse: invalidate every descriptor cache entry.
   * - ``stat_idle``
     - 1
     - out
     - Registered. The engine is idle, as defined above.
   * - ``stat_job_done``
     - 1
     - out
     - One-cycle pulse two cycles after the ``wc_bresp_valid`` that answers
       a completion record.
   * - ``stat_job_error``
     - 1
     - out
     - With ``stat_job_done``: the record's status is not ``OK``, or its
       own write failed.
   * - ``in_valid``
     - 1
     - in
     - A quarter is presented.
   * - ``in_ctx``
     - 6
     - in
     - Its context.
   * - ``in_data``
     - 128
     - in
     - Its 16 bytes, byte 0 in bits 7:0.
   * - ``in_bytes``
     - 5
     - in
     - Valid bytes, 1 to 16, from byte 0.
   * - ``in_first``
     - 1
     - in
     - The quarter is a job header.
   * - ``in_last``
     - 1
     - in
     - The quarter is the last of its message.
   * - ``in_ready``
     - 1
     - out
     - Registered. At least 8 slots of the beat buffer are free and no BIST
       run is in progress.
   * - ``in_ctx_full``
     - 64
     - out
     - Registered. Bit ``c`` is 1 when context ``c`` holds more than 8
       slots, unless ``cfg_enable`` is 0 and the context has not begun its
       job. The top may start a beat on the values of this output and
       ``in_ready`` of the cycle before.
   * - ``desc_req_valid``
     - 1
     - out
     - Registered refill request, held until ``desc_req_ack``.
   * - ``desc_req_row``
     - 9
     - out
     - Store row, descriptor index bits 10:2.
   * - ``desc_req_ack``
     - 1
     - in
     - One-cycle pulse: the request was taken.
   * - ``desc_resp_valid``
     - 1
     - in
     - One half of the requested row.
   * - ``desc_resp_half``
     - 1
     - in
     - 0: descriptors ``4r`` and ``4r+1``; 1: ``4r+2`` and ``4r+3``. The
       two halves may come in either order.
   * - ``desc_resp_data``
     - 64
     - in
     - Two descriptors, the lower index in bits 31:0.
   * - ``wc_pair``
     - 2
     - in
     - Registered. The lane pair that this engine owns in this cycle. It
       advances by one, modulo 4, every cycle.
   * - ``wc_wr_valid``
     - 1
     - out
     - Registered lane-pair write.
   * - ``wc_wr_line``
     - 4
     - out
     - Local line, 0 to 15 (line ``16e + wc_wr_line`` of the buffer).
   * - ``wc_wr_slot``
     - 2
     - out
     - 16-byte slot ``q`` of the line. ``(q + wc_wr_line) mod 4`` must
       equal ``wc_pair``.
   * - ``wc_wr_data``
     - 128
     - out
     - Slot data.
   * - ``wc_wr_mask``
     - 16
     - out
     - Byte mask.
   * - ``wc_evict_valid``
     - 1
     - out
     - Registered eviction request, held until ``wc_evict_ready``.
   * - ``wc_evict_line``
     - 4
     - out
     - Local line.
   * - ``wc_evict_tag``
     - 20
     - out
     - Bits 19:14 the context, bits 13:0 offset bits 19:6 of the line.
   * - ``wc_evict_mask``
     - 64
     - out
     - Bytes of the line that were written.
   * - ``wc_evict_ready``
     - 1
     - in
     - The top takes the eviction in this cycle.
   * - ``wc_evict_done``
     - 1
     - in
     - One-cycle pulse: the line named by ``wc_evict_done_line`` has been
       read and is free.
   * - ``wc_evict_done_line``
     - 4
     - in
     - Local line.
   * - ``wc_bresp_valid``
     - 1
     - in
     - One-cycle pulse: the write response of this engine's oldest
       outstanding eviction.
   * - ``wc_bresp_err``
     - 1
     - in
     - With ``wc_bresp_valid``: the write failed.
   * - ``bist_start``
     - 1
     - in
     - One-cycle pulse: start March C- on the engine's eight macros.
   * - ``bist_done``
     - 1
     - out
     - Level, from the end of a run to the next start.
   * - ``bist_fail``
     - 8
     - out
     - Fail bit of each macro, valid with ``bist_done``.

The top reads an evicted line no earlier than two cycles after the eviction
is taken, so every lane write presented up to and including that cycle is in
it. An engine writes no lane of a line from the cycle its eviction is taken
until ``wc_evict_done`` frees it. Evictions are answered in the order they
are taken, and write responses return in the same order.

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n``
     - Resets the core, both AXI4 interfaces and every register of the map.
       Jobs in progress and lines held are lost, and writes in flight are
       forgotten. ``s_axis_tready``, ``s_axis_engine_ready``,
       ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` go low with
       the asserted reset itself. After release, the first beat of each
       stream starts a new message. The descriptor store keeps its contents,
       and the descriptor caches are invalid. A register request waits, and
       completes after the core leaves reset.
   * - ``reg_rst_n``
     - Resets the register port's ``reg_clk`` side. ``reg_ack`` goes low with
       the asserted reset. An access whose request the port had taken
       completes in ``clk``, and its acknowledge is dropped. The next access
       waits for it. Stream traffic is not disturbed.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset with IDCODE selected. A BIST request
       that the core has not yet taken is either taken or dropped. A BIST
       run in progress finishes, and its result stays readable. Stream
       traffic is not disturbed.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register access while ``rst_n`` is asserted
     - Waits, and completes after the core leaves reset.
   * - Register access while ``reg_rst_n`` is asserted
     - Not taken; ``reg_ack`` stays low.
   * - Register access while ``trst_n`` is asserted
     - Completes normally.
   * - ``reg_rst_n`` asserted during an access
     - The access completes in ``clk`` if the port had taken its request,
       even while the core is in reset. The host cannot tell, and must read
       back.
   * - ``rst_n`` and ``reg_rst_n`` asserted at the same time
     - The register port is reset as at power-on. An access in progress
       may complete or be lost, and the host must read back.
   * - Descriptor write while an engine is enabled or not idle
     - Refused with ``reg_err``; the store is unchanged.
   * - Descriptor store written after a job used the old entry
     - Every accepted descriptor write invalidates all descriptor caches,
       so the next job reads the new entry.
   * - BIST request during traffic
     - Refused; the refused bit is set, nothing else changes.
   * - BIST request during a run
     - Refused; the refused bit is set and the run goes on.
   * - ``DESC`` read during a BIST run
     - Answered after the run, with what the run left in the store.
   * - Engine enable written during a BIST run
     - Refused with ``reg_err``.
   * - Two writes to the same host bytes in one job
     - Written in decode order; the later value is in memory.
   * - Two writes to one host line in one cycle window
     - Merged in the line in decode order.
   * - An eviction and a write to the same line
     - The write waits until the line is free, then takes a new line.
   * - A beat for a context at its slot limit
     - Waits in its engine queue, and the queue's other beat, if it is for
       another context, is sent past it. ``s_axis_engine_ready`` for that
       engine falls when the queue is full. A new message on a disabled
       engine has no slot limit.
   * - Jobs of different streams
     - Independent; the order of their writes and records is free.
