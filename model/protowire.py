"""Protocol-buffer wire-format encoder."""

import struct

VARINT = 0
I64 = 1
LEN = 2
I32 = 5

MASK64 = (1 << 64) - 1


def varint(value):
    value &= MASK64
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def long_varint(low, tenth):
    """A 10-byte varint of the low 63 bits, whose tenth byte may carry bits above bit 63."""
    out = bytearray()
    for _ in range(9):
        out.append((low & 0x7F) | 0x80)
        low >>= 7
    out.append(tenth & 0x7F)
    return bytes(out)


def padded_varint(value, size):
    """A varint of exactly size bytes (up to 10), padded with continuation bytes of 0."""
    assert 1 <= size <= 10 and value < 1 << min(7 * size, 64)
    out = bytearray()
    for _ in range(size - 1):
        out.append((value & 0x7F) | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def zigzag64(value):
    return ((value << 1) ^ (value >> 63)) & MASK64


def zigzag32(value):
    return ((value << 1) ^ (value >> 31)) & 0xFFFFFFFF


def tag_key(number, wire_type):
    return (number << 3) | wire_type


def tag(number, wire_type):
    return varint(tag_key(number, wire_type))


def field_varint(number, value):
    return tag(number, VARINT) + varint(value)


def field_sint64(number, value):
    return field_varint(number, zigzag64(value))


def field_sint32(number, value):
    return field_varint(number, zigzag32(value))


def field_bool(number, value):
    return field_varint(number, 1 if value else 0)


def field_fixed64(number, value):
    return tag(number, I64) + struct.pack("<Q", value & MASK64)


def field_fixed32(number, value):
    return tag(number, I32) + struct.pack("<I", value & 0xFFFFFFFF)


def field_double(number, value):
    return tag(number, I64) + struct.pack("<d", value)


def field_float(number, value):
    return tag(number, I32) + struct.pack("<f", value)


def field_bytes(number, data):
    if isinstance(data, str):
        data = data.encode()
    return tag(number, LEN) + varint(len(data)) + bytes(data)


def field_message(number, body):
    return tag(number, LEN) + varint(len(body)) + bytes(body)
