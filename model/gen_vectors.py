#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import cck_model as model

DIRECTED_FILE = os.path.join(model.REPO, "tests", "cases", "survivor_ties.hex")

# IEEE Std 802.11-2016, clause 16 (HR/DSSS PHY), "Spreading sequences and
# modulation for CCK modulation at 5.5 Mb/s and 11 Mb/s": DQPSK encoding
# table for phi1 (even symbols, odd ones add pi) and QPSK encoding table for
# phi2 to phi4, in quadrants.
DQPSK = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}
QPSK = {(0, 0): 0, (0, 1): 1, (1, 0): 2, (1, 1): 3}


def codeword(phi1, phi2, phi3, phi4):
    # c = {e^j(p1+p2+p3+p4), e^j(p1+p3+p4), e^j(p1+p2+p4), -e^j(p1+p4),
    #      e^j(p1+p2+p3), e^j(p1+p3), -e^j(p1+p2), e^j(p1)}, c0 sent first
    phases = [phi1 + phi2 + phi3 + phi4,
              phi1 + phi3 + phi4,
              phi1 + phi2 + phi4,
              phi1 + phi4 + 2,
              phi1 + phi2 + phi3,
              phi1 + phi3,
              phi1 + phi2 + 2,
              phi1]
    return [phase % 4 for phase in phases]


def cck_phases(bits, start_phase):
    phi1 = start_phase
    phases = []
    for k, d in enumerate(np.reshape(bits, (-1, 8))):
        phi1 = (phi1 + DQPSK[d[0], d[1]] + 2 * (k % 2)) % 4
        phases += codeword(phi1, QPSK[d[2], d[3]], QPSK[d[4], d[5]], QPSK[d[6], d[7]])
    return np.array(phases, dtype=np.int64)


