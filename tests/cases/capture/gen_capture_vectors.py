#!/usr/bin/env python3
# ==============================================================================
# gen_capture_vectors.py : capture and transmit code test vectors
# ==============================================================================
"""Writes the vectors of the capture and tx_generator unit testbenches.

words_<s>.hex    one line per ADC word of segment s: {3'b0, pause, word[27:0], nco[31:0]}
samples_<s>.hex  one line per decimated sample: {flags[7:0], I[15:0], Q[15:0]}
                 flags = {ovr, pps_pos[1:0], pps, tx_pos[1:0], tx, 1'b0}
tx_chips.hex     the first 2046 chips of the Gold code of TX_SEED, one a line

An ADC interface reset separates the segments. In segment 2 the testbench
stops the words for a while before each word marked with pause and changes
CAPTURE_NCO in the middle of the stop. Run with --check to compare the samples
against model/ttm_model.py instead of writing files.
"""

import argparse
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
SEED = 20261223
TX_SEED = 0x1A5
H1 = [-1, 0, 9, 16, 9, 0, -1]
H2 = [3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3]


# ------------------------------------------------------------------------------
# Arithmetic of the specification
# ------------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


SINE = [round(2047 * math.sin(2 * math.pi * k / 256)) for k in range(65)]


def cos_sin(phase):
    angle = (phase >> 24) & 0xFF
    quadrant = angle >> 6
    index = angle & 0x3F
    if quadrant == 0:
        return SINE[64 - index], SINE[index]
    if quadrant == 1:
        return -SINE[index], SINE[64 - index]
    if quadrant == 2:
        return -SINE[64 - index], -SINE[index]
    return SINE[index], -SINE[64 - index]


