"""Unit tests of the reference model."""

import struct
import unittest

import protowire as pw
import reference as ref
import casefiles as cf
import workloads as wl
from casefiles import runs
from descriptors import (FIXED64, MESSAGE, SINT32, STRING, UINT32, UINT64, Schema,
                         field_descriptor, type_header)


def job_bytes(body, root, offset=0x100, tag=0xCAFE, length=None, reserved=0):
    size = len(body) if length is None else length
    return struct.pack("<IIHHI", size, offset, root, reserved, tag) + body


def little_schema():
    types = Schema()
    types.add("Outer", 10, 32, {1: (UINT64, 0), 2: (STRING, 8), 3: (MESSAGE, 16, "Outer"),
                                5: (SINT32, 24), 6: (FIXED64, 0), 7: (UINT32, 28)})
    return types


class WireFormat(unittest.TestCase):
    def test_varint(self):
        self.assertEqual(pw.varint(1), b"\x01")
        self.assertEqual(pw.varint(150), b"\x96\x01")
        self.assertEqual(pw.varint(300), b"\xac\x02")
        self.assertEqual(pw.varint(-1), b"\xff" * 9 + b"\x01")

    def test_fields(self):
        self.assertEqual(pw.field_varint(1, 150), bytes.fromhex("089601"))
        self.assertEqual(pw.field_bytes(2, "testing"), bytes.fromhex("120774657374696e67"))
        self.assertEqual(pw.field_message(3, pw.field_varint(1, 150)), bytes.fromhex("1a03089601"))
        self.assertEqual(pw.field_fixed32(5, 1), bytes.fromhex("2d01000000"))
        self.assertEqual(pw.field_fixed64(1, 2), bytes.fromhex("090200000000000000"))

    def test_padded_varint(self):
        self.assertEqual(pw.padded_varint(0x55, 5), bytes.fromhex("d580808000"))
        self.assertEqual(pw.padded_varint(16, 10), b"\x90" + b"\x80" * 8 + b"\x00")
        self.assertEqual(pw.padded_varint(150, 2), pw.varint(150))

    def test_zigzag(self):
        pairs = [(0, 0), (-1, 1), (1, 2), (-2, 3), (2147483647, 4294967294),
                 (-2147483648, 4294967295)]
        for value, encoded in pairs:
            self.assertEqual(pw.zigzag32(value), encoded)
            self.assertEqual(pw.zigzag64(value), encoded)
        self.assertEqual(pw.zigzag64(-2**63), 2**64 - 1)


class Descriptors(unittest.TestCase):
    def test_encoding(self):
        self.assertEqual(type_header(56, 8), 0xF0002007)
        self.assertEqual(field_descriptor(STRING, 24), 0x80000018)
        self.assertEqual(field_descriptor(MESSAGE, 48, 300), 0x90000000 | (300 << 13) | 48)

    def test_table_writes_every_entry(self):
        table = little_schema().table()
        self.assertEqual(sorted(table), list(range(10, 18)))
        self.assertEqual(table[14], 0)
        self.assertEqual(table[13] >> 13 & 0x7FF, 10)


