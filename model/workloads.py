"""Message types and workload generators."""

import struct

import protowire as pw
from descriptors import (BOOL, FIXED32, FIXED64, MESSAGE, SINT32, SINT64, STRING, UINT32,
                         UINT64, Schema)

# engines' contexts used by the runs, spread over the context number
CONTEXTS = [0, 9, 18, 27, 36, 45, 54, 63, 5, 14, 23, 32, 41, 50, 59, 1]


def stream(engine, context):
    return (engine << 6) | context


def run_contexts(run, engine, count=8):
    """Eight consecutive contexts of one engine for one run. Runs 1 to 8 give every engine
    all 64 contexts, each engine starting from another group."""
    group = (run + 2 * engine) % 8
    return [8 * group + number for number in range(count)]


def schema():
    types = Schema()
    types.add("Record", 16, 56, {
        1: (UINT64, 0), 2: (SINT32, 8), 3: (BOOL, 12), 4: (FIXED64, 16),
        5: (STRING, 24), 6: (STRING, 32), 7: (STRING, 40), 8: (MESSAGE, 48, "Meta")})
    types.add("Meta", 300, 24, {1: (UINT32, 0), 2: (FIXED32, 4), 3: (STRING, 8), 4: (UINT64, 16)})
    types.add("Node", 520, 48, {
        1: (UINT64, 0), 2: (STRING, 8), 3: (MESSAGE, 16, "Node"), 4: (SINT32, 24),
        5: (MESSAGE, 32, "Leaf"), 6: (FIXED64, 40)})
    types.add("Leaf", 1030, 16, {1: (SINT64, 0), 2: (FIXED32, 8)})
    types.add("Small", 1500, 16, {1: (UINT32, 0), 2: (UINT64, 8)})
    types.add("AllKinds", 1800, 80, {
        1: (UINT64, 0), 2: (UINT32, 8), 3: (SINT64, 16), 4: (SINT32, 24), 5: (BOOL, 28),
        6: (FIXED64, 32), 7: (FIXED32, 40), 8: (STRING, 48), 9: (MESSAGE, 56, "Leaf"),
        11: (STRING, 64), 12: (UINT32, 44), 13: (UINT64, 72)})
    types.add("Words", 2030, 40, {1: (STRING, 0), 2: (STRING, 8), 3: (STRING, 16),
                                   4: (STRING, 24), 5: (STRING, 32)})
    types.add("Probe", 900, 24, {1: (UINT64, 8)})
    types.add("Holder", 64, 16, {1: (UINT64, 0), 2: (MESSAGE, 8, "Bulky")})
    types.add("Bulky", 1200, 8184, {1: (UINT64, 8176)})
    return types


def text(rng, count):
    return bytes(rng.randrange(0x20, 0x7F) for _ in range(count))


def filler_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def record(rng, string_sizes=(200, 700), meta=True, lengths=None, meta_length=None):
    """String-heavy message of the workload. lengths gives the sizes of strings 5 to 7 and
    meta_length that of the Meta string, in place of random ones."""
    body = pw.field_varint(1, rng.getrandbits(64))
    body += pw.field_sint32(2, rng.randrange(-2**31, 2**31))
    body += pw.field_bool(3, rng.getrandbits(1))
    body += pw.field_fixed64(4, rng.getrandbits(64))
    for number in (5, 6, 7):
        size = rng.randrange(*string_sizes) if lengths is None else lengths[number - 5]
        body += pw.field_bytes(number, text(rng, size))
    if meta:
        inner = pw.field_varint(1, rng.getrandbits(32)) + pw.field_fixed32(2, rng.getrandbits(32))
        size = rng.randrange(16, 120) if meta_length is None else meta_length
        inner += pw.field_bytes(3, text(rng, size))
        body += pw.field_message(8, inner)
    return body


def leaf(rng):
    return pw.field_sint64(1, rng.randrange(-2**63, 2**63)) + pw.field_fixed32(2, rng.getrandbits(32))


