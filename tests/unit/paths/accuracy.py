"""Accuracy of model/paths.py: delays against floating-point LS-ESPRIT on the
same quantized eigenvectors, phases against the channel's true phases, with
the plain projection and with the Gram solve."""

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


def phase_errors(results, truth):
    """Worst antenna phase error of each true path, degrees, path matched by delay."""
    errors = []
    for p, delay in enumerate(truth['delays_ns']):
        k = min(range(len(results)), key=lambda q: abs(wrap(results[q][0] - delay_steps(delay), 65536)))
        true = [(truth['phases'][p][a] - truth['phases'][p][0]) / (2 * np.pi) * 4096 for a in (1, 2, 3)]
        errors.append(max(abs(wrap(results[k][1][a] - true[a], 4096)) for a in range(3)) * 360 / 4096)
    return errors


def main():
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


if __name__ == '__main__':
    main()
