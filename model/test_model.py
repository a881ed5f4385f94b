# ==============================================================================
# test_model.py
# Hand-computed checks of the lane and top models
# ==============================================================================

import random
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate_cases
import lane
import top
from lane import (Edge, LaneConfig, LaneCore, capture_segments, cdr_update, ffe, gray,
                  make_thresh, pack, phase_error, resolve, sat, simulate, slice_symbol,
                  tail_cancel)


def word_of(samples):
    return pack(samples, 6)


def reset_edges():
    return [Edge(rst_n=0) for _ in range(4)]


# ------------------------------------------------------------------------------
# Slicer, Gray code, saturation
# ------------------------------------------------------------------------------

def test_slicer_ordered():
    thresholds = (-64, 0, 64)
    assert [slice_symbol(v, thresholds) for v in (-65, -64, -1, 0, 63, 64, 900)] == \
        [0, 1, 1, 2, 2, 3, 3]


def test_slicer_unordered():
    assert [slice_symbol(v, (100, -50, 20)) for v in (30, 10, -60, 150)] == [3, 2, 0, 3]
    assert [slice_symbol(v, (50, 60, -10)) for v in (0, -20, 55)] == [3, 0, 3]


def test_gray_code():
    assert [gray(d) for d in range(4)] == [0b00, 0b01, 0b11, 0b10]
    assert pack([gray(d) for d in (2, 3) + (0,) * 22], 2) == 0b1011


def test_saturation():
    assert [sat(v, 10) for v in (511, 512, -512, -513)] == [511, 511, -512, -512]
    assert [sat(v, 16) for v in (40000, -40000, 12)] == [32767, -32768, 12]


def test_ffe_shift_and_saturation():
    # Shift floors toward minus infinity, and a full-scale word saturates
    assert ffe([-17] + [17] + [0] * 22, [0, 0, 0], [16, 0, 0])[:2] == [-17, 17]
    assert ffe([-17] + [17] + [0] * 22, [0, 0, 0], [1, 0, 0])[:2] == [-2, 1]
    assert ffe([31] * 24, [31, 31, 31], [127, 127, 127])[0] == 511
    assert ffe([-32] * 24, [-32, -32, -32], [127, 127, 127])[0] == -512


def test_tail_cancel():
    assert tail_cancel([100], [0], [3, 0, 0, 0, 2], [0, 0, 10, -20, 30, 40]) == [40]
    assert tail_cancel([100], [0], [0] * 5, [0, 0, 127, 127, 127, 127]) == [511]


# ------------------------------------------------------------------------------
# FFE edge samples across words
# ------------------------------------------------------------------------------

def test_ffe_edge_samples():
    first = [2] + [0] * 20 + [4, 5, -7]
    second = [3] + [0] * 23
    for taps, expected in ((3, [-26, 27, -9, 0]), (4, [-24, 29, -13, 1])):
        config = LaneConfig(ffe_coef=pack([16, 32, -48, 8], 8), ffe_taps=taps)
        core = LaneCore(config)
        assert core.process(first).y[0] == 2
        assert core.process(second).y[:4] == expected


def test_ffe_history_across_gap():
    config = LaneConfig(ffe_coef=pack([16, 32, -48, 8], 8), ffe_taps=3)
    noise = Edge(adc_data=(1 << 144) - 1)
    stim = reset_edges() + [Edge(adc_valid=1, adc_data=word_of([0] * 22 + [5, -7])),
                            noise, noise, noise,
                            Edge(adc_valid=1, adc_data=word_of([3] + [0] * 23))]
    run = simulate(config, stim)
    line = run.expect[8 + 10]
    assert line.dec_valid == 1 and line.care_dec == 1
    assert line.dec_data == pack([0b01, 0b11, 0b01] + [0b11] * 21, 2)
    assert [e.dec_valid for e in run.expect[14:18]] == [1, 0, 0, 0]


# ------------------------------------------------------------------------------
# Tap-1 resolution
# ------------------------------------------------------------------------------

def test_tap1_resolution():
    thresholds = (-64, 0, 64)
    assert resolve([10, -15, 70, 30], 20, thresholds, 0) == ([3, 0, 3, 1], [70, -75, 130, -30])
    assert resolve([10, -15, 70, 30], 20, thresholds, 3)[0] == [1, 2, 2, 2]


