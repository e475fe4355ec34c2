"""Test vectors for the path_estimator testbench, expected outputs from model/paths.py."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.dirname(__file__))

from model import paths  # noqa: E402
from model.formats import pack_wide_word  # noqa: E402
from channels import make_case  # noqa: E402

RECORD = 264

NAMED = [
    ('one path', [40.0], [1.0]),
    ('two separated paths', [30.0, 90.0], [1.0, 0.5]),
    ('two close paths', [50.0, 54.82], [1.0, 0.1]),
    ('three paths', [15.0, 60.0, 61.0], [0.6, 1.0, 0.4]),
    ('four paths', [20.0, 45.0, 80.0, 130.0], [1.0, 0.7, 0.5, 0.3]),
]


def cases(count, seed):
    rng = np.random.default_rng(seed)
    out = [(name, delays, amps, 30.0, index) for index, (name, delays, amps) in enumerate(NAMED)][:count]
    for index in range(count - len(out)):
        paths_here = int(rng.integers(1, 5))
        delays = list(rng.uniform(0.0, 199.0, paths_here))
        amps = list(rng.uniform(0.05, 1.0, paths_here))
        out.append((f'random {index}', delays, amps, float(rng.uniform(10, 40)), 100 + index))
    return out


def expected_words(results):
    delay = phase = amp = 0
    for slot, (d, (p1, p2, p3), a) in enumerate(results):
        delay |= d << (16 * slot)
        phase |= (p1 | p2 << 12 | p3 << 24) << (36 * slot)
        amp |= a << (8 * slot)
    return delay, phase, amp


def record(eigvecs, aperture, count, results):
    words = [count]
    for row in range(8):
        for col in range(4):
            if col < count:
                real, imag = (int(v) for v in eigvecs[row][col])
                words.append((imag & 0x3FFFF) << 18 | (real & 0x3FFFF))
            else:
                words.append(0)
    for n in range(228):
        words.append(pack_wide_word(aperture[n]))
    words += list(expected_words(results))
    assert len(words) == RECORD
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True)
    parser.add_argument('--count', type=int, default=12)
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--corrupt', action='store_true', help='flip one expected delay bit')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    words = []
    with open(os.path.join(args.out, 'cases.txt'), 'w') as names:
        for name, delays, amps, snr, seed in cases(args.count, args.seed):
            eigvecs, aperture, _ = make_case(delays, amps, snr, seed)
            results = paths.estimate_paths(eigvecs, len(delays), aperture)
            words += record(eigvecs, aperture, len(delays), results)
            names.write(f'{name}: {len(delays)} paths {results}\n')
    if args.corrupt:
        words[RECORD - 3] ^= 1
    with open(os.path.join(args.out, 'vectors.hex'), 'w') as handle:
        for word in words:
            handle.write(f'{word:036x}\n')
    with open(os.path.join(args.out, 'count.txt'), 'w') as handle:
        handle.write(f'{len(words) // RECORD}\n')


if __name__ == '__main__':
    main()
