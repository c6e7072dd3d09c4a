# ==============================================================================
# ttm_model.py : bit-exact reference model of Kilkeelo-TTM
# ==============================================================================

import math
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

MASK32 = 0xFFFF_FFFF
MASK40 = (1 << 40) - 1
FRAME_LENGTH = 1024
SEGMENT_LENGTH = 512
CODE_LENGTH = 1023
HALF_CHIPS = 2 * CODE_LENGTH
DOPPLER_BINS = (-2, -1, 0, 1, 2)

# Register word addresses
CONTROL = 0x01
CAPTURE_NCO = 0x04
ACQ_CODE = 0x05
TX_CODE = 0x06
PPS_OUT_PHASE = 0x07
CH_BASE = 0x40
CH_STRIDE = 0x10
CH_CODE = 0x0
CH_START = 0x1
CH_CARRIER = 0x2
CH_CODE_FREQ = 0x3
CH_GAINS = 0x4
CH_LOCK_THR = 0x5

RECORD_EPOCH = 0
RECORD_PPS = 1
RECORD_TRANSMIT = 2


def wrap32(value):
    return ((value + 0x8000_0000) & MASK32) - 0x8000_0000


def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def _sat16(values):
    return np.clip(values, -32768, 32767)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ------------------------------------------------------------------------------
# Sine table and mixer
# ------------------------------------------------------------------------------

SINE_TABLE = tuple(round(2047 * math.sin(2 * math.pi * k / 256)) for k in range(65))


def sine(index):
    return SINE_TABLE[index]


def mixer_cos_sin(phase):
    angle = (phase >> 24) & 0xFF
    quadrant = angle >> 6
    index = angle & 0x3F
    if quadrant == 0:
        return SINE_TABLE[64 - index], SINE_TABLE[index]
    if quadrant == 1:
        return -SINE_TABLE[index], SINE_TABLE[64 - index]
    if quadrant == 2:
        return -SINE_TABLE[64 - index], -SINE_TABLE[index]
    return SINE_TABLE[index], -SINE_TABLE[64 - index]


_ANGLE_COS = np.array([mixer_cos_sin(a << 24)[0] for a in range(256)], dtype=np.int64)
_ANGLE_SIN = np.array([mixer_cos_sin(a << 24)[1] for a in range(256)], dtype=np.int64)


# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

HALFBAND1 = np.array([-1, 0, 9, 16, 9, 0, -1], dtype=np.int64)
HALFBAND2 = np.array([3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3], dtype=np.int64)


def mix(i_words, q_words, nco_freq, start_phase=0):
    i_words = np.asarray(i_words, dtype=np.int64)
    q_words = np.asarray(q_words, dtype=np.int64)
    steps = np.arange(len(i_words), dtype=np.int64)
    phase = (start_phase + (nco_freq & MASK32) * steps) & MASK32
    angle = phase >> 24
    cos = _ANGLE_COS[angle]
    sin = _ANGLE_SIN[angle]
    mixed_i = _sat16((i_words * cos + q_words * sin + 128) >> 8)
    mixed_q = _sat16((q_words * cos - i_words * sin + 128) >> 8)
    return mixed_i, mixed_q


def halfband(values, taps, shift):
    full = np.convolve(np.asarray(values, dtype=np.int64), taps)
    odd = full[1:len(values):2]
    return _sat16((odd + (1 << (shift - 1))) >> shift)


def decimate(mixed_i, mixed_q):
    u_i = halfband(mixed_i, HALFBAND1, 5)
    u_q = halfband(mixed_q, HALFBAND1, 5)
    return halfband(u_i, HALFBAND2, 9), halfband(u_q, HALFBAND2, 9)


def capture_arrays(i_words, q_words, nco_freq=0, start_phase=0):
    return decimate(*mix(i_words, q_words, nco_freq, start_phase))


def capture(words, nco_freq=0, start_phase=0):
    words = list(words)
    i_words = [word[0] for word in words]
    q_words = [word[1] for word in words]
    v_i, v_q = capture_arrays(i_words, q_words, nco_freq, start_phase)
    return list(zip(v_i.tolist(), v_q.tolist()))