def test_tap1_matches_recursion():
    generator = random.Random(7)
    for _ in range(200):
        z = [generator.randint(-512, 511) for _ in range(24)]
        h1 = generator.randint(-128, 127)
        thresholds = tuple(generator.randint(-512, 511) for _ in range(3))
        last = generator.randint(0, 3)
        expected = []
        previous = last
        for value in z:
            previous = slice_symbol(value - h1 * lane.level(previous), thresholds)
            expected.append(previous)
        assert resolve(z, h1, thresholds, last)[0] == expected


# ------------------------------------------------------------------------------
# Phase detector and CDR
# ------------------------------------------------------------------------------

def test_phase_error():
    assert phase_error([2, 3], [1, 0], 0, 0) == 6
    assert phase_error([2] * 24, [1] * 24, 0, 0) == 2
    assert phase_error([3] * 24, [0] * 24, 0, 0) == -6


def test_cdr_update():
    assert cdr_update(0xFFF0, -40, 6, 2, 3) == (5, 8)
    assert cdr_update(0, 32700, 100, 0, 7) == (100 + 2043, 32767)
    assert cdr_update(0, -32768, -100, 7, 7) == ((-12800 - 2048) & 0xFFFF, -32768)


def test_cdr_hold():
    config = LaneConfig(cdr_kp=7, cdr_hold=1)
    core = LaneCore(config)
    result = core.process([31] * 24)
    assert result.phi == 6 and core.phase == 0 and core.last_phi == 6


def test_output_and_cdr_timing():
    # A full-scale word after reset resolves to 2 then 3, with phi 6 and phase 0x0300
    config = LaneConfig(cdr_kp=7)
    stim = reset_edges() + [Edge(), Edge(adc_valid=1, adc_data=word_of([31] * 24))]
    run = simulate(config, stim)
    valid = [e.dec_valid for e in run.expect]
    assert valid.index(1) == 15 and sum(valid) == 1
    assert run.expect[15].dec_data == 0xAAAAAAAAAAAB
    assert [e.cdr_code for e in run.expect[17:21]] == [0, 0, 1, 1]
    assert [e.care_cdr for e in run.expect[17:22]] == [1, 1, 0, 1, 1]
    assert run.status[0] == 0x00060300 and run.status[6] == 6


def test_reset_drop_window():
    word = Edge(adc_valid=1, adc_data=word_of([31] * 24))
    for reset_edge, kept in ((18, False), (19, True), (14, False)):
        stim = reset_edges() + [Edge() for _ in range(6)] + [word] + [Edge() for _ in range(12)]
        stim[reset_edge] = Edge(rst_n=0)
        run = simulate(LaneConfig(), stim)
        assert run.expect[20].dec_valid == int(kept)
        assert sum(e.dec_valid for e in run.expect) == int(kept)


# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

def test_capture_segments():
    samples = [0] * 24
    samples[5], samples[10], samples[21] = -1, 7, -32
    decisions = [0] * 24
    decisions[1], decisions[16] = 1, 2
    esigns = [0] * 23 + [1]
    assert capture_segments(samples, decisions, esigns) == \
        [0xC0000000, 0x7000000F, 0, 0, 0x8, 0x4, 0x2, 0x800000]


def test_capture_window():
    words = [Edge(adc_valid=1, adc_data=word_of([n % 32] * 24)) for n in range(140)]
    stim = reset_edges() + words
    stim[10].cap_arm = 1
    run = simulate(LaneConfig(), stim)
    assert len(run.capture) == 128
    assert run.capture[0].samples == [7] * 24 and run.capture[127].samples == [6] * 24


def test_word_line_packing():
    decisions = [3, 2] + [0] * 21 + [1]
    esigns = [1] + [0] * 22 + [1]
    assert f"{generate_cases.word_line(decisions, esigns):018x}" == "80000140000000000b"


def test_word_line_matches_capture_segments():
    generator = random.Random(11)
    samples = [generator.randint(-32, 31) for _ in range(24)]
    decisions = [generator.randint(0, 3) for _ in range(24)]
    esigns = [generator.randint(0, 1) for _ in range(24)]
    segments = capture_segments(samples, decisions, esigns)
    line = generate_cases.word_line(decisions, esigns)
    assert line & ((1 << 48) - 1) == segments[5] | (segments[6] << 32)
    assert line >> 48 == segments[7]


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

