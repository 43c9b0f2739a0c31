#!/usr/bin/env python3
"""Bench cases for every run of the testbench."""

import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import protowire as pw  # noqa: E402
import reference  # noqa: E402
import workloads as wl  # noqa: E402
from casefiles import BANNER, BEAT_BYTES, Case, align_up  # noqa: E402
from descriptors import UINT64, field_descriptor  # noqa: E402
from reference import STATUS_NAMES  # noqa: E402
from workloads import CONTEXTS, stream  # noqa: E402

HEADER = 16


def streams(count, engines=range(4), run=None):
    """The workload's streams, or those of another run, which together reach every context."""
    if run is None:
        return [stream(engine, context) for engine in engines for context in CONTEXTS[:count]]
    return [stream(engine, context) for engine in engines
            for context in wl.run_contexts(run, engine)[:count]]


def with_junk(case, prefix, junk_offset, root="Small"):
    """Pad a body to a beat boundary and follow it with a job header that must be discarded."""
    pad = (-(HEADER + len(prefix))) % BEAT_BYTES
    junk = wl.junk_header(junk_offset, case.schema.index[root])
    return prefix + case.filler(pad) + junk + case.filler(24)


# Every workload stream takes the same string lengths in its own order, so that the streams
# run dry within a few beats of each other and the run ends soon after its window.
WORKLOAD_JOBS = 6


def workload():
    case = Case("workload", wl.schema(), seed=1)
    rng = case.rng
    plans = [([rng.randrange(200, 600) for _ in range(3)], rng.randrange(16, 120))
             for _ in range(WORKLOAD_JOBS)]
    orders = {tid: rng.sample(plans, len(plans)) for tid in streams(8)}
    for number in range(WORKLOAD_JOBS):
        for tid in streams(8):
            lengths, meta_length = orders[tid][number]
            body = wl.record(rng, lengths=lengths, meta_length=meta_length)
            case.add(tid, body, "Record")
    return case


# The random-order window closes once three quarters of phase 0 is in, so phase 0 holds over
# 1,100 beats to let that window last 500 cycles even at one beat per cycle.
MIXED_ROUNDS = 4


def mixed():
    case = Case("mixed", wl.schema(), seed=2, spread=True)
    for _ in range(MIXED_ROUNDS):
        for tid in streams(8, run=1):
            if tid % 2:
                case.add(tid, wl.all_kinds(case.rng), "AllKinds", align=16)
            else:
                case.add(tid, wl.record(case.rng, (20, 360)), "Record", align=16)
    assert sum(len(beats) for beats in case.beats.values()) > 1100

    long_body = wl.all_kinds(case.rng) + pw.field_bytes(8, wl.text(case.rng, 1900))
    long_body += pw.field_varint(13, 12345)
    assert len(long_body) > 2048
    case.add(stream(0, 2), long_body, "AllKinds", phase=1, align=16)
    for _ in range(3):
        for tid in streams(8, engines=[0], run=1):
            case.add(tid, wl.record(case.rng, (100, 500)), "Record", phase=1, align=16)
    return case


def short_strings():
    case = Case("short_strings", wl.schema(), seed=3, spread=True)
    for _ in range(2):
        for tid in streams(8, run=2):
            case.add(tid, wl.words(case.rng, 40), "Words", align=16)
    return case


# Cycles allowed per pick on a contended engine. A ready context waits up to 17 cycles for
# the round robin among 17 streams and 8 for the loop. A line is free within about 24 cycles
# (16 lines ahead of it, 12 writes in 16 cycles). A replay on a full window costs one more
# loop and pick, and its reserved slot frees within a lane-pair turn and a line.
PICK_CYCLES = 128
# job end, evictions, two write latencies and the record's handshakes
JOB_CYCLES = 200


def contended_bound(job):
    return JOB_CYCLES + PICK_CYCLES * job.result.picks()


def small_objects():
    types = wl.schema()
    wl.two_line_type(types)
    case = Case("small_objects", types, seed=4, spread=True)
    for _ in range(18):
        for tid in streams(8, run=3):
            case.add(tid, wl.small(case.rng), "Small", align=64)

    # 17 writers on the 16 lines of one engine at a time, with W back-pressure: objects of
    # two lines on 16 streams, and a stream whose jobs open with a submessage
    for engine in range(4):
        contended_writers(case, engine, phase=1 + engine)
    return case


CONTENDED_ROUNDS = 3


def contended_writers(case, engine, phase):
    writers = [stream(engine, context) for context in range(0, 64, 4)]
    nested = stream(engine, 2)
    for round_number in range(CONTENDED_ROUNDS):
        for tid in writers:
            job = case.add(tid, wl.pair(case.rng), "Pair", phase=phase)
            job.bound = contended_bound(job)
        if round_number % 2:
            continue
        if round_number == CONTENDED_ROUNDS - 1:
            # field 1 twice, with a string long enough for the other streams to take its line
            body, first = wl.nested_first(case.rng, string=600)
            watch = (case.place(nested) + 64, first & 0xFFFFFFFF)
            job = case.add(nested, body, "Record", phase=phase, watch=watch)
        else:
            job = case.add(nested, wl.nested_first(case.rng)[0], "Record", phase=phase)
        job.bound = contended_bound(job)


