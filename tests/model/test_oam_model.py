# Reference model tests

import random
import sys
import zlib
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
from oam_model import (  # noqa: E402
    CRC_RESIDUE, DEFAULT_INCREMENT, DMM, DMR, FIELD_PLANS, FRACTION_BITS, IDENTITY, LMM, LMR,
    NS_PER_SECOND, OP_READ, OP_WRITE, STATUS_DONE, STATUS_LENGTH, STATUS_UNKNOWN, TARGET_BIST,
    TARGET_CONTEXT, TARGET_GLOBAL, TARGET_RX_COUNTER, TARGET_TIME, TARGET_TX_COUNTER, TIME_COMMAND,
    TIME_FRACTION, TIME_INCREMENT, TIME_NANOSECONDS, TIME_SECONDS, TIME_STEP, Beat, Context,
    CounterBank, OamModel, TimeOfDay, TimeStamp, append_fcs, counter_index, crc32,
    disagreement_beat, egress_stamp, fcs_bytes, fcs_good, frame_to_beats, ingress_stamp, parse_frame,
    request_header,
)

STAMP = TimeStamp(0x12345678, 987_654_321)
FULL_CONTEXT = Context.make(1, 3, 1, 1)


def cfm_frame(opcode, tags, length, mel=3, seed=1, bad_fcs=False):
    rng = random.Random(seed)
    frame = bytearray(rng.randbytes(12))
    for tpid in tags:
        frame += tpid.to_bytes(2, "big") + rng.randbytes(2)
    frame += bytes([0x89, 0x02, mel << 5, opcode, 0, 12])
    frame += rng.randbytes(length - 4 - len(frame))
    frame = append_fcs(bytes(frame))
    if bad_fcs:
        frame = frame[:-2] + bytes([frame[-2] ^ 1]) + frame[-1:]
    return frame


def egress_bytes(frame, declared_length=None, context=FULL_CONTEXT, count=7):
    beats = frame_to_beats(frame)
    result = egress_stamp(beats, declared_length or len(frame), context, count, STAMP)
    return result, b"".join(beat.data for beat in result.beats)


# CRC-32
def test_crc_check_value():
    assert crc32(b"123456789") == 0xCBF43926
    assert crc32(b"") == 0


def test_crc_matches_zlib():
    rng = random.Random(5)
    for length in (1, 2, 3, 15, 16, 17, 60, 1500):
        data = rng.randbytes(length)
        assert crc32(data) == zlib.crc32(data)


def test_fcs_least_significant_byte_first():
    assert fcs_bytes(b"123456789") == bytes([0x26, 0x39, 0xF4, 0xCB])
    frame = append_fcs(b"123456789")
    assert crc32(frame) == CRC_RESIDUE
    assert fcs_good(frame)
    assert not fcs_good(frame[:-1] + bytes([frame[-1] ^ 0x80]))


# Parsing
@pytest.mark.parametrize("tags, h", [([], 14), ([0x8100], 18), ([0x88A8], 18),
                                     ([0x88A8, 0x8100], 22), ([0x8100, 0x8100], 22)])
def test_tag_offsets(tags, h):
    header = parse_frame(cfm_frame(DMR, tags, 64, mel=6))
    assert (header.tags, header.h, header.mel, header.opcode) == (len(tags), h, 6, DMR)


def test_three_tags_and_other_ethertypes_are_not_cfm():
    assert parse_frame(cfm_frame(LMM, [0x8100] * 3, 64)) is None
    assert parse_frame(cfm_frame(LMM, [0x9100], 64)) is None
    ipv4 = bytearray(cfm_frame(LMM, [], 64))
    ipv4[12:14] = b"\x08\x00"
    assert parse_frame(bytes(ipv4)) is None


@pytest.mark.parametrize("opcode", [LMM, LMR, DMM, DMR])
@pytest.mark.parametrize("tags", [[], [0x8100], [0x88A8, 0x8100]])
def test_field_lands_at_its_offset(opcode, tags):
    frame = cfm_frame(opcode, tags, 96)
    result, output = egress_bytes(frame, count=0x0A0B0C0D)
    h = 14 + 4 * len(tags)
    plan = FIELD_PLANS[opcode]
    start = h + plan.offset
    expected = (0x0A0B0C0D).to_bytes(4, "big") if plan.kind == "lm" else STAMP.to_bytes()
    assert output[start:start + plan.size] == expected
    changed = [i for i in range(len(frame)) if output[i] != frame[i]]
    assert all(start <= i < start + plan.size or i >= len(frame) - 4 for i in changed)


