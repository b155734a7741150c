#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

# RANGES
CHIP_RANGE = (-32, 31)
TAP_RANGE = (-128, 127)
SUM_RANGE = (-1022, 1022)  # reachable rotated tap sum, see note at build_templates
SAMPLE_RANGE = (-32, 31)
ENERGY_RANGE = (0, 16384)
WINDOW_RANGE = (-64, 63)
ROW_SUM_RANGE = (-32768, 32768)
VALUE_RANGE = (-65536, 65536)
METRIC_RANGE = (-229376, 65536)
PATH_METRIC_RANGE = (-147456, 0)

# IEEE Std 802.11-2016, clause 15 (DSSS PHY), "Spreading sequence"
BARKER = (1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1)

# IEEE Std 802.11-2016, clause 16 (HR/DSSS PHY), "Spreading sequences and
# modulation for CCK modulation at 5.5 Mb/s and 11 Mb/s". Phases in quadrants.
DQPSK_STEP = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}
DQPSK_BITS = {step: bits for bits, step in DQPSK_STEP.items()}

TAPS = 8
CHIPS = 8
TAIL = 7
CODEWORDS = 64

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKETS_FILE = os.path.join(REPO, "tests", "cases", "packets.hex")
FORMAT_CODE = 0xCCD00001


def check(name, values, bounds):
    values = np.asarray(values)
    low, high = bounds
    if values.size and (values.min() < low or values.max() > high):
        raise AssertionError(
            f"{name} out of [{low}, {high}]: {values.min()} to {values.max()}")


def codeword_phases():
    c = np.arange(CODEWORDS)
    q2 = c >> 4
    q3 = (c >> 2) & 3
    q4 = c & 3
    a = np.stack([q2 + q3 + q4, q3 + q4, q2 + q4, q4 + 2,
                  q2 + q3, q3, q2 + 2, np.zeros_like(c)], axis=1)
    return a % 4


def barker_phases():
    return np.array([0 if chip > 0 else 2 for chip in BARKER], dtype=np.int64)


def rotate(z, a):
    """Multiply complex pairs z[..., (re, im)] by j^a."""
    z = np.asarray(z, dtype=np.int64)
    a = np.asarray(a) % 4
    re = z[..., 0]
    im = z[..., 1]
    out_re = np.select([a == 0, a == 1, a == 2], [re, -im, -re], im)
    out_im = np.select([a == 0, a == 1, a == 2], [im, re, -im], -re)
    return np.stack([out_re, out_im], axis=-1).astype(np.int64)


def round_shift(v, shift):
    v = np.asarray(v, dtype=np.int64)
    half = (1 << (shift - 1)) if shift > 0 else 0
    return np.sign(v) * ((np.abs(v) + half) >> shift)


def quantize(v, shift):
    return np.clip(round_shift(v, shift), *SAMPLE_RANGE)


def chips_from_phases(a):
    return rotate(np.broadcast_to(np.array([1, 0], dtype=np.int64),
                                  np.shape(a) + (2,)), a)


class Templates:
    def __init__(self, sums, head, tail, energy, barker_tail, shift):
        self.sums = sums
        self.head = head
        self.tail = tail
        self.energy = energy
        self.barker_tail = barker_tail
        self.shift = shift

    def sram_words(self):
        """64-bit words of M0 to M3 at every address, shape (64, 4)."""
        def field(z):
            return (((z[..., 0] & 0x3F) << 6) | (z[..., 1] & 0x3F)).astype(np.uint64)

        def at(value, low_bit):
            return np.asarray(value).astype(np.uint64) << np.uint64(low_bit)

        head = field(self.head)
        tail = field(self.tail)
        words = np.zeros((CODEWORDS, 4), dtype=np.uint64)
        for n in range(4):
            words[:, 0] |= at(head[:, n], 52 - 12 * n)
            words[:, 1] |= at(head[:, 4 + n], 52 - 12 * n)
            words[:, 3] |= at(tail[:, 3 + n], 52 - 12 * n)
        words[:, 2] |= at(self.energy, 46)
        for n in range(3):
            words[:, 2] |= at(tail[:, n], 34 - 12 * n)
        return words

    def window_words(self):
        """APB template window, 512 words in address order."""
        words = self.sram_words()
        low = words & np.uint64(0xFFFFFFFF)
        high = words >> np.uint64(32)
        return np.stack([low, high], axis=2).reshape(-1).astype(np.int64)