def all_kinds(rng, string_max=300):
    """Every field kind, unknown and absent fields, and a repeated field."""
    fields = [
        pw.field_varint(1, rng.getrandbits(64)),
        pw.field_varint(2, rng.randrange(-2**31, 0)),
        pw.field_sint64(3, rng.choice([-2**63, 2**63 - 1, -1, 0, rng.randrange(-2**40, 2**40)])),
        pw.field_sint32(4, rng.choice([-2**31, 2**31 - 1, -7, rng.randrange(-2**31, 2**31)])),
        pw.field_varint(5, rng.choice([0, 1, 2, 300])),
        pw.field_double(6, rng.uniform(-1e9, 1e9)),
        pw.field_float(7, rng.uniform(-1e3, 1e3)),
        pw.field_bytes(8, text(rng, rng.randrange(1, string_max))),
        pw.field_message(9, leaf(rng)),
        pw.field_bytes(10, text(rng, rng.randrange(1, 40))),
        pw.field_bytes(11, bytes(rng.getrandbits(8) for _ in range(rng.randrange(1, 64)))),
        pw.field_varint(12, rng.getrandbits(32)),
        pw.field_varint(13, rng.getrandbits(20)),
        pw.field_varint(100, rng.getrandbits(64)),
        pw.field_fixed64(200, rng.getrandbits(64)),
        pw.field_bytes(5000, text(rng, rng.randrange(1, 30))),
        pw.field_fixed32(14, rng.getrandbits(32)),
    ]
    rng.shuffle(fields)
    fields.append(pw.field_varint(1, rng.getrandbits(64)))
    return b"".join(fields)


def words(rng, count, longest=15):
    body = b""
    for _ in range(count):
        body += pw.field_bytes(rng.randrange(1, 6), text(rng, rng.randrange(1, longest + 1)))
    return body


def small(rng):
    return pw.field_varint(1, rng.getrandbits(32)) + pw.field_varint(2, rng.getrandbits(64))


def node(rng, levels, room, fanout=1, strings=True):
    """A Node with levels of Node below it; room is how deep the stack may still go."""
    body = pw.field_varint(1, rng.getrandbits(64))
    if strings:
        body += pw.field_bytes(2, text(rng, rng.randrange(1, 60)))
    if levels > 0:
        for _ in range(fanout):
            body += pw.field_message(3, node(rng, levels - 1, room - 1, fanout, strings))
    if room > 0:
        body += pw.field_message(5, leaf(rng) + pw.field_varint(3, 77))
    body += pw.field_sint32(4, rng.randrange(-2**31, 2**31))
    body += pw.field_fixed64(6, rng.getrandbits(64))
    return body


def probe(value):
    return pw.field_varint(1, value)


def junk_header(offset, root_index, tag=0x0BAD0BAD):
    """A valid-looking job header and body: if decoded, it writes where no job writes."""
    body = pw.field_varint(1, 0x5A5A) + pw.field_varint(2, 0xA5A5)
    return struct.pack("<IIHHI", len(body), offset, root_index, 0, tag) + body


def same_set_types(types):
    """Three types 512 entries apart, so that their rows share descriptor cache sets."""
    fields = {number: (UINT64, 8 * (number - 1)) for number in range(1, 5)}
    for name, index in (("SetA", 96), ("SetB", 608), ("SetC", 1120)):
        types.add(name, index, 32, fields)


def shared_set_parent(types):
    """A parent of Node whose rows share descriptor cache sets with Node's header and with
    Leaf field 2, so that a submessage can evict its parent's header."""
    types.add("Branch", 8, 24, {1: (UINT64, 0), 2: (MESSAGE, 8, "Node"), 3: (FIXED64, 16)})


def branch(rng):
    """A Branch whose Node child holds a Leaf, with a field after the return."""
    body = pw.field_varint(1, rng.getrandbits(64))
    body += pw.field_message(2, node(rng, 0, 1))
    return body + pw.field_fixed64(3, rng.getrandbits(64))