def capture_segment(words, ncos):
    """Decimated samples and group flags of one segment, from word 0."""
    phase = 0
    mixed = []
    for word, nco in zip(words, ncos):
        i = to_signed(word, 12)
        q = to_signed(word >> 12, 12)
        cos, sin = cos_sin(phase)
        mi = sat16((i * cos + q * sin + 128) >> 8)
        mq = sat16((q * cos - i * sin + 128) >> 8)
        mixed.append((mi, mq))
        phase = (phase + nco) & 0xFFFFFFFF

    def x(k, part):
        return mixed[k][part] if k >= 0 else 0

    u = []
    for m in range(len(words) // 2):
        u.append(tuple(
            sat16((sum(H1[k] * x(2 * m + 1 - k, part) for k in range(7)) + 16) >> 5)
            for part in (0, 1)))

    def uu(k, part):
        return u[k][part] if k >= 0 else 0

    samples = []
    for n in range(len(words) // 4):
        v = [sat16((sum(H2[k] * uu(2 * n + 1 - k, part) for k in range(11)) + 256) >> 9)
             for part in (0, 1)]
        group = words[4 * n:4 * n + 4]
        tx = [p for p, w in enumerate(group) if (w >> 26) & 1]
        pps = [p for p, w in enumerate(group) if (w >> 27) & 1]
        ovr = any((w >> 24) & 3 for w in group)
        samples.append({
            "i": v[0], "q": v[1],
            "tx": bool(tx), "tx_pos": tx[0] if tx else 0,
            "pps": bool(pps), "pps_pos": pps[0] if pps else 0,
            "ovr": ovr,
        })
    return samples


def gold_chips(seed, count):
    g1 = [1] * 10
    g2 = [(seed >> k) & 1 for k in range(10)]
    chips = []
    for _ in range(count):
        chips.append(g1[9] ^ g2[9])
        f1 = g1[2] ^ g1[9]
        f2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [f1] + g1[:9]
        g2 = [f2] + g2[:9]
    return chips


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

def make_segment(rng, length, ncos_plan, tone):
    words = []
    ncos = []
    for w in range(length):
        if w < length // 3:
            i = rng.randint(-2048, 2047)
            q = rng.randint(-2048, 2047)
        elif w < 2 * length // 3:
            angle = 2 * math.pi * tone * w
            i = max(-2048, min(2047, round(2047 * math.cos(angle))))
            q = max(-2048, min(2047, round(2047 * math.sin(angle))))
        else:
            i = rng.choice([-2048, 2047, rng.randint(-2048, 2047)])
            q = rng.choice([-2048, 2047, rng.randint(-2048, 2047)])
        ovr = rng.randrange(4) if rng.random() < 0.02 else 0
        tx = 1 if rng.random() < 0.01 else 0
        pps = 1 if rng.random() < 0.01 else 0
        word = (pps << 27) | (tx << 26) | (ovr << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF)
        words.append(word)
        nco = ncos_plan[0][1]
        for start, value in ncos_plan:
            if w >= start:
                nco = value
        ncos.append(nco & 0xFFFFFFFF)
    return words, ncos


def segments():
    rng = random.Random(SEED)
    plan0 = [(0, 0x0A3D70A4), (1500, -0x0147AE14), (2600, 0x7FFFFFFF), (3300, -0x80000000)]
    plan1 = [(0, 0x12345678), (900, 0)]
    plan2 = [(0, 0), (1000, 0x40000000), (1601, -0x2468ACE1)]
    return [
        make_segment(rng, 4098, plan0, 0.013),
        make_segment(rng, 2002, plan1, -0.21),
        make_segment(rng, 2400, plan2, 0.071),
    ]


# Stops of segment 2: before word 700 at a steady NCO, then before each change
PAUSES = {2: (700, 1000, 1601)}


def sample_line(s):
    flags = (s["ovr"] << 7) | (s["pps_pos"] << 5) | (s["pps"] << 4) | (s["tx_pos"] << 2) | (s["tx"] << 1)
    return f"{flags:02x}{s['i'] & 0xFFFF:04x}{s['q'] & 0xFFFF:04x}"


def write_files():
    for number, (words, ncos) in enumerate(segments()):
        pauses = PAUSES.get(number, ())
        lines = [f"{(1 << 28 if w in pauses else 0) | word:08x}{nco:08x}"
                 for w, (word, nco) in enumerate(zip(words, ncos))]
        (HERE / f"words_{number}.hex").write_text("\n".join(lines) + "\n")
        samples = capture_segment(words, ncos)
        (HERE / f"samples_{number}.hex").write_text(
            "\n".join(sample_line(s) for s in samples) + "\n")
    chips = gold_chips(TX_SEED, 2046)
    (HERE / "tx_chips.hex").write_text("\n".join(str(c) for c in chips) + "\n")


def check_model():
    sys.path.insert(0, str(HERE.parent.parent.parent / "model"))
    import ttm_model
    failures = 0
    for number, (words, ncos) in enumerate(segments()):
        mine = capture_segment(words, ncos)
        # The model mixes at one frequency, so it runs once per stretch
        mixed_i = []
        mixed_q = []
        phase = 0
        start = 0
        while start < len(words):
            end = start
            while end < len(words) and ncos[end] == ncos[start]:
                end += 1
            part = words[start:end]
            stretch_i, stretch_q = ttm_model.mix([to_signed(w, 12) for w in part],
                                                 [to_signed(w >> 12, 12) for w in part],
                                                 ncos[start], start_phase=phase)
            mixed_i += stretch_i.tolist()
            mixed_q += stretch_q.tolist()
            phase = (phase + ncos[start] * (end - start)) & 0xFFFFFFFF
            start = end
        theirs_i, theirs_q = ttm_model.decimate(mixed_i, mixed_q)
        if len(theirs_i) != len(mine):
            failures += 1
            print(f"segment {number}: {len(mine)} samples against {len(theirs_i)}")
        for n, s in enumerate(mine[:len(theirs_i)]):
            if (s["i"], s["q"]) != (int(theirs_i[n]), int(theirs_q[n])):
                failures += 1
                if failures < 10:
                    print(f"segment {number} sample {n}: {s['i']},{s['q']} against "
                          f"{int(theirs_i[n])},{int(theirs_q[n])}")
        print(f"segment {number}: {len(mine)} samples compared")
    chips = gold_chips(TX_SEED, 2046)
    if list(ttm_model.gold_chips(TX_SEED, 2046)) != chips:
        failures += 1
        print("Gold chips differ")
    print("model check", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the reference model")
    arguments = parser.parse_args()
    sys.exit(check_model() if arguments.check else write_files())