class Decoder(unittest.TestCase):
    def setUp(self):
        self.table = little_schema().table()

    def decode(self, body, **options):
        return ref.decode(self.table, job_bytes(body, 10, **options))

    def host(self, job, offset, count):
        return bytes(job.image[offset + i][0] for i in range(count))

    def test_scalars_and_record(self):
        body = pw.field_varint(1, 150) + pw.field_sint32(5, -3) + pw.field_varint(7, -2)
        job = self.decode(body)
        self.assertEqual(job.status, ref.OK)
        self.assertEqual(self.host(job, 0x140, 8), struct.pack("<Q", 150))
        self.assertEqual(self.host(job, 0x158, 4), struct.pack("<i", -3))
        self.assertEqual(self.host(job, 0x15C, 4), struct.pack("<I", 0xFFFFFFFE))
        self.assertEqual(job.record(), struct.pack("<IIII", 0xCAFE, 1, len(body), 0x160))
        self.assertEqual(job.items, 3)

    def test_string_is_congruent_with_its_position(self):
        body = pw.field_bytes(2, b"hello world, this is twenty-nine")
        job = self.decode(body)
        data_position = 16 + 2
        pointer = struct.unpack("<II", self.host(job, 0x148, 8))
        self.assertEqual(pointer[1], 32)
        self.assertEqual(pointer[0] % 16, data_position % 16)
        self.assertGreaterEqual(pointer[0], 0x160)
        self.assertEqual(job.image[pointer[0]], (ord("h"), data_position))
        self.assertEqual(job.items, 1 + 3)
        self.assertEqual(job.free, pointer[0] + 32)

    def test_chunks(self):
        self.assertEqual(ref.chunks(0, 16), 1)
        self.assertEqual(ref.chunks(15, 2), 2)
        self.assertEqual(ref.chunks(18, 32), 3)

    def test_later_field_wins_and_unknown_skipped(self):
        body = pw.field_varint(1, 5) + pw.field_varint(4, 9) + pw.field_varint(900, 1)
        body += pw.field_bytes(4, b"xyz") + pw.field_fixed64(6, 7)
        job = self.decode(body)
        self.assertEqual(job.status, ref.OK)
        self.assertEqual(self.host(job, 0x140, 8), struct.pack("<Q", 7))

    def test_submessage_and_depth(self):
        inner = pw.field_varint(1, 1)
        for _ in range(6):
            inner = pw.field_message(3, inner)
        job = self.decode(pw.field_message(3, inner))
        self.assertEqual(job.status, ref.OK)
        self.assertEqual(job.items, 7 + 1 + 7)
        child = struct.unpack("<II", self.host(job, 0x150, 8))
        self.assertEqual(child, (0x160, 10))
        job = self.decode(pw.field_message(3, pw.field_message(3, inner)))
        self.assertEqual(job.status, ref.TOO_DEEP)

    def test_errors(self):
        good = pw.field_varint(1, 1)
        cases = [
            (good + pw.tag(1, 3), {}, ref.BAD_WIRE),
            (good + pw.tag(1, 0) + b"\xff" * 10 + b"\x01", {}, ref.BAD_WIRE),
            (good + pw.tag(2, 2) + pw.varint(9) + b"ab", {}, ref.BAD_WIRE),
            (good + pw.field_message(3, pw.tag(6, 1) + b"\x00"), {}, ref.BAD_WIRE),
            (good + pw.field_varint(2, 1), {}, ref.BAD_WIRE_TYPE),
            (good, {"length": len(good) + 4}, ref.LENGTH),
            (good, {"reserved": 3}, ref.BAD_HEADER),
            (pw.field_bytes(2, b"a" * 100), {"offset": 0xFFF40}, ref.REGION_OVERFLOW),
        ]
        for body, options, status in cases:
            with self.subTest(status=ref.STATUS_NAMES[status]):
                self.assertEqual(self.decode(body, **options).status, status)

    def test_tenth_varint_byte(self):
        # bit 0 of the tenth byte is bit 63, and bits 6:1 are dropped
        self.assertEqual(pw.long_varint(5, 0x01), b"\x85" + b"\x80" * 8 + b"\x01")
        for tenth, top in ((0x00, 0), (0x01, 1), (0x7E, 0), (0x7F, 1)):
            with self.subTest(tenth=tenth):
                body = pw.tag(1, 0) + pw.long_varint(0x1234, tenth)
                job = self.decode(body)
                self.assertEqual(job.status, ref.OK)
                self.assertEqual(self.host(job, 0x140, 8), struct.pack("<Q", 0x1234 | top << 63))
        job = self.decode(pw.tag(1, 0) + b"\xff" * 9 + b"\x81\x01")
        self.assertEqual(job.status, ref.BAD_WIRE)

    def test_padded_tags(self):
        value = bytes.fromhex("8877665544332211")
        for size in (1, 4, 5):
            with self.subTest(size=size):
                job = self.decode(pw.padded_varint(pw.tag_key(6, pw.I64), size) + value)
                self.assertEqual(job.status, ref.OK)
                self.assertEqual(self.host(job, 0x140, 8), value)
        six = pw.padded_varint(pw.tag_key(6, pw.I64), 6)
        job = self.decode(pw.field_varint(1, 1) + six + value)
        self.assertEqual((job.status, job.decoded), (ref.BAD_WIRE, 2))
        with self.assertRaises(ref.Unspecified):
            self.decode(b"\x89\x80\x80\x80\x10" + value)

    def test_padded_lengths(self):
        # the length is 16 in ten bytes, at every position modulo 16
        for before in range(2, 18):
            with self.subTest(before=before):
                body = pw.field_bytes(4, b"x" * (before - 2)) + pw.tag(2, pw.LEN)
                body += pw.padded_varint(16, 10) + b"0123456789abcdef"
                job = self.decode(body)
                self.assertEqual(job.status, ref.OK)
                pointer = struct.unpack("<II", self.host(job, 0x148, 8))
                self.assertEqual(pointer[1], 16)
                self.assertEqual(self.host(job, pointer[0], 16), b"0123456789abcdef")

    def test_split_field_that_overflows(self):
        # type 0 near the region end, its field 2 a child of 8,000 bytes at type 10
        table = {0: type_header(16, 2), 1: field_descriptor(UINT64, 0),
                 2: field_descriptor(MESSAGE, 8, 10), 10: type_header(8000, 1),
                 11: field_descriptor(UINT64, 0)}
        bodies = [("08d5808080800092808080008280808000" "0803", 7),
                  ("08d58080808000" "12" "82808080808080808000" "0803", 7),
                  ("08d580808000" "12" "82808080808080808000" "0803", 6)]
        for text, decoded in bodies:
            with self.subTest(body=text):
                job = ref.decode(table, job_bytes(bytes.fromhex(text), 0, offset=0xFFF00))
                self.assertEqual((job.status, job.decoded), (ref.REGION_OVERFLOW, decoded))
                self.assertEqual(self.host(job, 0xFFF40, 8), struct.pack("<Q", 0x55))
                self.assertNotIn(0xFFF48, job.image)

        # a string of 64 bytes split the same way, with 48 bytes left behind its object
        table[2] = field_descriptor(STRING, 8)
        body = bytes.fromhex("08d58080808000" "9280808000" "c080808000") + b"s" * 64
        job = ref.decode(table, job_bytes(body, 0, offset=0xFFF80))
        self.assertEqual((job.status, job.decoded), (ref.REGION_OVERFLOW, 7))

    def test_tlast_after_the_length(self):
        data = job_bytes(pw.field_varint(1, 1), 10) + b"\x08\x02"
        job = ref.decode(self.table, data)
        self.assertEqual((job.status, job.decoded), (ref.LENGTH, 2))
        self.assertEqual(job.image[0x140][0], 1)

    def test_runs(self):
        image = {0x100 + i: (i, None) for i in range(10)}
        image.update({0x200 + i: (0x41, 30 + i) for i in range(20)})
        self.assertEqual(runs(image), ["01_000100_0008_0706050403020100",
                                       "01_000108_0002_0000000000000908",
                                       "02_000200_0014_000000000000001e"])


