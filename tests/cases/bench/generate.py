#!/usr/bin/env python3
# ==============================================================================
# generate.py : chip testbench vectors from the reference model
# ==============================================================================

import argparse
import pathlib
import sys
import time
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ttm_model as model  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent

WORD_RATE = 20e6
SAMPLE_RATE = 5e6
BIN_HZ = SAMPLE_RATE / model.FRAME_LENGTH
CARRIER_HZ = 14.0e9
AID = round(2**24 * SAMPLE_RATE / CARRIER_HZ)
WRITE_SPACING = 48
SETTLE = 400
DETECTION_RATIO = 6.0


# ------------------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------------------

@dataclass
class Station:
    seed: int
    amplitude: float
    epoch: float
    doppler: float = 0.0
    code_rate: float = 0.0
    phase: float = 0.0
    first_word: int = 0
    last_word: int = None

    def describe(self):
        text = (f"seed 0x{self.seed:03x}, amplitude {self.amplitude:g} LSB, code epoch at sample "
                f"{self.epoch:g}, Doppler {self.doppler:g} Hz")
        if self.code_rate:
            text += f", code rate {self.code_rate * 1e6:+.3f} ppm"
        return text


def chip_values(seed):
    return 1.0 - 2.0 * np.array(model.gold_period(seed), dtype=float)


def station_words(station, count):
    """Complex baseband of one station on the ADC word grid.

    Word k integrates the signal over [k - 0.5, k + 0.5) word periods, and
    decimated sample n stands for word 4n - 10, so a code epoch at sample time
    s lies at word time 4s - 10.
    """
    first = station.first_word
    last = count if station.last_word is None else min(station.last_word, count)
    words = np.zeros(count, dtype=complex)
    if last <= first:
        return words
    k = np.arange(first, last, dtype=float)
    epoch_word = 4.0 * station.epoch - 10.0
    scale = (1.0 + station.code_rate) / 8.0
    begin = (k - 0.5 - epoch_word) * scale
    end = (k + 0.5 - epoch_word) * scale
    chip_begin = np.floor(begin)
    chip_end = np.floor(end)
    chips = chip_values(station.seed)
    value_begin = chips[chip_begin.astype(np.int64) % model.CODE_LENGTH]
    value_end = chips[chip_end.astype(np.int64) % model.CODE_LENGTH]
    share_end = np.where(chip_end > chip_begin, (end - chip_end) / (end - begin), 0.0)
    envelope = value_begin * (1.0 - share_end) + value_end * share_end
    carrier = np.exp(1j * (2 * np.pi * station.doppler * k / WORD_RATE + station.phase))
    words[first:last] = station.amplitude * envelope * carrier
    return words


def adc_words(stations, count, noise, seed):
    signal = np.zeros(count, dtype=complex)
    for station in stations:
        signal += station_words(station, count)
    random = np.random.RandomState(seed)
    signal += noise * (random.standard_normal(count) + 1j * random.standard_normal(count))
    i_raw = np.round(signal.real).astype(np.int64)
    q_raw = np.round(signal.imag).astype(np.int64)
    i_words = np.clip(i_raw, -2048, 2047)
    q_words = np.clip(q_raw, -2048, 2047)
    return i_words, q_words, (i_words != i_raw).astype(int), (q_words != q_raw).astype(int)


def carrier_word(doppler):
    return round(doppler * 2**32 / SAMPLE_RATE) & model.MASK32


# ------------------------------------------------------------------------------
# Floating-point acquisition
# ------------------------------------------------------------------------------