# ------------------------------------------------------------------------------
# Gold code
# ------------------------------------------------------------------------------

G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)


def shift_register_chips(seed, count, g1_taps=G1_TAPS, g2_taps=G2_TAPS):
    if not 0 < seed < 1024:
        raise ValueError(f"seed {seed} outside 1..1023")
    g1 = [1] * 10
    g2 = [(seed >> k) & 1 for k in range(10)]
    chips = []
    for _ in range(count):
        chips.append(g1[9] ^ g2[9])
        feedback1 = 0
        for tap in g1_taps:
            feedback1 ^= g1[tap - 1]
        feedback2 = 0
        for tap in g2_taps:
            feedback2 ^= g2[tap - 1]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    return chips


@lru_cache(maxsize=None)
def gold_period(seed):
    return tuple(shift_register_chips(seed, CODE_LENGTH))


def gold_chips(seed, count, start=0):
    period = gold_period(seed)
    return [period[(start + k) % CODE_LENGTH] for k in range(count)]


@lru_cache(maxsize=None)
def half_chip_replica(seed):
    period = gold_period(seed)
    return tuple(1 - 2 * period[p >> 1] for p in range(HALF_CHIPS))


# ------------------------------------------------------------------------------
# Twiddles
# ------------------------------------------------------------------------------

CORDIC_GAIN = 79591
CORDIC_ANGLES = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
                 10430, 5215, 2608, 1304, 652, 326, 163, 81)


def cordic(m, gain=CORDIC_GAIN, angles=CORDIC_ANGLES):
    x, y, z = gain, 0, m * 16384
    for i, angle in enumerate(angles):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return sat16((x + 2) >> 2), sat16((y + 2) >> 2)


@lru_cache(maxsize=None)
def twiddle_table():
    return tuple(cordic(m) for m in range(256))


def twiddle(e):
    table = twiddle_table()
    if e < 256:
        return table[e]
    cos, sin = table[e - 256]
    return -sin, cos


_TWIDDLE_COS = np.array([twiddle(e)[0] for e in range(512)], dtype=np.int64)
_TWIDDLE_SIN = np.array([twiddle(e)[1] for e in range(512)], dtype=np.int64)


def rev10(p):
    return int(f"{p:010b}"[::-1], 2)


REV10 = np.array([rev10(p) for p in range(FRAME_LENGTH)], dtype=np.int64)


# ------------------------------------------------------------------------------
# Transforms
# ------------------------------------------------------------------------------

def _stage_plan(span, shift):
    index = np.arange(FRAME_LENGTH, dtype=np.int64)
    top = index[(index & span) == 0]
    exponent = (top % span) << shift
    return top, top + span, _TWIDDLE_COS[exponent], _TWIDDLE_SIN[exponent]


_DIF_STAGES = [_stage_plan(512 >> (s - 1), s - 1) for s in range(1, 11)]
_DIT_STAGES = [_stage_plan(1 << (s - 1), 10 - s) for s in range(1, 11)]


def fft_dif_arrays(re, im):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for top, bottom, cos, sin in _DIF_STAGES:
        a_r, a_i, b_r, b_i = re[top], im[top], re[bottom], im[bottom]
        d_r = (a_r - b_r + 1) >> 1
        d_i = (a_i - b_i + 1) >> 1
        re[top] = (a_r + b_r + 1) >> 1
        im[top] = (a_i + b_i + 1) >> 1
        re[bottom] = _sat16((d_r * cos + d_i * sin + (1 << 14)) >> 15)
        im[bottom] = _sat16((d_i * cos - d_r * sin + (1 << 14)) >> 15)
    return re, im