def row_walk(rng, count=20):
    """Fields of a same-set type, never two in a row from one descriptor row."""
    rows = [(1, 2, 3), (4,)]
    body = b""
    for number in range(count):
        row = rows[number % len(rows)]
        body += pw.field_varint(row[(number // len(rows)) % len(row)], rng.getrandbits(64))
    return body


# fields of Chain, each in a descriptor row of its own
CHAIN_FIELDS = [4 * number for number in range(1, 17)]


def chain_type(types):
    """A type whose fields 4, 8, ... 64 each start a descriptor row, so that a message that
    names each once misses the cache at every field."""
    types.add("Chain", 1204, 128, {field: (UINT64, 2 * field - 8) for field in CHAIN_FIELDS})


def chain(rng):
    return b"".join(pw.field_varint(field, rng.getrandbits(7)) for field in CHAIN_FIELDS)


def two_line_type(types):
    """Fixed32 fields that alternate between the two lines of a 128-byte object."""
    types.add("Pair", 1600, 128,
              {number: (FIXED32, 4 * ((number - 1) // 2) + 64 * ((number - 1) % 2))
               for number in range(1, 9)})


def pair(rng):
    return b"".join(pw.field_fixed32(number, rng.getrandbits(32)) for number in range(1, 9))


def nested_first(rng, string=0):
    """A Record that opens with its Meta submessage. With a string, field 1 comes before
    and after it with different values. Returns the body and the first value of field 1."""
    inner = pw.field_varint(1, rng.getrandbits(32)) + pw.field_fixed32(2, rng.getrandbits(32))
    first = rng.getrandbits(64)
    body = pw.field_message(8, inner) + pw.field_varint(1, first)
    if string:
        body += pw.field_bytes(5, text(rng, string)) + pw.field_varint(1, first ^ 0x5A5A_5A5A)
    return body + pw.field_fixed64(4, rng.getrandbits(64)), first


# long varints: (field number, kind name) of AllKinds, field 10 absent and field 100 unknown
LONG_VARINT_FIELDS = [(1, "uint64"), (2, "uint32"), (3, "sint64"), (4, "sint32"), (5, "bool"),
                      (10, "absent"), (100, "unknown")]
TENTH_BYTES = [0x00, 0x01, 0x7E, 0x7F]


def long_varint_cases():
    """Every value position modulo 16, tenth byte and field kind, in a fixed order."""
    return [(position, tenth, field)
            for field in LONG_VARINT_FIELDS
            for tenth in TENTH_BYTES
            for position in range(16)]


def long_varint_field(rng, body_start, body, case):
    """Append a filler and a field whose 10-byte value starts at a message position that is
    congruent to the case's position modulo 16. body_start is the message position of body."""
    position, tenth, (number, kind) = case
    key = pw.tag(number, pw.VARINT)
    here = body_start + len(body)
    # the filler is an absent length-delimited field of 2 to 17 bytes
    size = 2 + (position - here - 2 - len(key)) % 16
    body += pw.field_bytes(10, text(rng, size - 2))
    assert (body_start + len(body) + len(key)) % 16 == position
    low = 0 if kind == "bool" and rng.getrandbits(1) else rng.getrandbits(63)
    return body + key + pw.long_varint(low, tenth)


def padded_types(types):
    """Two small types for padded varints at the store's first entries."""
    types.add("PaddedTag", 0, 16, {1: (FIXED64, 0)})
    types.add("PaddedLength", 4, 32, {1: (UINT64, 0), 2: (STRING, 8), 3: (UINT64, 16)})


def waiting_type(types):
    """A type for a long string behind a scalar, placed apart from the others."""
    types.add("Pending", 500, 64, {1: (UINT64, 0), 2: (STRING, 8)})


def split_types(types):
    """A 16-byte root whose field 2 is a child of 8,000 bytes or a string, for objects placed
    near the region end. The store's entries 0 and 1 hold PaddedTag, so the root is at 12."""
    types.add("NearEnd", 12, 16, {1: (UINT64, 0), 2: (MESSAGE, 8, "Oversized")})
    types.add("Oversized", 10, 8000, {1: (UINT64, 0)})
    types.add("NearEndText", 25, 16, {1: (UINT64, 0), 2: (STRING, 8)})
