#!/usr/bin/env python3
# ==============================================================================
# compare_with_model.py : acquisition vectors against the chip reference model
# ==============================================================================

import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / "model"))

import acquisition_reference as reference
import ttm_model


def as_tuples(values):
    return [tuple(int(item) for item in value) for value in values]


def main():
    differences = 0
    words = [int(line, 16) for line in (HERE / "frames.hex").read_text().split()]
    for line in (HERE / "scenario.txt").read_text().splitlines():
        fields = line.split("//")[0].split()
        index, _, seed, start, _, abort = (int(field) for field in fields[:6])
        if abort:
            continue
        samples = [reference.unpack_word(word) for word in words[index * 1024:(index + 1) * 1024]]
        expected = list(zip(*(map(int, fields[position:position + 5]) for position in (7, 12, 17))))
        model = as_tuples(ttm_model.acquire(samples, seed, start % reference.CHIPS))
        if model != expected:
            print(f"frame {index}: model {model}, vectors {expected}")
            differences += 1

    if as_tuples(ttm_model.twiddle_table()) != reference.TABLE:
        print("twiddle table differs")
        differences += 1

    # Full-scale random frames reach every saturation in the product pass
    generator = random.Random(7)
    for _ in range(3):
        frame = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(1024)]
        seed = generator.randint(1, 1023)
        start = generator.randint(0, 1022)
        if as_tuples(ttm_model.acquire(frame, seed, start)) != reference.acquire(frame, seed, start):
            print(f"random frame with seed {seed} start {start} differs")
            differences += 1

    print(f"{differences} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