# Measurement rule
def test_measurement_rule_negatives():
    frame = cfm_frame(LMM, [], 64)
    assert egress_bytes(frame)[0].stamped
    assert not egress_bytes(cfm_frame(LMM, [], 63))[0].stamped
    assert not egress_bytes(frame, context=Context.make(0, 3, 1, 1))[0].stamped
    assert not egress_bytes(frame, context=Context.make(1, 2, 1, 1))[0].stamped
    assert not egress_bytes(frame, context=Context.make(1, 3, 0, 1))[0].stamped
    assert egress_bytes(cfm_frame(DMM, [], 64), context=Context.make(1, 3, 0, 1))[0].stamped
    assert not egress_bytes(cfm_frame(DMM, [], 64), context=Context.make(1, 3, 1, 0))[0].stamped
    assert not egress_bytes(cfm_frame(1, [], 64))[0].stamped


def test_context_fields():
    context = Context(0xFFFFFFC0 | 0b101011)
    assert (context.valid, context.mel, context.lm_enable, context.dm_enable) == (1, 5, 0, 1)


# FCS patch
@pytest.mark.parametrize("opcode", [LMM, LMR, DMM, DMR])
def test_patch_keeps_fcs_state(opcode):
    for tags in ([], [0x8100], [0x88A8, 0x8100]):
        for length in range(64, 200, 7):
            good = cfm_frame(opcode, tags, length, seed=length)
            result, output = egress_bytes(good)
            assert result.stamped and fcs_good(output[:length])
            assert output[:length] != good

            bad = cfm_frame(opcode, tags, length, seed=length, bad_fcs=True)
            result, output = egress_bytes(bad)
            assert result.stamped and not fcs_good(output[:length])


def test_patch_is_crc_difference():
    frame = cfm_frame(DMM, [0x8100], 100)
    result, output = egress_bytes(frame)
    assert result.patch == crc32(output[:96]) ^ crc32(frame[:96])
    fcs_in = int.from_bytes(frame[96:100], "little")
    assert int.from_bytes(output[96:100], "little") == fcs_in ^ result.patch


# Frame end against qm_tx_len
def mismatch(declared_length, actual_length, opcode=LMM):
    frame = cfm_frame(opcode, [], actual_length)
    result, output = egress_bytes(frame, declared_length)
    bus = b"".join(beat.data for beat in frame_to_beats(frame))
    patch = result.patch.to_bytes(4, "little")
    return bus, output, patch, result


def test_disagreement_beat():
    beats = frame_to_beats(bytes(70))
    assert disagreement_beat(beats, 70) is None
    assert disagreement_beat(beats, 67) == 4
    assert disagreement_beat(beats, 80) == 4
    assert disagreement_beat(beats, 81) == 4
    assert disagreement_beat(beats, 129) == 4
    assert disagreement_beat(frame_to_beats(bytes(100)), 65) == 4


def test_straddle_with_later_end_complements_rest():
    # FCS at 63..66: byte 63 goes out in beat 3, the rest in beat 4 where the end disagrees
    bus, output, patch, result = mismatch(67, 70)
    assert result.disagreement == 4
    assert output[63] == bus[63] ^ patch[0]
    assert [output[i] for i in (64, 65, 66)] == [bus[i] ^ patch[j] ^ 0xFF for i, j in ((64, 1), (65, 2), (66, 3))]
    assert output[67:] == bus[67:]


def test_straddle_with_end_a_beat_late():
    bus, output, patch, result = mismatch(65, 81, DMM)
    assert output[61:64] == bytes(bus[i] ^ patch[i - 61] for i in range(61, 64))
    assert output[64] == bus[64] ^ patch[3] ^ 0xFF
    assert not fcs_good(output[:81])


def test_straddle_with_end_a_beat_early_writes_nothing():
    # The end shows on beat 3, which holds the first part of the FCS
    bus, output, patch, result = mismatch(66, 60)
    assert result.disagreement == 3
    assert output[56:64] == bus[56:64]


