# =============================================================================
# brx_model.py        Cycle-accurate model of the core domain
# =============================================================================

import os
import re
from collections import deque

# -----------------------------------------------------------------------------
# Package constants
# -----------------------------------------------------------------------------

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPO, "rtl", "brx_pkg.sv")


def parse_number(text):
    text = text.replace("_", "").strip()
    match = re.fullmatch(r"(\d+)?'([hdb])([0-9a-fA-F]+)", text)
    if match:
        base = {"h": 16, "d": 10, "b": 2}[match.group(2)]
        return int(match.group(3), base)
    return int(text)


def read_package(path=PACKAGE_PATH):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    values = {}
    pattern = r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);"
    for name, value in re.findall(pattern, text):
        try:
            values[name] = parse_number(value)
        except ValueError:
            pass
    seeds = re.search(r"LANE_SEED\s*\[\s*4\s*\]\s*=\s*'\{([^}]*)\}", text)
    if seeds:
        values["LANE_SEED"] = [parse_number(s) for s in seeds.group(1).split(",")]
    if "TAPS" not in values:
        raise RuntimeError("TAPS not found in " + path)
    return values


PACKAGE = read_package()

TAPS = PACKAGE["TAPS"]
TAP_BITS = PACKAGE.get("TAP_BITS", 16)
MARKER_PATTERN = PACKAGE.get("MARKER_PATTERN", 0xF6A13C5D)
MARKER_PERIOD = PACKAGE.get("MARKER_PERIOD", 2048)
LANE_SEED = PACKAGE.get("LANE_SEED", [0x0A5F3C21, 0x1B647D32, 0x2C718E43, 0x3D8E9F54])
REPLAY_LAG = PACKAGE.get("REPLAY_LAG", 224)
RATE_STEP = PACKAGE.get("RATE_STEP", 486)
RATE_MOD = PACKAGE.get("RATE_MOD", 625)

REGISTER_RESET = {
    0: PACKAGE.get("MU_SHIFT_RESET", 4),
    1: PACKAGE.get("TARGET_AMP_RESET", 1024),
    2: PACKAGE.get("REL_SHIFT_RESET", 7),
    3: PACKAGE.get("DELIMITER_RESET", 0x1E3A6CB5),
    4: PACKAGE.get("CORR_THRESHOLD_RESET", 160),
}
REGISTER_WIDTH = {0: 4, 1: 15, 2: 4, 3: 32, 4: 8, 5: 8}
MU_SHIFT, TARGET_AMP, REL_SHIFT, DELIMITER, CORR_THRESHOLD, STATUS_CLEAR = range(6)

REPLAY_DEPTH = 256
DESCRIPTOR_DEPTH = 4
CONTEXT_DEPTH = 8
DRAIN_CYCLES = 11
DEADLINE_MARGIN = 16
START_SPACING = 60

WORD_MOD = 1 << 27
WORD_HALF = 1 << 26

FLAG_ALIGNMENT = 0
FLAG_MALFORMED = 1
FLAG_OVERLAP = 2
FLAG_MARKER_CLASH = 3
FLAG_PASSES = 4
FLAG_DROPPED = 5
FLAG_NO_DELIMITER = 6
FLAG_MARKER_CHECK = 7


