#!/usr/bin/env python3
# ==============================================================================
# gen_tracking.py : tracking test signals and expected epoch records
# ==============================================================================
# Writes <case>.cfg, <case>.smp and <case>.rec beside this script.

import math
import pathlib
import random
import sys

MASK32 = (1 << 32) - 1
SAMPLE_RATE = 5.0e6
HALF_CHIPS = 2046

SINE = [round(2047 * math.sin(2 * math.pi * k / 256)) for k in range(65)]


# ------------------------------------------------------------------------------
# Arithmetic helpers
# ------------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def gold_chips(seed):
    g1 = [1] * 10
    g2 = [(seed >> k) & 1 for k in range(10)]
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[9])
        f1 = g1[2] ^ g1[9]
        f2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [f1] + g1[:9]
        g2 = [f2] + g2[:9]
    return chips


def sin_cos(theta):
    a = (theta >> 24) & 0xFF
    quadrant = a >> 6
    index = a & 0x3F
    if quadrant == 0:
        return SINE[index], SINE[64 - index]
    if quadrant == 1:
        return SINE[64 - index], -SINE[index]
    if quadrant == 2:
        return -SINE[index], -SINE[64 - index]
    return -SINE[64 - index], SINE[index]


def wipe(x, theta):
    sin, cos = sin_cos(theta)
    zr = sat16((x[0] * cos + x[1] * sin + 1024) >> 11)
    zi = sat16((x[1] * cos - x[0] * sin + 1024) >> 11)
    return zr, zi


def envelope(pair):
    return abs(pair[0]) + abs(pair[1])