def test_no_straddle_later_end_writes_nothing():
    bus, output, patch, result = mismatch(80, 96)
    assert output[76:96] == bus[76:96]
    assert result.patch_positions == [] and result.complement_positions == []


def test_earlier_end_writes_field_only():
    bus, output, patch, result = mismatch(129, 100, DMR)
    changed = [i for i in range(len(bus)) if output[i] != bus[i]]
    assert changed and all(34 <= i < 42 for i in changed)


def test_straddle_complement_reaches_empty_positions():
    # Declared 66, carried 65: planned bytes 64 and 65 sit in beat 4, byte 65 in its empty part
    bus, output, patch, result = mismatch(66, 65)
    assert result.complement_positions == [64, 65]
    assert output[65] == bus[65] ^ patch[3] ^ 0xFF


# Counters and stamps
def test_counters_count_and_wrap():
    bank = CounterBank()
    assert [bank.count(0x11, 3) for _ in range(3)] == [1, 2, 3]
    assert bank.read(counter_index(0x11, 3)) == 3 and counter_index(0x11, 3) == 0x8B
    bank.write(counter_index(0xFF, 7), 0xFFFFFFFF)
    assert bank.count(0xFF, 7) == 0 and bank.count(0xFF, 7) == 1


def test_ingress_stamp_uses_length_at_eop():
    frame = cfm_frame(DMM, [0x88A8], 64)
    stamp = ingress_stamp(frame_to_beats(frame), FULL_CONTEXT, 9, STAMP)
    assert stamp == (9 << 64) | (STAMP.seconds << 32) | STAMP.nanoseconds
    assert ingress_stamp(frame_to_beats(frame[:63]), FULL_CONTEXT, 9, STAMP) is None


# Time of day
def test_time_carries_at_one_second():
    time = TimeOfDay()
    time.load(4, NS_PER_SECOND - 5, 0)
    time.increment = 3 << 24 | 0x800000
    time.advance()
    assert (time.seconds, time.nanoseconds, time.fraction) == (4, NS_PER_SECOND - 2, 0x800000)
    time.advance()
    assert (time.seconds, time.nanoseconds, time.fraction) == (5, 2, 0)


def test_advance_matches_single_steps():
    single = TimeOfDay()
    bulk = TimeOfDay()
    for time in (single, bulk):
        time.load(0xFFFFFFFF, NS_PER_SECOND - 4000, 0x123456)
    for _ in range(1000):
        single.advance()
    bulk.advance(1000)
    assert vars(single) == vars(bulk)
    assert single.seconds == 0


def test_default_increment_drift():
    cycles = 10**9
    time = TimeOfDay()
    assert time.increment == DEFAULT_INCREMENT == (8 << 24) | 0xB21643
    time.advance(cycles)
    model_ns = time.seconds * NS_PER_SECOND + time.nanoseconds + Fraction(time.fraction, 1 << FRACTION_BITS)
    ideal_ns = cycles * Fraction(200, 23)
    drift_ns = model_ns - ideal_ns
    relative = drift_ns / ideal_ns
    print(f"drift over 1e9 cycles {float(drift_ns):.3f} ns, {float(relative) * 1e9:.3f} ppb")
    assert drift_ns == Fraction(5 * cycles, 23 << FRACTION_BITS)
    assert relative == Fraction(1, 40 << FRACTION_BITS)
    assert 12.95 < float(drift_ns) < 12.97 and float(relative) < 1.5e-9

    # Check that no other 24-bit fraction comes closer
    error = abs(Fraction(DEFAULT_INCREMENT) - Fraction(200 << FRACTION_BITS, 23))
    assert error <= Fraction(1, 2)


def time_units(time):
    return (time.nanoseconds << FRACTION_BITS) + time.fraction


def stopped_time():
    # Stop the counter with a zero increment, three default increments after reset
    model = OamModel()
    model.configure([request_header(OP_WRITE, TARGET_TIME, TIME_INCREMENT), 0])
    model.run(4)
    assert model.time_sample == model.time.now() == TimeStamp(0, 26)
    return model