def test_engine_steps():
    word = ([5] * 24, [3] * 24, [0] * 24)
    result = top.engine_pass([word] * 128, pack([10, 64, -128, 7], 8), 0x7F,
                             pack([1, -2, 0, -128], 8), 511, ffe_taps=3)
    assert result.acc_h[1:] == [127 * 24] * 5 and result.acc_dlev == 127 * 24
    assert result.acc_c == [127 * 24, 0, 127 * 24, 0]
    assert result.ffe_coef == pack([9, 64, -128, 7], 8)
    assert (result.dfe_h1, result.dfe_tail, result.dlev) == (0x7F, pack([2, -1, 1, -127], 8), 511)
    assert result.signs_word() == 0b01_01_01_01_01_01_00_01_00_01


def test_engine_time_limit():
    # Lane 2 is enabled but its capture never completes
    word = ([5] * 24, [3] * 24, [0] * 24)
    passes = [(1200, [word] * 128)] * 8
    passes[2] = (None, [word] * 128)
    dlev = [top.LANE_BASE + top.LANE_STRIDE * lane + 0x14 for lane in range(8)]

    regs = top.RegisterMap(ffe_taps=3)
    assert regs.write(0x000C, 0x000FFF01, 0xF) == top.OKAY
    engine = top.Engine(regs)
    assert engine.run(passes, 2 * 1200 + top.PASS_LIMIT) == [0, 1, 2]
    assert regs.read(0x0010) == (top.OKAY, 0x0002_0114)
    assert regs.read(dlev[1]) == (top.OKAY, 33) and regs.read(dlev[2]) == (top.OKAY, 32)
    assert regs.read(dlev[2] - 0x14) == (top.OKAY, 0x00004000)

    # The other lanes still adapt, and the next completed pass clears bit 4
    assert engine.run(passes, 6 * 1200) == [3, 4, 5, 6, 7, 0]
    assert regs.read(0x0010) == (top.OKAY, 0x0008_0100)
    assert [regs.read(address)[1] for address in dlev] == [34, 33, 32, 33, 33, 33, 33, 33]


def test_register_strobes():
    regs = top.RegisterMap(ffe_taps=3)
    assert regs.write(0x010C, 0xFFFFFFFF, 0b0100) == top.OKAY
    assert regs.read(0x010C) == (top.OKAY, 0x00FF03C0)
    assert regs.write(0x0128, 1, 0xF) == top.DECERR and regs.read(0x0128) == (top.DECERR, 0)
    assert regs.write(0x8004, 1, 0xF) == top.SLVERR
    assert regs.write(0x0000, 0, 0xF) == top.OKAY and regs.read(0x0002) == (top.OKAY, 0x5DFE0300)


# ------------------------------------------------------------------------------
# Final revision
# ------------------------------------------------------------------------------

FULL_SCALE = word_of([31] * 24)


def final_stim(edges, precode=1, stat_sel=0):
    stim = reset_edges() + edges
    for edge in stim:
        edge.precode_en = precode
        edge.stat_sel = stat_sel
    return stim


def test_decode():
    assert lane.decode([1, 2, 3, 0], 2) == [3, 3, 1, 3]
    assert lane.decode([0, 0, 3, 3], 0) == [0, 0, 3, 2]


def test_error_flag():
    # dlev 10: levels -30, -10, 10, 30, flagged from 5 away toward a neighbour
    assert [lane.error_flag(v, 0, 10) for v in (-26, -25, -40)] == [0, 1, 0]
    assert [lane.error_flag(v, 3, 10) for v in (26, 25, 45)] == [0, 1, 0]
    assert [lane.error_flag(v, 1, 10) for v in (-6, -5, -14, -15)] == [0, 1, 0, 1]
    assert [lane.error_flag(v, 2, 10) for v in (14, 15, 6, 5)] == [0, 1, 0, 1]

    # dlev 11 flags from 6 away, half of 11 rounded up
    assert [lane.error_flag(v, 1, 11) for v in (-6, -5, -16, -17)] == [0, 1, 0, 1]


