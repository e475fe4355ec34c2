"""Directed Jacobi case with equal diagonal entries, on the solver model.

With a_pp = a_qq = 2 and a_pq = 1 the second vectoring gives 90 degrees and
the plane rotation must turn by 45. Replaying the vectoring's own direction
bits would turn by 90, swap the rows and leave a_pq at 1. After one sweep
the eigenvalues must be 3 and 1 (and 2 for the other six), and the
eigenvectors must satisfy A v = lambda v. The closed-form diagonal gives
the eigenvalues whatever the angle, so the eigenvectors are what shows a
wrong angle.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.dirname(__file__))

from make_vectors import equal_diagonal  # noqa: E402
from model import solver  # noqa: E402

matrix = np.diag([2.0] * 8)
matrix[0, 1] = matrix[1, 0] = 1.0
state = solver.load(equal_diagonal())
scale = state.a_re[0][0] / 2.0
solver.run_jacobi(state, 1)
values = np.array(state.diagonal()) / scale
vectors = (np.array(state.v_re) + 1j * np.array(state.v_im)) / 2.0 ** 16
residual = np.abs(matrix @ vectors - vectors * values).max()
print(f"eigenvalues {', '.join(f'{v:.5f}' for v in sorted(values, reverse=True))}; "
      f"largest |A v - lambda v| {residual:.2e}")
expected = sorted([3.0] + [2.0] * 6 + [1.0], reverse=True)
error = max(abs(v - e) for v, e in zip(sorted(values, reverse=True), expected))
if error > 1e-3 or residual > 1e-3:
    print(f"FAIL: equal-diagonal pivot not diagonalized (eigenvalue error {error:.3g}, "
          f"eigenvector residual {residual:.3g})")
    sys.exit(1)
print("pass: equal-diagonal pivot diagonalized in one sweep")
