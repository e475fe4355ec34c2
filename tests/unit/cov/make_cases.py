#!/usr/bin/env python3
"""Writes the covariance unit test cases and their model results as hex files."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.cov import covariance, covariance_scheduled, entry_word  # noqa: E402
from model.formats import APERTURE_POINTS, ANTENNAS, pack_descriptor, pack_wide_word  # noqa: E402

FULL_SCALE = [-32768, 32767]


def aperture_of(kind, rng):
    shape = (APERTURE_POINTS, ANTENNAS, 2)
    if kind == "negative_full_scale":
        return np.full(shape, -32768, dtype=np.int64)
    if kind == "full_scale_signs":
        return rng.choice(FULL_SCALE, size=shape)
    if kind == "corners":
        return rng.choice([-32768, -32767, -1, 0, 1, 32767], size=shape)
    if kind == "uniform":
        return rng.integers(-32768, 32768, size=shape)
    if kind == "small":
        return rng.integers(-300, 301, size=shape)
    if kind == "tone":
        # one path: a delay ramp with a different phase per antenna
        n = np.arange(APERTURE_POINTS)[:, None]
        a = np.arange(ANTENNAS)[None, :]
        z = 30000 * np.exp(2j * np.pi * (0.037 * n + 0.21 * a))
        return np.stack([np.round(z.real), np.round(z.imag)], axis=-1).astype(np.int64)
    raise ValueError(kind)


# kind, cov_enable
CASES = [
    ("negative_full_scale", 1),
    ("uniform", 1),
    ("full_scale_signs", 1),
    ("uniform", 0),
    ("corners", 1),
    ("small", 1),
    ("tone", 1),
    ("uniform", 0),
    ("uniform", 0),
    ("full_scale_signs", 1),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "aperture.hex"), "w") as aperture_file, \
         open(os.path.join(args.out, "expected.hex"), "w") as expected_file, \
         open(os.path.join(args.out, "descriptor.hex"), "w") as descriptor_file:
        for number, (kind, enable) in enumerate(CASES):
            aperture = aperture_of(kind, rng)
            for point in range(APERTURE_POINTS):
                aperture_file.write(f"{pack_wide_word(aperture[point]):032x}\n")
            for entry in covariance(aperture):
                expected_file.write(f"{entry_word(entry):022x}\n")
            descriptor = pack_descriptor(0x100 + number, enable, 1, 4, 6, 0x400,
                                         int(rng.integers(0, 2)))
            descriptor_file.write(f"{descriptor:010x}\n")
    # The engine's product order sums to the same entries
    check = aperture_of("uniform", rng)
    for lanes in (1, 2, 3, 4):
        if covariance_scheduled(check, lanes) != covariance(check):
            sys.exit(f"scheduled sum differs at {lanes} lanes")

    with open(os.path.join(args.out, "sets"), "w") as sets_file:
        sets_file.write(f"{len(CASES)}\n")


if __name__ == "__main__":
    main()