def test_burst_counter():
    counter = lane.BurstCounter()
    counter.add([1, 1, 0, 1])
    counter.add([1, 1, 0, 0])
    assert (counter.bursts, counter.longest, counter.run) == (2, 3, 0)

    # A burst across a hold counts once, with its whole length in the new interval
    counter.add([0, 1, 1])
    counter.hold()
    assert counter.held == (3, 3) and (counter.bursts, counter.longest) == (0, 0)
    counter.add([1, 1, 0])
    assert (counter.bursts, counter.longest) == (0, 4)
    counter.hold()
    counter.add([0, 1])
    assert counter.held == (0, 4) and (counter.bursts, counter.longest) == (1, 1)


def test_burst_saturation():
    counter = lane.BurstCounter()
    counter.add([1, 0] * 65540)
    assert counter.bursts == 65535 and counter.longest == 1
    counter.add([1] * 70000)
    assert counter.run == 65535 and counter.longest == 65535 and counter.bursts == 65535
    counter.hold()
    counter.add([1, 0, 1])
    assert (counter.bursts, counter.longest) == (1, 65535)


def test_final_latency_and_precode_edge():
    # The word at edge 9 resolves to 2 then 3, decoded against a carried 0 to 2, 1, 2, ...
    # It leaves at edge 20 and is decoded only by the enable sampled at edge 18.
    decoded = pack([3, 1] + [3] * 22, 2)
    for precode_edge, expected in ((18, decoded), (17, 0xAAAAAAAAAAAB), (19, 0xAAAAAAAAAAAB)):
        stim = final_stim([Edge() for _ in range(5)] + [Edge(adc_valid=1, adc_data=FULL_SCALE)]
                          + [Edge() for _ in range(14)], precode=0)
        stim[precode_edge].precode_en = 1
        run = simulate(LaneConfig(), stim, revision=lane.FINAL)
        valid = [e.dec_valid for e in run.expect]
        assert valid.index(1) == 20 and sum(valid) == 1
        assert run.expect[20].dec_data == expected, (precode_edge, hex(run.expect[20].dec_data))


def test_final_reset_window():
    word = Edge(adc_valid=1, adc_data=FULL_SCALE)
    for revision, reset_edge, kept in ((lane.FINAL, 19, False), (lane.BASE, 19, True),
                                       (lane.FINAL, 20, True)):
        stim = reset_edges() + [Edge() for _ in range(6)] + [word] + [Edge() for _ in range(14)]
        stim[reset_edge] = Edge(rst_n=0)
        run = simulate(LaneConfig(), stim, revision=revision)
        assert sum(e.dec_valid for e in run.expect) == int(kept), (revision, reset_edge)


def test_carried_symbol():
    # The second word is decoded against the first word's last decision (2) across a gap,
    # and the word after a reset against 0. Symbol 0 of the second word is 3 from the
    # first word's last sample.
    first = word_of([0] * 23 + [31])
    second = word_of([0] * 24)
    stim = final_stim([Edge(adc_valid=1, adc_data=first), Edge(), Edge(),
                       Edge(adc_valid=1, adc_data=second)]
                      + [Edge() for _ in range(12)] + [Edge(rst_n=0), Edge(rst_n=0)]
                      + [Edge(adc_valid=1, adc_data=second)] + [Edge() for _ in range(12)])
    run = simulate(LaneConfig(), stim, revision=lane.FINAL)
    results = [result for _, _, result in run.words]
    assert [r.previous for r in results] == [0, 2, 0]
    assert results[1].decisions == [3] + [2] * 23
    assert results[1].decoded == [1, 1] + [0] * 22
    assert results[2].decoded == [2] + [0] * 23


def test_hold_and_update_edge():
    # Words at edges 4 and 5 update at 16 and 17. The first holds two bursts (symbol 0
    # from the zero history, symbols 4 and 5), the second one. stat_sel is 4 from edge 16,
    # so the hold is at 17 and the second word is counted after it. Code 5 at edge 30
    # holds again at 31.
    config = replace(generate_cases.DIRECT_CONFIG)
    one = [31] * 24
    one[3:5] = [0, 0]
    two = [31] * 24
    two[10] = 0
    stim = final_stim([Edge(adc_valid=1, adc_data=word_of(one)),
                       Edge(adc_valid=1, adc_data=word_of(two))] + [Edge() for _ in range(30)])
    for edge in stim[16:26]:
        edge.stat_sel = 4
    for edge in stim[26:]:
        edge.stat_sel = 1
    stim[30].stat_sel = 5
    run = simulate(config, stim, revision=lane.FINAL)
    care = [(index, line.stat_data) for index, line in enumerate(run.expect) if line.care_stat]
    assert care == [(index, 2) for index in range(18, 28)] + [(32, 1)]
    assert run.status[4] == 0 and run.status[5] == 0


