# ==============================================================================
# test_ttm_model.py : self-tests of the reference model
# ==============================================================================

import math
import pathlib
import subprocess
import sys

import numpy as np
import pytest

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE.parent / "tests" / "cases" / "bench"
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(BENCH))

import generate  # noqa: E402
import ttm_model as model  # noqa: E402

# Every check below is a plain function that raises AssertionError. Each test
# runs it on the model and then on a deliberately wrong input, which must fail.


# ------------------------------------------------------------------------------
# Mixer table
# ------------------------------------------------------------------------------

def check_mixer(cos_sin):
    for angle in range(256):
        cos, sin = cos_sin(angle << 24)
        theta = 2 * math.pi * angle / 256
        assert abs(cos - 2047 * math.cos(theta)) <= 0.5, angle
        assert abs(sin - 2047 * math.sin(theta)) <= 0.5, angle


def test_mixer_table():
    assert model.sine(0) == 0 and model.sine(64) == 2047 and model.sine(32) == 1447
    check_mixer(model.mixer_cos_sin)
    assert model.mixer_cos_sin(0x40FF_FFFF) == model.mixer_cos_sin(0x4000_0000)
    with pytest.raises(AssertionError):
        check_mixer(lambda phase: model.mixer_cos_sin(phase)[::-1])


# ------------------------------------------------------------------------------
# Gold code
# ------------------------------------------------------------------------------

def check_gold(chips):
    chips = list(chips)
    assert chips[:1023] == chips[1023:2046], "period is not 1023"
    for divisor in (3, 11, 31, 33, 93, 341):
        assert chips[:1023] != chips[divisor:divisor + 1023], f"period {divisor}"
    assert sum(chips[:1023]) == 512, "unbalanced"


def test_gold_code():
    for seed in (0x155, 0x0A7, 0x31E, 0x1D9, 0x3F0):
        check_gold(model.gold_chips(seed, 2046))
    with pytest.raises(AssertionError):
        check_gold(model.shift_register_chips(0x155, 2046, g2_taps=(2, 3, 6, 8, 10)))


def test_gold_start_and_cross_correlation():
    assert model.gold_chips(0x200, 1) == [0]
    assert model.gold_chips(0x1FF, 1) == [1]
    assert model.gold_chips(0x155, 5, start=1021) == model.gold_chips(0x155, 1026)[1021:]
    first = 1 - 2 * np.array(model.gold_period(0x155))
    second = 1 - 2 * np.array(model.gold_period(0x0A7))
    values = {int(np.dot(first, np.roll(second, shift))) for shift in range(1023)}
    assert values <= {-65, -1, 63}


# ------------------------------------------------------------------------------
# Twiddles and transforms
# ------------------------------------------------------------------------------

def check_twiddles(table):
    for m, (cos, sin) in enumerate(table):
        theta = 2 * math.pi * m / 1024
        assert abs(cos - round(32767 * math.cos(theta))) <= 2, m
        assert abs(sin - round(32767 * math.sin(theta))) <= 2, m


def test_cordic_twiddles():
    angles = tuple(round(math.atan(2.0**-i) * 2**24 / (2 * math.pi)) for i in range(16))
    assert angles == model.CORDIC_ANGLES
    assert model.CORDIC_GAIN == round(0.60725293510 * 131068)
    check_twiddles(model.twiddle_table())
    assert model.twiddle(256) == (-model.twiddle(0)[1], model.twiddle(0)[0])
    with pytest.raises(AssertionError):
        check_twiddles([model.cordic(m, gain=79000) for m in range(256)])


def random_frame(seed, scale=16000):
    random = np.random.RandomState(seed)
    return (random.randint(-scale, scale, model.FRAME_LENGTH),
            random.randint(-scale, scale, model.FRAME_LENGTH))