def nesting():
    types = wl.schema()
    wl.shared_set_parent(types)
    case = Case("nesting", types, seed=5, spread=True)
    rng = case.rng
    tids = streams(8, run=4)
    trees = []
    for round_number in range(2):
        for position, tid in enumerate(tids):
            levels = 1 + (position + round_number * 3) % 7
            fanout = 2 if levels <= 2 and position % 2 else 1
            trees.append((tid >> 6, wl.node(rng, levels, 7, fanout)))

    # A context is picked at most once in 8 cycles, so each engine's trees are dealt to its
    # streams largest first, each to the stream with the fewest picks so far.
    for engine in range(4):
        load = {tid: 0 for tid in tids if tid >> 6 == engine}
        bodies = [body for owner, body in trees if owner == engine]
        for body in sorted(bodies, key=lambda body: -node_picks(case, body)):
            tid = min(load, key=lambda tid: (load[tid], tid))
            load[tid] += node_picks(case, body)
            case.add(tid, body, "Node")

    # a depth-7 chain with no strings, then one with an empty submessage, on contexts that
    # the trees leave free
    for engine in range(4):
        case.add(stream(engine, 11), wl.node(rng, 7, 7, strings=False), "Node")
        body = pw.field_message(5, b"") + pw.field_message(3, wl.node(rng, 6, 6))
        case.add(stream(engine, 11), body + pw.field_varint(1, 99), "Node")

    # depth 8 then a good message; on odd engines the discarded beats hold a job header
    for engine in range(4):
        tid = stream(engine, 12)
        deep = wl.node(rng, 8, 8, strings=False)
        if engine % 2:
            deep = with_junk(case, deep, 0xE0000)
        job = case.add(tid, deep, "Node")
        assert job.result.status == 5
        case.add(tid, wl.node(rng, 7, 7), "Node")

    # Branch, Node and Leaf field 2 take three rows of one two-way cache set, so a return
    # from the Leaf or the Node finds its parent's type entry evicted and waits for a refill
    index = case.schema.index
    assert len({(entry >> 1) & 0xFF for entry in (index["Branch"], index["Node"],
                                                  index["Leaf"] + 2)}) == 1
    for engine in range(4):
        case.add(stream(engine, 13), wl.branch(rng), "Branch")
    return case


def node_picks(case, body):
    """Picks that a Node message takes in the reference model."""
    header = struct.pack("<IIHHI", len(body), 0, case.schema.index["Node"], 0, 0)
    return reference.decode(case.tables[0], header + body).picks()


def malformed_cases(case):
    """(name, body, keyword arguments of Case.add) for every malformed input."""
    rng = case.rng
    index = case.schema.index
    good = wl.all_kinds(rng, string_max=40)

    def tail(body):
        return with_junk(case, body, 0xE0000)

    def after(body):
        position = HEADER + len(body)
        junk = wl.junk_header(0xE0000, index["Small"])
        return case.filler(-position % BEAT_BYTES) + junk + case.filler(24)

    grand = pw.field_message(3, pw.field_varint(1, 5) + pw.field_varint(6, 1))
    child = pw.field_varint(1, 7) + pw.tag(3, 2) + pw.varint(40) + pw.field_varint(1, 1)
    short_leaf = pw.tag(5, 2) + pw.varint(3) + pw.tag(2, 5) + b"\x01\x02"
    cut_leaf = pw.tag(5, 2) + pw.varint(2) + pw.tag(1, 0) + b"\x80"
    cut_string = pw.tag(3, 2) + pw.varint(5) + pw.tag(2, 2) + pw.varint(10) + b"abc"
    inner_fields = [pw.field_varint(1, 3), pw.field_bytes(2, b"0123456789" * 3),
                    pw.field_varint(4, 8), pw.field_fixed64(6, 1 << 60)]
    inner = b"".join(inner_fields)
    nested_prefix = pw.field_varint(1, 42) + pw.tag(3, 2) + pw.varint(len(inner))
    cut_inside = len(nested_prefix) + len(b"".join(inner_fields[:2]))

    words_head = pw.field_bytes(1, b"head")
    fit_offset = 0xFFE00
    for size in range(100, 600):
        fit_body = words_head + pw.field_bytes(2, wl.text(rng, size))
        header = struct.pack("<IIHHI", len(fit_body), fit_offset, index["Words"], 0, 0)
        if reference.decode(case.tables[0], header + fit_body).free == 1 << 20:
            break

    return [
        ("BAD_HEADER reserved", tail(good), dict(root="AllKinds", reserved=1)),
        ("BAD_HEADER root 2048", tail(good), dict(root=2048)),
        ("BAD_HEADER root 0xFFFF", good, dict(root=0xFFFF)),
        ("BAD_WIRE wire type 3", tail(pw.field_varint(1, 5) + pw.tag(1, 3) + good), {}),
        ("BAD_WIRE wire type 4", good + pw.tag(2, 4), {}),
        ("BAD_WIRE wire type 6", tail(pw.field_varint(1, 1) + pw.tag(8, 6)), {}),
        ("BAD_WIRE wire type 7 unknown field", tail(pw.tag(100, 7) + good), {}),
        ("BAD_WIRE wire type 3 unknown field", pw.field_varint(1, 1) + pw.tag(99, 3), {}),
        ("BAD_WIRE varint of 11 bytes", tail(pw.tag(1, 0) + b"\xff" * 10 + b"\x01"), {}),
        ("BAD_WIRE tag of 11 bytes", tail(b"\x88" + b"\x80" * 9 + b"\x00" + good), {}),
        ("BAD_WIRE string past root end", good + pw.tag(8, 2) + pw.varint(500) + b"xy", {}),
        ("BAD_WIRE submessage past parent",
         tail(pw.field_varint(1, 9) + pw.field_message(3, child) + grand), dict(root="Node")),
        ("BAD_WIRE fixed32 past submessage end",
         tail(short_leaf + pw.field_varint(4, 3) + pw.field_varint(1, 2)), dict(root="Node")),
        ("BAD_WIRE varint past submessage end",
         cut_leaf + b"\x01" + pw.field_varint(4, 3), dict(root="Node")),
        ("BAD_WIRE string past submessage end", tail(cut_string + b"defghij"), dict(root="Node")),
        ("BAD_WIRE_TYPE string as varint", tail(pw.field_varint(1, 4) + pw.field_varint(8, 5)), {}),
        ("BAD_WIRE_TYPE uint64 as length", good + pw.field_bytes(1, b"\x01\x02"), {}),
        ("BAD_WIRE_TYPE fixed32 as fixed64", tail(pw.field_fixed64(7, 3)), {}),
        ("BAD_WIRE_TYPE submessage as fixed32", good + pw.field_fixed32(9, 3), {}),
        ("BAD_WIRE_TYPE double as varint", tail(pw.field_varint(6, 3) + good), {}),
        ("BAD_WIRE_TYPE bool as fixed64", good + pw.field_fixed64(5, 1), {}),
        ("LENGTH tlast before the length", good, dict(length=len(good) + 40)),
        ("LENGTH tlast inside a varint", good + pw.tag(13, 0) + b"\x80\x80",
         dict(length=len(good) + 8)),
        ("LENGTH tlast inside a fixed64", good + pw.tag(6, 1) + b"\x01\x02\x03",
         dict(length=len(good) + 9)),
        ("LENGTH tlast inside a submessage", nested_prefix + inner,
         dict(root="Node", carried=cut_inside)),
        ("LENGTH tlast after the length, same beat", pw.field_varint(1, 3),
         dict(extra=pw.field_varint(2, 4))),
        ("LENGTH tlast after the length, more beats", good, dict(extra=after(good))),
        ("REGION_OVERFLOW root object", wl.record(rng, (10, 40)),
         dict(root="Record", offset=0xFFFC0)),
        ("REGION_OVERFLOW string", words_head + pw.field_bytes(2, wl.text(rng, 300)),
         dict(root="Words", offset=0xFFF00)),
        ("REGION_OVERFLOW submessage",
         pw.field_varint(1, 3) + pw.field_message(2, pw.field_varint(1, 4)),
         dict(root="Holder", offset=0xFE000)),
        ("OK string ending at the region end", fit_body, dict(root="Words", offset=fit_offset)),
        ("TOO_DEEP", tail(wl.node(rng, 8, 8, strings=False)), dict(root="Node")),
        ("BAD_WIRE varint of 11 bytes split at the tenth byte",
         tail(split_value(rng, 100, b"\xff" * 9 + b"\x81\x01")), {}),
        ("BAD_WIRE length of 10 bytes split at the tenth byte",
         tail(split_value(rng, 8, pw.varint((1 << 63) | 40), wire_type=pw.LEN)), {}),
    ]