def test_final_counts_after_reset():
    # A word delivered with a reset at N+10 or N+11 is not counted. Alone, it holds two
    # bursts, one from the zero sample history after reset.
    word = [31] * 24
    word[6] = 0
    for reset_after, bursts in ((10, 0), (11, 0), (12, 0), (13, 0), (None, 2)):
        stim = final_stim([Edge(adc_valid=1, adc_data=word_of(word))] + [Edge() for _ in range(20)])
        if reset_after is not None:
            stim[4 + reset_after].rst_n = 0
        run = simulate(generate_cases.DIRECT_CONFIG, stim, revision=lane.FINAL)
        assert sum(e.dec_valid for e in run.expect) == 1
        assert run.status[4] == bursts, (reset_after, run.status[4])


def test_final_status_and_registers():
    run = simulate(LaneConfig(), reset_edges(), revision=lane.FINAL)
    assert run.status[7] == 0x12
    assert simulate(LaneConfig(), reset_edges()).status[7] == 0x02
    regs = top.RegisterMap(revision=lane.FINAL)
    assert regs.read(0x0000) == (top.OKAY, 0x5DFE0201)
    assert regs.write(0x01E8, 0xFFFFFFFF, 0x1) == top.OKAY
    assert regs.read(0x01E8) == (top.OKAY, 1) and regs.read(0x0128) == (top.OKAY, 0)
    assert regs.write(0x01E8, 0, 0xE) == top.OKAY and regs.read(0x01E8) == (top.OKAY, 1)
    assert regs.read(0x012C) == (top.DECERR, 0)


def test_final_formats():
    edge = Edge(rst_n=1, adc_valid=1, adc_data=5, precode_en=1, stat_sel=6)
    assert lane.stim_word(edge) == (1 << 146) | (1 << 144) | 5
    assert lane.stim_word(edge, lane.FINAL) == (6 << 148) | (1 << 147) | (1 << 146) | (1 << 144) | 5
    line = lane.ExpectLine(1, 1, 0, 3, 7, care_stat=1, stat_data=0xFFFF)
    assert line.word() == (3 << 62) | (3 << 48) | 7
    assert line.word(lane.FINAL) == (1 << 96) | (0xFFFF << 64) | (3 << 62) | (3 << 48) | 7


# ------------------------------------------------------------------------------
# Case generator checks
# ------------------------------------------------------------------------------

def test_moved_rail():
    # y follows x[m + 1] at -32, and the tail of history index 0 pulls z[0..2] below -512
    config = LaneConfig(ffe_coef=pack([16, 0, 0, 0], 8), tap_h1=0,
                        tap_tail=pack([-128, -128, 0, 0], 8), thresh=make_thresh(-511, 0, 511))
    words = [word_of([-32] * 24)]
    assert generate_cases.decisions_of(config, words) == [0, 0, 0] + [1] * 21
    with generate_cases.moved_rail("tail", -512, -511):
        assert generate_cases.decisions_of(config, words) == [1] * 24
    assert generate_cases.decisions_of(config, words)[:4] == [0, 0, 0, 1]
    assert generate_cases.rail_sensitivity(config, words, "tail", -512, -511) == 3
    assert generate_cases.rail_sensitivity(config, words, "ffe", 511, 510) == 0


def test_stuck_bits():
    base = LaneConfig()
    assert generate_cases.stuck_bits([base, generate_cases.complement(base)]) == []
    stuck = generate_cases.stuck_bits([base, base])
    assert len(stuck) == 32 + 8 + 32 + 30 + 9 + 3 + 3
    assert ("ffe_coef", 14, 1) in stuck and ("cdr_kp", 0, 0) in stuck
    flipped = replace(base, dlev=base.dlev ^ 0x100)
    assert generate_cases.stuck_bits([base, generate_cases.complement(base), flipped]) == []
    assert generate_cases.stuck_bits([base, flipped]) == [
        entry for entry in stuck if entry[0] != "dlev" or entry[1] != 8]


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failures else 0)
