# Whitstable-OAM reference model

import copy
from dataclasses import dataclass, field

LANES = 3
BEAT_BYTES = 16
WORD_MASK = 0xFFFFFFFF

# Ethernet CRC-32
CRC_POLYNOMIAL = 0xEDB88320
CRC_RESIDUE = 0x2144DF1C


def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ CRC_POLYNOMIAL if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data, crc=0):
    value = crc ^ WORD_MASK
    for byte in data:
        value = (value >> 8) ^ CRC_TABLE[(value ^ byte) & 0xFF]
    return value ^ WORD_MASK


def fcs_bytes(body):
    return crc32(body).to_bytes(4, "little")


def append_fcs(body):
    return bytes(body) + fcs_bytes(body)


def fcs_good(frame):
    return len(frame) >= 4 and frame[-4:] == fcs_bytes(frame[:-4])


# Frame parsing
TPIDS = (0x8100, 0x88A8)
MAX_TAGS = 2
CFM_ETHERTYPE = 0x8902
MIN_MEASUREMENT_LENGTH = 64

LMR = 42
LMM = 43
DMR = 46
DMM = 47
OPCODE_NAMES = {LMR: "LMR", LMM: "LMM", DMR: "DMR", DMM: "DMM"}


@dataclass(frozen=True)
class FieldPlan:
    name: str
    offset: int
    size: int
    kind: str


FIELD_PLANS = {
    LMM: FieldPlan("TxFCf", 4, 4, "lm"),
    LMR: FieldPlan("TxFCb", 12, 4, "lm"),
    DMM: FieldPlan("TxTimeStampf", 4, 8, "dm"),
    DMR: FieldPlan("TxTimeStampb", 20, 8, "dm"),
}


@dataclass(frozen=True)
class CfmHeader:
    tags: int
    h: int
    mel: int
    opcode: int


def parse_frame(frame):
    offset = 12
    tags = 0

    # Skip up to two VLAN tags
    while tags < MAX_TAGS and len(frame) >= offset + 2:
        if int.from_bytes(frame[offset:offset + 2], "big") not in TPIDS:
            break
        offset += 4
        tags += 1

    # Check the CFM EtherType
    if len(frame) < offset + 2:
        return None
    if int.from_bytes(frame[offset:offset + 2], "big") != CFM_ETHERTYPE:
        return None

    h = offset + 2
    if len(frame) < h + 2:
        return None
    return CfmHeader(tags, h, frame[h] >> 5, frame[h + 1])


# MEP context
@dataclass(frozen=True)
class Context:
    word: int = 0

    @classmethod
    def make(cls, valid, mel, lm_enable, dm_enable, spare=0):
        word = (spare << 6) | (dm_enable << 5) | (lm_enable << 4) | (mel << 1) | valid
        return cls(word & WORD_MASK)

    @property
    def valid(self):
        return self.word & 1

    @property
    def mel(self):
        return (self.word >> 1) & 7

    @property
    def lm_enable(self):
        return (self.word >> 4) & 1

    @property
    def dm_enable(self):
        return (self.word >> 5) & 1

    def enables(self, kind):
        return self.lm_enable if kind == "lm" else self.dm_enable


def measurement_plan(frame, length, context):
    if length < MIN_MEASUREMENT_LENGTH:
        return None
    header = parse_frame(frame)
    if header is None or header.opcode not in FIELD_PLANS:
        return None
    plan = FIELD_PLANS[header.opcode]
    if not context.valid or header.mel != context.mel or not context.enables(plan.kind):
        return None
    return header, plan


# Time stamps
@dataclass(frozen=True)
class TimeStamp:
    seconds: int
    nanoseconds: int

    def to_bytes(self):
        return self.seconds.to_bytes(4, "big") + self.nanoseconds.to_bytes(4, "big")


def field_value(plan, count, time_stamp):
    if plan.kind == "lm":
        return (count & WORD_MASK).to_bytes(4, "big")
    return time_stamp.to_bytes()


# Beats
@dataclass(frozen=True)
class Beat:
    data: bytes
    sop: bool
    eop: bool
    empty: int = 0