def build_templates(taps, shift):
    # The rotated tap sum reaches +/-1022, not +1016 alone: a tap of -128
    # rotated by 180 degrees gives +128. Twelve bits hold it either way.
    taps = np.asarray(taps, dtype=np.int64).reshape(TAPS, 2)
    check("tap", taps, TAP_RANGE)
    assert 0 <= shift <= 7

    a = codeword_phases()
    sums = np.zeros((CODEWORDS, CHIPS + TAIL, 2), dtype=np.int64)
    for n in range(CHIPS + TAIL):
        for lag in range(TAPS):
            if 0 <= n - lag < CHIPS:
                sums[:, n] += rotate(taps[lag], a[:, n - lag])
    check("rotated tap sum G", sums, SUM_RANGE)
    samples = quantize(sums, shift)
    head = samples[:, :CHIPS]
    tail = samples[:, CHIPS:]
    energy = (head ** 2).sum(axis=(1, 2))
    check("head energy E", energy, ENERGY_RANGE)

    b = barker_phases()
    span = len(BARKER)
    barker_sums = np.zeros((TAIL, 2), dtype=np.int64)
    for n in range(TAIL):
        for lag in range(TAPS):
            if 0 <= span + n - lag < span:
                barker_sums[n] += rotate(taps[lag], b[span + n - lag])
    check("rotated tap sum G (Barker)", barker_sums, SUM_RANGE)
    barker_tail = quantize(barker_sums, shift)
    return Templates(sums, head, tail, energy, barker_tail, shift)


class Survivors:
    def __init__(self, count):
        self.valid = np.zeros(count, dtype=bool)
        self.pm = np.zeros(count, dtype=np.int64)
        self.code = np.zeros(count, dtype=np.int64)
        self.q = np.zeros(count, dtype=np.int64)
        self.p = np.zeros(count, dtype=np.int64)
        self.tail = np.zeros((count, TAIL, 2), dtype=np.int64)

    @classmethod
    def start(cls, count, templates, chip_phase):
        state = cls(count)
        state.valid[0] = True
        state.q[0] = chip_phase
        state.p[0] = chip_phase
        state.tail[0] = templates.barker_tail
        return state

    def rows(self):
        return [(bool(self.valid[s]), int(self.pm[s]), int(self.code[s]),
                 int(self.q[s]), int(self.p[s])) for s in range(len(self.valid))]


def decision_byte(code, q, p, symbol):
    dq = (q - p - 2 * (symbol % 2)) % 4
    d0, d1 = DQPSK_BITS[dq]
    bits = [d0, d1, (code >> 5) & 1, (code >> 4) & 1,
            (code >> 3) & 1, (code >> 2) & 1, (code >> 1) & 1, code & 1]
    return sum(bit << i for i, bit in enumerate(bits))


