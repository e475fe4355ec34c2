"""Fixed-point Jacobi against numpy.linalg.eigh on synthetic covariances."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.dirname(__file__))

from model import solver  # noqa: E402
import cases  # noqa: E402

SWEEPS = 6
SEEDS = 20
SIGNAL = {"one": 1, "two": 2, "four": 4}


def compare(name, seed):
    rng = np.random.default_rng(seed)
    entries = cases.covariance(cases.scenario(name, rng))
    reference, vectors_ref = np.linalg.eigh(cases.full_matrix(entries))
    values, vectors, exponent = solver.eigen(entries, SWEEPS)
    order, _ = solver.select(values, 0, solver.MAX_PATHS)
    top = reference[-1]
    value_error = 0.0
    vector_error = 0.0
    for rank in range(SIGNAL[name]):
        fixed = values[order[rank]] * 2.0 ** exponent
        value_error = max(value_error, abs(fixed - reference[-1 - rank]) / top)
        v = (vectors[:, order[rank], 0] + 1j * vectors[:, order[rank], 1]) / solver.VECTOR_ONE
        u = vectors_ref[:, -1 - rank]
        phase = np.vdot(u, v)
        vector_error = max(vector_error, np.max(np.abs(v - u * phase / abs(phase))))
    noise = [abs(values[order[r]] * 2.0 ** exponent - reference[-1 - r]) / top
             for r in range(SIGNAL[name], solver.MAX_PATHS)]
    return value_error, vector_error, max(noise) if noise else float("nan")


def main():
    print("scenario  seeds  eigenvalue_error  eigenvector_error  noise_eigenvalue_error")
    for name in SIGNAL:
        rows = np.array([compare(name, seed) for seed in range(SEEDS)])
        noise = "n/a" if np.isnan(rows[0, 2]) else f"{rows[:, 2].max():.2e}"
        print(f"{name:8s}  {SEEDS:5d}  {rows[:, 0].max():16.2e}  {rows[:, 1].max():17.2e}"
              f"  {noise:>22s}")


if __name__ == "__main__":
    main()
