"""Accuracy of model/paths.py: delays against floating-point LS-ESPRIT on the
same quantized eigenvectors, phases against the channel's true phases, with
the plain projection and with the Gram solve, then the delays of random
channels against floating-point LS-ESPRIT."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.path.dirname(__file__))

from model import paths  # noqa: E402
from channels import make_case, esprit_reference, delay_steps, wrap  # noqa: E402

CASES = [
    ('one path', [40.0], [1.0]),
    ('two separated paths', [30.0, 90.0], [1.0, 0.5]),
    ('two close paths', [50.0, 54.82], [1.0, 0.1]),
    ('four paths', [20.0, 45.0, 80.0, 130.0], [1.0, 0.7, 0.5, 0.3]),
]
SEEDS = 20
SNR_DB = 30.0
RANDOM_CHANNELS = 300
HIGH_SNR_CHANNELS = 60
HIGH_SNR_DB = 50.0


def phase_errors(results, truth):
    """Worst antenna phase error of each true path, degrees, path matched by delay."""
    errors = []
    for p, delay in enumerate(truth['delays_ns']):
        k = min(range(len(results)), key=lambda q: abs(wrap(results[q][0] - delay_steps(delay), 65536)))
        true = [(truth['phases'][p][a] - truth['phases'][p][0]) / (2 * np.pi) * 4096 for a in (1, 2, 3)]
        errors.append(max(abs(wrap(results[k][1][a] - true[a], 4096)) for a in range(3)) * 360 / 4096)
    return errors


def set_mantissa(bits):
    """Rebuilds the model's number format with results rounded to bits - 2 bits of magnitude."""
    paths.MANT = bits
    paths.HEAD = bits - 2
    paths.SPAN = bits
    paths.WINDOW = 2 * bits + 2
    paths.SINE_START = round(2 ** (paths.HEAD + 1) / paths.GAIN)
    paths.CONSTANTS = [paths.from_float(value) for value in paths.CONSTANT_VALUES]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mantissa', type=int, help='random-channel delays only, at this mantissa width')
    args = parser.parse_args()
    if args.mantissa:
        set_mantissa(args.mantissa)
        print(f'{args.mantissa}-bit mantissas')
        random_channels()
        return
    print(f'{SEEDS} channels per case, {SNR_DB:.0f} dB SNR')
    print(f'{"case":22s} {"delay vs float":>16s} {"delay vs truth":>16s} {"phase, plain":>22s} {"phase, Gram solve":>22s}')
    for name, delays, amps in CASES:
        float_err, truth_err, plain, solved = [], [], [], []
        for seed in range(SEEDS):
            eigvecs, aperture, truth = make_case(delays, amps, SNR_DB, seed)
            count = len(delays)
            results = paths.estimate_paths(eigvecs, count, aperture)
            model_delays = [r[0] for r in results]
            float_err.append(max(min(abs(wrap(m - r, 65536)) for m in model_delays)
                                 for r in esprit_reference(eigvecs)))
            truth_err.append(max(min(abs(wrap(m - delay_steps(d), 65536)) for m in model_delays)
                                 for d in delays))
            solved.append(phase_errors(results, truth))
            plain.append(phase_errors(paths.estimate_paths(eigvecs, count, aperture, remedy=False), truth))
        plain, solved = np.array(plain), np.array(solved)
        print(f'{name:22s} {max(float_err):10.2f} steps {max(truth_err):10.1f} steps '
              f'{" ".join(f"{v:5.1f}" for v in plain.max(0)):>22s} {" ".join(f"{v:5.1f}" for v in solved.max(0)):>22s}')
    print('delay steps are 3.05 ps; phases are the worst of the three antenna differences, degrees, per path')
    random_channels()
    high_snr_phases()


def high_snr_phases():
    """Phase error of every path at 50 dB, 2 to 4 paths, every third channel with a 4.82 ns pair."""
    rng = np.random.default_rng(9)
    errors = []
    for index in range(HIGH_SNR_CHANNELS):
        count = int(rng.integers(2, 5))
        delays = list(rng.uniform(0, 199, count))
        if index % 3 == 0:
            delays[1] = delays[0] + 4.82
        amps = list(rng.uniform(0.05, 1.0, count))
        eigvecs, aperture, truth = make_case(delays, amps, HIGH_SNR_DB, 3000 + index)
        errors += phase_errors(paths.estimate_paths(eigvecs, count, aperture), truth)
    errors = np.array(errors)
    print(f'{HIGH_SNR_CHANNELS} random channels at {HIGH_SNR_DB:.0f} dB, phase with the Gram solve: '
          f'median {np.median(errors):.2f}, 90th percentile {np.percentile(errors, 90):.2f}, '
          f'worst {errors.max():.2f} degrees')


def random_channels():
    """2 to 4 paths, every third channel with a 4.82 ns pair, 10 to 40 dB SNR."""
    rng = np.random.default_rng(3)
    worst = []
    for index in range(RANDOM_CHANNELS):
        count = int(rng.integers(2, 5))
        delays = list(rng.uniform(0, 199, count))
        if index % 3 == 0:
            delays[1] = delays[0] + 4.82
        amps = list(rng.uniform(0.05, 1.0, count))
        eigvecs, _, _ = make_case(delays, amps, float(rng.uniform(10, 40)), 1000 + index)
        engine = paths.Engine(eigvecs, np.zeros((paths.APERTURE_POINTS, 4, 2), np.int64))
        engine.run(paths.delay_ops(count))
        worst.append(max(min(abs(wrap(m - r, 65536)) for m in engine.delay[:count])
                         for r in esprit_reference(eigvecs)))
    worst = np.array(worst)
    print(f'{RANDOM_CHANNELS} random channels, delay vs float: worst {worst.max():.2f} steps, '
          f'99th percentile {np.percentile(worst, 99):.2f}, above 1.5 steps {int((worst > 1.5).sum())}')


if __name__ == '__main__':
    main()