def split_value(rng, number, value, wire_type=pw.VARINT, position=7):
    """Scalar fields, then a field whose value starts at a message position congruent to
    position modulo 16. At 7 or 15 the window ends nine bytes later. A varint of 11 bytes
    goes in a skipped field, because the engine writes a field with the first nine bytes
    before it sees the eleventh (Decode engine, Field rules)."""
    body = pw.field_varint(1, rng.getrandbits(64)) + pw.field_varint(2, rng.getrandbits(16))
    key = pw.tag(number, wire_type)
    size = 2 + (position - HEADER - len(body) - 2 - len(key)) % 16
    body += pw.field_bytes(10, wl.text(rng, size - 2)) + key
    assert (HEADER + len(body)) % 16 == position
    return body + value


def long_varint_job(rng, cases, first):
    """Three 10-byte varints, one in a Leaf, and a string; the last field ends the message."""
    body = b""
    for number in range(2):
        body = wl.long_varint_field(rng, HEADER, body, cases[(first + number) % len(cases)])
    position, tenth, _ = cases[(first + 2) % len(cases)]
    leaf_start = HEADER + len(body) + 2
    leaf = wl.long_varint_field(rng, leaf_start, b"", (position, tenth, (1, "sint64")))
    body += pw.field_message(9, leaf + pw.field_fixed32(2, rng.getrandbits(32)))
    body += pw.field_bytes(8, wl.text(rng, rng.randrange(1, 40)))
    return wl.long_varint_field(rng, HEADER, body, cases[(first + 3) % len(cases)])


def error_opening(rng, kind):
    """The start of a message that fails in its first beat."""
    good = pw.field_varint(1, rng.getrandbits(64)) + pw.field_bytes(8, wl.text(rng, 12))
    if kind == 0:
        return good + pw.field_varint(8, 5)
    if kind == 1:
        return good + pw.tag(2, 7)
    if kind == 2:
        return split_value(rng, 10, b"\xff" * 9 + b"\x81\x01", position=15)
    return split_value(rng, 11, pw.varint((1 << 63) | 9), wire_type=pw.LEN)


def every_stream(case, phase):
    """On each even stream, 10-byte varints at every value position, tenth byte and kind over
    the streams. Then on each of the 256 streams an error in the first beat with one to three
    beats left to discard, which arrive while the context has none, and a short good job."""
    rng = case.rng
    cases = wl.long_varint_cases()
    assert 4 * 128 >= len(cases)
    for tid in range(256):
        if tid % 2 == 0:
            job = case.add(tid, long_varint_job(rng, cases, 2 * tid), "AllKinds", phase=phase)
            assert job.result.status == 0
        body = with_junk(case, error_opening(rng, tid % 4), 0xE0000) + case.filler(64 * (tid % 3))
        job = case.add(tid, body, "AllKinds", phase=phase)
        assert STATUS_NAMES[job.result.status] in ("BAD_WIRE", "BAD_WIRE_TYPE")
        good = pw.field_varint(13, rng.getrandbits(20)) + pw.field_bytes(11, wl.text(rng, 9))
        case.add(tid, good, "AllKinds", phase=phase)


