#!/usr/bin/env python3
"""Aligner unit test vectors: raw tones, hop delays and the model's aligned tones."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model import aligner  # noqa: E402
from model.formats import pack_wide_word  # noqa: E402


def tone_word(samples):
    word = 0
    for antenna in range(aligner.ANTENNAS):
        word |= (int(samples[antenna][0]) & 0xFFF) << (24 * antenna)
        word |= (int(samples[antenna][1]) & 0xFFF) << (24 * antenna + 12)
    return word


def tiny_sums():
    """Sparse values of -2 to 2 in overlap tones 0 to 3 and 16 to 19 only, so
    that C1 pairs them. The correlation sums are then a few units, and their
    normalization needs all its steps. The 27th draw is one where six steps
    instead of seven change the result."""
    rng = np.random.default_rng(7)
    for _ in range(27):
        samples = np.zeros((aligner.HOPS, aligner.TONES, aligner.ANTENNAS, 2), dtype=np.int64)
        for hop in range(aligner.HOPS):
            for first in (aligner.HOP_STEP, aligner.HOP_STEP + aligner.SLOPE_LAG, 0, aligner.SLOPE_LAG):
                values = rng.integers(-2, 3, (4, aligner.ANTENNAS, 2))
                samples[hop, first:first + 4] = values * (rng.random((4, aligner.ANTENNAS, 2)) < 0.3)
    return samples


def small_first_alignment():
    """Two overlap tones of hops 0 and 1, 16 tones apart, and nothing else. C1
    of the first alignment is (-60, 0), which needs seven normalization steps,
    and six steps change the result. This set runs first, so the first
    normalization after reset meets it."""
    samples = np.zeros((aligner.HOPS, aligner.TONES, aligner.ANTENNAS, 2), dtype=np.int64)
    samples[0, [236, 252]] = [[[-1, 0], [2, -1], [0, -2], [-1, 0]], [[1, 0], [0, -1], [0, 0], [-1, 0]]]
    samples[1, [12, 28]] = [[[0, 1], [0, 0], [1, 0], [0, 2]], [[0, 0], [2, 0], [0, 0], [0, 0]]]
    return samples


def make_sets(seed):
    """Each case is (name, samples, idle cycles of the ingest before each hop).

    The aligner needs about 2,600 cycles a set against 2,048 of ingest, so a
    set that follows the previous one back to back starts with a backlog."""
    rng = np.random.default_rng(seed)
    idle = [0] * aligner.HOPS
    idle[0] = 1500
    back_to_back = [0] * aligner.HOPS
    late_hop = list(idle)
    late_hop[3] = 1500
    cases = [("small_first_alignment", small_first_alignment(), idle)]
    samples, _ = aligner.make_set(rng, [20.0], [1.0])
    cases.append(("one_path", samples, idle))
    samples, _ = aligner.make_set(rng, [20.0, 32.0], [1.0, 0.7], peak=500)
    cases.append(("two_paths_hop3_late", samples, late_hop))
    samples, _ = aligner.make_set(rng, [12.0, 45.0], [1.0, 0.5], snr_db=25.0, timing_ns=20.0, peak=1000)
    cases.append(("two_paths_noisy", samples, idle))
    samples = rng.integers(-2048, 2048, (aligner.HOPS, aligner.TONES, aligner.ANTENNAS, 2))
    samples[:, ::7] = -2048
    cases.append(("full_scale_random", samples, back_to_back))
    samples = np.zeros((aligner.HOPS, aligner.TONES, aligner.ANTENNAS, 2), dtype=np.int64)
    samples[2:5, :, :, 0] = -1
    cases.append(("zero_and_minus_one", samples, idle))
    samples, _ = aligner.make_set(rng, [30.0], [1.0], peak=40)
    cases.append(("weak_one_path", samples, idle))
    # Even hops are weak but for full-scale tones 224 to 255, odd hops are weak
    # but for full-scale tones 0 to 31. Aligning an odd hop then saturates the
    # reference and q.
    samples = rng.integers(-20, 21, (aligner.HOPS, aligner.TONES, aligner.ANTENNAS, 2))
    samples[0::2, aligner.HOP_STEP:] = rng.choice([-2048, 2047], (aligner.HOPS // 2, 32, aligner.ANTENNAS, 2))
    samples[1::2, :32] = rng.choice([-2048, 2047], (aligner.HOPS // 2, 32, aligner.ANTENNAS, 2))
    cases.append(("saturated_overlap", samples, idle))
    cases.append(("tiny_sums", tiny_sums(), idle))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = make_sets(args.seed)
    with open(os.path.join(args.out, "tones.hex"), "w") as tones, \
         open(os.path.join(args.out, "expected.hex"), "w") as expected, \
         open(os.path.join(args.out, "delays.hex"), "w") as delays, \
         open(os.path.join(args.out, "cases.txt"), "w") as names:
        for name, samples, hop_delays in cases:
            aligned, debug = aligner.align_set(samples, debug=True)
            names.write(name + "\n")
            print("%-20s reference levels %s" % (name, debug["level"][1:]))
            for hop in range(aligner.HOPS):
                delays.write("%04x\n" % hop_delays[hop])
                for tone in range(aligner.TONES):
                    tones.write("%024x\n" % tone_word(samples[hop, tone]))
                    expected.write("%032x\n" % pack_wide_word(aligned[hop, tone]))
    print("sets: %d" % len(cases))


if __name__ == "__main__":
    main()