def test_step_and_load_timing():
    model = stopped_time()
    stopped = model.time.now()
    model.configure([request_header(OP_WRITE, TARGET_TIME, TIME_SECONDS), 10])
    model.configure([request_header(OP_WRITE, TARGET_TIME, TIME_NANOSECONDS), 500])
    model.configure([request_header(OP_WRITE, TARGET_TIME, TIME_COMMAND), 1])
    samples = []
    for _ in range(4):
        model.clock()
        samples.append(model.time_sample)
    assert samples == [stopped] * 3 + [TimeStamp(10, 500)]

    # Check that a step lands one cycle after a load would
    model.configure([request_header(OP_WRITE, TARGET_TIME, TIME_STEP), (-501) & 0xFFFFFFFF])
    samples = []
    for _ in range(5):
        model.clock()
        samples.append(model.time_sample)
    assert samples == [TimeStamp(10, 500)] * 4 + [TimeStamp(9, NS_PER_SECOND - 1)]
    model.configure([request_header(OP_WRITE, TARGET_TIME, TIME_STEP), 999_999_999])
    model.run(4)
    assert model.time_sample == TimeStamp(9, NS_PER_SECOND - 1)
    model.clock()
    assert model.time_sample == TimeStamp(10, NS_PER_SECOND - 2)


def test_increment_first_added_after_three_cycles():
    model = OamModel()
    model.run(10)
    model.configure([request_header(OP_WRITE, TARGET_TIME, TIME_INCREMENT), 3 << FRACTION_BITS])
    assert model.configure([request_header(OP_READ, TARGET_TIME, TIME_INCREMENT)])[1] == 3 << FRACTION_BITS
    differences = []
    for _ in range(6):
        before = time_units(model.time)
        model.clock()
        differences.append(time_units(model.time) - before)
    assert differences == [DEFAULT_INCREMENT] * 3 + [3 << FRACTION_BITS] * 3


def test_read_captures_nanoseconds_and_fraction():
    model = OamModel()
    model.run(200)
    seconds = model.configure([request_header(OP_READ, TARGET_TIME, TIME_SECONDS)])[1]
    model.run(3)
    captured = (model.time.nanoseconds, model.time.fraction)
    model.run(5)
    nanoseconds = model.configure([request_header(OP_READ, TARGET_TIME, TIME_NANOSECONDS)])[1]
    fraction = model.configure([request_header(OP_READ, TARGET_TIME, TIME_FRACTION)])[1]
    assert seconds == 0 and (nanoseconds, fraction) == captured
    assert nanoseconds + Fraction(fraction, 1 << 24) == Fraction(203 * DEFAULT_INCREMENT, 1 << 24)


@pytest.mark.parametrize("wait, offset", [(0, 0), (1, 1000)])
def test_read_captures_a_step_from_its_cycle(wait, offset):
    # The step lands four cycles after its write and the read captures three cycles after its own
    model = stopped_time()
    stopped = model.time.now()
    model.configure([request_header(OP_WRITE, TARGET_TIME, TIME_STEP), 1000])
    model.run(wait)
    seconds = model.configure([request_header(OP_READ, TARGET_TIME, TIME_SECONDS)])[1]
    nanoseconds = model.configure([request_header(OP_READ, TARGET_TIME, TIME_NANOSECONDS)])[1]
    assert (seconds, nanoseconds) == (stopped.seconds, stopped.nanoseconds + offset)


# Configuration port
def status(response):
    return (response[0] >> 16) & 0xF


def test_identity_and_response_format():
    model = OamModel()
    header = request_header(OP_READ, TARGET_GLOBAL, 0) | (0xA << 16)
    response = model.configure([header])
    assert response == [header & ~(0xF << 16), IDENTITY + 3] and IDENTITY + 3 == 0x4F414D03
    assert model.configure([request_header(OP_READ, TARGET_GLOBAL, 1)])[1] == 1
    assert model.configure([request_header(OP_READ, TARGET_TIME, TIME_INCREMENT)])[1] == 0x08B21643


def test_context_write_reaches_every_lane():
    model = OamModel()
    response = model.configure([request_header(OP_WRITE, TARGET_CONTEXT, 0x2A), 0xDEADBEEF])
    assert status(response) == STATUS_DONE and response[1] == 0
    for lane in range(3):
        response = model.configure([request_header(OP_READ, TARGET_CONTEXT, 0x2A, lane)])
        assert response == [request_header(OP_READ, TARGET_CONTEXT, 0x2A, lane), 0xDEADBEEF]


