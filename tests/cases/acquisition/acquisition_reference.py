# ==============================================================================
# acquisition_reference.py : bit-exact acquisition arithmetic
# ==============================================================================

import math

SIZE = 1024
HALF = 512
CHIPS = 1023

CORDIC_ANGLES = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
                 10430, 5215, 2608, 1304, 652, 326, 163, 81]
CORDIC_START = 79591


def sat16(value):
    return max(-32768, min(32767, value))


def rev10(position):
    return int(format(position, "010b")[::-1], 2)


# Gold code

def gold_chips(seed, count):
    g1 = [1] * 10
    g2 = [(seed >> k) & 1 for k in range(10)]
    chips = []
    for _ in range(count):
        chips.append(g1[9] ^ g2[9])
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


def code_segment(seed, start):
    chips = gold_chips(seed, CHIPS)
    segment = []
    for n in range(SIZE):
        if n < HALF:
            chip = chips[(start + n // 2) % CHIPS]
            segment.append((16384 if chip == 0 else -16384, 0))
        else:
            segment.append((0, 0))
    return segment


# Twiddles

def twiddle_table():
    table = []
    for m in range(256):
        x = CORDIC_START
        y = 0
        z = m * 16384
        for i in range(16):
            assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
            assert -(1 << 23) <= z < (1 << 23)
            if z >= 0:
                x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
            else:
                x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        assert -(1 << 19) <= x < (1 << 19) and -(1 << 19) <= y < (1 << 19)
        table.append((sat16((x + 2) >> 2), sat16((y + 2) >> 2)))
    return table


TABLE = twiddle_table()


def twiddle(exponent):
    if exponent < 256:
        return TABLE[exponent]
    cosine, sine = TABLE[exponent - 256]
    return (-sine, cosine)


# Transforms

def forward_dif(data):
    x = list(data)
    for stage in range(1, 11):
        span = HALF >> (stage - 1)
        for j in range(SIZE):
            if j & span:
                continue
            a = x[j]
            b = x[j + span]
            cosine, sine = twiddle((j % span) << (stage - 1))
            a_new = ((a[0] + b[0] + 1) >> 1, (a[1] + b[1] + 1) >> 1)
            d = ((a[0] - b[0] + 1) >> 1, (a[1] - b[1] + 1) >> 1)
            b_new = (sat16((d[0] * cosine + d[1] * sine + (1 << 14)) >> 15),
                     sat16((d[1] * cosine - d[0] * sine + (1 << 14)) >> 15))
            x[j] = a_new
            x[j + span] = b_new
    return x


def inverse_dit(data):
    x = list(data)
    for stage in range(1, 11):
        span = 1 << (stage - 1)
        for j in range(SIZE):
            if j & span:
                continue
            a = x[j]
            b = x[j + span]
            cosine, sine = twiddle((j % span) << (10 - stage))
            t = (sat16((b[0] * cosine - b[1] * sine + (1 << 14)) >> 15),
                 sat16((b[1] * cosine + b[0] * sine + (1 << 14)) >> 15))
            x[j] = ((a[0] + t[0] + 1) >> 1, (a[1] + t[1] + 1) >> 1)
            # Stored words have 16 bits: 32767 - (-32768) halves to 32768
            x[j + span] = (sat16((a[0] - t[0] + 1) >> 1), sat16((a[1] - t[1] + 1) >> 1))
    return x


def product(frame_spectrum, code_spectrum, doppler):
    out = [None] * SIZE
    for k in range(SIZE):
        f = frame_spectrum[rev10(k)]
        c = code_spectrum[rev10((k - doppler) % SIZE)]
        out[rev10(k)] = (sat16((f[0] * c[0] + f[1] * c[1] + 64) >> 7),
                         sat16((f[1] * c[0] - f[0] * c[1] + 64) >> 7))
    return out


def peak_search(correlation):
    best = -1
    best_lag = 0
    total = 0
    for lag in range(HALF):
        magnitude = abs(correlation[lag][0]) + abs(correlation[lag][1])
        total += magnitude
        if magnitude > best:
            best = magnitude
            best_lag = lag
    return best, best_lag, total


def acquire(frame, seed, start):
    """Five (peak, lag, sum) results, bins d = -2..+2, for one frame."""
    code_spectrum = forward_dif(code_segment(seed, start))
    frame_spectrum = forward_dif(frame)
    results = []
    for doppler in range(-2, 3):
        results.append(peak_search(inverse_dit(product(frame_spectrum, code_spectrum, doppler))))
    return results


def pack_word(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def unpack_word(word):
    def signed(v):
        return v - 65536 if v & 0x8000 else v
    return (signed((word >> 16) & 0xFFFF), signed(word & 0xFFFF))