def check_fft_pair(forward, inverse, re, im):
    out_re, out_im = inverse(*forward(re, im))
    error = (out_re + 1j * out_im) - (np.asarray(re) + 1j * np.asarray(im)) / 1024
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5
    assert np.max(np.abs(error.real)) <= 4 and np.max(np.abs(error.imag)) <= 4


def test_fft_pair_returns_scaled_copy():
    re, im = random_frame(1)
    check_fft_pair(model.fft_dif_arrays, model.ifft_dit_arrays, re, im)

    def natural_order(re, im):
        out_re, out_im = model.fft_dif_arrays(re, im)
        return out_re[model.REV10], out_im[model.REV10]

    with pytest.raises(AssertionError):
        check_fft_pair(natural_order, model.ifft_dit_arrays, re, im)


def check_forward(positions_re, positions_im, re, im):
    expected = np.fft.fft(np.asarray(re) + 1j * np.asarray(im)) / 1024
    error = (positions_re + 1j * positions_im) - expected[model.REV10]
    assert np.max(np.abs(error)) < 6


def test_forward_matches_dft_in_bit_reversed_positions():
    re, im = random_frame(2)
    check_forward(*model.fft_dif_arrays(re, im), re, im)
    assert model.rev10(1) == 512 and model.rev10(0x155) == 0x2AA
    with pytest.raises(AssertionError):
        check_forward(*model.fft_dif_arrays(re, -im), re, im)


def test_tuple_interfaces_agree_with_arrays():
    re, im = random_frame(3)
    frame = list(zip(re.tolist(), im.tolist()))
    spectrum = model.fft_dif(frame)
    array_re, array_im = model.fft_dif_arrays(re, im)
    assert spectrum == list(zip(array_re.tolist(), array_im.tolist()))
    code = model.fft_dif(model.code_segment(0x155, 17))
    lags = model.ifft_dit(model.product(spectrum, code, 1))
    assert model.peak(lags) == model.acquire(frame, 0x155, 17)[3]


# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

