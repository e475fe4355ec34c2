#!/usr/bin/env python3
"""Unit test vectors for the datapath units, from the stitch model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.formats import HOPS, TONES, pack_hop_word, pack_wide_word  # noqa: E402
from model.stitcher import stitch, stitch_writes  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--sets", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Aligned tones for the stitcher, full 16-bit range
    with open(args.out / "stitch_aligned.hex", "w") as aligned_file, \
         open(args.out / "stitch_expect.hex", "w") as expect_file:
        for _ in range(args.sets):
            aligned = rng.integers(-32768, 32768, size=(HOPS, TONES, 4, 2))
            for hop in range(HOPS):
                for tone in range(TONES):
                    aligned_file.write(f"{pack_wide_word(aligned[hop, tone]):032x}\n")
            for address, samples in stitch_writes(aligned):
                expect_file.write(f"{address:02x}{pack_wide_word(samples):032x}\n")

    # Aperture contents the chain test expects, from the raw tones it streams.
    # The testbench aligner scales every raw sample by 4 and does not rotate.
    with open(args.out / "chain_hops.hex", "w") as hop_file, \
         open(args.out / "chain_aperture.hex", "w") as aperture_file:
        for _ in range(args.sets):
            raw = rng.integers(-2048, 2048, size=(HOPS, TONES, 4, 2))
            for hop in range(HOPS):
                for tone in range(TONES):
                    word = pack_hop_word(raw[hop, tone], 0, 0, False)
                    hop_file.write(f"{word:024x}\n")
            for samples in stitch(raw * 4):
                aperture_file.write(f"{pack_wide_word(samples):032x}\n")


if __name__ == "__main__":
    main()