def search(window, templates, state, stats=None):
    count = len(state.valid)
    window = np.asarray(window, dtype=np.int64).reshape(CHIPS, 2)
    check("chip r", window, CHIP_RANGE)

    # window minus each rotated tail
    y = np.repeat(window[None], count, axis=0)
    y[:, :TAIL] -= rotate(state.tail, state.q[:, None])
    check("window y", y, WINDOW_RANGE)

    # row sums and candidate metrics
    t = templates.head
    re = (np.einsum("cn,sn->cs", t[..., 0], y[..., 0])
          + np.einsum("cn,sn->cs", t[..., 1], y[..., 1]))
    im = (np.einsum("cn,sn->cs", t[..., 0], y[..., 1])
          - np.einsum("cn,sn->cs", t[..., 1], y[..., 0]))
    check("row sum C", np.stack([re, im]), ROW_SUM_RANGE)
    value = 2 * np.stack([re, im, -re, -im], axis=2)
    check("candidate value V", value, VALUE_RANGE)
    metric = value - templates.energy[:, None, None] + state.pm[None, :, None]
    check("metric m", metric[:, state.valid], METRIC_RANGE)

    # best S, largest metric then lowest index
    flat = metric.reshape(-1)
    index = np.arange(flat.size)
    allowed = np.broadcast_to(state.valid[None, :, None], metric.shape).reshape(-1)
    order = np.lexsort((index[allowed], -flat[allowed]))
    chosen = index[allowed][order[:count]]
    best = []
    for h in chosen:
        code, rest = divmod(int(h), 4 * count)
        survivor, rotation = divmod(rest, 4)
        best.append({"h": int(h), "m": int(flat[h]), "c": code,
                     "s": survivor, "r": rotation})

    # new survivors
    new = Survivors(count)
    for i, candidate in enumerate(best):
        new.valid[i] = True
        new.pm[i] = candidate["m"] - best[0]["m"]
        new.code[i] = candidate["c"]
        new.q[i] = candidate["r"]
        new.p[i] = state.q[candidate["s"]]
        new.tail[i] = templates.tail[candidate["c"]]
    check("path metric PM", new.pm, PATH_METRIC_RANGE)

    if stats is not None:
        top = flat[allowed][order[:count + 1]]
        stats.update(y, re, im, metric[:, state.valid], new.pm, top)
    return new, best


class Stats:
    """Extremes and events seen over a run, for coverage reports."""

    def __init__(self):
        self.y_min = self.c_min = self.m_min = self.pm_min = 0
        self.y_max = self.c_max = self.m_max = 0
        self.ties = 0
        self.second = 0

    def update(self, y, re, im, metric, pm, top):
        self.y_min = min(self.y_min, int(y.min()))
        self.y_max = max(self.y_max, int(y.max()))
        self.c_min = min(self.c_min, int(min(re.min(), im.min())))
        self.c_max = max(self.c_max, int(max(re.max(), im.max())))
        self.m_min = min(self.m_min, int(metric.min()))
        self.m_max = max(self.m_max, int(metric.max()))
        self.pm_min = min(self.pm_min, int(pm.min()))
        if np.any(top[1:] == top[:-1]):
            self.ties += 1


def demodulate(chips, templates, chip_phase, survivors=2, trace=None, stats=None):
    chips = np.asarray(chips, dtype=np.int64).reshape(-1, CHIPS, 2)
    symbols = len(chips)
    state = Survivors.start(survivors, templates, chip_phase)
    decisions = []
    for k in range(symbols):
        old = state
        state, best = search(chips[k], templates, old, stats)
        record = {"symbol": k, "window": chips[k], "before": old.rows(),
                  "best": best, "after": state.rows(), "decisions": []}

        if k >= 1:
            parent = best[0]["s"]
            if stats is not None and parent != 0:
                stats.second += 1
            byte = decision_byte(int(old.code[parent]), int(old.q[parent]),
                                 int(old.p[parent]), k - 1)
            decisions.append(byte)
            record["decisions"].append((k - 1, parent, byte))
        if k == symbols - 1:
            byte = decision_byte(int(state.code[0]), int(state.q[0]),
                                 int(state.p[0]), k)
            decisions.append(byte)
            record["decisions"].append((k, None, byte))
        if trace is not None:
            trace.append(record)
    return decisions