def reference_capture(i_words, q_words, nco_freq):
    """Per-word evaluation of the mixer and half-band formulas."""
    mixed = []
    for w, (i, q) in enumerate(zip(i_words, q_words)):
        cos, sin = model.mixer_cos_sin((w * nco_freq) & model.MASK32)
        mixed.append((model.sat16((i * cos + q * sin + 128) >> 8),
                      model.sat16((q * cos - i * sin + 128) >> 8)))

    def stage(x, taps, shift):
        out = []
        for m in range(len(x) // 2):
            total = [0, 0]
            for k, tap in enumerate(taps):
                j = 2 * m + 1 - k
                if j >= 0:
                    total[0] += tap * x[j][0]
                    total[1] += tap * x[j][1]
            out.append(tuple(model.sat16((t + (1 << (shift - 1))) >> shift) for t in total))
        return out

    return stage(stage(mixed, model.HALFBAND1.tolist(), 5), model.HALFBAND2.tolist(), 9)


def test_capture_matches_per_word_formula():
    random = np.random.RandomState(4)
    i_words = random.randint(-2048, 2048, 400).tolist()
    q_words = random.randint(-2048, 2048, 400).tolist()
    i_words[100:140] = [2047] * 40
    q_words[100:140] = [-2048] * 40
    nco = 0x1234_5678
    expected = reference_capture(i_words, q_words, nco)
    assert model.capture(zip(i_words, q_words), nco) == expected
    assert len(expected) == 100


def check_group_delay(samples, word):
    values = np.abs(np.asarray(samples))
    centre = int(np.argmax(values))
    assert 4 * centre - 10 == word
    assert np.array_equal(values[centre - 3:centre], values[centre + 1:centre + 4][::-1])


def test_capture_group_delay_is_ten_words():
    words = [(0, 0)] * 200
    words[50] = (1000, 0)
    samples = [v[0] for v in model.capture(words)]
    check_group_delay(samples, 50)
    with pytest.raises(AssertionError):
        check_group_delay(samples, 54)


def check_tone(samples_i, samples_q, frequency):
    spectrum = np.abs(np.fft.fft(np.asarray(samples_i) + 1j * np.asarray(samples_q)))
    expected = round(frequency / generate.SAMPLE_RATE * len(spectrum)) % len(spectrum)
    assert int(np.argmax(spectrum)) == expected
    others = np.delete(spectrum, expected)
    assert spectrum[expected] > 100 * others.max()


def tone_words(frequency, count):
    k = np.arange(count)
    tone = 1500 * np.exp(2j * np.pi * frequency * k / generate.WORD_RATE)
    return np.round(tone.real).astype(np.int64), np.round(tone.imag).astype(np.int64)


def test_decimated_tone_lands_on_its_frequency():
    frequency = 37 * generate.SAMPLE_RATE / 1024
    i_words, q_words = tone_words(frequency + 3e6, 4 * (1024 + 64))
    nco = round(3e6 / generate.WORD_RATE * 2**32)
    v_i, v_q = model.capture_arrays(i_words, q_words, nco)
    check_tone(v_i[64:], v_q[64:], frequency)
    v_i, v_q = model.capture_arrays(i_words, q_words, 0)
    with pytest.raises(AssertionError):
        check_tone(v_i[64:], v_q[64:], frequency)


# ------------------------------------------------------------------------------
# Acquisition
# ------------------------------------------------------------------------------

def frame_with_signal(seed, start, lag, doppler_bin, amplitude, noise, noise_seed):
    frame = 1
    station = generate.Station(seed=seed, amplitude=amplitude,
                               epoch=frame * 1024 - 2 * start + lag - 0.5,
                               doppler=doppler_bin * generate.BIN_HZ, phase=0.3)
    i_words, q_words, _, _ = generate.adc_words([station], 4 * 2048, noise, noise_seed)
    v_i, v_q = model.capture_arrays(i_words, q_words)
    return v_i[1024:2048], v_q[1024:2048]


def check_matches_float(bins, float_bin, float_lag):
    fixed = model.AcquisitionResult(0, 0, 0, bins).best()
    assert fixed == (float_bin, float_lag), (fixed, float_bin, float_lag)


@pytest.mark.parametrize("doppler_bin,lag", [(-2, 3), (-1, 100), (0, 511), (1, 260), (2, 0)])
def test_acquisition_finds_bin_and_lag(doppler_bin, lag):
    v_i, v_q = frame_with_signal(0x155, 700, lag, doppler_bin, 400, 100.0, 11)
    bins = model.acquire_arrays(v_i, v_q, 0x155, 700)
    assert model.AcquisitionResult(0, 0, 0, bins).best() == (doppler_bin, lag)
    float_bin, float_lag, ratio = generate.float_acquisition(v_i, v_q, 0x155, 700)
    assert ratio > 15
    check_matches_float(bins, float_bin, float_lag)


def test_weak_frame_lag_matches_floating_point():
    noise = 512.0 / math.sqrt(1.0 + 10**-1.5)
    amplitude = math.sqrt(2.0 * 10**-1.5) * noise
    v_i, v_q = frame_with_signal(0x0A7, 123, 333, 1, amplitude, noise, 12)
    assert 440 < np.std(generate.adc_words([], 4096, noise, 12)[0]) < 580
    bins = model.acquire_arrays(v_i, v_q, 0x0A7, 123)
    float_bin, float_lag, ratio = generate.float_acquisition(v_i, v_q, 0x0A7, 123)
    assert ratio > generate.DETECTION_RATIO
    assert (float_bin, float_lag) == (1, 333)
    check_matches_float(bins, float_bin, float_lag)
    wrong_bin, wrong_lag, _ = generate.float_acquisition(v_i, v_q, 0x0A7, 124)
    with pytest.raises(AssertionError):
        check_matches_float(bins, wrong_bin, wrong_lag)


def test_search_window_does_not_alias():
    delayed = frame_with_signal(0x1D9, 50, 600, 0, 400, 100.0, 13)
    advanced = frame_with_signal(0x1D9, 50, -424, 0, 400, 100.0, 13)
    inside = frame_with_signal(0x1D9, 50, 424, 0, 400, 100.0, 13)
    found = model.acquire_arrays(*inside, 0x1D9, 50)[2]
    assert found[1] == 424
    for frame in (delayed, advanced):
        peak_value, lag, total = model.acquire_arrays(*frame, 0x1D9, 50)[2]
        assert peak_value < found[0] / 3
        assert peak_value * 512 < 6 * total


def test_peak_prefers_smaller_lag_and_sums_magnitudes():
    re = np.zeros(1024, dtype=np.int64)
    im = np.zeros(1024, dtype=np.int64)
    re[[7, 300]] = [-40, 25]
    im[[7, 300, 700]] = [0, -15, 999]
    assert model.peak_arrays(re, im) == (40, 7, 80)
    im[600] = -32768
    assert model.peak_arrays(re, im) == (40, 7, 80)


def test_product_saturates_and_shifts_code_spectrum():
    frame = [(32767, 32767)] + [(0, 0)] * 1023
    code = [(0, 0)] * 1024
    code[model.rev10(1023)] = (32767, -32768)
    out = model.product(frame, code, 1)
    assert out[0] == (-256, 32767)
    assert model.product(frame, code, 0)[0] == (0, 0)


# ------------------------------------------------------------------------------
# Tracking
# ------------------------------------------------------------------------------

def tracked(epoch, doppler=0.0, samples=9000, noise=60.0, **channel):
    station = generate.Station(seed=0x3F0, amplitude=400, epoch=epoch, doppler=doppler,
                               phase=0.6)
    i_words, q_words, _, _ = generate.adc_words([station], 4 * samples, noise, 21)
    v_i, v_q = model.capture_arrays(i_words, q_words)
    setup = generate.Channel(0, station, 500, generate.LOOP_GAINS, 1_000_000, **channel)
    start, chip = setup.start()
    config = model.ChannelConfig(seed=0x3F0, start_chip=chip, start=start,
                                 carrier=generate.carrier_word(doppler), gains=setup.gains,
                                 lock_threshold=setup.threshold,
                                 code_freq=(setup.code_freq or 0) & model.MASK32)
    return model.track(zip(v_i.tolist(), v_q.tolist()), 0, config)


def check_converged(epochs, epoch):
    last = epochs[-1]
    expected = epoch + model.HALF_CHIPS * round((last.sample - epoch) / model.HALF_CHIPS)
    assert abs(last.count + last.fraction / 32768 - expected) < 0.08
    assert last.lock == 3


@pytest.mark.parametrize("epoch", [300.0, 300.25, 300.5, 300.75])
def test_tracking_converges_on_the_epoch(epoch):
    epochs = tracked(epoch, doppler=900.0)
    check_converged(epochs, epoch)
    with pytest.raises(AssertionError):
        check_converged(epochs, epoch + 0.25)


def check_time_arithmetic(epoch):
    time = epoch.sample * 32768 + epoch.base - epoch.q - 16384
    assert 0 <= epoch.fraction < 32768
    assert epoch.count * 32768 + epoch.fraction == time


def test_record_time_borrows_and_carries():
    borrowed = tracked(300.25, replica_offset=0.25, code_freq=-round(0.005 * 2**32 / 1800))
    carried = tracked(300.75, replica_offset=-0.8)
    for epoch in borrowed + carried:
        check_time_arithmetic(epoch)
    assert borrowed[0].base - borrowed[0].q - 16384 < 0
    assert borrowed[0].count == borrowed[0].sample - 1
    assert carried[0].base - carried[0].q - 16384 >= 32768
    assert carried[0].count == carried[0].sample + 1
    wrong = model.Epoch(**{**vars(carried[0]), "count": carried[0].sample})
    with pytest.raises(AssertionError):
        check_time_arithmetic(wrong)


def test_first_epoch_skips_carrier_update():
    epochs = tracked(300.25, doppler=900.0)
    assert epochs[0].carrier == generate.carrier_word(900.0)
    assert epochs[0].cross == 0 and epochs[0].carrier_lock == 0
    assert epochs[1].carrier != epochs[0].carrier


def test_discriminator_truncates_toward_zero():
    assert model.discriminator(3, 1) == 16384
    assert model.discriminator(1, 2) == -10922
    assert model.discriminator(0, 0) == 0
    assert model.discriminator(5, 0) == 32767


def test_record_word_fields():
    word = model.record_word(model.RECORD_EPOCH, 2, 3, 0x12_3456_789A, 0x7FFF, valid=True)
    assert word == 0x2E12_3456_789A_7FFF
    assert model.record_word(model.RECORD_TRANSMIT, 0, 0, 5, 8192) == 0x8000_0000_0005_2000


# ------------------------------------------------------------------------------
# Chip and vectors
# ------------------------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line and not line.startswith("//")]


def committed_results(name):
    folder = BENCH / name
    words = read_hex(folder / "adc_words.hex")
    results = read_hex(folder / "results.hex")
    sets = []
    for offset in range(0, len(results), 17):
        block = results[offset:offset + 17]
        sets.append((block[0], [tuple(block[1 + 3 * b:4 + 3 * b]) for b in range(5)]))
    return words, sets


def check_against_float(words, sets, codes):
    i_words = [model.signed(word, 12) for word in words]
    q_words = [model.signed(word >> 12, 12) for word in words]
    samples_i, samples_q = model.capture_arrays(i_words, q_words)
    detected = 0
    for (tag, bins), (seed, start) in zip(sets, codes):
        frame = slice(tag, tag + 1024)
        float_bin, float_lag, ratio = generate.float_acquisition(
            samples_i[frame], samples_q[frame], seed, start)
        if ratio >= generate.DETECTION_RATIO:
            check_matches_float(bins, float_bin, float_lag)
            detected += 1
    return detected


@pytest.mark.parametrize("name", ["workload", "acq_bins"])
def test_committed_results_match_floating_point(name):
    words, sets = committed_results(name)
    run = {run.name: run for run in generate.all_runs()}[name]
    chip = model.Chip().run(*generate.adc_words(run.stations, run.words, run.noise,
                                                run.noise_seed)[:2], run.writes())
    codes = [(result.seed, result.start_chip) for result in chip.results]
    assert [tag for tag, _ in sets] == [result.tag for result in chip.results]
    assert check_against_float(words, sets, codes) >= 6
    with pytest.raises(AssertionError):
        check_against_float(words, sets, [(seed, (start + 1) % 1023) for seed, start in codes])


def test_acq_bins_run_lands_where_designed():
    _, sets = committed_results("acq_bins")
    best = [model.AcquisitionResult(tag, 0, 0, bins).best() for tag, bins in sets]
    assert best[:5] == [(-2, 0), (-1, 158), (1, 275), (2, 511), (0, 424)]
    assert best[7] == (1, 333)
    strongest = max(bins[2][0] for _, bins in sets[:5])
    for _, bins in sets[5:7]:
        assert max(b[0] for b in bins) < strongest / 3


def test_fraction_run_borrows_and_carries():
    run = {run.name: run for run in generate.all_runs()}["fraction"]
    i_words, q_words, _, _ = generate.adc_words(run.stations, run.words, run.noise, run.noise_seed)
    epochs = model.Chip().run(i_words, q_words, run.writes()).epochs
    for epoch in epochs:
        check_time_arithmetic(epoch)
    assert any(e.base - e.q - 16384 < 0 for e in epochs if e.channel == 0)
    assert any(e.base - e.q - 16384 >= 32768 for e in epochs if e.channel == 1)
    records = read_hex(BENCH / "fraction" / "records.hex")
    assert records == [epoch.record(valid=True) for epoch in epochs]


def test_chip_applies_writes_at_their_counts():
    run = {run.name: run for run in generate.all_runs()}["records"]
    i_words, q_words, _, _ = generate.adc_words(run.stations, run.words, run.noise, run.noise_seed)
    writes = run.writes()
    chip = model.Chip().run(i_words, q_words, writes)
    assert [result.tag for result in chip.results] == [1024, 2048, 3072]
    first = [epoch for epoch in chip.epochs if epoch.sample == chip.epochs[0].sample]
    assert [epoch.channel for epoch in first] == [0, 1]
    late = [(count + 1024 if address == model.CONTROL else count, address, data)
            for count, address, data in writes]
    assert [r.tag for r in model.Chip().run(i_words, q_words, late).results] == [2048, 3072]


def test_generated_vectors_are_current(tmp_path):
    script = BENCH / "generate.py"
    result = subprocess.run([sys.executable, str(script), "--check"], capture_output=True,
                            text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    copy = tmp_path / "pps"
    copy.mkdir()
    for path in (BENCH / "pps").iterdir():
        (copy / path.name).write_text(path.read_text())
    lines = (copy / "records.hex").read_text().splitlines()
    lines[-1] = f"{int(lines[-1], 16) ^ 1:016x}"
    (copy / "records.hex").write_text("\n".join(lines) + "\n")
    stale = subprocess.run([sys.executable, str(script), "--check", "--output", str(tmp_path),
                            "pps"], capture_output=True, text=True)
    assert stale.returncode == 1 and "records.hex" in stale.stdout


def first_epoch_of_double_step(model_track):
    # Steps of 1.4 half-chips from chip 1021: 2042, 2043.4, 2044.8, then 2046.2
    config = model.ChannelConfig(seed=0x3F0, start_chip=1021, start=10,
                                 code_freq=round(0.4 * 2**32))
    epochs = model_track([(0, 0)] * 40, 0, config)
    return epochs[0]


def test_double_step_over_the_epoch_is_recorded():
    epoch = first_epoch_of_double_step(model.track)
    assert epoch.sample == 13
    assert epoch.base == (((1 << 32) - round(0.2 * 2**32)) >> 17) - 32768
    assert epoch.count * 32768 + epoch.fraction == 13 * 32768 + epoch.base - 16384
    assert epoch.count == 12


def test_double_step_check_fails_without_the_skip_rule():
    def track_without_skip(samples, first_count, config):
        epochs = model.track(samples, first_count, config)
        return [e for e in epochs if e.base >= 0]

    with pytest.raises((AssertionError, IndexError)):
        epoch = first_epoch_of_double_step(track_without_skip)
        assert epoch.sample == 13


def stall_epochs(model_track):
    # -1/16 half-chip a sample from chip 10: m = 20 + floor(15n / 16) reaches
    # 2045 at sample 2160 and stands there for sample 2161
    config = model.ChannelConfig(seed=0x155, start_chip=10, start=0, code_freq=0xF0000000)
    return model_track([(0, 0)] * 4400, 0, config)


def test_stall_on_the_epoch_gives_one_record():
    epochs = stall_epochs(model.track)
    assert [epoch.sample for epoch in epochs] == [2160, 4343]


def test_stall_check_fails_with_an_epoch_at_every_p0_sample():
    def track_every_p0(samples, first_count, config):
        epochs = model.track(samples, first_count, config)
        doubled = [model.Epoch(**{**vars(epoch), "sample": epoch.sample + 1}) for epoch in epochs]
        return sorted(epochs + doubled, key=lambda epoch: epoch.sample)

    with pytest.raises(AssertionError):
        assert [epoch.sample for epoch in stall_epochs(track_every_p0)] == [2160, 4343]