class CaseBuilder(unittest.TestCase):
    def setUp(self):
        self.case = cf.Case("unit", wl.schema(), seed=1)

    def test_submessage_start_takes_two_picks(self):
        job = self.case.add(5, wl.nested_first(self.case.rng)[0], "Record")
        self.assertEqual(job.result.submessages, 1)
        self.assertEqual(job.result.picks(), job.result.items + 1)

    def test_packed_record_in_a_failed_tail_line(self):
        body = pw.field_varint(1, 5) + pw.field_bytes(5, b"s" * 170)
        tail = self.case.add(5, body, "Record", poison="SLVERR", poison_at="tail")
        packed = self.case.add(5, pw.field_varint(1, 6), "Record", pack=True)
        self.case.check_poison()
        self.assertEqual(packed.offset, (tail.result.free + 15) // 16 * 16)
        self.assertEqual(packed.offset & ~63, tail.poison_line)
        self.assertEqual(tail.status >> 4, ref.WRITE_ERROR)
        self.assertEqual(packed.status >> 4, ref.OK)
        self.assertTrue(packed.flags & cf.FLAG_RECORD_FAILS)
        following = self.case.add(5, pw.field_varint(1, 7), "Record")
        self.assertGreaterEqual(following.offset, packed.result.free)

    def test_failed_record_write_keeps_the_status(self):
        job = self.case.add(6, pw.field_varint(1, 5), "Record", poison="DECERR",
                            poison_at="record")
        self.assertEqual(job.poison_line, job.offset)
        self.assertEqual(job.status >> 4, ref.OK)
        self.assertTrue(job.flags & cf.FLAG_RECORD_FAILS and job.flags & cf.FLAG_POISON_DECERR)

    def test_decode_error_kept_over_a_failed_line(self):
        body = wl.all_kinds(self.case.rng, string_max=20) + pw.tag(2, 4)
        job = self.case.add(7, body, "AllKinds", poison="SLVERR")
        self.assertEqual(job.status >> 4, ref.BAD_WIRE)
        self.assertEqual(job.poison_line, job.offset + 64)

    def test_spread_streams_start_in_their_own_block(self):
        case = cf.Case("unit", wl.schema(), seed=1, spread=True)
        starts = {case.place(tid) for tid in range(256)}
        self.assertEqual(starts, {block << 16 for block in range(cf.SPREAD_BLOCKS)})
        job = case.add(0x41, pw.field_varint(1, 3), "Record")
        self.assertEqual(job.offset, (0x41 * 37 % cf.SPREAD_BLOCKS) << 16)

    def test_runs_reach_every_context(self):
        for engine in range(4):
            contexts = {c for run in range(1, 9) for c in wl.run_contexts(run, engine)}
            self.assertEqual(contexts, set(range(64)))

    def test_long_varints_at_every_position(self):
        rng = self.case.rng
        for case in wl.long_varint_cases():
            body = wl.long_varint_field(rng, 16, pw.field_varint(1, 1), case)
            self.assertEqual((16 + len(body) - 10) % 16, case[0])
            self.assertEqual(body[-1], case[1])

    def test_same_set_rows_alternate(self):
        types = wl.schema()
        wl.same_set_types(types)
        self.assertEqual({types.index[name] % 512 for name in ("SetA", "SetB", "SetC")}, {96})
        body = wl.row_walk(self.case.rng)
        numbers = []
        position = 0
        while position < len(body):
            numbers.append(body[position] >> 3)
            position += 1
            while body[position] & 0x80:
                position += 1
            position += 1
        rows = [(types.index["SetA"] + number) // 4 for number in numbers]
        self.assertEqual(len(numbers), 20)
        self.assertTrue(all(a != b for a, b in zip(rows, rows[1:])))


if __name__ == "__main__":
    unittest.main()