def frame_to_beats(frame):
    count = max(1, -(-len(frame) // BEAT_BYTES))
    empty = count * BEAT_BYTES - len(frame)
    padded = bytes(frame) + bytes(empty)
    return [
        Beat(padded[i * BEAT_BYTES:(i + 1) * BEAT_BYTES], i == 0, i == count - 1,
             empty if i == count - 1 else 0)
        for i in range(count)
    ]


def check_beats(beats):
    if not beats:
        raise ValueError("frame has no beats")
    for index, beat in enumerate(beats):
        last = index == len(beats) - 1
        if len(beat.data) != BEAT_BYTES:
            raise ValueError(f"beat {index} carries {len(beat.data)} bytes")
        if beat.sop != (index == 0) or beat.eop != last:
            raise ValueError(f"beat {index} has sop {beat.sop} eop {beat.eop}")
        if not 0 <= beat.empty < BEAT_BYTES or (beat.empty and not last):
            raise ValueError(f"beat {index} has empty {beat.empty}")


def beats_length(beats):
    return len(beats) * BEAT_BYTES - beats[-1].empty


def beats_to_frame(beats):
    return b"".join(beat.data for beat in beats)[:beats_length(beats)]


def disagreement_beat(beats, declared_length):
    expected_last = (declared_length - 1) // BEAT_BYTES
    expected_empty = -declared_length % BEAT_BYTES
    actual_last = len(beats) - 1
    if actual_last != expected_last:
        return min(actual_last, expected_last)
    if beats[-1].empty != expected_empty:
        return actual_last
    return None


# Egress stamping
@dataclass
class EgressResult:
    beats: list
    header: CfmHeader = None
    plan: FieldPlan = None
    patch: int = None
    disagreement: int = None
    patch_positions: list = field(default_factory=list)
    complement_positions: list = field(default_factory=list)

    @property
    def stamped(self):
        return self.plan is not None


def egress_stamp(beats, declared_length, context, count, time_stamp):
    check_beats(beats)
    frame = beats_to_frame(beats)
    found = measurement_plan(frame, declared_length, context)
    if found is None:
        return EgressResult(list(beats))
    header, plan = found

    # Write the field into the bus bytes, empty positions included
    source = bytearray(b"".join(beat.data for beat in beats))
    output = bytearray(source)
    start = header.h + plan.offset
    for offset, byte in enumerate(field_value(plan, count, time_stamp)):
        if start + offset < len(output):
            output[start + offset] = byte

    # Work out the patch over the body that qm_tx_len gives
    body_length = declared_length - 4
    padding = bytes(max(0, body_length - len(source)))
    patch = crc32(bytes(output[:body_length]) + padding) ^ crc32(bytes(source[:body_length]) + padding)
    patch_bytes = patch.to_bytes(4, "little")

    # Apply the patch beat by beat up to the disagreement
    disagreement = disagreement_beat(beats, declared_length)
    patched = []
    complemented = []
    for index, patch_byte in enumerate(patch_bytes):
        position = body_length + index
        beat = position // BEAT_BYTES
        if disagreement is None or beat < disagreement:
            output[position] ^= patch_byte
            patched.append(position)
        elif patched and position < len(output):
            output[position] ^= patch_byte ^ 0xFF
            complemented.append(position)

    out_beats = [
        Beat(bytes(output[i * BEAT_BYTES:(i + 1) * BEAT_BYTES]), beat.sop, beat.eop, beat.empty)
        for i, beat in enumerate(beats)
    ]
    return EgressResult(out_beats, header, plan, patch, disagreement, patched, complemented)


# Ingress stamping
def ingress_stamp(beats, context, count, time_stamp):
    check_beats(beats)
    frame = beats_to_frame(beats)
    if measurement_plan(frame, len(frame), context) is None:
        return None
    return ((count & WORD_MASK) << 64) | (time_stamp.seconds << 32) | time_stamp.nanoseconds


# Counters
COUNTERS_PER_DIRECTION = 2048


def counter_index(mep, prio):
    return ((mep & 0xFF) << 3) | (prio & 7)


class CounterBank:
    def __init__(self):
        self.values = [0] * COUNTERS_PER_DIRECTION

    def count(self, mep, prio):
        index = counter_index(mep, prio)
        self.values[index] = (self.values[index] + 1) & WORD_MASK
        return self.values[index]

    def read(self, index):
        return self.values[index]

    def write(self, index, value):
        self.values[index] = value & WORD_MASK


# Time of day
NS_PER_SECOND = 10**9
FRACTION_BITS = 24
FRACTION_MASK = (1 << FRACTION_BITS) - 1
DEFAULT_INCREMENT = 0x08B21643


class TimeOfDay:
    def __init__(self):
        self.seconds = 0
        self.nanoseconds = 0
        self.fraction = 0
        self.increment = DEFAULT_INCREMENT

    def advance(self, cycles=1, offset=0):
        # Sum in units of 2^-24 ns so that any number of cycles costs one step
        total = (self.nanoseconds << FRACTION_BITS) + self.fraction
        total += cycles * self.increment + (offset << FRACTION_BITS)
        carry, total = divmod(total, NS_PER_SECOND << FRACTION_BITS)
        self.seconds = (self.seconds + carry) & WORD_MASK
        self.nanoseconds = total >> FRACTION_BITS
        self.fraction = total & FRACTION_MASK

    def load(self, seconds, nanoseconds, fraction):
        self.seconds = seconds & WORD_MASK
        self.nanoseconds = nanoseconds
        self.fraction = fraction & FRACTION_MASK

    def now(self):
        return TimeStamp(self.seconds, self.nanoseconds)


def signed32(value):
    value &= WORD_MASK
    return value - (1 << 32) if value & 0x80000000 else value


# Configuration port
OP_READ = 1
OP_WRITE = 2

STATUS_DONE = 0
STATUS_UNKNOWN = 1
STATUS_LENGTH = 2

TARGET_GLOBAL = 0
TARGET_CONTEXT = 1
TARGET_TX_COUNTER = 2
TARGET_RX_COUNTER = 3
TARGET_TIME = 4
TARGET_BIST = 5

TIME_SECONDS = 0
TIME_NANOSECONDS = 1
TIME_FRACTION = 2
TIME_INCREMENT = 3
TIME_COMMAND = 4
TIME_STEP = 5

IDENTITY = 0x4F414D00

# Cycles from a request's last word to the counter holding a load or a step, to the first counter value
# that includes a new increment, and to the counter value that a seconds read returns and captures
TIME_LOAD_DELAY = 3
TIME_STEP_DELAY = 4
TIME_INCREMENT_DELAY = 4
TIME_READ_DELAY = 3


def request_header(opcode, target, address, lane=0):
    return (opcode << 28) | (target << 24) | (lane << 20) | (address & 0xFFFF)


# Move the time of day into a cycle, with the accesses due in it
def _advance_time(time, actions, cycle):
    due = [action for action in actions if action[0] == cycle]
    loads = [action for action in due if action[1] == "load"]
    steps = sum(action[2] for action in due if action[1] == "step")
    for action in due:
        if action[1] == "increment":
            time.increment = action[2]

    # Replace the increment on a load, add a step on top of it
    if loads:
        time.load(*loads[-1][2])
        if steps:
            time.advance(0, steps)
    else:
        time.advance(1, steps)


class OamModel:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.contexts = [[Context() for _ in range(256)] for _ in range(lanes)]
        self.tx_counters = CounterBank()
        self.rx_counters = CounterBank()
        self.time = TimeOfDay()
        self.time_sample = self.time.now()
        self.time_actions = []
        self.increment = DEFAULT_INCREMENT
        self.cycle = 0
        self.load_seconds = 0
        self.load_nanoseconds = 0
        self.load_fraction = 0
        self.captured_nanoseconds = 0
        self.captured_fraction = 0
        self.initialised = True
        self.bist_done = 0
        self.bist_fail = 0
        self.bist_failures = 0

    # Advance one core_clk cycle
    def clock(self):
        self.time_sample = self.time.now()
        self.cycle += 1
        _advance_time(self.time, self.time_actions, self.cycle)
        self.time_actions = [action for action in self.time_actions if action[0] != self.cycle]

    # Counter value a number of cycles on, with the accesses already made
    def time_ahead(self, cycles):
        time = copy.copy(self.time)
        for cycle in range(self.cycle + 1, self.cycle + cycles + 1):
            _advance_time(time, self.time_actions, cycle)
        return time

    def run(self, cycles):
        for _ in range(cycles):
            self.clock()

    # Traffic
    def egress(self, lane, beats, declared_length, mep, prio):
        count = self.tx_counters.count(mep, prio)
        result = egress_stamp(beats, declared_length, self.contexts[lane][mep], count, self.time_sample)
        return count, result

    def ingress(self, lane, beats, mep, prio):
        count = self.rx_counters.count(mep, prio)
        return count, ingress_stamp(beats, self.contexts[lane][mep], count, self.time_sample)

    # Configuration requests
    def configure(self, words):
        header = words[0] & WORD_MASK
        opcode = header >> 28
        status, data = self._serve(header, words)
        response = (header & ~(0xF << 16)) | (status << 16)
        if status != STATUS_DONE or opcode == OP_WRITE:
            data = 0
        return [response & WORD_MASK, data & WORD_MASK]

    def _serve(self, header, words):
        opcode = header >> 28
        target = (header >> 24) & 0xF
        lane = (header >> 20) & 0xF
        address = header & 0xFFFF

        if opcode not in (OP_READ, OP_WRITE):
            return STATUS_UNKNOWN, 0
        if len(words) != (1 if opcode == OP_READ else 2):
            return STATUS_LENGTH, 0

        write = opcode == OP_WRITE
        value = words[1] & WORD_MASK if write else 0
        lane_ok = lane == 0 or (target == TARGET_CONTEXT and not write and lane < self.lanes)
        if not lane_ok:
            return STATUS_UNKNOWN, 0

        if target == TARGET_GLOBAL and not write:
            if address == 0:
                return STATUS_DONE, IDENTITY + self.lanes
            if address == 1:
                return STATUS_DONE, int(self.initialised)
        elif target == TARGET_CONTEXT and address < 256:
            if write:
                for copies in self.contexts:
                    copies[address] = Context(value)
                return STATUS_DONE, 0
            return STATUS_DONE, self.contexts[lane][address].word
        elif target in (TARGET_TX_COUNTER, TARGET_RX_COUNTER) and address < COUNTERS_PER_DIRECTION:
            bank = self.tx_counters if target == TARGET_TX_COUNTER else self.rx_counters
            if write:
                bank.write(address, value)
                return STATUS_DONE, 0
            return STATUS_DONE, bank.read(address)
        elif target == TARGET_TIME:
            return self._serve_time(address, write, value)
        elif target == TARGET_BIST and not write:
            if address == 0:
                return STATUS_DONE, self.bist_done | (self.bist_fail << 1)
            if address == 1:
                return STATUS_DONE, self.bist_failures
        return STATUS_UNKNOWN, 0

    def _serve_time(self, address, write, value):
        if not write:
            if address == TIME_SECONDS:
                captured = self.time_ahead(TIME_READ_DELAY)
                self.captured_nanoseconds = captured.nanoseconds
                self.captured_fraction = captured.fraction
                return STATUS_DONE, captured.seconds
            if address == TIME_NANOSECONDS:
                return STATUS_DONE, self.captured_nanoseconds
            if address == TIME_FRACTION:
                return STATUS_DONE, self.captured_fraction
            if address == TIME_INCREMENT:
                return STATUS_DONE, self.increment
            return STATUS_UNKNOWN, 0

        if address == TIME_SECONDS:
            self.load_seconds = value
        elif address == TIME_NANOSECONDS:
            self.load_nanoseconds = value
        elif address == TIME_FRACTION:
            self.load_fraction = value & FRACTION_MASK
        elif address == TIME_INCREMENT:
            self.increment = value
            self.time_actions.append((self.cycle + TIME_INCREMENT_DELAY, "increment", value))
        elif address == TIME_COMMAND:
            if value & 1:
                load = (self.load_seconds, self.load_nanoseconds, self.load_fraction)
                self.time_actions.append((self.cycle + TIME_LOAD_DELAY, "load", load))
        elif address == TIME_STEP:
            self.time_actions.append((self.cycle + TIME_STEP_DELAY, "step", signed32(value)))
        else:
            return STATUS_UNKNOWN, 0
        return STATUS_DONE, 0
