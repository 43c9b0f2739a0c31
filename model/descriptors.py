"""Descriptor tables."""

ABSENT = 0
UINT64 = 1
UINT32 = 2
SINT64 = 3
SINT32 = 4
BOOL = 5
FIXED64 = 6
FIXED32 = 7
STRING = 8
MESSAGE = 9
TYPE_HEADER = 0xF

STORE_SIZE = 2048

WIDTH = {UINT64: 8, UINT32: 4, SINT64: 8, SINT32: 4, BOOL: 1,
         FIXED64: 8, FIXED32: 4, STRING: 8, MESSAGE: 8}

WIRE_TYPE = {UINT64: 0, UINT32: 0, SINT64: 0, SINT32: 0, BOOL: 0,
             FIXED64: 1, FIXED32: 5, STRING: 2, MESSAGE: 2}


def type_header(size, highest):
    assert size % 8 == 0 and 0 < size <= 8184
    assert 0 <= highest < 2048
    return (TYPE_HEADER << 28) | (highest << 10) | (size // 8)


def field_descriptor(kind, offset=0, child=0):
    if kind == ABSENT:
        return 0
    assert offset % WIDTH[kind] == 0 and offset < 8192
    assert 0 <= child < STORE_SIZE
    return (kind << 28) | (child << 13) | offset


class Schema:
    """Message types laid out in the descriptor store by index."""

    def __init__(self):
        self.index = {}
        self.pending = []

    def add(self, name, index, size, fields):
        """fields: {number: (kind, offset[, child type name])}"""
        highest = max(fields) if fields else 0
        assert index + highest < STORE_SIZE
        self.index[name] = index
        self.pending.append((name, index, size, highest, fields))

    def table(self, overrides=None):
        """Return {descriptor index: 32-bit value}, every entry of every type written."""
        entries = {}
        for name, index, size, highest, fields in self.pending:
            for number in range(index, index + highest + 1):
                assert number not in entries, f"{name} overlaps another type at {number}"
            entries[index] = type_header(size, highest)
            for number in range(1, highest + 1):
                spec = fields.get(number, (ABSENT, 0))
                child = self.index[spec[2]] if len(spec) > 2 else 0
                if spec[0] != ABSENT:
                    assert spec[1] + WIDTH[spec[0]] <= size, f"{name}.{number} outside object"
                entries[index + number] = field_descriptor(spec[0], spec[1], child)
        for key, value in (overrides or {}).items():
            entries[key] = value
        return entries


def decode_header(value):
    assert value >> 28 == TYPE_HEADER, f"entry {value:#010x} is not a type header"
    return (value & 0x3FF) * 8, (value >> 10) & 0x7FF


def decode_field(value):
    return value >> 28, value & 0x1FFF, (value >> 13) & 0x7FF