# PACKET FILE
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_packets(path=PACKETS_FILE):
    words = read_words(path)
    if words[0] != FORMAT_CODE:
        raise ValueError(f"{path}: format code {words[0]:#x}")
    count, survivors = words[1], words[2]
    position = 3
    packets = []

    def take(n):
        nonlocal position
        chunk = words[position:position + n]
        if len(chunk) != n:
            raise ValueError(f"{path}: file ends inside packet {len(packets)}")
        position += n
        return chunk

    for _ in range(count):
        symbols, phase, shift, header = take(4)
        taps = [(signed(w >> 8, 8), signed(w, 8)) for w in take(TAPS)]
        header_chips = [(signed(w >> 6, 6), signed(w, 6)) for w in take(header)]
        chips = [(signed(w >> 6, 6), signed(w, 6)) for w in take(CHIPS * symbols)]
        decisions = take(symbols)
        window = take(8 * CODEWORDS)
        packets.append({"symbols": symbols, "chip_phase": phase & 3,
                        "shift": shift & 7, "taps": taps,
                        "header": header_chips, "chips": chips,
                        "decisions": decisions, "window": window})
    if position != len(words):
        raise ValueError(f"{path}: {len(words) - position} words after the last packet")
    return survivors, packets


# DEBUG DUMP
def text(z):
    return f"{int(z[0]):+3d}{int(z[1]):+3d}j"


def dump(number, path, survivors=None):
    file_survivors, packets = read_packets(path)
    survivors = survivors or file_survivors
    packet = packets[number]
    templates = build_templates(packet["taps"], packet["shift"])
    trace = []
    decisions = demodulate(packet["chips"], templates, packet["chip_phase"],
                           survivors, trace)

    print(f"packet {number}: K {packet['symbols']} chip_phase {packet['chip_phase']} "
          f"shift {packet['shift']} H {len(packet['header'])} S {survivors}")
    print("taps " + " ".join(text(tap) for tap in packet["taps"]))
    window_ok = list(templates.window_words()) == list(packet["window"])
    print(f"template window {'matches' if window_ok else 'DIFFERS FROM'} the file")

    print("\nTEMPLATES  c  E  t0..t7 | u0..u6")
    for c in range(CODEWORDS):
        head = " ".join(text(z) for z in templates.head[c])
        tail = " ".join(text(z) for z in templates.tail[c])
        print(f"{c:2d} {int(templates.energy[c]):5d}  {head} | {tail}")
    print("Barker tail v " + " ".join(text(z) for z in templates.barker_tail))

    for record in trace:
        k = record["symbol"]
        print(f"\nSYMBOL {k}")
        print("window " + " ".join(text(z) for z in record["window"]))
        for s, (valid, pm, code, q, p) in enumerate(record["before"]):
            print(f"  survivor {s}: valid {int(valid)} PM {pm:7d} c {code:2d} Q {q} P {p}")
        for i, b in enumerate(record["best"]):
            print(f"  best {i}: m {b['m']:7d} h {b['h']:3d} c {b['c']:2d} s {b['s']} r {b['r']}")
        for symbol, parent, byte in record["decisions"]:
            source = f"old survivor {parent}" if parent is not None else "new survivor 0"
            expected = packet["decisions"][symbol]
            flag = "" if expected == byte else f"  FILE EXPECTS {expected:02x}"
            print(f"  decision symbol {symbol}: {byte:02x} from {source}{flag}")
    mismatches = sum(a != b for a, b in zip(decisions, packet["decisions"]))
    print(f"\n{len(decisions)} decisions, {mismatches} differ from the file")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", type=int, required=True, metavar="N",
                        help="print packet N of the vector file")
    parser.add_argument("--file", default=PACKETS_FILE)
    parser.add_argument("--survivors", type=int, choices=(1, 2, 3),
                        help="survivor count S, default from the file")
    args = parser.parse_args()
    dump(args.dump, args.file, args.survivors)


if __name__ == "__main__":
    sys.exit(main())
