"""Reference decoder for one job."""

import struct

from descriptors import (ABSENT, BOOL, FIXED32, FIXED64, MESSAGE, SINT32, SINT64, STRING,
                         UINT32, UINT64, WIRE_TYPE, decode_field, decode_header)

OK = 0
BAD_HEADER = 1
BAD_WIRE = 2
BAD_WIRE_TYPE = 3
LENGTH = 4
TOO_DEEP = 5
REGION_OVERFLOW = 6
WRITE_ERROR = 7

STATUS_NAMES = ["OK", "BAD_HEADER", "BAD_WIRE", "BAD_WIRE_TYPE", "LENGTH", "TOO_DEEP",
                "REGION_OVERFLOW", "WRITE_ERROR"]

REGION = 1 << 20
HEADER_BYTES = 16
MAX_DEPTH = 7


class JobError(Exception):
    def __init__(self, code):
        super().__init__(STATUS_NAMES[code])
        self.code = code


class Unspecified(Exception):
    """The input needs behaviour that the specification leaves open."""


def chunks(position, length):
    return ((position % 16) + length + 15) // 16


class Job:
    """Outcome of one job: record, host bytes and retired items."""

    def __init__(self, offset, tag):
        self.offset = offset
        self.tag = tag
        self.status = OK
        self.decoded = 0
        self.free = offset
        self.items = 0
        self.chunk_items = 0
        self.submessages = 0
        self.image = {}

    def write(self, offset, data, source=None):
        for i, byte in enumerate(data):
            self.image[offset + i] = (byte, None if source is None else source + i)

    def picks(self):
        # a submessage start takes two picks
        return self.items + self.submessages

    def status_word(self, code=None):
        return 1 | ((self.status if code is None else code) << 4)

    def record(self):
        return struct.pack("<IIII", self.tag, self.status_word(), self.decoded, self.free)


class Frame:
    def __init__(self, end, type_index, base, highest):
        self.end = end
        self.type_index = type_index
        self.base = base
        self.highest = highest


class Decoder:
    def __init__(self, table, data, types):
        self.table = table
        self.data = data
        self.avail = len(data)
        self.types = types

    def entry(self, index):
        if index not in self.table:
            raise Unspecified(f"descriptor {index} is not loaded")
        return self.table[index]

    def type_header(self, index):
        self.types.add(index)
        return decode_header(self.entry(index))

    def varint(self, pos, limit, longest=10):
        value = 0
        for count in range(longest + 1):
            if count == longest:
                raise JobError(BAD_WIRE)
            if pos >= limit:
                raise JobError(BAD_WIRE)
            if pos >= self.avail:
                raise JobError(LENGTH)
            byte = self.data[pos]
            value |= (byte & 0x7F) << (7 * count)
            pos += 1
            if not byte & 0x80:
                return value & ((1 << 64) - 1), pos

    def take(self, pos, count, limit):
        if pos + count > limit:
            raise JobError(BAD_WIRE)
        if pos + count > self.avail:
            raise JobError(LENGTH)
        return self.data[pos:pos + count], pos + count


def decode(table, data, types=None):
    """Decode one job: data is every byte that the message's beats carry.

    The index of every type whose header is read is added to types."""
    if len(data) < HEADER_BYTES:
        raise Unspecified("message shorter than its header")
    length, offset, root, reserved, tag = struct.unpack("<IIHHI", data[:HEADER_BYTES])
    job = Job(offset, tag)
    job.free = offset + 64
    if offset & 0xF or offset >> 20 or root >= 2048 or reserved:
        job.status = BAD_HEADER
        if offset & 0xF or offset >> 20:
            raise Unspecified("record place of a header with a bad output offset")
        return job

    decoder = Decoder(table, data, set() if types is None else types)
    size, highest = decoder.type_header(root)
    if offset + 64 + size > REGION:
        job.status = REGION_OVERFLOW
        return job
    job.free = offset + 64 + size
    end = HEADER_BYTES + length
    stack = [Frame(end, root, offset + 64, highest)]
    pos = HEADER_BYTES
    try:
        while True:
            frame = stack[-1]
            if pos == frame.end:
                if len(stack) == 1:
                    break
                stack.pop()
                job.items += 1
                continue
            # the decoded count of a failed job stops at the start of the failing field
            job.decoded = pos - HEADER_BYTES
            if pos >= decoder.avail:
                raise JobError(LENGTH)
            pos = field(decoder, job, stack, pos)
    except JobError as error:
        job.status = error.code
        return job
    job.decoded = length
    if decoder.avail != end:
        job.status = LENGTH
    return job