# quarters of one context that the block can hold ahead of its parse: the slot limit, the
# engine's two-beat queue, the skid register and the quarter on its way to the engine
AHEAD_QUARTERS = 16 + 8 + 4 + 1
LOOP_CYCLES = 8


def slot_limit_span(body):
    """Least cycles from a message's first beat to its last under the slot limit."""
    quarters = -(-(HEADER + len(body)) // 16)
    return LOOP_CYCLES * (quarters - AHEAD_QUARTERS - 1)


def malformed():
    types = wl.schema()
    wl.padded_types(types)
    wl.split_types(types)
    case = Case("malformed", types, seed=6, spread=True)
    cases = malformed_cases(case)
    tids = streams(8, run=5)
    for tid in tids:
        case.add(tid, wl.all_kinds(case.rng), "AllKinds")
    for number, (name, body, options) in enumerate(cases):
        tid = tids[number % len(tids)]
        options.setdefault("root", "AllKinds")
        job = case.add(tid, body, **options)
        job.name = name
        expected = name.split()[0]
        got = STATUS_NAMES[job.result.status]
        assert got == expected, f"{name}: model gives {got}"
        case.add(tid, wl.all_kinds(case.rng), "AllKinds")
    # The long jobs go first and on odd streams, which carry no job of long varints, because
    # the source shares an engine's beats evenly among its streams.
    large_lengths(case, 1, [stream(0, context) for context in (41, 43, 45, 47)])
    every_stream(case, 1)

    # a long message on every stream, which the bench sends one stream of each engine at a
    # time, so that each context holds more than 8 slots while it waits for its next pick
    for tid in range(256):
        body = b"".join(pw.field_bytes(number, wl.text(case.rng, 200)) for number in range(1, 4))
        case.add(tid, body, "Words", phase=2, span=slot_limit_span(body))
    held_varints(case, 3)
    held_ends(case, 5)
    padded_varints(case, 7, tids)
    # the held ends again, which the bench sends one stream of each engine at a time
    held_ends(case, 8)
    split_overflows(case, 10)
    return case


# A submessage split after its tag whose child does not fit the region, as three messages
# with field 1 = 0x55 padded ahead of field 2: a tag of five bytes and a length of five, a
# tag of one and a length of ten, and the same with the length split too
SPLIT_OVERFLOWS = [("08d58080808000" "9280808000" "8280808000" "0803", 7),
                   ("08d58080808000" "12" "82808080808080808000" "0803", 7),
                   ("08d580808000" "12" "82808080808080808000" "0803", 6)]
# Behind a record at 0xFFF00 the root object at 0xFFF40 fits and its child at 0xFFF50 does
# not. Behind one at 0xFFF80, 48 bytes are left for the string.
NEAR_END = 0xFFF00
NEAR_END_TEXT = 0xFFF80
SPLIT_TEXT_BYTES = 64


def split_prefix(before):
    """Field 1 = 0x55 in before bytes (2 to 17), padded, and written twice above 11."""
    if before <= 11:
        return pw.tag(1, pw.VARINT) + pw.padded_varint(0x55, before - 1)
    first = min(10, before - 3)
    body = pw.tag(1, pw.VARINT) + pw.padded_varint(0x55, first)
    return body + pw.tag(1, pw.VARINT) + pw.padded_varint(0x55, before - 2 - first)


def split_field(before, tag_bytes, length_bytes, content):
    body = split_prefix(before) + pw.padded_varint(pw.tag_key(2, pw.LEN), tag_bytes)
    return body + pw.padded_varint(len(content), length_bytes) + content


def split_overflows(case, phase):
    """Field 2 of a root object near the region end, a submessage or a string that does not
    fit, with its tag at every message position modulo 16, tags of one and five bytes and
    lengths of one, five and ten. Where tag and length do not fit the window the field is
    split after its tag, and the record must still count only the bytes before the tag.
    Three of the submessages go first, in a phase of their own, then all of them and
    last the strings, with a short good job on every stream."""
    rng = case.rng
    sweep = [(before, tag_bytes, length_bytes)
             for before in range(2, 18) for tag_bytes in (1, 5) for length_bytes in (1, 5, 10)]
    child = pw.field_varint(1, 3)
    bodies = [split_field(*shape, child) for shape in sweep]
    first = [stream(engine, 2) for engine in range(3)]
    tids = [tid for tid in range(256) if tid % 8 in (0, 1, 5)]
    assert len(tids) == len(sweep)

    # send the three messages alone
    for tid, (text, decoded) in zip(first, SPLIT_OVERFLOWS):
        body = bytes.fromhex(text)
        assert body in bodies
        job = case.add(tid, body, "NearEnd", phase=phase, offset=NEAR_END)
        assert (STATUS_NAMES[job.result.status], job.result.decoded) == ("REGION_OVERFLOW",
                                                                         decoded)

    # send every shape as a submessage
    for tid, body, (before, _, _) in zip(tids, bodies, sweep):
        job = case.add(tid, body, "NearEnd", phase=phase + 1, offset=NEAR_END)
        assert (STATUS_NAMES[job.result.status], job.result.decoded) == ("REGION_OVERFLOW",
                                                                         before)

    # send the same shapes as strings, then a good job
    for tid, (before, tag_bytes, length_bytes) in zip(tids, sweep):
        body = split_field(before, tag_bytes, length_bytes, wl.text(rng, SPLIT_TEXT_BYTES))
        job = case.add(tid, body, "NearEndText", phase=phase + 2, offset=NEAR_END_TEXT)
        assert (STATUS_NAMES[job.result.status], job.result.decoded) == ("REGION_OVERFLOW",
                                                                         before)
    for tid in first + tids:
        good = pw.field_varint(13, rng.getrandbits(20)) + pw.field_bytes(11, wl.text(rng, 9))
        case.add(tid, good, "AllKinds", phase=phase + 2)


# Fields of PaddedTag whose numbers have payload bits in the third, fourth and fifth byte
# of a padded tag. The store has no entry for them, so each must be skipped.
LARGE_NUMBERS = [(2049, 4), ((1 << 18) + 1, 4), ((1 << 25) + 1, 5), ((1 << 29) - 1, 5)]


def padded_varints(case, phase, tids):
    """Tags padded to four and five bytes, then 10-byte lengths padded with zero bytes whose
    first byte lies at every message position modulo 16. All are legal and must decode OK,
    except a tag of six bytes."""
    rng = case.rng
    jobs = []

    # fixed64 field 1 behind a tag of four and of five bytes
    value = bytes.fromhex("8877665544332211")
    for size in (4, 5):
        jobs.append((pw.padded_varint(pw.tag_key(1, pw.I64), size) + value, "PaddedTag"))
    body = b""
    for number, size in LARGE_NUMBERS:
        body += pw.padded_varint(pw.tag_key(number, pw.I64), size) + wl.filler_bytes(rng, 8)
    for size in (2, 3, 5):
        body += pw.padded_varint(pw.tag_key(1, pw.I64), size) + wl.filler_bytes(rng, 8)
    jobs.append((body, "PaddedTag"))

    # The length of field 2 starts at message positions 19 to 34. At 23 this is the message
    # whose field 1 is 0x55 in five bytes.
    for before in range(2, 18):
        if before <= 11:
            body = pw.tag(1, pw.VARINT) + padded_value(rng, before - 1)
        else:
            first = min(10, before - 3)
            body = pw.tag(1, pw.VARINT) + padded_value(rng, first)
            body += pw.tag(3, pw.VARINT) + padded_value(rng, before - 2 - first)
        if before == 6:
            body = pw.tag(1, pw.VARINT) + pw.padded_varint(0x55, 5)
        assert len(body) == before
        body += pw.tag(2, pw.LEN) + pw.padded_varint(16, 10)
        jobs.append((body + wl.text(rng, 16), "PaddedLength"))

    # a string, a submessage, an absent and an unknown field, each with a 10-byte length
    for first in range(16):
        body = b""
        for number, (field, content) in enumerate(padded_length_fields(rng)):
            position = (first + 4 * number) % 16
            body = padded_length_field(rng, body, position, field, content)
        jobs.append((body + pw.field_varint(1, rng.getrandbits(64)), "AllKinds"))

    # The jobs above reach a length at 7 or 15 first in a string or a submessage, so a
    # skipped field gets its own jobs.
    for (number, content), position in zip(padded_length_fields(rng)[2:], (7, 15)):
        body = padded_length_field(rng, b"", position, number, content)
        jobs.append((body + pw.field_varint(1, rng.getrandbits(64)), "AllKinds"))

    for number, (body, root) in enumerate(jobs):
        job = case.add(tids[number % len(tids)], body, root, phase=phase)
        assert job.result.status == 0

    # a tag of six bytes is one too many
    tid = tids[len(jobs) % len(tids)]
    body = pw.padded_varint(pw.tag_key(1, pw.VARINT), 6) + b"\x05" + wl.all_kinds(rng, 40)
    job = case.add(tid, with_junk(case, pw.field_varint(13, 9) + body, 0xE0000), "AllKinds",
                   phase=phase)
    assert STATUS_NAMES[job.result.status] == "BAD_WIRE"
    case.add(tid, wl.all_kinds(rng, string_max=40), "AllKinds", phase=phase)


def padded_value(rng, size):
    """A varint of size bytes whose value needs fewer, so at least its last byte is padding."""
    return pw.padded_varint(rng.getrandbits(7 * (size - 1)) if size > 1 else 0, size)


def padded_length_fields(rng):
    """(field number, content) of AllKinds for a string, a Leaf, an absent and an unknown field."""
    return [(8, wl.text(rng, rng.randrange(1, 40))), (9, wl.leaf(rng)),
            (10, wl.text(rng, rng.randrange(1, 40))), (100, wl.filler_bytes(rng, 24))]


def padded_length_field(rng, body, position, number, content):
    """Append a filler and a length-delimited field whose 10-byte length starts at a message
    position congruent to position modulo 16."""
    key = pw.tag(number, pw.LEN)
    size = 2 + (position - HEADER - len(body) - 2 - len(key)) % 16
    body += pw.field_bytes(10, wl.text(rng, size - 2)) + key
    assert (HEADER + len(body)) % 16 == position
    return body + pw.padded_varint(len(content), 10) + content


def held_varints(case, phase):
    """On every context, of one engine each, a 10-byte varint from message byte 58 to 67,
    whose second beat the bench holds back, so that the context holds one quarter with the
    value in its upper half and must wait for the next beat."""
    rng = case.rng
    for context in range(64):
        tid = stream(context % 4, context)
        body = pw.field_bytes(10, wl.text(rng, 39)) + pw.tag(1, pw.VARINT)
        body += pw.long_varint(rng.getrandbits(63), rng.choice(wl.TENTH_BYTES[:2]))
        body += pw.field_varint(13, rng.getrandbits(20)) + pw.field_bytes(11, wl.text(rng, 20))
        assert HEADER + len(body) > BEAT_BYTES
        job = case.add(tid, body, "AllKinds", phase=phase, split=1)
        assert job.result.status == 0


def held_ends(case, phase):
    """On each of the 256 streams, a message whose length ends with its first beat and whose
    tlast comes in a second beat that the bench holds back. The last field op frees the last
    quarter as the context reaches the message end, where it must wait for a beat before it
    ends the job with LENGTH. The op may start without the next beat only in a string or
    in the lower half of a quarter, so odd streams end with a string and even ones with a
    fixed64 from byte 7 of the last quarter."""
    rng = case.rng
    junk = wl.junk_header(0xE0000, case.schema.index["Small"])
    for tid in range(256):
        last = b"" if tid % 2 else pw.field_fixed64(6, rng.getrandbits(64))
        size = BEAT_BYTES - HEADER - len(last) - 2
        body = pw.field_bytes(11, wl.text(rng, size)) + last
        assert HEADER + len(body) == BEAT_BYTES
        job = case.add(tid, body, "AllKinds", phase=phase, split=1, extra=junk)
        assert STATUS_NAMES[job.result.status] == "LENGTH"


# Bytes left at the tag of a split 10-byte varint, whose tag takes one byte. After the tag
# they are 2^31 - 1, 2^31 + 7 and 2^31 + 8, so that the borrows of the subtractions of the
# tag and of the value's first nine bytes run from the low bits to bit 31.
LARGE_LEFT = [1 << 31, (1 << 31) + 8, (1 << 31) + 9]


def large_lengths(case, phase, tids):
    """Jobs whose header gives a length above 2^31 and whose tlast comes early, so that the
    bytes left are near 2^31 at a split varint and the record's bytes decoded show them.
    Then a string that overflows the region after a good string in the same field, which
    must keep the first string's pointer."""
    rng = case.rng
    for number, left in enumerate(LARGE_LEFT):
        tid = tids[number]
        body = pw.field_varint(13, rng.getrandbits(20))
        body = wl.long_varint_field(rng, HEADER, body, (7, 0x01, (1, "uint64")))
        tag_position = len(body) - 10 - 1
        body += pw.field_varint(12, rng.getrandbits(32))
        job = case.add(tid, body, "AllKinds", phase=phase, length=tag_position + left)
        assert STATUS_NAMES[job.result.status] == "LENGTH"
        case.add(tid, wl.all_kinds(rng, string_max=40), "AllKinds", phase=phase)

    tid = tids[3]
    body = pw.field_bytes(1, b"head") + pw.field_bytes(2, wl.text(rng, 20))
    body += pw.field_bytes(2, wl.text(rng, 300))
    job = case.add(tid, body, "Words", phase=phase, offset=0xFFF00)
    assert STATUS_NAMES[job.result.status] == "REGION_OVERFLOW"
    case.add(tid, wl.all_kinds(rng, string_max=40), "AllKinds", phase=phase)


def traffic(case, phase, rounds, run, count=8, sizes=(200, 600), lost=False):
    for _ in range(rounds):
        for tid in streams(count, run=run):
            case.add(tid, wl.record(case.rng, sizes), "Record", phase=phase, lost=lost)


def resets():
    """Two phases that core resets cut, then traffic that must be decoded through the
    register port's and the TAP's resets. The streams that the second core reset cuts
    mid-message send again in the last phase, where every job must end."""
    case = Case("resets", wl.schema(), seed=7, spread=True)
    traffic(case, 0, 1, 6, sizes=(100, 400), lost=True)
    traffic(case, 1, 1, 6, sizes=(100, 400), lost=True)
    traffic(case, 2, 1, 7, sizes=(80, 320))
    traffic(case, 2, 1, 8, sizes=(80, 320))
    traffic(case, 2, 1, 6, sizes=(80, 320))
    return case


def tail_body(case, tid):
    """A Record whose last string byte leaves room for a record behind it in its line."""
    offset = case.place(tid)
    for size in range(150, 250):
        body = pw.field_varint(1, 5) + pw.field_bytes(5, wl.text(case.rng, size))
        header = struct.pack("<IIHHI", len(body), offset, case.schema.index["Record"], 0, 0)
        free = reference.decode(case.tables[0], header + body).free
        if 0 < free % 64 <= 48:
            return body
    raise AssertionError("no string length leaves room for a packed record")


def backpressure():
    case = Case("backpressure", wl.schema(), seed=10, spread=True)
    tids = streams(8, run=9)
    poisoned = {tids[1]: "SLVERR", tids[11]: "DECERR", tids[21]: "SLVERR", tids[31]: "DECERR"}
    for tid in tids:
        poison = poisoned.get(tid)
        if tid % 2 and not poison:
            case.add(tid, wl.all_kinds(case.rng), "AllKinds")
        else:
            case.add(tid, wl.record(case.rng, (50, 400)), "Record", poison=poison)

    # pairs of one-field jobs whose records share a line, on contexts of their own
    for engine in range(4):
        record_pairs(case, 0, stream(engine, 2), 2)

    def short():
        return wl.record(case.rng, (20, 60), meta=False)

    # engine 0: job A's responses held until job B, behind it, has written
    case.add(stream(0, 5), pw.field_varint(1, 3) + pw.field_bytes(5, wl.text(case.rng, 70)),
             "Record", phase=1, hold=True)
    body = b"".join(pw.field_bytes(number, wl.text(case.rng, 260)) for number in range(1, 6))
    case.add(stream(0, 5), body, "Words", phase=1)

    # engine 1: the line of a string's tail fails, and the next job's record is packed in it
    tid = stream(1, 5)
    case.add(tid, tail_body(case, tid), "Record", phase=1, poison="SLVERR", poison_at="tail")
    case.add(tid, short(), "Record", phase=1, pack=True)
    case.add(tid, short(), "Record", phase=1)

    # engine 2: the write of a completion record fails
    case.add(stream(2, 5), short(), "Record", phase=1, poison="DECERR", poison_at="record")
    case.add(stream(2, 5), short(), "Record", phase=1)

    # engine 3: three one-field jobs on one stream
    for number in range(3):
        case.add(stream(3, 5), wl.probe(0x3000 + number), "Probe", phase=1)

    # other streams busy on the same engines
    for _ in range(3):
        for engine in range(4):
            case.add(stream(engine, 6), short(), "Record", phase=1)

    failed_lines(case, 2)
    # Three in four records are OK, so that a flipped error flag changes an engine's ERRORS
    # either way.
    for engine in range(4):
        for number, tid in enumerate(streams(8, engines=[engine], run=13)):
            shared_record_line(case, 3, tid, error=number % 4 == 3)

    # on each engine in turn, a pair whose first job's responses wait for the second's writes
    for engine in range(4):
        record_pairs(case, 4 + engine, stream(engine, 2), 1, hold=True)
    return case


def record_pairs(case, phase, tid, count, hold=False):
    """Pairs of one-field jobs 32 bytes apart, so that the two records of a pair share a line,
    and so do the two objects. The second record must wait until the first has been answered,
    and then go out in a write of its own. With hold, the host holds the first job's responses
    until the second has written, so that both records are ready one response apart."""
    start = case.place(tid)
    for number in range(count):
        for half in range(2):
            case.add(tid, wl.probe(case.rng.getrandbits(64)), "Probe", phase=phase,
                     offset=start + 128 * number + 32 * half, hold=hold and half == 0)
    case.cursor[tid] = start + 128 * count


def shared_record_line(case, phase, tid, error):
    """Job A's record shares its line with the object of job B, which the host places just
    below A's record. B starts at A's last item, writes into that line after a skipped field
    and rewrites its fields 60 times, so A's record, which waits for its data
    responses, is written into a line that B still holds. A ends OK, or with an error."""
    rng = case.rng
    start = case.place(tid) + 64
    body = pw.field_varint(1, rng.getrandbits(64)) + pw.field_bytes(5, wl.text(rng, 300))
    if error:
        body += pw.field_varint(6, 3)
    first = case.add(tid, body, "Record", phase=phase, offset=start)
    assert STATUS_NAMES[first.result.status] == ("BAD_WIRE_TYPE" if error else "OK")
    case.cursor[tid] = align_up(first.result.free, 64)

    # B's 16-byte object lies at A's record + 16, in A's record line
    body = pw.field_bytes(100, wl.text(rng, 60)) + rewrites(rng, 60)
    second = case.add(tid, body, "Small", phase=phase, offset=start - 48)
    assert second.offset + 64 == first.offset + 16


def rewrites(rng, count):
    """The two fields of a Small object, written again and again."""
    body = b""
    for number in range(count):
        body += pw.field_varint(1 + number % 2, rng.getrandbits(32 if number % 2 == 0 else 64))
    return body


def decode_errors(case, phase, tids):
    """One job for each decode error, each after writing a line that fails, so that the
    record keeps the decode error. Each is followed by a good job on its stream."""
    rng = case.rng
    good = wl.all_kinds(rng, string_max=40)
    region_body = pw.field_bytes(1, b"head") + pw.field_bytes(2, wl.text(rng, 300))
    jobs = [
        ("BAD_WIRE", good + pw.tag(2, 4), dict(root="AllKinds")),
        ("BAD_WIRE_TYPE", good + pw.field_bytes(1, b"\x01\x02"), dict(root="AllKinds")),
        ("LENGTH", good, dict(root="AllKinds", length=len(good) + 40)),
        ("TOO_DEEP", wl.node(rng, 8, 8, strings=False), dict(root="Node")),
        ("REGION_OVERFLOW", region_body, dict(root="Words", offset=0xFFF00)),
    ]
    for number, (name, body, options) in enumerate(jobs):
        tid = tids[number]
        job = case.add(tid, body, phase=phase, poison="SLVERR" if number % 2 else "DECERR",
                       **options)
        assert STATUS_NAMES[job.result.status] == name, f"{name}: model gives {job.result.status}"
        case.add(tid, wl.all_kinds(rng, string_max=40), "AllKinds", phase=phase)

    # a string line fails while the job still decodes, with and without a later error, on two
    # streams so that the long strings are decoded side by side
    text = pw.field_varint(1, 7) + pw.field_bytes(5, wl.text(rng, 1000))
    job = case.add(tids[5], text, "Record", phase=phase, poison="DECERR", poison_at="string")
    assert job.status == job.result.status_word(7)
    job = case.add(tids[6], text + pw.field_varint(6, 3), "Record", phase=phase, poison="SLVERR",
                   poison_at="string")
    assert STATUS_NAMES[job.result.status] == "BAD_WIRE_TYPE"
    for tid in tids[5:7]:
        case.add(tid, wl.all_kinds(rng, string_max=40), "AllKinds", phase=phase)


# one-line jobs per stream whose object line always fails
FAILED_LINE_JOBS = 16


def failed_lines(case, phase):
    """Eight streams per engine send one-line jobs whose object line fails, so that failed
    evictions pass through every entry of each engine's response FIFO and each marks exactly
    one job. Six more streams per engine run decode_errors."""
    tids = streams(8, run=11)
    for number in range(FAILED_LINE_JOBS):
        for position, tid in enumerate(tids):
            case.add(tid, wl.probe(case.rng.getrandbits(64)), "Probe", phase=phase,
                     poison="SLVERR" if (number + position) % 2 else "DECERR")
    for engine in range(4):
        decode_errors(case, phase, streams(8, engines=[engine], run=12))


def registers():
    types = wl.schema()
    wl.same_set_types(types)
    wl.waiting_type(types)
    case = Case("registers", types, seed=11)
    probe = case.schema.index["Probe"]
    reload = case.reload({probe + 1: field_descriptor(UINT64, 16)})
    for engine in range(4):
        case.add(stream(engine, 7), wl.probe(0x1111 * (engine + 1)), "Probe", phase=0)
    case.add(stream(2, 8), pw.field_varint(1, 4) + pw.field_varint(5, 1), "Record", phase=0)
    case.add(stream(1, 20), wl.record(case.rng, (80, 120)), "Record", phase=1, split=1)
    for engine in range(4):
        case.add(stream(engine, 7), wl.probe(0x2222 * (engine + 1)), "Probe", phase=3,
                 table=reload)

    # three streams of engine 0 on rows of the same cache sets, caches cold
    for context, name in ((10, "SetA"), (11, "SetB"), (12, "SetC")):
        case.add(stream(0, context), wl.row_walk(case.rng), name, phase=4, table=reload,
                 bound=2000)

    # Meanwhile three streams on each other engine write field 1 of their object before and
    # after a 300-byte string. They hold fewer than 16 lines, so each line must go out once.
    for engine in range(1, 4):
        for context in range(40, 43):
            case.add(stream(engine, context), wl.nested_first(case.rng, string=300)[0], "Record",
                     phase=4, table=reload)

    # Engine 0 disabled after the first 8 beats of a 3,000-byte string on stream 5. Then a
    # new message on stream 21, and only then the rest of stream 5's message.
    rng = case.rng
    begun = pw.field_varint(1, rng.getrandbits(64)) + pw.field_bytes(2, wl.text(rng, 3000))
    case.add(stream(0, 5), begun, "Pending", phase=5, table=reload, split=8, rest_phase=7)
    waiting = pw.field_varint(1, rng.getrandbits(64)) + pw.field_bytes(2, wl.text(rng, 1000))
    case.add(stream(0, 21), waiting, "Pending", phase=6, table=reload)

    # Stuck cells for the BIST run after reset, in words that no job of the run reads: the
    # stack entry of context 63 at level 6 in engine 0, and cache set 255 (descriptors 510,
    # 511 and those 512 apart) in engine 2. Macros are numbered as MBIST_STATUS lists them.
    case.stuck_cells = [
        (6, "u_engine0.g_stack[0].u_bank.u_macro", 4 * 63 + 3, 3, 0),
        (21, "u_engine2.g_cache[1].u_way.u_macro", 255, 40, 1),
    ]
    assert all(job.tid != stream(0, 63) for job in case.jobs)
    assert all((index >> 1) & 0xFF != 255 for table in case.tables for index in table)
    return case


def bist():
    case = Case("bist", wl.schema(), seed=12, spread=True)
    traffic(case, 0, 1, 10, sizes=(50, 200))
    for engine in (0, 3):
        case.add(stream(engine, 30), wl.record(case.rng, (100, 150)), "Record", phase=1,
                 split=1)
    traffic(case, 3, 1, 10, sizes=(30, 120))
    return case


def refills():
    """A message that misses the descriptor cache at every field, first on engine 0 alone,
    then on engines 1 to 3 at once, each engine's cache cold."""
    types = wl.schema()
    wl.chain_type(types)
    case = Case("refills", types, seed=13)
    for phase, engines in ((0, [0]), (1, [1, 2, 3])):
        for engine in engines:
            job = case.add(stream(engine, 20), wl.chain(case.rng), "Chain", phase=phase)
            assert len(job.data) <= BEAT_BYTES
            assert job.result.items == len(wl.CHAIN_FIELDS)
    return case


def write_stuck_cells(case, root):
    """The macro cells that the run's models hold stuck, as the models and the bench read them."""
    cells = getattr(case, "stuck_cells", [])
    if not cells:
        return
    with open(os.path.join(root, case.name, "stuck_cells.txt"), "w") as out:
        out.write(BANNER)
        out.write("// macro, instance, word, bit, stuck value\n")
        for macro, instance, word, bit, value in cells:
            out.write(f"{macro} {instance} {word} {bit} {value}\n")
    print(f"{case.name:14s} {len(cells)} stuck cells")


RUNS = [workload, mixed, short_strings, small_objects, nesting, malformed, resets,
        backpressure, registers, bist, refills]


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for make in RUNS:
        case = make()
        if case.name == "workload" and case.chunk_share() < 0.85:
            sys.exit("workload: string chunks are under 85% of its items")
        beats, jobs, writes, descriptors, _ = case.write(root)
        items = sum(job.result.items for job in case.jobs)
        print(f"{case.name:14s} {jobs:4d} jobs {beats:5d} beats {writes:5d} writes "
              f"{descriptors:3d} descriptors {items:6d} items, {100 * case.chunk_share():.0f}% chunks")
        write_stuck_cells(case, root)


if __name__ == "__main__":
    main()