def ifft_dit_arrays(re, im):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for top, bottom, cos, sin in _DIT_STAGES:
        a_r, a_i, b_r, b_i = re[top], im[top], re[bottom], im[bottom]
        t_r = _sat16((b_r * cos - b_i * sin + (1 << 14)) >> 15)
        t_i = _sat16((b_i * cos + b_r * sin + (1 << 14)) >> 15)
        re[top] = (a_r + t_r + 1) >> 1
        im[top] = (a_i + t_i + 1) >> 1
        re[bottom] = _sat16((a_r - t_r + 1) >> 1)
        im[bottom] = _sat16((a_i - t_i + 1) >> 1)
    return re, im


def _split(values):
    values = list(values)
    if len(values) != FRAME_LENGTH:
        raise ValueError(f"{len(values)} values, expected {FRAME_LENGTH}")
    return [v[0] for v in values], [v[1] for v in values]


def _join(re, im):
    return list(zip(re.tolist(), im.tolist()))


def fft_dif(x):
    return _join(*fft_dif_arrays(*_split(x)))


def ifft_dit(positions):
    return _join(*ifft_dit_arrays(*_split(positions)))


# ------------------------------------------------------------------------------
# Acquisition
# ------------------------------------------------------------------------------

def code_segment_arrays(seed, start_chip):
    chips = np.array(gold_chips(seed, SEGMENT_LENGTH // 2, start_chip), dtype=np.int64)
    re = np.zeros(FRAME_LENGTH, dtype=np.int64)
    re[:SEGMENT_LENGTH] = np.repeat(16384 - 32768 * chips, 2)
    return re, np.zeros(FRAME_LENGTH, dtype=np.int64)


def code_segment(seed, start_chip):
    return _join(*code_segment_arrays(seed, start_chip))


@lru_cache(maxsize=256)
def _code_spectrum(seed, start_chip):
    return fft_dif_arrays(*code_segment_arrays(seed, start_chip))


def product_arrays(frame_re, frame_im, code_re, code_im, d):
    k = np.arange(FRAME_LENGTH, dtype=np.int64)
    frame_position = REV10[k]
    code_position = REV10[(k - d) % FRAME_LENGTH]
    f_r, f_i = frame_re[frame_position], frame_im[frame_position]
    c_r, c_i = code_re[code_position], code_im[code_position]
    re = np.empty(FRAME_LENGTH, dtype=np.int64)
    im = np.empty(FRAME_LENGTH, dtype=np.int64)
    re[frame_position] = _sat16((f_r * c_r + f_i * c_i + 64) >> 7)
    im[frame_position] = _sat16((f_i * c_r - f_r * c_i + 64) >> 7)
    return re, im


def product(frame_spectrum_positions, code_spectrum_positions, d):
    frame_re, frame_im = (np.array(v, dtype=np.int64) for v in _split(frame_spectrum_positions))
    code_re, code_im = (np.array(v, dtype=np.int64) for v in _split(code_spectrum_positions))
    return _join(*product_arrays(frame_re, frame_im, code_re, code_im, d))


def peak_arrays(re, im):
    magnitude = np.abs(re[:SEGMENT_LENGTH]) + np.abs(im[:SEGMENT_LENGTH])
    lag = int(np.argmax(magnitude))
    return int(magnitude[lag]), lag, int(magnitude.sum())


def peak(ifft_out):
    return peak_arrays(*(np.array(v, dtype=np.int64) for v in _split(ifft_out)))


def acquire_arrays(frame_i, frame_q, seed, start_chip):
    frame_re, frame_im = fft_dif_arrays(frame_i, frame_q)
    code_re, code_im = _code_spectrum(seed, start_chip)
    bins = []
    for d in DOPPLER_BINS:
        p_re, p_im = product_arrays(frame_re, frame_im, code_re, code_im, d)
        bins.append(peak_arrays(*ifft_dit_arrays(p_re, p_im)))
    return bins


def acquire(frame_samples, seed, start_chip):
    return acquire_arrays(*_split(frame_samples), seed, start_chip)


# ------------------------------------------------------------------------------
# Tracking
# ------------------------------------------------------------------------------

@dataclass
class Epoch:
    channel: int
    sample: int
    count: int
    fraction: int
    lock: int
    base: int
    q: int
    early: int
    prompt: int
    late: int
    prompt_i: int
    prompt_q: int
    cross: int
    dot: int
    carrier: int
    code_freq: int
    integrator: int

    @property
    def code_lock(self):
        return self.lock & 1

    @property
    def carrier_lock(self):
        return self.lock >> 1

    def record(self, valid=True):
        return record_word(RECORD_EPOCH, self.channel, self.lock, self.count, self.fraction, valid)


@dataclass
class ChannelConfig:
    seed: int = 1
    start_chip: int = 0
    start: int = 0
    carrier: int = 0
    code_freq: int = 0
    gains: int = 0
    lock_threshold: int = 0

    @property
    def k1(self):
        return self.gains & 0xF

    @property
    def k2(self):
        return (self.gains >> 4) & 0xF

    @property
    def kf(self):
        return (self.gains >> 8) & 0xF

    @property
    def aid(self):
        return signed(self.gains >> 12, 16)

    @classmethod
    def from_registers(cls, code, start, carrier, code_freq, gains, lock_threshold):
        return cls(seed=code & 0x3FF, start_chip=(code >> 16) & 0x3FF, start=start & MASK32,
                   carrier=carrier & MASK32, code_freq=code_freq & MASK32,
                   gains=gains & 0x0FFF_FFFF, lock_threshold=lock_threshold & MASK32)


def gains_word(k1, k2, kf, aid):
    return (k1 & 0xF) | (k2 & 0xF) << 4 | (kf & 0xF) << 8 | (aid & 0xFFFF) << 12


def discriminator(early, late):
    total = early + late
    if total == 0:
        return 0
    numerator = (early - late) << 15
    q = min(abs(numerator) // total, 32767)
    return q if numerator >= 0 else -q


def track(samples, first_count, config, channel=0, start_count=None, stop_count=None):
    """Epochs of one channel over (i, q) samples, the first with count first_count.

    The channel starts at start_count, by default the first count from
    first_count on whose low 32 bits equal config.start. It handles sample n
    while n + 1 < stop_count and sample n + 1 exists.
    """
    samples = list(samples)
    return track_arrays([v[0] for v in samples], [v[1] for v in samples], first_count, config,
                        channel, start_count, stop_count)


def track_arrays(samples_i, samples_q, first_count, config, channel=0, start_count=None,
                 stop_count=None):
    samples_i = [int(v) for v in samples_i]
    samples_q = [int(v) for v in samples_q]
    end = first_count + len(samples_i)
    if stop_count is not None:
        end = min(end, stop_count)
    if start_count is None:
        start_count = first_count + ((config.start - first_count) & MASK32)
    epochs = []
    if start_count + 1 >= end:
        return epochs

    replica = half_chip_replica(config.seed)
    k1, k2, kf, aid_gain = config.k1, config.k2, config.kf, config.aid
    threshold = config.lock_threshold
    cos_table = _ANGLE_COS.tolist()
    sin_table = _ANGLE_SIN.tolist()

    # Start state
    m = (2 * config.start_chip) % HALF_CHIPS
    m_previous = None
    delta = 0
    theta = 0
    fc = signed(config.carrier, 32)
    dcf = signed(config.code_freq, 32)
    integrator = dcf
    fc_now, dcf_now = fc, dcf
    pending = None
    prompt_previous = None
    e_i = e_q = p_i = p_q = l_i = l_q = 0

    index = start_count - first_count
    x_i, x_q = samples_i[index], samples_q[index]
    cos, sin = cos_table[theta >> 24], sin_table[theta >> 24]
    z_i = sat16((x_i * cos + x_q * sin + 1024) >> 11)
    z_q = sat16((x_q * cos - x_i * sin + 1024) >> 11)

    for n in range(start_count, end - 1):
        if pending is not None and n >= pending[0]:
            _, fc_now, dcf_now = pending
            pending = None

        # Carrier wipe-off of the next sample
        theta_next = (theta + fc_now) & MASK32
        index = n + 1 - first_count
        x_i, x_q = samples_i[index], samples_q[index]
        cos, sin = cos_table[theta_next >> 24], sin_table[theta_next >> 24]
        next_i = sat16((x_i * cos + x_q * sin + 1024) >> 11)
        next_q = sat16((x_q * cos - x_i * sin + 1024) >> 11)

        # Interpolation
        weight = 256 - (delta >> 24)
        y_i = z_i + ((weight * (next_i - z_i) + 128) >> 8)
        y_q = z_q + ((weight * (next_q - z_q) + 128) >> 8)

        # Epoch dump and sequencer; a double step from 2044 to 0 skips P = 0,
        # and a stall on P = 0 continues the accumulation
        skipped = m == 0 and m_previous == HALF_CHIPS - 2
        reached = m == HALF_CHIPS - 1 and m != m_previous
        if reached or skipped:
            early = abs(wrap32(e_i)) + abs(wrap32(e_q))
            prompt = abs(wrap32(p_i)) + abs(wrap32(p_q))
            late = abs(wrap32(l_i)) + abs(wrap32(l_q))
            base = ((1 << 32) - delta) >> 17
            if skipped:
                base -= 32768
            q = discriminator(early, late)
            time = n * 32768 + base - q - 16384

            aid = (fc * aid_gain) >> 24
            integrator = wrap32(integrator + (q << k2))
            dcf = wrap32(aid + integrator + (q << k1))

            prompt_i = sat16(wrap32(p_i) >> 12)
            prompt_q = sat16(wrap32(p_q) >> 12)
            if prompt_previous is None:
                cross = dot = 0
            else:
                cross = prompt_previous[0] * prompt_q - prompt_previous[1] * prompt_i
                dot = prompt_previous[0] * prompt_i + prompt_previous[1] * prompt_q
                fc = wrap32(fc + (cross >> kf))
            prompt_previous = (prompt_i, prompt_q)

            code_lock = prompt > threshold and 4 * prompt > 3 * (early + late)
            carrier_lock = code_lock and dot > 0 and 8 * abs(cross) < dot
            epochs.append(Epoch(
                channel=channel, sample=n, count=(time >> 15) & MASK40, fraction=time & 0x7FFF,
                lock=int(carrier_lock) << 1 | int(code_lock), base=base, q=q,
                early=early, prompt=prompt, late=late, prompt_i=prompt_i, prompt_q=prompt_q,
                cross=cross, dot=dot, carrier=fc, code_freq=dcf, integrator=integrator))
            pending = (n + 8, fc, dcf)
            e_i = e_q = p_i = p_q = l_i = l_q = 0

        # Correlators: late m, prompt m+1, early m+2
        if replica[m] > 0:
            l_i += y_i
            l_q += y_q
        else:
            l_i -= y_i
            l_q -= y_q
        position = m + 1 if m + 1 < HALF_CHIPS else m + 1 - HALF_CHIPS
        if replica[position] > 0:
            p_i += y_i
            p_q += y_q
        else:
            p_i -= y_i
            p_q -= y_q
        position = position + 1 if position + 1 < HALF_CHIPS else position + 1 - HALF_CHIPS
        if replica[position] > 0:
            e_i += y_i
            e_q += y_q
        else:
            e_i -= y_i
            e_q -= y_q

        # Advance
        theta = theta_next
        phase = delta + dcf_now + (1 << 32)
        m_previous = m
        m = (m + (phase >> 32)) % HALF_CHIPS
        delta = phase & MASK32
        z_i, z_q = next_i, next_q

    return epochs


def record_word(type, channel, lock, count, fraction, valid=False):
    return ((type & 3) << 62 | (channel & 3) << 60 | (lock & 3) << 58 | int(bool(valid)) << 57
            | (count & MASK40) << 16 | (fraction & 0xFFFF))


# ------------------------------------------------------------------------------
# Chip
# ------------------------------------------------------------------------------

@dataclass
class AcquisitionResult:
    tag: int
    seed: int
    start_chip: int
    bins: list

    def best(self):
        index = max(range(len(self.bins)), key=lambda b: (self.bins[b][0], -b))
        return DOPPLER_BINS[index], self.bins[index][1]


@dataclass
class ChipRun:
    samples_i: np.ndarray
    samples_q: np.ndarray
    results: list = field(default_factory=list)
    epochs: list = field(default_factory=list)


class RegisterFile:
    def __init__(self, writes):
        self.writes = sorted(writes, key=lambda write: write[0])

    def value(self, address, count):
        value = 0
        for write_count, write_address, data in self.writes:
            if write_count > count:
                break
            if write_address == address:
                value = data & MASK32
        return value

    def changes(self, address):
        return [(count, data & MASK32) for count, a, data in self.writes if a == address]


class Chip:
    """Sample-level model of capture, acquisition and tracking.

    Each register write takes effect at its sample count: it is in force for
    every sample with that count or a later one. Word 0 is the first word after
    rst_n, CAPTURE_NCO stays at nco_freq from word 0 and the ADC interface is
    never reset. Acquisition takes every complete frame whose last sample finds
    acq_enable set, and is idle at every hand-over.
    """

    def __init__(self, channels=2, nco_freq=0):
        self.channels = channels
        self.nco_freq = nco_freq

    def run(self, i_words, q_words, writes):
        registers = RegisterFile(writes)
        if registers.changes(CAPTURE_NCO):
            raise ValueError("CAPTURE_NCO writes are outside the chip model")
        samples_i, samples_q = capture_arrays(i_words, q_words, self.nco_freq)
        run = ChipRun(samples_i, samples_q)
        run.results = self._acquisition(registers, samples_i, samples_q)
        for channel in range(self.channels):
            run.epochs.extend(self._tracking(registers, samples_i, samples_q, channel))
        run.epochs.sort(key=lambda epoch: (epoch.sample, epoch.channel))
        return run

    def _acquisition(self, registers, samples_i, samples_q):
        results = []
        start = None
        last_handover = -1
        for frame in range(len(samples_i) // FRAME_LENGTH):
            tag = frame * FRAME_LENGTH
            end = tag + FRAME_LENGTH - 1
            control = registers.value(CONTROL, end)
            if not control & 1:
                continue
            code = registers.value(ACQ_CODE, end)
            loads = [c for c, _ in registers.changes(ACQ_CODE) if last_handover < c <= end]
            if loads or start is None:
                start = ((code >> 16) & 0x3FF) % CODE_LENGTH
            seed = code & 0x3FF
            bins = acquire_arrays(samples_i[tag:end + 1], samples_q[tag:end + 1], seed, start)
            results.append(AcquisitionResult(tag, seed, start, bins))
            if control & 8:
                start = (start + 256) % CODE_LENGTH
            last_handover = end
        return results

    def _tracking(self, registers, samples_i, samples_q, channel):
        total = len(samples_i)
        base = CH_BASE + CH_STRIDE * channel
        bit = 1 << (4 + channel)

        # Enable intervals from CONTROL
        intervals = []
        enabled_from = None
        for count, data in registers.changes(CONTROL):
            if data & bit and enabled_from is None:
                enabled_from = count
            elif not data & bit and enabled_from is not None:
                intervals.append((enabled_from, count))
                enabled_from = None
        if enabled_from is not None:
            intervals.append((enabled_from, total))

        epochs = []
        for enabled_from, enabled_until in intervals:
            start = self._start_count(registers, base + CH_START, enabled_from, enabled_until)
            if start is None:
                continue
            config = ChannelConfig.from_registers(
                *(registers.value(base + offset, start) for offset in range(6)))
            epochs.extend(track_arrays(samples_i, samples_q, 0, config, channel,
                                       start_count=start, stop_count=enabled_until))
        return epochs

    @staticmethod
    def _start_count(registers, address, enabled_from, enabled_until):
        pieces = [(0, 0)] + registers.changes(address)
        for index, (count, value) in enumerate(pieces):
            following = pieces[index + 1][0] if index + 1 < len(pieces) else enabled_until
            low = max(count, enabled_from)
            high = min(following, enabled_until)
            if low >= high:
                continue
            candidate = low + ((value - low) & MASK32)
            if candidate < high:
                return candidate
        return None