def divide_q(early, late):
    total = early + late
    if total == 0:
        return 0
    difference = early - late
    magnitude = min((abs(difference) << 15) // total, 32767)
    return -magnitude if difference < 0 else magnitude


# ------------------------------------------------------------------------------
# Channel and loop model
# ------------------------------------------------------------------------------

class Channel:
    def __init__(self, number, config):
        self.number = number
        self.seed = config["seed"]
        self.start_chip = config["start_chip"]
        self.start_count = config["start_count"]
        self.carrier = config["carrier"] & MASK32
        self.code_freq = config["code_freq"] & MASK32
        self.gains = config["gains"]
        self.lock_thr = config["lock_thr"]
        self.chips = gold_chips(self.seed)
        self.running = False
        self.stalls = 0

    def start(self):
        self.running = True
        self.first_sample = True
        self.m = 2 * self.start_chip
        self.m_previous = None
        self.delta = 0
        self.theta = 0
        self.fc = self.carrier
        self.dcf = self.code_freq
        self.ci = self.code_freq
        self.acc = [0] * 6
        self.prev = (0, 0)
        self.pending = None

    def chip_sign(self, position):
        return -1 if self.chips[(position >> 1) % 1023] else 1

    def handle(self, n, count, z_now, z_next, records):
        m = self.m
        delta = self.delta
        # a step of two half-chips from 2044 to 0 passes over P = 0
        skipped = m == 0 and self.m_previous == HALF_CHIPS - 2
        reached = m == HALF_CHIPS - 1 and m != self.m_previous
        if reached or skipped:
            self.epoch(n, count, delta, skipped, records)
            self.acc = [0] * 6

        # A negative dcf can leave P = 0 in place for a sample, which then
        # only adds to the new epoch's sums.
        if m == HALF_CHIPS - 1 and not reached:
            self.stalls += 1

        w = 256 - (delta >> 24)
        y = [z_now[k] + ((w * (z_next[k] - z_now[k]) + 128) >> 8) for k in range(2)]
        signs = [self.chip_sign(m + 2), self.chip_sign(m + 1), self.chip_sign(m)]
        for replica in range(3):
            for k in range(2):
                total = self.acc[2 * replica + k] + signs[replica] * y[k]
                self.acc[2 * replica + k] = signed(total, 32)

    def epoch(self, n, count_n, delta, skipped, records):
        early = (self.acc[0], self.acc[1])
        prompt = (self.acc[2], self.acc[3])
        late = (self.acc[4], self.acc[5])
        env_e = envelope(early)
        env_p = envelope(prompt)
        env_l = envelope(late)
        q = divide_q(env_e, env_l)
        base = ((1 << 32) - delta) >> 17
        if skipped:
            base -= 32768
        time = count_n * 32768 + base - q - 16384
        count = (time >> 15) & ((1 << 40) - 1)
        fraction = time & 0x7FFF

        k1 = self.gains & 0xF
        k2 = (self.gains >> 4) & 0xF
        kf = (self.gains >> 8) & 0xF
        aid_gain = signed(self.gains >> 12, 16)
        fc = signed(self.fc, 32)
        aid = (fc * aid_gain) >> 24
        self.ci = (self.ci + (q << k2)) & MASK32
        dcf = (aid + self.ci + (q << k1)) & MASK32
        p_i = sat16(prompt[0] >> 12)
        p_q = sat16(prompt[1] >> 12)
        cross = self.prev[0] * p_q - self.prev[1] * p_i
        dot = self.prev[0] * p_i + self.prev[1] * p_q
        fc_new = (self.fc + (cross >> kf)) & MASK32
        code_lock = env_p > self.lock_thr and 4 * env_p > 3 * (env_e + env_l)
        carrier_lock = code_lock and dot > 0 and 8 * abs(cross) < dot
        self.prev = (p_i, p_q)
        self.fc = fc_new
        self.pending = (n + 8, fc_new, dcf)
        lock = (int(carrier_lock) << 1) | int(code_lock)
        records.append(dict(n=n, channel=self.number, count=count,
                            fraction=fraction, lock=lock, q=q, prompt=env_p,
                            skipped=skipped))

    def apply_update(self, after_sample):
        if self.pending is not None and after_sample >= self.pending[0]:
            self.fc_in_use = self.pending[1]
            self.dcf = self.pending[2]
            self.pending = None

    def advance(self):
        total = self.delta + signed(self.dcf, 32) + (1 << 32)
        self.m_previous = self.m
        self.m = (self.m + (total >> 32)) % HALF_CHIPS
        self.delta = total & MASK32


def track(samples, counts, configs, restart=None):
    channels = [Channel(c, cfg) for c, cfg in enumerate(configs)]
    records = []
    for k, x in enumerate(samples):
        if restart is not None and k == restart["stop"]:
            ch = channels[restart["channel"]]
            ch.running = False
            ch.start_chip = restart["config"]["start_chip"]
            ch.start_count = restart["config"]["start_count"]
        for ch in channels:
            if ch.running:
                ch.apply_update(k - 1)
                ch.theta = (ch.theta + ch.fc_in_use) & MASK32
                z_next = wipe(x, ch.theta)
                ch.handle(k - 1, counts[k - 1], ch.z_last, z_next, records)
                ch.advance()
                ch.z_last = z_next
            elif (counts[k] & MASK32) == ch.start_count:
                ch.start()
                ch.fc_in_use = ch.carrier
                ch.z_last = wipe(x, 0)
    records.sort(key=lambda r: (r["n"], r["channel"]))
    return records, channels


# ------------------------------------------------------------------------------
# Received signal
# ------------------------------------------------------------------------------

def chip_level(chips, phase):
    # phase in half-chips since an epoch; box filter over one sample
    lo = phase - 0.5
    hi = phase + 0.5
    total = 0.0
    point = lo
    while point < hi:
        edge = math.floor(point / 2.0) * 2.0 + 2.0
        end = min(edge, hi)
        chip = chips[int(math.floor(point / 2.0)) % 1023]
        total += (end - point) * (-1.0 if chip else 1.0)
        point = end
    return total


def make_signal(stations, length, noise, rng):
    samples = []
    for t in range(length):
        re = rng.gauss(0.0, noise)
        im = rng.gauss(0.0, noise)
        for st in stations:
            phase = (t - st["delay"]) * st["rate"]
            level = st["amplitude"] * chip_level(st["chips"], phase)
            angle = 2 * math.pi * st["doppler"] * t / SAMPLE_RATE + st["phase"]
            re += level * math.cos(angle)
            im += level * math.sin(angle)
        samples.append((sat16(round(re)), sat16(round(im))))
    return samples


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def station(seed, delay, doppler, amplitude, phase, rate_offset=0.0):
    return dict(seed=seed, chips=gold_chips(seed), delay=delay, doppler=doppler,
                amplitude=amplitude, phase=phase, rate=1.0 + rate_offset)


def channel_for(st, first_count, start_index, gains, carrier_error, code_freq,
                start_chip=None, lock_thr=0x00100000):
    # the replica settles half a sample behind the received code phase
    if start_chip is None:
        phase = (start_index - st["delay"] - 0.5) * st["rate"]
        start_chip = int(round(phase / 2.0)) % 1023
        error = phase - 2 * start_chip
        error -= round(error / HALF_CHIPS) * HALF_CHIPS
        start_index -= int(round(error / st["rate"]))
    carrier = round((st["doppler"] + carrier_error) / SAMPLE_RATE * 2**32)
    return dict(seed=st["seed"], start_chip=start_chip,
                start_count=(first_count + start_index) & MASK32,
                carrier=carrier & MASK32, code_freq=code_freq & MASK32,
                gains=gains, lock_thr=lock_thr)


def gains_word(k1, k2, kf, aid):
    return ((aid & 0xFFFF) << 12) | (kf << 8) | (k2 << 4) | k1


CASES = {
    # Channels 0 and 1 sit 400.5 samples apart, channel 2 follows station 0 too
    "three": dict(
        first_count=0xFFFF_F000,
        length=16000,
        period=23,
        noise=200.0,
        stations=[
            station(0x3A5, 1000.25, 150.0, 2600.0, 0.4),
            station(0x1C7, 1400.75, -4850.0, 2600.0, 1.9),
        ],
        tracks=[0, 1, 0],
        starts=[200, 210, 220],
        gains=[gains_word(5, 1, 4, 0x0123), gains_word(5, 1, 4, 0xFF00),
               gains_word(3, 0, 5, 0)],
        carrier_errors=[30.0, -40.0, -20.0],
        code_freqs=[0x400, -0x1000, 0],
        sweep=(0, 1, 400.5, 0.03, 3),
    ),
    # Four channels whose epochs fall in one sample, at the shortest sample period
    "four": dict(
        first_count=0x12_3456_0000,
        length=9000,
        period=20,
        noise=200.0,
        stations=[
            station(0x3A5, 700.60, 100.0, 2000.0, 0.1),
            station(0x1C7, 700.70, -100.0, 2000.0, 2.2),
            station(0x2F0, 700.80, 40.0, 2000.0, 1.0),
            station(0x11B, 700.90, -40.0, 2000.0, 4.0),
        ],
        tracks=[0, 1, 2, 3],
        starts=[300, 300, 300, 300],
        gains=[gains_word(4, 0, 4, 0), gains_word(4, 0, 4, 0x0100),
               gains_word(4, 0, 4, 0x8000), gains_word(5, 2, 3, 0x7FFF)],
        carrier_errors=[0.0, 0.0, 0.0, 0.0],
        code_freqs=[0, 0x7FFF, -0x8000, 0x12345],
        sweep=None,
    ),
    # Channel 0 stops between epochs and starts again at another chip
    "restart": dict(
        first_count=0x00_0000_0000,
        length=14000,
        period=20,
        noise=200.0,
        stations=[
            station(0x3A5, 500.30, 300.0, 2600.0, 0.7),
            station(0x2F0, 900.80, -700.0, 2600.0, 2.0),
        ],
        tracks=[0, 1],
        starts=[100, 150],
        gains=[gains_word(5, 1, 4, 0x0040), gains_word(4, 0, 4, 0)],
        carrier_errors=[20.0, -20.0],
        code_freqs=[0, 0],
        sweep=None,
        restart=(0, 5700, 5800, 6500),
    ),
    # Code at 1.4 half-chips a sample: channel 0 starts at chip 1021 and steps
    # 2042, 2043.4, 2044.8, 2046.2, so its first epoch is taken at P = 1
    "skip": dict(
        first_count=0x00_7FFF_FF00,
        length=12000,
        period=20,
        noise=200.0,
        stations=[
            station(0x3A5, 202.36, 250.0, 2600.0, 0.3, 0.4),
            station(0x1C7, 640.10, -900.0, 2600.0, 1.2, 0.4),
        ],
        tracks=[0, 1],
        starts=[200, 300],
        gains=[gains_word(5, 1, 4, 0), gains_word(5, 1, 4, 0x0200)],
        carrier_errors=[20.0, -30.0],
        code_freqs=[round(0.4 * 2**32), round(0.4 * 2**32)],
        sweep=None,
        first_skipped=[0],
    ),
    # Code at -1/16 and -3/16 half-chip a sample, so the phase stands still
    # for a sample now and then. Channel 0 reaches P = 0 with delta = 0 at
    # its first epoch and stays there for the next sample.
    "stall": dict(
        first_count=0x01_0000_0000,
        length=8000,
        period=20,
        noise=200.0,
        stations=[
            station(0x155, 178.1667, 0.0, 2600.0, 0.5, -1 / 16),
            station(0x2F0, 222.4231, -600.0, 2600.0, 2.5, -3 / 16),
        ],
        tracks=[0, 1],
        starts=[200, 250],
        gains=[0, gains_word(5, 1, 4, 0)],
        carrier_errors=[0.0, 20.0],
        code_freqs=[-0x1000_0000, -0x3000_0000],
        start_chips=[10, 11],
        lock_thrs=[0xFFFF_FFFF, 0x0010_0000],
        sweep=None,
        stalled=[0, 1],
    ),
}


def case_setup(name, case):
    rng = random.Random(name)
    samples = make_signal(case["stations"], case["length"], case["noise"], rng)
    counts = [(case["first_count"] + k) & ((1 << 40) - 1) for k in range(case["length"])]
    tracked = [case["stations"][k] for k in case["tracks"]]
    start_chips = case.get("start_chips", [None] * len(tracked))
    lock_thrs = case.get("lock_thrs", [0x00100000] * len(tracked))
    configs = [channel_for(st, case["first_count"], start, gains, error, code_freq,
                           start_chip, lock_thr)
               for st, start, gains, error, code_freq, start_chip, lock_thr
               in zip(tracked, case["starts"], case["gains"], case["carrier_errors"],
                      case["code_freqs"], start_chips, lock_thrs)]
    restart = None
    if case.get("restart"):
        channel, stop, enable, start = case["restart"]
        config = channel_for(tracked[channel], case["first_count"], start,
                             case["gains"][channel], case["carrier_errors"][channel],
                             case["code_freqs"][channel])
        restart = dict(channel=channel, stop=stop, enable=enable, config=config)
    return samples, counts, configs, restart


def write_case(name, case, directory):
    samples, counts, configs, restart = case_setup(name, case)
    records, channels = track(samples, counts, configs, restart)
    for channel in case.get("first_skipped", []):
        first = next(r for r in records if r["channel"] == channel)
        if not first["skipped"]:
            raise SystemExit(f"{name}: first epoch of channel {channel} is not after a skipped P = 0")
    for channel in case.get("stalled", []):
        if channels[channel].stalls == 0:
            raise SystemExit(f"{name}: channel {channel} never stands still on P = 0")

    sweep = case["sweep"] or (0, 0, 0.0, 0.0, 0)
    if restart is None:
        restart_words = [MASK32, 0, 0, 0, 0]
    else:
        restart_words = [restart["channel"], restart["stop"], restart["enable"],
                         restart["config"]["start_chip"], restart["config"]["start_count"]]
    header = [case["first_count"], len(samples), len(records), case["period"],
              len(configs), sweep[0], sweep[1],
              round(sweep[2] * 32768) & ((1 << 64) - 1), round(sweep[3] * 32768), sweep[4]]
    banner = f"// Generated by gen_tracking.py, case {name}\n"
    with open(directory / f"{name}.cfg", "w") as out:
        out.write(banner)
        for word in header + restart_words:
            out.write(f"{word:016x}\n")
        for cfg in configs:
            for key in ("seed", "start_chip", "start_count", "carrier", "code_freq",
                        "gains", "lock_thr"):
                out.write(f"{cfg[key]:016x}\n")
    with open(directory / f"{name}.smp", "w") as out:
        out.write(banner)
        for i, q in samples:
            out.write(f"{i & 0xFFFF:04x}{q & 0xFFFF:04x}\n")
    with open(directory / f"{name}.rec", "w") as out:
        out.write(banner)
        for r in records:
            word = (r["channel"] << 60) | (r["lock"] << 58) | (r["count"] << 16) | r["fraction"]
            out.write(f"{word:016x}\n")
    return records


def compare_with_model(name, case, records):
    # Cross-check against the reference model of the repository
    root = pathlib.Path(__file__).resolve().parents[3]
    sys.path.insert(0, str(root / "model"))
    import ttm_model

    samples, counts, configs, restart = case_setup(name, case)
    first = case["first_count"]
    runs = [(c, cfg, None, None) for c, cfg in enumerate(configs)]
    if restart is not None:
        c = restart["channel"]
        runs[c] = (c, configs[c], None, first + restart["stop"])
        runs.append((c, restart["config"], None, None))
    epochs = []
    for c, cfg, start, stop in runs:
        config = ttm_model.ChannelConfig(seed=cfg["seed"], start_chip=cfg["start_chip"],
                                         start=cfg["start_count"], carrier=cfg["carrier"],
                                         code_freq=cfg["code_freq"], gains=cfg["gains"],
                                         lock_threshold=cfg["lock_thr"])
        epochs += ttm_model.track_arrays([i for i, _ in samples], [q for _, q in samples],
                                         first, config, channel=c, start_count=start,
                                         stop_count=stop)
    epochs.sort(key=lambda e: (e.sample, e.channel))
    model = [(e.channel, e.count, e.fraction, e.lock) for e in epochs]
    ours = [(r["channel"], r["count"], r["fraction"], r["lock"]) for r in records]
    differences = sum(1 for a, b in zip(model, ours) if a != b) + abs(len(model) - len(ours))
    print(f"{name}: {len(ours)} records, {len(model)} from the model, {differences} differ")
    return differences


def main():
    directory = pathlib.Path(__file__).resolve().parent
    check_model = "--check-model" in sys.argv
    names = [a for a in sys.argv[1:] if not a.startswith("--")] or list(CASES)
    failures = 0
    for name in names:
        case = CASES[name]
        records = write_case(name, case, directory)
        if check_model:
            failures += compare_with_model(name, case, records)
            continue
        print(f"{name}: {len(records)} records")
        for r in records:
            st = case["stations"][case["tracks"][r["channel"]]]
            time = (r["count"] - case["first_count"]) + r["fraction"] / 32768.0
            cycles = (time - st["delay"]) / (HALF_CHIPS / st["rate"])
            offset = (cycles - round(cycles)) * HALF_CHIPS / st["rate"]
            print(f"  ch{r['channel']} n={r['n']:6d} lock={r['lock']} q={r['q']:7d} "
                  f"prompt={r['prompt']:9d} offset={offset:+.4f}"
                  + (" skipped" if r["skipped"] else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