def float_acquisition(frame_i, frame_q, seed, start_chip):
    frame = np.asarray(frame_i, dtype=float) + 1j * np.asarray(frame_q, dtype=float)
    code = np.zeros(model.FRAME_LENGTH)
    chips = np.array(model.gold_chips(seed, model.SEGMENT_LENGTH // 2, start_chip))
    code[:model.SEGMENT_LENGTH] = np.repeat(1.0 - 2.0 * chips, 2)
    frame_spectrum = np.fft.fft(frame)
    code_spectrum = np.fft.fft(code)
    bins = []
    for d in model.DOPPLER_BINS:
        correlation = np.fft.ifft(frame_spectrum * np.conj(np.roll(code_spectrum, d)))
        magnitude = np.abs(correlation.real[:512]) + np.abs(correlation.imag[:512])
        bins.append((magnitude.max(), int(np.argmax(magnitude)), magnitude.mean()))
    best = max(range(5), key=lambda b: bins[b][0])
    ratio = bins[best][0] / bins[best][2]
    return model.DOPPLER_BINS[best], bins[best][1], ratio


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

@dataclass
class Channel:
    number: int
    station: Station
    start_near: int
    gains: int
    threshold: int
    carrier_error: float = 0.0
    code_freq: int = None
    replica_offset: float = 0.0

    def start(self):
        """Start count and chip that put the replica near the loop's null.

        The null lies where the replica epoch is half a sample after the code
        epoch, so the start is aligned to that point (moved by replica_offset)
        and rounded to a sample.
        """
        reference = self.station.epoch + 0.5 + self.replica_offset
        period = model.HALF_CHIPS / (1.0 + self.station.code_rate)
        base = reference + period * np.floor((self.start_near - reference) / period)
        chip = int(round((self.start_near - base) / period * model.CODE_LENGTH))
        if chip >= model.CODE_LENGTH:
            chip -= model.CODE_LENGTH
            base += period
        return int(round(base + chip * period / model.CODE_LENGTH)), chip

    def writes(self):
        start, chip = self.start()
        address = model.CH_BASE + model.CH_STRIDE * self.number
        code_freq = self.code_freq
        if code_freq is None:
            code_freq = round(self.station.code_rate * 2**32)
        return [
            (address + model.CH_CODE, self.station.seed | chip << 16),
            (address + model.CH_START, start),
            (address + model.CH_CARRIER, carrier_word(self.station.doppler + self.carrier_error)),
            (address + model.CH_CODE_FREQ, code_freq & model.MASK32),
            (address + model.CH_GAINS, self.gains),
            (address + model.CH_LOCK_THR, self.threshold),
        ]


@dataclass
class Run:
    name: str
    purpose: str
    samples: int
    stations: list
    noise: object
    noise_seed: int
    setup: list = field(default_factory=list)
    timed: list = field(default_factory=list)
    channels: list = field(default_factory=list)
    by_tag: bool = False
    notes: list = field(default_factory=list)

    @property
    def words(self):
        return 4 * self.samples

    def writes(self):
        setup = list(self.setup)
        for channel in self.channels:
            setup.extend(channel.writes())
        writes = [(WRITE_SPACING * (index + 1), address, data)
                  for index, (address, data) in enumerate(setup)]
        writes.extend(self.timed)
        writes.sort(key=lambda write: write[0])
        return writes


def acq_code(seed, start_chip):
    return seed | start_chip << 16


def segment_start(station, frame, lag):
    """Segment start chip that puts the station at a lag in a frame."""
    chip = (frame * model.FRAME_LENGTH - station.epoch) / 2.0
    return int(round(chip + lag / 2.0)) % model.CODE_LENGTH


def control(acquisition=False, autostep=False, channels=()):
    value = int(acquisition) | int(autostep) << 3
    for channel in channels:
        value |= 1 << (4 + channel)
    return value


def mid_frame(frame):
    return frame * model.FRAME_LENGTH + model.FRAME_LENGTH // 2


REMOTE_GAINS = model.gains_word(5, 1, 3, AID)
LOOP_GAINS = model.gains_word(5, 1, 3, 0)


def workload_run():
    own = Station(seed=0x155, amplitude=500, epoch=137.25, phase=1.0)
    east = Station(seed=0x0A7, amplitude=300, epoch=781.6, doppler=4700.0,
                   code_rate=4700.0 / CARRIER_HZ, phase=0.4)
    west = Station(seed=0x31E, amplitude=260, epoch=1503.35, doppler=-5100.0,
                   code_rate=-5100.0 / CARRIER_HZ, phase=2.2)
    run = Run("workload", "sustained workload: acquisition on every frame, both channels",
              samples=19 * model.FRAME_LENGTH + 2, stations=[own, east, west],
              noise=120.0, noise_seed=101)
    run.setup = [(model.ACQ_CODE, acq_code(east.seed, segment_start(east, 1, 300)))]
    run.channels = [
        Channel(0, own, 1700, LOOP_GAINS, 1_000_000, carrier_error=0.0),
        Channel(1, east, 1800, REMOTE_GAINS, 600_000, carrier_error=45.0),
    ]
    run.timed = [
        (mid_frame(1), model.CONTROL, control(True, True, (0, 1))),
        (mid_frame(10), model.ACQ_CODE, acq_code(west.seed, segment_start(west, 10, 100))),
    ]
    run.notes = ["ACQ_CODE searches the east station from frame 1 and the west station "
                 "from frame 10, with code_autostep, so each detection recurs every fourth frame.",
                 "The Doppler offsets keep the beat between stations near a whole number of "
                 "cycles per code period. Cross-correlation with the strong own station then "
                 "leaves the prompt phase steady, and the carrier locks hold."]
    return run


def acq_bins_run():
    seed = 0x1D9
    start = 400
    frames = [
        # frame, Doppler bin, lag, amplitude, noise
        (1, -2, 0, 400, 100.0),
        (2, -1, 158, 400, 100.0),
        (3, 1, 275, 400, 100.0),
        (4, 2, 511, 400, 100.0),
        (5, 0, 424, 400, 100.0),
        (6, 0, 600, 400, 100.0),
        (7, 0, -424, 400, 100.0),
        (8, 1, 333, None, None),
    ]
    samples = 9 * model.FRAME_LENGTH + 2
    noise = np.full(4 * samples, 100.0)
    stations = []
    for frame, doppler_bin, lag, amplitude, level in frames:
        first = frame * 4 * model.FRAME_LENGTH - 10
        if amplitude is None:
            # -15 dB per ADC word, quarter of full scale (512 LSB rms per component)
            level = 512.0 / np.sqrt(1.0 + 10**-1.5)
            amplitude = np.sqrt(2.0 * 10**-1.5) * level
        noise[first:first + 4 * model.FRAME_LENGTH] = level
        stations.append(Station(seed=seed, amplitude=amplitude,
                                epoch=frame * model.FRAME_LENGTH - 2 * start + lag - 0.5,
                                doppler=doppler_bin * BIN_HZ, phase=0.7 * frame,
                                first_word=first, last_word=first + 4 * model.FRAME_LENGTH))
    run = Run("acq_bins", "acquisition only: Doppler bins, lags, non-aliasing and a weak frame",
              samples=samples, stations=stations, noise=noise, noise_seed=202)
    run.setup = [(model.ACQ_CODE, acq_code(seed, start))]
    run.timed = [(mid_frame(1), model.CONTROL, control(True))]
    run.notes = [
        f"Segment start chip {start}, seed 0x{seed:03x}, no autostep. Each frame k holds one "
        "signal whose lag against the segment is given below (frame 0 is noise only). The "
        "code epoch lies half a sample before the lag, which centres the correlation peak "
        "on it.",
        "frame 1: bin -2, lag 0; frame 2: bin -1, lag 158; frame 3: bin +1, lag 275; "
        "frame 4: bin +2, lag 511; frame 5: bin 0, lag 424; frame 6: bin 0, delay 600 "
        "(outside the searched lags, no peak); frame 7: bin 0, advance 424 (no peak); "
        "frame 8: bin +1, lag 333, 15 dB below the noise at a quarter of full scale.",
    ]
    return run


def fraction_run():
    seed = 0x3F0
    early = Station(seed=seed, amplitude=400, epoch=796.25, doppler=300.0, phase=0.2)
    late = Station(seed=seed, amplitude=400, epoch=1500.75, doppler=300.0, phase=1.3)
    run = Run("fraction", "tracking only: quarter-sample delays, borrow and carry",
              samples=12 * model.FRAME_LENGTH + 2, stations=[early, late],
              noise=40.0, noise_seed=303)
    lag_code_freq = -round(0.005 * 2**32 / 1800)
    run.channels = [
        Channel(0, early, early.epoch + 0.75 + 2046 - 1800, LOOP_GAINS, 1_000_000,
                code_freq=lag_code_freq, replica_offset=0.25),
        Channel(1, late, 1100, LOOP_GAINS, 1_000_000, replica_offset=-0.8),
    ]
    run.timed = [(1000, model.CONTROL, control(channels=(0, 1)))]
    return run


def plain_run(name, purpose, seed, noise_seed, epoch, doppler, autostep=True, by_tag=False,
              channels=1, notes=()):
    station = Station(seed=seed, amplitude=400, epoch=epoch, doppler=doppler,
                      code_rate=doppler / CARRIER_HZ, phase=0.5)
    run = Run(name, purpose, samples=4 * model.FRAME_LENGTH + 2, stations=[station],
              noise=100.0, noise_seed=noise_seed, by_tag=by_tag, notes=list(notes))
    run.setup = [(model.ACQ_CODE, acq_code(seed, segment_start(station, 1, 200)))]
    gains = [model.gains_word(5, 1, 3, AID), model.gains_word(4, 1, 3, AID),
             model.gains_word(6, 2, 2, AID)]
    run.channels = [Channel(number, station, 1700, gains[number], 1_000_000, carrier_error=25.0)
                    for number in range(channels)]
    run.timed = [(mid_frame(1), model.CONTROL,
                  control(True, autostep, tuple(range(channels))))]
    return run


BY_TAG = ("Every frame's result set is listed. The frames that the run's own event drops are "
          "not published, so published sets are matched by tag.")


def all_runs():
    return [
        workload_run(),
        acq_bins_run(),
        fraction_run(),
        plain_run("mbist_live", "plain signal while MBIST runs", 0x0E1, 401, 1811.5, 1500.0,
                  autostep=False, by_tag=True, notes=[BY_TAG]),
        plain_run("adc_reset", "plain signal for the ADC interface reset", 0x36B, 402, 1900.25,
                  -800.0, notes=["Results and records hold for an uninterrupted word stream. "
                                 "After an ADC interface reset the sample count continues while "
                                 "the words restart, so they apply up to the reset only."]),
        plain_run("pps", "plain signal beside 1PPS records", 0x12D, 403, 1850.75, 3400.0),
        plain_run("rate", "plain signal with clk_adc 1% fast (same words as nominal)", 0x155,
                  404, 1777.5, -3000.0),
        plain_run("overrun", "plain signal with frames skipped while acquisition is busy",
                  0x0A7, 405, 1930.4, 700.0, autostep=False, by_tag=True, notes=[BY_TAG]),
        plain_run("records", "plain signal, two channels with epochs in one sample", 0x31E,
                  406, 1760.6, -1200.0, channels=2),
        plain_run("resets", "plain signal for chip resets", 0x1D9, 407, 1995.1, 4100.0),
    ]


# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

@dataclass
class Outcome:
    run: Run
    i_words: np.ndarray
    q_words: np.ndarray
    ovr_i: np.ndarray
    ovr_q: np.ndarray
    writes: list
    chip: model.ChipRun
    checks: list


def simulate(run):
    i_words, q_words, ovr_i, ovr_q = adc_words(run.stations, run.words, run.noise, run.noise_seed)
    writes = run.writes()
    chip = model.Chip().run(i_words, q_words, writes)

    # Writes that complete up to SETTLE samples early must not change the outcome.
    early = [(max(count - SETTLE, 0), address, data) for count, address, data in writes]
    shifted = model.Chip().run(i_words, q_words, early)
    if expected_lines(chip) != expected_lines(shifted):
        raise RuntimeError(f"{run.name}: outcome depends on when the writes complete")

    checks = []
    for result in chip.results:
        frame = slice(result.tag, result.tag + model.FRAME_LENGTH)
        float_bin, float_lag, ratio = float_acquisition(
            chip.samples_i[frame], chip.samples_q[frame], result.seed, result.start_chip)
        fixed_bin, fixed_lag = result.best()
        detected = ratio >= DETECTION_RATIO
        agree = (fixed_bin, fixed_lag) == (float_bin, float_lag)
        if detected and not agree:
            raise RuntimeError(f"{run.name}: frame {result.tag} gives bin {fixed_bin} lag "
                               f"{fixed_lag}, floating point bin {float_bin} lag {float_lag}")
        checks.append((result.tag, fixed_bin, fixed_lag, float_bin, float_lag, ratio, detected))
    return Outcome(run, i_words, q_words, ovr_i, ovr_q, writes, chip, checks)


def expected_lines(chip):
    results = []
    for result in chip.results:
        results.append(f"{result.tag:010x}")
        for peak_value, lag, total in result.bins:
            results += [f"{peak_value:05x}", f"{lag:03x}", f"{total:07x}"]
        results.append(f"{0x100 | result.tag >> 32:03x}")
    records = [f"{epoch.record(valid=True):016x}" for epoch in chip.epochs]
    return results, records


def file_texts(outcome):
    run = outcome.run
    generated = f"// Generated by tests/cases/bench/generate.py, run {run.name}; do not edit"
    words = (outcome.ovr_q << 25 | outcome.ovr_i << 24 | (outcome.q_words & 0xFFF) << 12
             | (outcome.i_words & 0xFFF))
    results, records = expected_lines(outcome.chip)
    texts = {
        "adc_words.hex": [generated, "// {adc_ovr_q, adc_ovr_i, adc_q[11:0], adc_i[11:0]}, "
                          "line k is word k"] + [f"{word:07x}" for word in words.tolist()],
        "writes.hex": [generated, "// {sample_count[31:0], address[7:0], data[31:0]}"]
                      + [f"{count:08x}{address:02x}{data:08x}"
                         for count, address, data in outcome.writes],
        "results.hex": [generated, "// 17 lines per set: tag[39:0], then peak, lag and sum of bins "
                        "b = 0..4, then RESULT_TAG_HI as read"]
                       + results,
        "records.hex": [generated, "// epoch records as read from RECORD_HI and RECORD_LO"]
                       + records,
        "sizes.hex": [generated, "// words, writes, result sets, records"]
                     + [f"{n:08x}" for n in (len(words), len(outcome.writes),
                                             len(outcome.chip.results), len(records))],
        "info.txt": info_lines(outcome),
    }
    return {name: "\n".join(lines) + "\n" for name, lines in texts.items()}


REGISTER_NAMES = {model.CONTROL: "CONTROL", model.ACQ_CODE: "ACQ_CODE"}
CHANNEL_NAMES = ["CH_CODE", "CH_START", "CH_CARRIER", "CH_CODE_FREQ", "CH_GAINS", "CH_LOCK_THR"]


def register_name(address):
    if address in REGISTER_NAMES:
        return REGISTER_NAMES[address]
    channel, offset = divmod(address - model.CH_BASE, model.CH_STRIDE)
    return f"{CHANNEL_NAMES[offset]}({channel})"


def info_lines(outcome):
    run = outcome.run
    chip = outcome.chip
    frames = len(chip.samples_i) // model.FRAME_LENGTH
    noise = np.atleast_1d(run.noise)
    lines = [
        "Generated by tests/cases/bench/generate.py; do not edit.",
        "",
        f"Run {run.name}: {run.purpose}.",
        "",
        f"ADC words:      {run.words} (decimated samples 0 to {run.samples - 1}, "
        f"{run.words / WORD_RATE * 1e3:.3f} ms)",
        f"Frames:         {frames} complete, {len(chip.results)} processed",
        f"Epoch records:  {len(chip.epochs)}",
        f"Clipped words:  {int(np.count_nonzero(outcome.ovr_i | outcome.ovr_q))}",
        f"Noise:          {noise.min():g} to {noise.max():g} LSB rms per component",
        "",
        "Stations (epoch on the decimated sample grid, amplitude per component):",
    ]
    for station in run.stations:
        lines.append(f"  {station.describe()}")
    if run.channels:
        lines += ["", "Channels:"]
        for channel in run.channels:
            start, chip_number = channel.start()
            lines.append(f"  channel {channel.number}: seed 0x{channel.station.seed:03x}, start "
                         f"count {start} at chip {chip_number}")
    lines += ["", f"Writes (each has taken effect before its sample count, and any of them "
              f"may take effect up to {SETTLE} samples earlier):"]
    for count, address, data in outcome.writes:
        lines.append(f"  {count:6d}  {register_name(address):16s} 0x{data:08x}")
    if chip.results:
        lines += ["", "Results (best bin and lag, fixed point then floating point, "
                  "peak over mean):"]
        for tag, fixed_bin, fixed_lag, float_bin, float_lag, ratio, detected in outcome.checks:
            mark = "peak" if detected else "none"
            lines.append(f"  tag {tag:6d}: bin {fixed_bin:+d} lag {fixed_lag:3d} | "
                         f"bin {float_bin:+d} lag {float_lag:3d} | {ratio:5.1f} {mark}")
    if chip.epochs:
        lines += ["", "Epochs (sample, channel, count + fraction/32768, q, lock):"]
        for epoch in chip.epochs:
            lines.append(f"  {epoch.sample:6d} ch{epoch.channel}  "
                         f"{epoch.count + epoch.fraction / 32768:12.5f}  q {epoch.q:+6d}  "
                         f"lock {epoch.lock}")
    lines += [""] + run.notes if run.notes else []
    lines += ["", "Results and records cover the words in this run. With clk_adc stopped after "
              "the last word, nothing else is published or recorded."]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the chip testbench vectors.")
    parser.add_argument("runs", nargs="*", help="runs to generate (default: all)")
    parser.add_argument("--output", type=pathlib.Path, default=HERE)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in place instead of writing")
    arguments = parser.parse_args()

    runs = [run for run in all_runs() if not arguments.runs or run.name in arguments.runs]
    failed = False
    for run in runs:
        began = time.perf_counter()
        outcome = simulate(run)
        texts = file_texts(outcome)
        folder = arguments.output / run.name
        status = "written"
        if arguments.check:
            stale = [name for name, text in texts.items()
                     if not (folder / name).exists() or (folder / name).read_text() != text]
            status = "matches" if not stale else "differs in " + ", ".join(stale)
            failed |= bool(stale)
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for name, text in texts.items():
                (folder / name).write_text(text)
        peaks = sum(1 for check in outcome.checks if check[-1])
        print(f"{run.name}: {run.words} words, {len(outcome.writes)} writes, "
              f"{len(outcome.chip.results)} result sets ({peaks} detections, bin and lag as floating point), "
              f"{len(outcome.chip.epochs)} records, {time.perf_counter() - began:.1f} s, {status}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
