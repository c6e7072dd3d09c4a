#!/usr/bin/env python3
# ==============================================================================
# gen_acquisition_cases.py : acquisition unit test frames and expected results
# ==============================================================================

import cmath
import pathlib
import random

import acquisition_reference as reference

HERE = pathlib.Path(__file__).resolve().parent


def code_signal(seed, start, lag, amplitude, doppler=0.0):
    chips = reference.gold_chips(seed, reference.CHIPS)
    samples = []
    for n in range(reference.SIZE):
        chip = chips[(start + (n - lag) // 2) % reference.CHIPS]
        value = amplitude * (1 if chip == 0 else -1)
        samples.append(value * cmath.exp(2j * cmath.pi * doppler * n / reference.SIZE))
    return samples


def noise(generator, sigma):
    return [complex(generator.gauss(0, sigma), generator.gauss(0, sigma)) for _ in range(reference.SIZE)]


def quantize(signal):
    return [(reference.sat16(round(value.real)), reference.sat16(round(value.imag))) for value in signal]


def add(*signals):
    return [sum(values) for values in zip(*signals)]


# Frames in the order the testbench hands them over. Fields: load with seed
# and start, autostep, quiesce request this many cycles after hand-over (0
# for none), tag, and the frame's samples.
def scenario():
    generator = random.Random(20240611)
    frames = []

    seed = 0x2A5
    start = 17
    frames.append(dict(name="code_delay", load=True, seed=seed, start=start, autostep=0, abort=0,
                       samples=code_signal(seed, start, 100, 10000)))
    frames.append(dict(name="tone_plus1_minus2", load=False, seed=seed, start=start, autostep=0, abort=0,
                       samples=add(code_signal(seed, start, 37, 6000, 1.0),
                                   code_signal(seed, start, 300, 6000, -2.0))))
    frames.append(dict(name="noise", load=False, seed=seed, start=start, autostep=1, abort=0,
                       samples=noise(generator, 3000)))
    frames.append(dict(name="full_scale_autostep", load=False, seed=seed, start=start + 256, autostep=1, abort=0,
                       samples=code_signal(seed, start + 256, 5, 32767)))
    frames.append(dict(name="quiesce_abandoned", load=False, seed=seed, start=start + 512, autostep=1,
                       abort=7000, samples=code_signal(seed, start + 512, 200, 8000)))
    frames.append(dict(name="after_mbist_lag511", load=False, seed=seed, start=start + 512, autostep=0, abort=0,
                       samples=add(code_signal(seed, start + 512, 511, 4000), noise(generator, 2000))))
    frames.append(dict(name="quiesce_frame_stage1", load=False, seed=seed, start=start + 512, autostep=1,
                       abort=100, samples=noise(generator, 1000)))
    frames.append(dict(name="quiesce_frame_stage10", load=False, seed=seed, start=start + 512, autostep=1,
                       abort=3100, samples=noise(generator, 1000)))
    frames.append(dict(name="quiesce_last_bin", load=False, seed=seed, start=start + 512, autostep=1,
                       abort=21000, samples=noise(generator, 1000)))
    frames.append(dict(name="after_quiesces", load=False, seed=seed, start=start + 512, autostep=0, abort=0,
                       samples=add(code_signal(seed, start + 512, 400, 3000, 1.0), noise(generator, 1000))))
    seed = 0x3FF
    start = 1022
    frames.append(dict(name="reload_lag0", load=True, seed=seed, start=start, autostep=0, abort=0,
                       samples=code_signal(seed, start, 0, 5000, -1.0)))
    frames.append(dict(name="stepped_back_tone2", load=False, seed=seed, start=start, autostep=0, abort=0,
                       samples=add(code_signal(seed, start, 256, 3000, 2.0), noise(generator, 1500))))
    # A start of 1023 is chip 0
    seed = 0x155
    frames.append(dict(name="start_1023_autostep", load=True, seed=seed, start=1023, autostep=1, abort=0,
                       samples=code_signal(seed, 0, 77, 7000, -1.0)))
    frames.append(dict(name="autostep_from_zero", load=False, seed=seed, start=256, autostep=1, abort=0,
                       samples=code_signal(seed, 256, 444, 7000, 2.0)))
    # Saturation in the forward butterflies and in the product pass
    step = [complex(32767, 32767) if n < 512 else complex(-32768, -32768) for n in range(reference.SIZE)]
    frames.append(dict(name="saturating_step", load=False, seed=seed, start=512, autostep=0, abort=0,
                       samples=step))
    tone = [23000 * cmath.exp(2j * cmath.pi * 3 * n / reference.SIZE) + (9000 if n < 512 else -9000)
            for n in range(reference.SIZE)]
    frames.append(dict(name="saturating_tone", load=False, seed=seed, start=512, autostep=0, abort=0,
                       samples=tone))
    return frames


def main():
    frames = scenario()
    words = []
    lines = []
    for index, frame in enumerate(frames):
        samples = quantize(frame["samples"])
        words.extend(reference.pack_word(sample) for sample in samples)
        tag = 0x12_3456_0000 + index * 1024
        if frame["abort"]:
            results = [(0, 0, 0)] * 5
        else:
            results = reference.acquire(samples, frame["seed"], frame["start"] % reference.CHIPS)
        fields = [index, int(frame["load"]), frame["seed"], frame["start"],
                  frame["autostep"], frame["abort"], format(tag, "010x")]
        fields += [peak for peak, _, _ in results]
        fields += [lag for _, lag, _ in results]
        fields += [total for _, _, total in results]
        lines.append(" ".join(str(field) for field in fields) + "  // " + frame["name"])
        print(frame["name"], results)

    table = [reference.pack_word(entry) for entry in reference.TABLE]
    (HERE / "twiddles.hex").write_text("".join(format(word, "08x") + "\n" for word in table))

    # Spectra of the first frame as the banks hold them after its transforms
    first = frames[0]
    code_spectrum = reference.forward_dif(reference.code_segment(first["seed"], first["start"]))
    frame_spectrum = reference.forward_dif(quantize(first["samples"]))
    spectra = [reference.pack_word(value) for value in code_spectrum + frame_spectrum]
    (HERE / "spectra.hex").write_text("".join(format(word, "08x") + "\n" for word in spectra))

    (HERE / "frames.hex").write_text("".join(format(word, "08x") + "\n" for word in words))
    (HERE / "scenario.txt").write_text("".join(line + "\n" for line in lines))


if __name__ == "__main__":
    main()
