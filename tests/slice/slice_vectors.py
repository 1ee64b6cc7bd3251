#!/usr/bin/env python3
"""Snapshots, zoom starts and expected partial sums for the slice unit test."""

import argparse
import math
import random
from pathlib import Path

SNAPSHOTS = 6
SLOTS = [5, 17, 200, 33, 128, 255]


def twiddle(phase):
    angle = 2.0 * math.pi * phase / 64
    return round(32767 * math.cos(angle)), round(-32767 * math.sin(angle))


def snapshot_ports(index, rng):
    if index == 1:
        return [(-32768, -32768)] * 64
    if index == 4:
        return [(32767, -32768) if port % 3 else (-32768, 32767) for port in range(64)]
    return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(64)]


def beat_word(ports, beat):
    word = 0
    for j in range(16):
        real, imag = ports[16 * beat + j]
        word |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * j)
    return word


def partial(ports, slice_id, step_h, step_v):
    total_re = 0
    total_im = 0
    for local in range(16):
        row = 2 * (slice_id % 2) + local // 8
        col = local % 8
        real, imag = ports[16 * slice_id + local]
        tw_re, tw_im = twiddle((row * step_v + col * step_h) % 64)
        total_re += real * tw_re - imag * tw_im
        total_im += real * tw_im + imag * tw_re
    assert -(1 << 35) <= total_re < (1 << 35) and -(1 << 35) <= total_im < (1 << 35)
    return (total_re >> 12) & 0xFFFFFF, (total_im >> 12) & 0xFFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-id", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    beats = []
    setups = []
    expected = []
    for index in range(SNAPSHOTS):
        ports = snapshot_ports(index, rng)
        beats += [f"{beat_word(ports, beat):0128x}" for beat in range(4)]
        peaks = [(8 * rng.randrange(8) + 5, 16 * rng.randrange(4) + 10) for _ in range(2)]
        word = SLOTS[index] << 24
        for number, (start_h, start_v) in enumerate(peaks):
            word |= (start_h << (18 - 12 * number)) | (start_v << (12 - 12 * number))
        setups.append(f"{word:08x}")

        for beam in range(32):
            real, imag = partial(ports, args.slice_id, 8 * (beam % 8), 16 * (beam // 8))
            expected.append(f"{(beam << 48) | (real << 24) | imag:014x}")
        for beam in range(32):
            start_h, start_v = peaks[beam // 16]
            quarter = beam % 16
            step_h = (start_h + 2 * (quarter % 4)) % 64
            step_v = (start_v + 4 * (quarter // 4)) % 64
            real, imag = partial(ports, args.slice_id, step_h, step_v)
            expected.append(f"{(1 << 53) | (beam << 48) | (real << 24) | imag:014x}")

    (args.out / "beats.hex").write_text("\n".join(beats) + "\n")
    (args.out / "setup.hex").write_text("\n".join(setups) + "\n")
    (args.out / "expected.hex").write_text("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