def store_bits(taps=TAPS):
    return min(16, 64 // taps)


def word_diff(a, b):
    return (a - b) % WORD_MOD


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Lane format
# -----------------------------------------------------------------------------

def prbs31(seed, count):
    bits = [(seed >> i) & 1 for i in range(31)]
    for n in range(31, count):
        bits.append(bits[n - 31] ^ bits[n - 28])
    return bits[:count]


_keystreams = {}


def keystream(lane):
    """48-bit scrambler masks for data words k = 0 .. 2046 after a marker."""
    if lane not in _keystreams:
        bits = prbs31(LANE_SEED[lane], 48 * (MARKER_PERIOD - 1))
        masks = []
        for k in range(MARKER_PERIOD - 1):
            mask = 0
            for i in range(48):
                mask |= bits[48 * k + i] << i
            masks.append(mask)
        _keystreams[lane] = masks
    return _keystreams[lane]


def scramble(lane, k, word):
    return word ^ keystream(lane)[k]


def marker_word(sequence):
    return (MARKER_PATTERN << 16) | (sequence & 0xFFFF)


def lane_word(samples32, lane):
    word = 0
    for i in range(8):
        word |= (samples32[8 * lane + i] & 63) << (6 * i)
    return word


def pack_word(samples32):
    value = 0
    for s, sample in enumerate(samples32):
        value |= (sample & 63) << (6 * s)
    return value


def unpack_word(value):
    return [signed(value >> (6 * s), 6) for s in range(32)]


def lane_stream(lane, samples, align_seq, first, count):
    """Lane words as the PHY sends them, for word indices first .. first+count-1
    counted from the release marker whose number is align_seq."""
    out = []
    for n in range(first, first + count):
        offset = n % MARKER_PERIOD
        if offset == 0:
            out.append(marker_word(align_seq + n // MARKER_PERIOD))
        else:
            data = lane_word(samples.get(n, ZERO_WORD), lane)
            out.append(scramble(lane, offset - 1, data))
    return out


ZERO_WORD = [0] * 32


# -----------------------------------------------------------------------------
# Partition arithmetic
# -----------------------------------------------------------------------------

def clip_sample(sample):
    return -31 if sample == -32 else sample


def lane_windows(samples32, tail, taps=TAPS):
    extended = list(tail) + list(samples32)
    return [extended[8 * k: 8 * k + 8 + taps - 1] for k in range(4)]


def ffe_outputs(window, coeffs, taps=TAPS):
    clipped = [clip_sample(s) for s in window]
    return [sum(coeffs[j] * clipped[i + taps - 1 - j] for j in range(taps))
            for i in range(8)]


def slice_symbol(y, amp, rel_shift):
    hard = 1 if y >= 0 else 0
    reliability = min(7, abs(y) >> rel_shift)
    error = y - amp if y >= 0 else y + amp
    sign = (error > 0) - (error < 0)
    return (hard << 3) | reliability, sign


def partial_sums(window, signs, taps=TAPS):
    clipped = [clip_sample(s) for s in window]
    return [sum(signs[i] * clipped[i + taps - 1 - j] for i in range(8))
            for j in range(taps)]


def lane_ffe(window, coeffs, erase, amp, rel_shift, taps=TAPS):
    """Soft symbols and partial sums of one partition for one word."""
    if erase:
        return [0] * 8, [0] * taps
    codes = []
    signs = []
    for y in ffe_outputs(window, coeffs, taps):
        code, sign = slice_symbol(y, amp, rel_shift)
        codes.append(code)
        signs.append(sign)
    return codes, partial_sums(window, signs, taps)


def soft_value(code):
    reliability = code & 7
    return reliability if code & 8 else -reliability


def sat16(value):
    return max(-32768, min(32767, value))


def tap_update(tap, gradient, mu_shift):
    return sat16(tap - (gradient >> mu_shift))


def apply_taps(training_taps):
    return [tap >> 8 for tap in training_taps]


def entry_to_taps(entry, taps=TAPS):
    bits = store_bits(taps)
    field_mask = (1 << bits) - 1
    return [signed(((entry >> (bits * j)) & field_mask) << (16 - bits), 16)
            for j in range(taps)]


def taps_to_entry(training_taps, taps=TAPS):
    bits = store_bits(taps)
    entry = 0
    for j, tap in enumerate(training_taps):
        entry |= ((tap & 0xFFFF) >> (16 - bits)) << (bits * j)
    return entry


def coeffs_to_entry(coeffs, taps=TAPS):
    """Tap store entry whose taps apply the given 8-bit coefficients."""
    return taps_to_entry([(c & 0xFF) << 8 for c in coeffs], taps)


def correlation(values, position, delimiter):
    total = 0
    for k in range(32):
        v = values[position + k]
        total += v if (delimiter >> k) & 1 else -v
    return total


# -----------------------------------------------------------------------------
# Descriptors and packets
# -----------------------------------------------------------------------------

class Descriptor:
    def __init__(self, onu, start, preamble, window, passes, length,
                 write_back=False):
        self.onu = onu
        self.start = start % WORD_MOD
        self.preamble = preamble
        self.window = window
        self.passes = passes
        self.length = length
        self.write_back = bool(write_back)
        self.ident = None
        self.log = {}

    @property
    def first_valid(self):
        return (self.start + self.preamble) % WORD_MOD

    @property
    def end(self):
        return (self.first_valid + self.window + self.length) % WORD_MOD

    def beats(self):
        sequence = self.start >> 11
        offset = self.start & 0x7FF
        beat0 = ((0x01 << 56) | ((self.onu & 0xFF) << 48) | ((sequence & 0xFFFF) << 32)
                 | (offset << 16) | ((self.preamble & 0xFF) << 8)
                 | ((self.window & 0xF) << 4) | (((self.passes - 1) & 7) << 1)
                 | int(self.write_back))
        return [(0, beat0), (1, self.length & 0xFFFF)]


def decode_descriptor(beat0, beat1):
    start = (((beat0 >> 32) & 0xFFFF) << 11) | ((beat0 >> 16) & 0x7FF)
    return Descriptor(onu=(beat0 >> 48) & 0xFF, start=start,
                      preamble=(beat0 >> 8) & 0xFF, window=(beat0 >> 4) & 0xF,
                      passes=((beat0 >> 1) & 7) + 1, length=beat1 & 0xFFFF,
                      write_back=beat0 & 1)


def register_beats(address, data):
    return [(1, (0x02 << 56) | ((address & 0xFF) << 48) | (data & 0xFFFFFFFF))]


def tap_write_beats(onu, entry):
    return [(0, (0x03 << 56) | ((onu & 0xFF) << 48)), (1, entry & ((1 << 64) - 1))]


def deadline_passed(write_time, descriptor):
    limit = descriptor.first_valid + REPLAY_LAG - DEADLINE_MARGIN
    return word_diff(write_time, limit) < WORD_HALF


def marker_clash(descriptor):
    offset = descriptor.first_valid % MARKER_PERIOD
    return offset == 0 or offset + descriptor.window >= MARKER_PERIOD


# -----------------------------------------------------------------------------
# MAC packet parser
# -----------------------------------------------------------------------------

DESCRIPTOR_RESERVED = 0x1F << 27
TAP_HEADER_RESERVED = (1 << 48) - 1
REGISTER_RESERVED = 0xFFFF << 32


class ParserResult:
    def __init__(self):
        self.flags = 0
        self.register = None
        self.descriptor = None
        self.tap_write = None


class MacParser:
    def __init__(self):
        self.state = "first"
        self.header = 0
        self.previous_end = None
        self.previous_start = None

    def accept(self, last, data):
        result = ParserResult()
        if self.state == "drop":
            if last:
                self.state = "first"
            return result

        if self.state == "first":
            kind = data >> 56
            if kind == 0x01:
                preamble = (data >> 8) & 0xFF
                window = (data >> 4) & 0xF
                bad = (last or data & DESCRIPTOR_RESERVED
                       or not 32 <= preamble <= 240 or not 1 <= window <= 8)
            elif kind == 0x02:
                address = (data >> 48) & 0xFF
                bad = (not last or data & REGISTER_RESERVED or address > 5
                       or (data & 0xFFFFFFFF) >> REGISTER_WIDTH[address])
            elif kind == 0x03:
                bad = last or data & TAP_HEADER_RESERVED
            else:
                bad = True
            if bad:
                result.flags |= 1 << FLAG_MALFORMED
                self.state = "first" if last else "drop"
                return result
            if kind == 0x02:
                result.register = ((data >> 48) & 0xFF, data & 0xFFFFFFFF)
            else:
                self.header = data
                self.state = "second"
            return result

        # second beat of a descriptor or tap store write
        kind = self.header >> 56
        self.state = "first"
        if not last:
            result.flags |= 1 << FLAG_MALFORMED
            self.state = "drop"
            return result
        if kind == 0x03:
            result.tap_write = ((self.header >> 48) & 0xFF, data)
            return result
        if data >> 16 or data & 0xFFFF == 0:
            result.flags |= 1 << FLAG_MALFORMED
            return result
        descriptor = decode_descriptor(self.header, data)
        if self.previous_end is not None:
            gap = word_diff(descriptor.start, self.previous_end)
            if gap == 0 or gap >= WORD_HALF:
                result.flags |= 1 << FLAG_OVERLAP
                return result
        if marker_clash(descriptor):
            result.flags |= 1 << FLAG_MARKER_CLASH
        tight = (self.previous_end is not None and descriptor.passes > 1
                 and word_diff(descriptor.start, self.previous_end) < REPLAY_LAG)
        close = (self.previous_start is not None
                 and word_diff(descriptor.start, self.previous_start) < START_SPACING)
        if (descriptor.passes - 1) * descriptor.preamble > 256 or tight or close:
            result.flags |= 1 << FLAG_PASSES
        self.previous_end = descriptor.end
        self.previous_start = descriptor.start
        result.descriptor = descriptor
        return result


# -----------------------------------------------------------------------------
# Pipeline items and contexts
# -----------------------------------------------------------------------------

OUTPUT_JOB = "output"
TRAINING_JOB = "training"


class Issue:
    __slots__ = ("job", "word", "context", "first", "samples", "windows",
                 "coeffs", "erase", "codes", "grads")

    def __init__(self, job, word, context, first):
        self.job = job
        self.word = word
        self.context = context
        self.first = first
        self.samples = None
        self.windows = None
        self.coeffs = None
        self.erase = False
        self.codes = None
        self.grads = None


class Context:
    def __init__(self, descriptor, coeffs):
        self.descriptor = descriptor
        self.onu = descriptor.onu
        self.first_valid = descriptor.first_valid
        self.window = descriptor.window
        self.length = descriptor.length
        self.coeffs = list(coeffs)


class FormatterBurst:
    def __init__(self, context):
        self.context = context
        self.codes = []
        self.values = []
        self.found = None
        self.lost = False


# -----------------------------------------------------------------------------
# Core domain after a release
# -----------------------------------------------------------------------------

IDLE, LOAD, TRAIN, DRAIN = "IDLE", "LOAD", "TRAIN", "DRAIN"


class BrxCore:
    """Core domain from the release edge on. Cycle 0 starts at the release edge
    and the release marker is word 0, so word time equals the word index."""

    def __init__(self, words=None, packets=(), taps=TAPS, store=None,
                 arithmetic=True, marker_faults=()):
        self.words = words or {}
        self.packets = list(packets)
        self.taps = taps
        self.arithmetic = arithmetic
        self.marker_faults = set(marker_faults)
        self.cycle = 0

        # strobe and write side
        self.running = True
        self.lost_cycle = None
        self.accumulator = 0
        self.strobe = 1
        self.strobe_log = []
        self.write_time = 0
        self.words_written = 0
        self.write_port = None
        self.replay = [None] * REPLAY_DEPTH

        # registers and flags
        self.registers = dict(REGISTER_RESET)
        self.register_pending = None
        self.partition_config = (self.registers[TARGET_AMP], self.registers[REL_SHIFT])
        self.flags = 0
        self.pending_flags = 0
        self.flags_log = []

        # MAC side
        self.parser = MacParser()
        self.mac_ready = 1
        self.port_beat = None
        self.packet_index = 0
        self.packet_ready_cycle = 0
        self.beats_accepted = 0
        self.accept_cycles = []
        self.waiting_descriptor = None
        self.tap_write_request = None
        self.descriptor_count = 0

        # FIFOs and tap store
        self.descriptors = deque()
        self.contexts = deque()
        self.store = dict(store or {})
        self.write_back_request = None
        self.grant_log = []

        # training engine
        self.state = IDLE
        self.burst = None
        self.read_pending = False
        self.load_edge = None
        self.loaded_taps = None
        self.pointer = 0
        self.pass_number = 0
        self.drain_left = 0
        self.training_taps = [0] * taps
        self.tails = {OUTPUT_JOB: [0] * (taps - 1), TRAINING_JOB: [0] * (taps - 1)}

        # issue pipeline, one slot per register stage
        self.stage_ra = None
        self.stage_read = None
        self.stage_issue = None
        self.stage_f = [None] * 5
        self.stage_top = None
        self.gradient_sum = None

        # correlator and formatter
        self.formatter = None
        self.scheduled = {}
        self.outputs = []
        self.bursts = []

    # ---------------------------------------------------------------- helpers

    def word_samples(self, index):
        if index % MARKER_PERIOD == 0:
            return ZERO_WORD
        return self.words.get(index, ZERO_WORD)

    def busy(self):
        return (self.state != IDLE or self.descriptors or self.contexts
                or self.waiting_descriptor or self.tap_write_request
                or self.write_back_request or self.scheduled
                or self.stage_ra or self.stage_read or self.stage_issue
                or any(self.stage_f) or self.stage_top
                or self.port_beat is not None
                or self.packet_index < len(self.packets))

    def run(self, cycles):
        while self.cycle < cycles:
            self.step()
        return self

    def run_until_quiet(self, minimum=0, limit=65000):
        while self.cycle < limit and (self.cycle < minimum or self.busy()):
            self.step()
        return self.cycle

    # ------------------------------------------------------------------- step

    def step(self):
        c = self.cycle
        flags_set = 0
        flags_clear = 0
        self.flags_log.append(self.flags)
        self.strobe_log.append(self.strobe)
        w = self.write_time

        # write cycle
        writing = self.running and c >= 3 and self.strobe_log[c - 3] == 1
        write_port_next = None
        if writing:
            if w in self.marker_faults:
                self.alignment_lost(marker_check=True)
                return self.finish_cycle(flags_set, flags_clear)
            write_port_next = (w % REPLAY_DEPTH, self.word_samples(w), w)

        # tap store arbitration
        read_request = self.state == LOAD and self.read_pending
        grant = None
        if self.write_back_request is not None:
            grant = "write-back"
        elif read_request:
            grant = "read"
        elif self.tap_write_request is not None:
            grant = "config"
        if grant:
            self.grant_log.append((c, grant))

        # output job
        output_issue = None
        pop_context = False
        if writing and self.contexts:
            head = self.contexts[0]
            x = word_diff(w, REPLAY_LAG)
            position = word_diff(x, head.first_valid)
            if position <= head.window + head.length:
                output_issue = Issue(OUTPUT_JOB, x, head, position == 0)
                pop_context = position == head.window + head.length

        # training engine
        training_issue = None
        pop_descriptor = False
        context_push = None
        write_back_next = self.write_back_request
        if grant == "write-back":
            write_back_next = None
        state_next = self.state

        if self.state == IDLE and self.descriptors:
            head = self.descriptors[0]
            age = word_diff(w, head.start)
            if age == 0 or age >= WORD_HALF:
                pass
            elif age > 255 or age > self.words_written or deadline_passed(w, head):
                pop_descriptor = True
                flags_set |= (1 << FLAG_DROPPED)
                head.log["dropped"] = c + 1
            else:
                pop_descriptor = True
                self.burst = head
                self.load_edge = None
                head.log["taken"] = c
                head.log["passes"] = 0
                state_next = LOAD
                self.read_pending = True

        elif self.state == LOAD:
            if grant == "read":
                self.read_pending = False
                self.load_edge = c + 3
                self.loaded_taps = self.store_read(self.burst.onu)
                self.burst.log["read_grant"] = c
            if self.load_edge == c + 1:
                state_next = TRAIN
                self.pointer = self.burst.start
                self.pass_number = 1
                self.burst.log["train"] = c + 1

        elif self.state == TRAIN:
            burst = self.burst
            lag = word_diff(w, self.pointer)
            reason = None
            if deadline_passed(w, burst):
                reason = "deadline"
            elif 255 < lag < WORD_HALF:
                reason = "overwrite"
            elif self.pass_number >= 2 and self.descriptors:
                age = word_diff(w, self.descriptors[0].start)
                if 1 <= age < WORD_HALF:
                    reason = "next burst"
            if reason:
                state_next = DRAIN
                self.drain_left = DRAIN_CYCLES
                burst.log["end"] = reason
                burst.log["drain"] = c + 1
            elif output_issue is None and not (self.pass_number == 1 and
                                               (lag == 0 or lag >= WORD_HALF)):
                first = self.pointer == burst.start
                training_issue = Issue(TRAINING_JOB, self.pointer, None, first)
                if self.pointer == (burst.start + burst.preamble - 1) % WORD_MOD:
                    burst.log["passes"] = self.pass_number
                    burst.log.setdefault("first_pass", c)
                    if self.pass_number == burst.passes:
                        state_next = DRAIN
                        self.drain_left = DRAIN_CYCLES
                        burst.log["end"] = "passes"
                        burst.log["drain"] = c + 1
                    else:
                        self.pointer = burst.start
                        self.pass_number += 1
                else:
                    self.pointer = (self.pointer + 1) % WORD_MOD

        elif self.state == DRAIN:
            self.drain_left -= 1
            if self.drain_left == 0:
                burst = self.burst
                context_push = Context(burst, apply_taps(self.training_taps))
                burst.log["context"] = c + 1
                if burst.write_back:
                    write_back_next = burst.onu
                state_next = IDLE
                self.burst = None

        # tap store port
        if grant == "write-back":
            self.store[self.write_back_request] = taps_to_entry(self.training_taps, self.taps)
        elif grant == "config":
            onu, entry = self.tap_write_request
            self.store[onu] = entry

        # MAC stream
        descriptor_push = None
        waiting_next = self.waiting_descriptor
        tap_write_next = self.tap_write_request
        if grant == "config":
            tap_write_next = None
        register_write = None
        if waiting_next is not None and len(self.descriptors) < DESCRIPTOR_DEPTH:
            descriptor_push = waiting_next
            waiting_next = None
        # The port register holds a beat until the parser takes it. The port
        # and the parser share one ready, so the register is free whenever
        # the port can take the next beat.
        port_beat_next = self.port_beat
        if self.port_beat is not None and self.mac_ready:
            last, data = self.port_beat
            port_beat_next = None
            result = self.parser.accept(last, data)
            flags_set |= result.flags
            if result.register is not None:
                address, value = result.register
                if address == STATUS_CLEAR:
                    flags_clear |= value & 0xFF
                else:
                    register_write = (address, value)
            if result.tap_write is not None:
                tap_write_next = result.tap_write
            if result.descriptor is not None:
                descriptor = result.descriptor
                descriptor.ident = self.descriptor_count
                self.descriptor_count += 1
                descriptor.log["accepted"] = c
                self.bursts.append(descriptor)
                if len(self.descriptors) < DESCRIPTOR_DEPTH:
                    descriptor_push = descriptor
                else:
                    waiting_next = descriptor
        if self.packet_index < len(self.packets):
            beat_cycle, last, data = self.packets[self.packet_index]
            valid = c >= max(beat_cycle, self.packet_ready_cycle)
            if valid and self.mac_ready:
                self.packet_index += 1
                self.packet_ready_cycle = c + 1
                self.beats_accepted += 1
                self.accept_cycles.append(c)
                port_beat_next = (last, data)

        # issue pipeline
        self.advance_pipeline(output_issue or training_issue)

        # commit edge c+1
        if self.write_port is not None:
            address, samples, index = self.write_port
            self.replay[address] = (index, samples)
        self.write_port = write_port_next

        if pop_descriptor:
            self.descriptors.popleft()
        if descriptor_push is not None:
            self.descriptors.append(descriptor_push)
            descriptor_push.log["pushed"] = c + 1
        if pop_context:
            self.contexts.popleft()
        if context_push is not None:
            if len(self.contexts) >= CONTEXT_DEPTH:
                raise RuntimeError("context FIFO overflow at cycle %d" % c)
            self.contexts.append(context_push)

        # A write reaches its register on the edge after the accepting one.
        self.partition_config = (self.registers[TARGET_AMP], self.registers[REL_SHIFT])
        if self.register_pending is not None:
            self.registers[self.register_pending[0]] = self.register_pending[1]
        self.register_pending = register_write

        self.write_back_request = write_back_next
        self.waiting_descriptor = waiting_next
        self.tap_write_request = tap_write_next
        self.port_beat = port_beat_next
        self.mac_ready = int(waiting_next is None and tap_write_next is None)
        self.state = state_next

        if writing:
            self.write_time = (w + 1) % WORD_MOD
            self.words_written += 1
        return self.finish_cycle(flags_set, flags_clear)

    def finish_cycle(self, flags_set, flags_clear):
        c = self.cycle
        flags_set |= self.pending_flags
        self.pending_flags = 0
        self.flags = ((self.flags & ~flags_clear) | flags_set) & 0xFF
        if self.running:
            total = self.accumulator + RATE_STEP
            self.strobe = int(total >= RATE_MOD)
            self.accumulator = total - RATE_MOD if self.strobe else total
        else:
            self.strobe = 0
        self.cycle = c + 1

    def store_read(self, onu):
        if onu not in self.store:
            raise RuntimeError("tap store entry %d read before it was written" % onu)
        return entry_to_taps(self.store[onu], self.taps)

    # --------------------------------------------------------------- pipeline

    def advance_pipeline(self, decision):
        c = self.cycle
        taps = self.taps

        # tap update and load at edge c+1
        taps_next = self.training_taps
        if self.gradient_sum is not None:
            mu = self.registers[MU_SHIFT]
            taps_next = [tap_update(t, g, mu) for t, g in zip(self.training_taps,
                                                              self.gradient_sum)]
        if self.state == LOAD and self.load_edge == c + 1:
            taps_next = list(self.loaded_taps)

        # sum of the four partial sums
        gradient_next = None
        top = self.stage_top
        if top is not None and top.job == TRAINING_JOB and self.arithmetic:
            gradient_next = [sum(top.grads[k][j] for k in range(4)) for j in range(taps)]
        if top is not None and top.job == OUTPUT_JOB:
            self.format_word(top, c)

        # partition stages F0 to F4
        amp, rel_shift = self.partition_config
        entering_f3 = self.stage_f[2]
        if entering_f3 is not None and self.arithmetic:
            entering_f3.codes = []
            entering_f3.grads = []
            for k in range(4):
                codes, grads = lane_ffe(entering_f3.windows[k], entering_f3.coeffs,
                                        entering_f3.erase, amp, rel_shift, taps)
                entering_f3.codes.append(codes)
                entering_f3.grads.append(grads)
        stage_f_next = [self.stage_issue] + self.stage_f[:4]
        top_next = self.stage_f[4]

        # issue register from the read data
        issue_next = None
        item = self.stage_read
        if item is not None:
            tail = [0] * (taps - 1) if item.first else self.tails[item.job]
            if item.job == TRAINING_JOB:
                item.coeffs = apply_taps(self.training_taps)
            else:
                item.coeffs = item.context.coeffs
            item.windows = lane_windows(item.samples, tail, taps)
            item.erase = item.word % MARKER_PERIOD == 0
            self.tails[item.job] = list(item.samples[32 - (taps - 1):])
            issue_next = item

        # replay read, ahead of the write on the same edge
        read_next = None
        item = self.stage_ra
        if item is not None:
            stored = self.replay[item.word % REPLAY_DEPTH]
            if stored is None or stored[0] != item.word:
                raise RuntimeError("replay read of word %d at cycle %d finds %s"
                                   % (item.word, c, stored and stored[0]))
            item.samples = stored[1]
            read_next = item

        self.training_taps = taps_next
        self.gradient_sum = gradient_next
        self.stage_top = top_next
        self.stage_f = stage_f_next
        self.stage_issue = issue_next
        self.stage_read = read_next
        self.stage_ra = decision

        # formatter outputs
        due = self.scheduled.pop(c, None)
        if due is not None:
            self.outputs.append((c,) + due)

    # ------------------------------------------------------ correlator, output

    def format_word(self, item, edge):
        # edge is the input register edge of the word
        context = item.context
        position = word_diff(item.word, context.first_valid)
        if position == 0:
            self.formatter = FormatterBurst(context)
        burst = self.formatter
        if burst is None or burst.context is not context:
            raise RuntimeError("output word %d out of order" % item.word)
        if not self.arithmetic:
            return
        codes = [code for lane in item.codes for code in lane]
        burst.codes.extend(codes)
        burst.values.extend(soft_value(code) for code in codes)
        log = context.descriptor.log

        if burst.found is None and not burst.lost and 1 <= position <= context.window:
            i = position - 1
            delimiter = self.registers[DELIMITER]
            threshold = self.registers[CORR_THRESHOLD]
            for p in range(32):
                if correlation(burst.values, 32 * i + p, delimiter) >= threshold:
                    burst.found = (i, p)
                    log["delimiter"] = 32 * i + p
                    break
            if burst.found is None and i == context.window - 1:
                burst.lost = True
                log["delimiter"] = None
                self.pending_flags |= (1 << FLAG_NO_DELIMITER)

        if burst.found is not None:
            i, p = burst.found
            j = position - i - 2
            if 0 <= j < context.length:
                first = 32 * (i + 1 + j) + p
                data = 0
                for s in range(32):
                    data |= burst.codes[first + s] << (4 * s)
                self.scheduled[edge + 4] = (context.onu, int(j == 0), data)
                log["sent"] = log.get("sent", 0) + 1
                if j == 0:
                    log["first_output"] = edge + 4

    # --------------------------------------------------------------- restart

    def alignment_lost(self, marker_check=False):
        flags = (1 << FLAG_ALIGNMENT)
        if marker_check:
            flags |= (1 << FLAG_MARKER_CHECK)
        if self.state != IDLE or self.contexts:
            flags |= (1 << FLAG_DROPPED)
        self.pending_flags |= flags
        self.running = False
        self.lost_cycle = self.cycle
        self.state = IDLE
        self.burst = None
        self.read_pending = False
        self.contexts.clear()
        self.formatter = None
        self.scheduled.clear()
        self.stage_ra = self.stage_read = self.stage_issue = self.stage_top = None
        self.stage_f = [None] * 5
        self.gradient_sum = None
        self.write_port = None


# -----------------------------------------------------------------------------
# Word strobe timing
# -----------------------------------------------------------------------------

def strobe_edge(n):
    """Edge after the release on which the strobe for word n is registered."""
    return 0 if n == 0 else -(-RATE_MOD * n // RATE_STEP)


def write_cycle(n):
    return strobe_edge(n) + 3


def output_cycle(word):
    """Cycle in which sym_valid shows a payload completed by output word."""
    return write_cycle(word + REPLAY_LAG) + 13


def isolated_passes(preamble, passes=8, start=600):
    descriptor = Descriptor(onu=0, start=start, preamble=preamble, window=1,
                            passes=passes, length=1)
    packets = [(0, last, data) for last, data in descriptor.beats()]
    core = BrxCore(packets=packets, store={0: 0}, arithmetic=False)
    core.run_until_quiet(minimum=write_cycle(start + preamble + 40))
    return core.bursts[0].log.get("passes", 0)
