#!/usr/bin/env python3
import sys
import traceback

import numpy as np

import cck_model as model
import gen_vectors

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def bits_of(decisions):
    return [(byte >> i) & 1 for byte in decisions for i in range(8)]


def run(packet, survivors=2):
    templates = model.build_templates(packet["taps"], packet["shift"])
    return model.demodulate(packet["chips"], templates, packet["chip_phase"], survivors)


@test
def rounding_half_away_from_zero():
    cases = {
        1: {1: 1, -1: -1, 3: 2, -3: -2, 2: 1, -2: -1},
        2: {2: 1, -2: -1, 6: 2, -6: -2, 1: 0, -1: 0, 3: 1, -3: -1, 5: 1, -5: -1},
        3: {4: 1, -4: -1, 12: 2, -12: -2, 3: 0, -3: 0, 20: 3, -20: -3},
        7: {64: 1, -64: -1, 63: 0, -63: 0, 192: 2, -192: -2},
        0: {5: 5, -5: -5, 0: 0},
    }
    for shift, pairs in cases.items():
        for value, result in pairs.items():
            got = int(model.round_shift(value, shift))
            assert got == result, f"shift {shift}: {value} gives {got}, not {result}"


@test
def saturation_to_six_bits():
    values = np.array([122, 126, 128, 130, -122, -126, -128, -132])
    assert list(model.quantize(values, 2)) == [31, 31, 31, 31, -31, -32, -32, -32]


@test
def single_tap_noiseless_decodes_sent_bits():
    rng = np.random.default_rng(1)
    for taps0, shift in [((100, 0), 2), ((0, -70), 2), ((-60, 45), 3), ((127, 127), 2)]:
        taps = [taps0] + [(0, 0)] * 7
        for survivors in (1, 2, 3):
            for phase in range(4):
                packet = gen_vectors.make_packet(rng, "one tap", 10, phase, shift, 11, taps)
                decisions = run(packet, survivors)
                assert bits_of(decisions) == list(packet["bits"]), \
                    f"tap {taps0} S {survivors} phase {phase}"


@test
def full_negative_tap_r4():
    taps = [(-128, 0)] + [(0, 0)] * 7
    templates = model.build_templates(taps, 2)

    # codeword 0 chip 7 is +1, so its sample is -32 exactly
    assert tuple(templates.head[0, 7]) == (-32, 0)
    assert int((templates.head[0, 7] ** 2).sum()) == 1024

    # codeword 0 is six chips at +1 and two at -1, the latter clip to +31
    assert int(templates.energy[0]) == 6 * 1024 + 2 * 961
    assert templates.head.min() == -32 and templates.head.max() == 31
    assert not templates.tail.any() and not templates.barker_tail.any()

    rng = np.random.default_rng(2)
    packet = gen_vectors.make_packet(rng, "r4", 8, 0, 2, 0, taps)
    assert packet["chips"].min() == -32
    assert bits_of(run(packet)) == list(packet["bits"])


@test
def all_zero_ties_take_lowest_index():
    taps = [(0, 0)] * 8
    chips = np.zeros((32, 2), dtype=np.int64)
    templates = model.build_templates(taps, 3)
    for survivors in (1, 2, 3):
        for phase in range(4):
            trace = []
            decisions = model.demodulate(chips, templates, phase, survivors, trace)

            # codeword 0 at rotation 0 from survivor 0 wins every search
            for record in trace:
                assert (record["best"][0]["h"], record["best"][0]["c"],
                        record["best"][0]["r"]) == (0, 0, 0)

            # symbol 0 against the header phase, later symbols stay at 0
            first = {0: 0x00, 1: 0x01, 2: 0x03, 3: 0x02}[phase]
            assert decisions == [first, 0x03, 0x00, 0x03], \
                f"S {survivors} phase {phase}: {[hex(d) for d in decisions]}"


@test
def header_phase_sets_symbol_zero():
    taps = [(90, -20), (-30, 40), (24, 12), (-10, -16), (6, 0), (0, 5), (-3, 2), (2, -2)]
    known = [0, 0, 1, 0, 0, 1, 1, 1]
    bits = known + list(np.random.default_rng(3).integers(0, 2, 24))
    for phase in range(4):
        packet = gen_vectors.make_packet(np.random.default_rng(4), "phase", 4,
                                         phase, 2, 0, taps, bits=bits)
        decisions = run(packet)
        assert bits_of(decisions) == bits, f"phase {phase}"

        # against phase 0 only the phi1 bits of symbol 0 move
        wrong = model.demodulate(packet["chips"],
                                 model.build_templates(taps, 2), 0)
        assert (wrong[0] != decisions[0]) == (phase != 0), f"phase {phase}"
        assert wrong[0] & 0xFC == decisions[0] & 0xFC


@test
def rotated_tap_sum_reaches_its_bound():
    # codeword 63 has six of chips 0 to 6 on rotations where a tap of -128
    # gives a real part of +128, so G[7] reaches 1022
    a = model.codeword_phases()[63]
    best = {0: (127, 0), 1: (0, -128), 2: (-128, 0), 3: (0, 127)}
    taps = [best[int(a[7 - lag])] for lag in range(8)]
    templates = model.build_templates(taps, 0)
    assert templates.sums.max() == 1022

    try:
        model.build_templates([(128, 0)] + [(0, 0)] * 7, 0)
    except AssertionError:
        return
    raise AssertionError("a tap of 128 passed the range check")


@test
def vector_file_matches_model():
    survivors, packets = model.read_packets()
    assert len(packets) == 20
    for index, packet in enumerate(packets):
        templates = model.build_templates(packet["taps"], packet["shift"])
        assert list(templates.window_words()) == packet["window"], f"packet {index} templates"
        assert run(packet, survivors) == packet["decisions"], f"packet {index} decisions"


def main():
    failed = 0
    for function in TESTS:
        try:
            function()
            print(f"PASS {function.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2)
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