def field(decoder, job, stack, start):
    frame = stack[-1]
    key, pos = decoder.varint(start, frame.end, longest=5)
    if key >> 32:
        raise Unspecified("tag above 32 bits")
    wire_type = key & 7
    number = key >> 3
    if wire_type in (3, 4, 6, 7):
        raise JobError(BAD_WIRE)
    if number == 0:
        raise Unspecified("field number 0")

    kind = ABSENT
    if number <= frame.highest:
        kind, field_offset, child = decode_field(decoder.entry(frame.type_index + number))
    if kind == ABSENT:
        return skip(decoder, job, frame, wire_type, pos)
    if WIRE_TYPE.get(kind) != wire_type:
        if kind not in WIRE_TYPE:
            raise Unspecified(f"field kind {kind}")
        raise JobError(BAD_WIRE_TYPE)
    target = frame.base + field_offset

    if kind in (UINT64, UINT32, SINT64, SINT32, BOOL):
        value, pos = decoder.varint(pos, frame.end)
        if kind == UINT64:
            job.write(target, struct.pack("<Q", value))
        elif kind == UINT32:
            job.write(target, struct.pack("<I", value & 0xFFFFFFFF))
        elif kind == SINT64:
            job.write(target, struct.pack("<q", (value >> 1) ^ -(value & 1)))
        elif kind == SINT32:
            low = value & 0xFFFFFFFF
            job.write(target, struct.pack("<i", (low >> 1) ^ -(low & 1)))
        else:
            job.write(target, bytes([1 if value else 0]))
        job.items += 1
        return pos

    if kind in (FIXED64, FIXED32):
        raw, pos = decoder.take(pos, 8 if kind == FIXED64 else 4, frame.end)
        job.write(target, raw)
        job.items += 1
        return pos

    length, pos = decoder.varint(pos, frame.end)
    if pos + length > frame.end:
        raise JobError(BAD_WIRE)

    if kind == STRING:
        if pos + length > decoder.avail:
            raise Unspecified("tlast inside string data")
        place = job.free + ((pos - job.free) % 16)
        if place + length > REGION:
            raise JobError(REGION_OVERFLOW)
        job.write(target, struct.pack("<II", place, length))
        job.write(place, decoder.data[pos:pos + length], source=pos)
        job.free = place + length
        job.items += 1 + chunks(pos, length)
        job.chunk_items += chunks(pos, length)
        return pos + length

    if len(stack) > MAX_DEPTH:
        raise JobError(TOO_DEEP)
    size, highest = decoder.type_header(child)
    place = (job.free + 7) & ~7
    if place + size > REGION:
        raise JobError(REGION_OVERFLOW)
    job.write(target, struct.pack("<II", place, child))
    job.free = place + size
    job.items += 1
    job.submessages += 1
    stack.append(Frame(pos + length, child, place, highest))
    return pos


def skip(decoder, job, frame, wire_type, pos):
    job.items += 1
    if wire_type == 0:
        return decoder.varint(pos, frame.end)[1]
    if wire_type in (1, 5):
        return decoder.take(pos, 8 if wire_type == 1 else 4, frame.end)[1]
    length, pos = decoder.varint(pos, frame.end)
    if pos + length > frame.end:
        raise JobError(BAD_WIRE)
    if pos + length > decoder.avail:
        raise Unspecified("tlast inside skipped data")
    job.items += chunks(pos, length)
    return pos + length