def header_phases(rng, chips, chip_phase):
    count = -(-chips // len(model.BARKER)) + 1
    symbol_phases = rng.integers(0, 4, count)
    symbol_phases[-1] = chip_phase
    barker = model.barker_phases()
    return ((symbol_phases[:, None] + barker[None, :]) % 4).reshape(-1)


def receive(phases, taps, shift, sigma, rng):
    taps = np.asarray(taps, dtype=np.int64)
    sums = np.zeros((len(phases), 2), dtype=np.int64)
    for lag in range(model.TAPS):
        sums[lag:] += model.rotate(taps[lag], phases[:len(phases) - lag])
    noise = np.rint(rng.normal(size=sums.shape) * sigma * (1 << shift)).astype(np.int64)
    return model.quantize(sums + noise, shift)


def random_taps(rng, shift, level=12.0):
    profile = np.exp(-np.arange(model.TAPS) / 1.5)
    taps = (rng.normal(size=(model.TAPS, 2)) * np.sqrt(profile / 2)[:, None])
    power = np.sqrt((taps ** 2).sum())
    scale = min(level * (1 << shift) / power, 127 / np.abs(taps).max())
    return np.clip(np.rint(taps * scale), -128, 127).astype(np.int64)


def noise_sigma(taps, shift, snr_db):
    if snr_db is None:
        return 0.0
    rms = np.sqrt((np.asarray(taps, dtype=float) ** 2).sum() / 2) / (1 << shift)
    return rms / 10 ** (snr_db / 20)


def make_packet(rng, kind, symbols, chip_phase, shift, header, taps,
                snr_db=None, bits=None):
    if bits is None:
        bits = rng.integers(0, 2, 8 * symbols)
    bits = np.asarray(bits, dtype=np.int64)
    lead = header_phases(rng, header + model.TAIL, chip_phase)
    phases = np.concatenate([lead, cck_phases(bits, chip_phase)])
    sigma = noise_sigma(taps, shift, snr_db)
    chips = receive(phases, taps, shift, sigma, rng)
    chips = chips[len(chips) - header - 8 * symbols:]
    return {"kind": kind, "symbols": symbols, "chip_phase": chip_phase,
            "shift": shift, "taps": np.asarray(taps, dtype=np.int64),
            "header": chips[:header], "chips": chips[header:],
            "bits": bits, "snr_db": snr_db}


def packet_list(seed):
    packets = []

    def stream(index):
        return np.random.default_rng([seed, index])

    # workload
    for index in range(8):
        rng = stream(index)
        shift = 2 + index % 4
        packets.append(make_packet(rng, "workload", 24, (index + index // 4) % 4,
                                   shift, 96, random_taps(rng, shift), snr_db=5.0))

    # header phases on a known symbol 0
    phase_taps = [(90, -20), (-30, 40), (24, 12), (-10, -16),
                  (6, 0), (0, 5), (-3, 2), (2, -2)]
    phase_bits = [0, 0, 1, 0, 0, 1, 1, 1] + list(stream(100).integers(0, 2, 24))
    for phase in range(4):
        packets.append(make_packet(stream(8 + phase), f"header phase {phase}", 4,
                                   phase, 2, 0, phase_taps, bits=phase_bits))

    # saturation, a second full tap puts -32 into every tail
    saturation_taps = [(-128, 0)] + [(0, 0)] * 6 + [(-128, 0)]
    packets.append(make_packet(stream(12), "saturation", 6, 2, 2, 11, saturation_taps))

    # ties
    packets.append(make_packet(stream(13), "ties", 4, 0, 3, 0, [(0, 0)] * 8,
                               bits=[0] * 32))

    rng = stream(14)
    packets.append(make_packet(rng, "one symbol", 1, 3, 3, 22,
                               random_taps(rng, 3), snr_db=20.0))

    # random, for run enable, reset and APB runs
    for index, (shift, phase) in enumerate([(0, 1), (1, 2), (6, 3), (7, 0), (3, 2)]):
        rng = stream(15 + index)
        packets.append(make_packet(rng, "random", 12, phase, shift, 96,
                                   random_taps(rng, shift), snr_db=8.0))
    return packets


def tie_packet(rng, kind, symbols, shift):
    # Tap 0 alone leaves every tail at 0, so both survivors see one window and
    # tie in every search. Even symbols sit midway between two adjacent
    # rotations of codeword 0, whose two hypotheses then tie as the best two
    # and keep the survivors apart. Odd symbols are a random codeword with noise.
    while True:
        level = rng.integers(-15, 16, 2)
        if np.abs(level).min() >= 3 and np.abs(level).sum() <= 29:
            break
    taps = np.zeros((model.TAPS, 2), dtype=np.int64)
    taps[0] = level << shift
    templates = model.build_templates(taps, shift)
    chips = []
    for k in range(symbols):
        if k % 2 == 0:
            rotation = int(rng.integers(0, 4))
            window = (model.rotate(templates.head[0], rotation)
                      + model.rotate(templates.head[0], rotation + 1))
        else:
            code = int(rng.integers(0, model.CODEWORDS))
            noise = rng.integers(-2, 3, (model.CHIPS, 2))
            window = np.clip(model.rotate(templates.head[code], int(rng.integers(0, 4))) + noise,
                             *model.CHIP_RANGE)
        chips.append(window)
    return {"kind": kind, "symbols": symbols, "chip_phase": int(rng.integers(0, 4)),
            "shift": shift, "taps": taps, "header": np.zeros((0, 2), dtype=np.int64),
            "chips": np.concatenate(chips), "bits": None, "snr_db": None}


def directed_list(seed):
    return [tie_packet(np.random.default_rng([seed, 20 + index]), "survivor ties", 32, 3)
            for index in range(4)]


def expected(packet, survivors, stats=None):
    templates = model.build_templates(packet["taps"], packet["shift"])
    decisions = model.demodulate(packet["chips"], templates, packet["chip_phase"],
                                 survivors, stats=stats)
    return templates, decisions


def chip_word(z):
    return ((int(z[0]) & 0x3F) << 6) | (int(z[1]) & 0x3F)


def tap_word(z):
    return ((int(z[0]) & 0xFF) << 8) | (int(z[1]) & 0xFF)


def write_file(path, packets, survivors, seed, directed=False):
    option = " --directed" if directed else ""
    lines = [f"// Generated by model/gen_vectors.py, rerun with: "
             f"python3 model/gen_vectors.py{option} --seed {seed} --survivors {survivors}",
             f"{model.FORMAT_CODE:08x}", f"{len(packets):08x}", f"{survivors:08x}"]
    for index, packet in enumerate(packets):
        lines.append(f"// packet {index} {packet['kind']}")
        words = [packet["symbols"], packet["chip_phase"], packet["shift"],
                 len(packet["header"])]
        words += [tap_word(z) for z in packet["taps"]]
        words += [chip_word(z) for z in packet["header"]]
        words += [chip_word(z) for z in packet["chips"]]
        words += packet["decisions"]
        words += [int(w) for w in packet["window"]]
        lines += [f"{word:08x}" for word in words]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bit_errors(decisions, bits):
    sent = np.reshape(bits, (-1, 8))
    decided = np.array([[(byte >> i) & 1 for i in range(8)] for byte in decisions])
    return int(np.count_nonzero(sent != decided))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--survivors", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--directed", action="store_true",
                        help="write the directed packets to tests/cases/survivor_ties.hex")
    parser.add_argument("--output")
    args = parser.parse_args()
    if args.output is None:
        args.output = DIRECTED_FILE if args.directed else model.PACKETS_FILE

    packets = directed_list(args.seed) if args.directed else packet_list(args.seed)
    print(f"{'packet':>6} {'kind':<15} {'K':>2} {'sh':>2} {'ph':>2} {'H':>3} "
          f"{'SNR':>5} {'errors':>7} {'BER':>6} {'second':>6} {'vs S=1':>6} "
          f"{'ties':>4} {'y':>9} {'C':>13} {'PM min':>7}")
    for index, packet in enumerate(packets):
        stats = model.Stats()
        templates, decisions = expected(packet, args.survivors, stats)
        packet["window"] = templates.window_words()
        packet["decisions"] = decisions
        single = expected(packet, 1)[1]

        snr = "none" if packet["snr_db"] is None else f"{packet['snr_db']:.0f}dB"
        if packet["bits"] is None:
            errors = f"{'-':>7} {'-':>6}"
        else:
            count = bit_errors(decisions, packet["bits"])
            errors = f"{count:3d}/{8 * packet['symbols']:<3d} {count / (8 * packet['symbols']):6.3f}"
        print(f"{index:6d} {packet['kind']:<15} {packet['symbols']:2d} "
              f"{packet['shift']:2d} {packet['chip_phase']:2d} "
              f"{len(packet['header']):3d} {snr:>5} {errors} {stats.second:6d} "
              f"{sum(a != b for a, b in zip(decisions, single)):6d} {stats.ties:4d} "
              f"{stats.y_min:4d},{stats.y_max:3d} {stats.c_min:6d},{stats.c_max:6d} "
              f"{stats.pm_min:7d}")

    write_file(args.output, packets, args.survivors, args.seed, args.directed)
    print(f"wrote {os.path.relpath(args.output)}")


if __name__ == "__main__":
    sys.exit(main())
