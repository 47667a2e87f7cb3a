# =============================================================================
# test_brx_model.py   Unit checks of the reference model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import brx_model as bm  # noqa: E402


def single_burst_core(preamble=64, passes=2, start=200, length=8, write_back=False,
                      extra=()):
    descriptor = bm.Descriptor(3, start, preamble, 2, passes, length, write_back)
    coeffs = [0] * bm.TAPS
    coeffs[(bm.TAPS - 1) // 2] = 64
    entry = bm.coeffs_to_entry(coeffs)
    packets = [(0, last, data) for last, data in bm.tap_write_beats(3, entry)]
    packets += [(4 + k, last, data) for k, (last, data) in enumerate(descriptor.beats())]
    packets += list(extra)
    stream = []
    for n in range(start, start + preamble + 2 + length + 1):
        stream += [((7 * n + 3 * s) % 41) - 20 for s in range(32)]
    delimiter = bm.REGISTER_RESET[bm.DELIMITER]
    at = 32 * preamble + 37 - (bm.TAPS - 1) // 2
    for k in range(32):
        stream[at + k] = 20 if (delimiter >> k) & 1 else -20
    words = {start + n: stream[32 * n: 32 * n + 32] for n in range(len(stream) // 32)}
    return bm.BrxCore(words=words, packets=packets)


# -----------------------------------------------------------------------------
# Lane format
# -----------------------------------------------------------------------------

def test_prbs31_recurrence():
    seed = bm.LANE_SEED[1]
    bits = bm.prbs31(seed, 200)
    assert bits[:31] == [(seed >> i) & 1 for i in range(31)]
    for n in range(31, 200):
        assert bits[n] == bits[n - 31] ^ bits[n - 28]


def test_scramble_round_trip():
    word = 0x123456789ABC
    for lane in range(4):
        scrambled = bm.scramble(lane, 5, word)
        assert scrambled != word
        assert bm.scramble(lane, 5, scrambled) == word
    assert bm.marker_word(0x0102) == 0xF6A13C5D0102


def test_lane_stream_descrambles():
    samples = {n: [(n + s) % 64 - 32 for s in range(32)] for n in range(2040, 2060)}
    words = bm.lane_stream(1, samples, 7, 2040, 20)
    assert words[8] == bm.marker_word(8)
    for n in (2041, 2049, 2050):
        k = (n % bm.MARKER_PERIOD) - 1
        assert bm.scramble(1, k, words[n - 2040]) == bm.lane_word(samples[n], 1)


def test_word_packing():
    samples = [(s * 5) % 64 - 32 for s in range(32)]
    value = bm.pack_word(samples)
    assert bm.unpack_word(value) == samples
    assert bm.lane_word(samples, 2) == (value >> 96) & ((1 << 48) - 1)


# -----------------------------------------------------------------------------
# Partition arithmetic
# -----------------------------------------------------------------------------

def test_ffe_newest_sample_weighted_by_c0():
    taps = bm.TAPS
    window = [0] * (8 + taps - 1)
    window[taps - 1] = 10
    coeffs = [3] + [0] * (taps - 1)
    assert bm.ffe_outputs(window, coeffs)[0] == 30
    coeffs = [0] * (taps - 1) + [5]
    window = [0] * (8 + taps - 1)
    window[0] = -2
    assert bm.ffe_outputs(window, coeffs)[0] == -10


def test_slicer_rules():
    assert bm.slice_symbol(0, 1024, 7) == (0b1000, -1)
    assert bm.slice_symbol(1024, 1024, 7) == (0b1111, 0)
    assert bm.slice_symbol(1100, 1024, 7) == (0b1111, 1)
    assert bm.slice_symbol(-300, 1024, 7) == (0b0010, 1)
    assert bm.slice_symbol(-2000, 1024, 7) == (0b0111, -1)
    assert bm.slice_symbol(-1, 1024, 0) == (0b0001, 1)


def test_full_scale_partial_sum_stays_in_nine_bits():
    taps = bm.TAPS
    window = [-32] * (8 + taps - 1)
    coeffs = [64] * taps
    codes, grads = bm.lane_ffe(window, coeffs, False, 1024, 7)
    assert all(code == 0b0111 for code in codes)
    assert grads == [248] * taps


def test_erased_word():
    window = [20] * (8 + bm.TAPS - 1)
    codes, grads = bm.lane_ffe(window, [64] * bm.TAPS, True, 1024, 7)
    assert codes == [0] * 8 and grads == [0] * bm.TAPS


def test_tap_update_shift_and_saturation():
    assert bm.tap_update(100, -1, 4) == 101
    assert bm.tap_update(100, 31, 4) == 99
    assert bm.tap_update(32760, -992, 4) == 32767
    assert bm.tap_update(-32760, 992, 0) == -32768


def test_tap_store_fields():
    bits = bm.store_bits()
    assert bits == min(16, 64 // bm.TAPS)
    training = ([(-3 << 8) + 0x70, 64 << 8, 1 << (16 - bits), -1] + [0] * 4)[:bm.TAPS]
    entry = bm.taps_to_entry(training)
    assert entry >> (bits * bm.TAPS) == 0
    loaded = bm.entry_to_taps(entry)
    low = (1 << (16 - bits)) - 1
    assert loaded == [t & ~low for t in training]


# -----------------------------------------------------------------------------
# Word strobe and write side
# -----------------------------------------------------------------------------

def test_strobe_rate_and_first_edges():
    core = bm.BrxCore().run(1300)
    log = core.strobe_log
    assert log[:7] == [1, 0, 1, 1, 1, 0, 1]
    assert sum(log[0:625]) == 486
    assert sum(log[625:1250]) == 486
    edges = [c for c, strobe in enumerate(log) if strobe]
    assert edges[:200] == [bm.strobe_edge(n) for n in range(200)]


def test_write_time_follows_write_cycles():
    core = bm.BrxCore()
    for _ in range(200):
        c = core.cycle
        core.step()
        if c >= 3 and core.strobe_log[c - 3]:
            assert bm.write_cycle(core.write_time - 1) == c


def test_marker_check_failure():
    core = bm.BrxCore(marker_faults=[2048]).run(bm.write_cycle(2048) + 10)
    assert core.flags == (1 << bm.FLAG_ALIGNMENT) | (1 << bm.FLAG_MARKER_CHECK)
    assert core.lost_cycle == bm.write_cycle(2048)
    assert core.write_time == 2048


# -----------------------------------------------------------------------------
# Parser and registers
# -----------------------------------------------------------------------------

def parse(beats, parser=None):
    parser = parser or bm.MacParser()
    flags = 0
    results = []
    for last, data in beats:
        result = parser.accept(last, data)
        flags |= result.flags
        results.append(result)
    return flags, results, parser


def test_malformed_packets():
    good = bm.Descriptor(1, 1000, 64, 2, 1, 8).beats()
    cases = [
        [(1, 0x07 << 56)],
        [(1, good[0][1])],
        [good[0], (0, good[1][1]), (1, 0)],
        [(0, good[0][1] | 1 << 30), good[1]],
        [good[0], (1, 0)],
        [(1, 0x02 << 56 | 0x09 << 48)],
        [(1, 0x02 << 56 | bm.MU_SHIFT << 48 | 0x10)],
        [(0, 0x03 << 56 | 1 << 20), (1, 5)],
    ]
    for beats in cases:
        flags, results, parser = parse(beats)
        assert flags == 1 << bm.FLAG_MALFORMED, beats
        assert all(r.descriptor is None and r.register is None and r.tap_write is None
                   for r in results)
        assert parser.state == "first"


def test_descriptor_checks():
    first = bm.Descriptor(1, 1000, 64, 2, 2, 100)
    flags, results, parser = parse(first.beats())
    assert flags == 0 and results[-1].descriptor.end == 1166

    overlap = bm.Descriptor(2, 1166, 32, 2, 1, 4)
    flags, results, parser = parse(overlap.beats(), parser)
    assert flags == 1 << bm.FLAG_OVERLAP and results[-1].descriptor is None

    clash = bm.Descriptor(3, 2048 * 3 - 64 - 3, 64, 3, 1, 4)
    flags, results, parser = parse(clash.beats(), parser)
    assert flags == 1 << bm.FLAG_MARKER_CLASH

    tight = bm.Descriptor(4, clash.end + 10, 64, 2, 2, 4)
    flags, results, parser = parse(tight.beats(), parser)
    assert flags == 1 << bm.FLAG_PASSES

    long_passes = bm.Descriptor(5, tight.end + 500, 129, 2, 3, 4)
    flags, results, parser = parse(long_passes.beats(), parser)
    assert flags == 1 << bm.FLAG_PASSES and results[-1].descriptor is not None


def test_start_spacing():
    first = bm.Descriptor(1, (1 << 27) - 20, 32, 2, 1, 4)
    flags, results, parser = parse(first.beats())
    assert flags == 0

    close = bm.Descriptor(2, first.start + 59, 32, 2, 1, 4)
    flags, results, parser = parse(close.beats(), parser)
    assert flags == 1 << bm.FLAG_PASSES and results[-1].descriptor is not None

    spaced = bm.Descriptor(3, close.start + 60, 32, 2, 1, 4)
    flags, results, parser = parse(spaced.beats(), parser)
    assert flags == 0

    overlap = bm.Descriptor(4, spaced.start + 10, 32, 2, 1, 4)
    flags, results, parser = parse(overlap.beats(), parser)
    assert flags == 1 << bm.FLAG_OVERLAP

    after_drop = bm.Descriptor(5, spaced.start + 60, 32, 2, 1, 4)
    flags, results, parser = parse(after_drop.beats(), parser)
    assert flags == 0


def test_port_register_adds_one_cycle():
    packets = [(0, last, data) for last, data in bm.register_beats(bm.MU_SHIFT, 9)]
    core = bm.BrxCore(packets=packets)
    values = []
    for _ in range(4):
        core.step()
        values.append(core.registers[bm.MU_SHIFT])
    assert core.accept_cycles == [0]
    assert values == [4, 4, 9, 9]


def test_register_write_and_clear():
    packets = [(0, 1, 0x05 << 56)]
    packets += [(2, last, data) for last, data in bm.register_beats(bm.MU_SHIFT, 6)]
    packets += [(4, last, data) for last, data in
                bm.register_beats(bm.STATUS_CLEAR, 1 << bm.FLAG_MALFORMED)]
    core = bm.BrxCore(packets=packets).run(8)
    assert core.flags_log[1] == 0
    assert core.flags_log[2] == 1 << bm.FLAG_MALFORMED
    assert core.registers[bm.MU_SHIFT] == 6
    assert core.flags_log[5] == 1 << bm.FLAG_MALFORMED
    assert core.flags_log[6] == 0


# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------

def test_training_sequence_timing():
    core = single_burst_core()
    core.run_until_quiet()
    log = core.bursts[0].log
    assert log["taken"] == bm.write_cycle(200) + 1
    assert log["read_grant"] == log["taken"] + 1
    assert log["train"] == log["read_grant"] + 3
    assert log["passes"] == 2 and log["end"] == "passes"
    assert log["context"] == log["drain"] + bm.DRAIN_CYCLES


def test_output_timing():
    core = single_burst_core(preamble=64, passes=1, length=8)
    core.run_until_quiet()
    log = core.bursts[0].log
    assert log["sent"] == 8
    found = log["delimiter"]
    assert found == 37
    v = 200 + 64
    word = v + found // 32 + 2
    assert log["first_output"] == bm.output_cycle(word)
    cycles = [entry[0] for entry in core.outputs]
    assert core.outputs[0][2] == 1 and all(entry[2] == 0 for entry in core.outputs[1:])
    assert len(set(cycles)) == len(cycles)


def test_coefficient_loop_is_nine_cycles():
    core = single_burst_core(preamble=40, passes=3)
    issues = []
    original = core.advance_pipeline

    def traced(decision):
        item = core.stage_read
        if item is not None and item.job == bm.TRAINING_JOB:
            issues.append((core.cycle + 1, list(core.training_taps)))
        original(decision)

    core.advance_pipeline = traced
    history = {}
    while core.cycle < 2000:
        history[core.cycle] = list(core.training_taps)
        core.step()
    changes = [c for c in range(1, 2000) if history[c] != history[c - 1]]
    issue_edges = [edge for edge, _ in issues]
    assert len(changes) > 20
    for edge in changes[1:]:
        assert edge - 8 in issue_edges


def test_tap_store_priority_and_write_back():
    core = single_burst_core(preamble=64, passes=1, write_back=True)
    core.run_until_quiet()
    grants = [kind for _, kind in core.grant_log]
    assert grants == ["config", "read", "write-back"]
    assert core.store[3] == bm.taps_to_entry(core.training_taps)


def test_descriptor_fifo_waits_for_room():
    packets = []
    start = 300
    cycle = 0
    for k in range(6):
        descriptor = bm.Descriptor(1, start, 32, 1, 1, 2)
        for last, data in descriptor.beats():
            packets.append((cycle, last, data))
            cycle += 1
        start = descriptor.end + 1
    core = bm.BrxCore(packets=packets, store={1: 0}, arithmetic=False)
    core.run(20)
    assert len(core.descriptors) == 4
    assert core.waiting_descriptor is not None and core.mac_ready == 0
    assert core.beats_accepted == 11 and core.port_beat is not None
    core.run_until_quiet()
    assert all("context" in d.log for d in core.bursts)


def test_late_descriptor_dropped():
    descriptor = bm.Descriptor(1, 100, 32, 1, 1, 2)
    packets = [(bm.write_cycle(400), last, data) for last, data in descriptor.beats()]
    core = bm.BrxCore(packets=packets, store={1: 0}, arithmetic=False)
    core.run_until_quiet()
    assert core.flags == 1 << bm.FLAG_DROPPED
    assert "taken" not in core.bursts[0].log


def early_core(start, cycle=0):
    descriptor = bm.Descriptor(3, start, 40, 1, 1, 8, write_back=True)
    packets = [(cycle, last, data) for last, data in descriptor.beats()]
    return bm.BrxCore(packets=packets, store={3: 0x5A5}, arithmetic=False)


def test_descriptor_before_release_marker_dropped():
    for start, cycle in ((-20, 0), (-1, 0), (-20, bm.write_cycle(100))):
        core = early_core(start, cycle)
        core.run_until_quiet()
        log = core.bursts[0].log
        assert "dropped" in log and "taken" not in log, (start, cycle)
        assert core.flags == 1 << bm.FLAG_DROPPED
        assert core.store == {3: 0x5A5} and not core.grant_log and not core.contexts
    for start, cycle in ((0, 0), (10, bm.write_cycle(100))):
        core = early_core(start, cycle)
        core.run_until_quiet()
        assert "taken" in core.bursts[0].log and core.flags == 0, (start, cycle)


def test_isolated_passes_ends():
    assert bm.isolated_passes(32) == 8
    assert bm.isolated_passes(240) == 2


# -----------------------------------------------------------------------------
# Plain runner
# -----------------------------------------------------------------------------

if __name__ == "__main__":
    failed = 0
    names = [name for name in sorted(globals()) if name.startswith("test_")]
    for name in names:
        try:
            globals()[name]()
            print("pass  " + name)
        except Exception as error:
            failed += 1
            print("FAIL  %s: %r" % (name, error))
    print("%d of %d checks passed" % (len(names) - failed, len(names)))
    sys.exit(1 if failed else 0)