def test_counter_access():
    model = OamModel()
    model.configure([request_header(OP_WRITE, TARGET_TX_COUNTER, 0x7FF), 41])
    model.egress(0, frame_to_beats(cfm_frame(LMM, [], 64)), 64, 0xFF, 7)
    assert model.configure([request_header(OP_READ, TARGET_TX_COUNTER, 0x7FF)])[1] == 42
    assert model.configure([request_header(OP_READ, TARGET_RX_COUNTER, 0x7FF)])[1] == 0


@pytest.mark.parametrize("words, expected", [
    ([request_header(3, TARGET_GLOBAL, 0)], STATUS_UNKNOWN),
    ([request_header(OP_READ, 6, 0)], STATUS_UNKNOWN),
    ([request_header(OP_READ, TARGET_GLOBAL, 2)], STATUS_UNKNOWN),
    ([request_header(OP_READ, TARGET_CONTEXT, 256)], STATUS_UNKNOWN),
    ([request_header(OP_READ, TARGET_CONTEXT, 1, lane=3)], STATUS_UNKNOWN),
    ([request_header(OP_READ, TARGET_TX_COUNTER, 1, lane=1)], STATUS_UNKNOWN),
    ([request_header(OP_WRITE, TARGET_CONTEXT, 1, lane=1), 0x3F], STATUS_UNKNOWN),
    ([request_header(OP_READ, TARGET_RX_COUNTER, 2048)], STATUS_UNKNOWN),
    ([request_header(OP_WRITE, TARGET_GLOBAL, 0), 1], STATUS_UNKNOWN),
    ([request_header(OP_READ, TARGET_TIME, TIME_COMMAND)], STATUS_UNKNOWN),
    ([request_header(OP_WRITE, TARGET_TIME, 6), 1], STATUS_UNKNOWN),
    ([request_header(OP_READ, TARGET_BIST, 2)], STATUS_UNKNOWN),
    ([request_header(OP_WRITE, TARGET_CONTEXT, 1)], STATUS_LENGTH),
    ([request_header(OP_READ, TARGET_CONTEXT, 1), 0x3F], STATUS_LENGTH),
    ([request_header(OP_WRITE, TARGET_CONTEXT, 1), 0x3F, 0], STATUS_LENGTH),
    ([request_header(OP_READ, TARGET_BIST, 1)], STATUS_DONE),
    ([request_header(OP_WRITE, TARGET_CONTEXT, 1), 0x3F], STATUS_DONE),
])
def test_statuses(words, expected):
    model = OamModel()
    response = model.configure(words)
    assert status(response) == expected
    assert response[0] == (words[0] & ~(0xF << 16)) | (expected << 16)
    if expected != STATUS_DONE:
        assert response[1] == 0
        assert all(lane[1].word == 0 for lane in model.contexts)


# Generated vectors
def test_vectors_are_current():
    committed = ROOT / "tests" / "cases" / "egress_vectors.memh"
    lines = gen_vectors.generate()
    assert committed.read_text() == "\n".join(lines) + "\n"
    assert lines[0] == "// generated by model/gen_vectors.py, do not edit"
    assert all(len(line) == 34 for line in lines[1:]) and lines[-1] == "f" + "0" * 33


def test_vectors_change_only_field_and_fcs():
    records = [int(line, 16) for line in gen_vectors.generate()[1:]]
    frames = []
    for value in records:
        kind, empty, data = value >> 132, (value >> 128) & 0xF, value & ((1 << 128) - 1)
        if kind == 1:
            frames.append({"len": data >> 112, "count": (data >> 64) & 0xFFFFFFFF, 2: [], 4: []})
        elif kind in (2, 3, 4, 5):
            frames[-1][kind & 6].append(Beat(data.to_bytes(16, "big"), False, kind & 1 == 1, empty))
    assert len(frames) == len(gen_vectors.FRAMES)

    stamped = 0
    for frame in frames:
        source = b"".join(beat.data for beat in frame[2])
        output = b"".join(beat.data for beat in frame[4])
        assert [(b.eop, b.empty) for b in frame[2]] == [(b.eop, b.empty) for b in frame[4]]
        stamped += source != output
        if len(source) - frame[2][-1].empty == frame["len"]:
            assert fcs_good(source[:frame["len"]]) == fcs_good(output[:frame["len"]])
    assert stamped == 32
