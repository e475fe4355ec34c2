"""Writes the solver unit-test vectors from the model into a build folder."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)

from model import solver  # noqa: E402
from model.formats import pack_descriptor, pack_wide_word  # noqa: E402
import cases  # noqa: E402

SCENARIOS = ["one", "two", "four", "noise"]


def jacobi_cases(count, seed):
    """Covariances with their sweep counts, including corner matrices."""
    rng = np.random.default_rng(seed)
    out = []
    for n in range(count):
        name = SCENARIOS[n % len(SCENARIOS)]
        entries = cases.covariance(cases.scenario(name, rng))
        out.append((entries, int(rng.integers(1, 9)) if n >= len(SCENARIOS) else 6))
    # identity times a constant, and a matrix with a zero diagonal block
    out.append(([(1 << 30 if i == j else 0, 0) for i, j in _entries()], 2))
    out.append(([(5 << 20 if i == j else (i - j) << 16, (i + j) << 15) for i, j in _entries()], 3))
    out.append((equal_diagonal(), 1))
    return out


def equal_diagonal():
    # a_pp = a_qq = 2 and a_pq = 1 at pivot (0, 1): the plane rotation must
    # turn by 45 degrees, half the angle of the second vectoring.
    return [(2 << 28 if i == j else (1 << 28 if (i, j) == (0, 1) else 0), 0) for i, j in _entries()]


def _entries():
    from model.formats import covariance_entries
    return covariance_entries()


def hex_word(value, bits):
    return format(value & ((1 << bits) - 1), "x")


def write_jacobi(path, count, seed):
    lines = []
    items = jacobi_cases(count, seed)
    lines.append(hex_word(len(items), 64))
    for entries, sweeps in items:
        state = solver.load(entries)
        lines.append(hex_word(sweeps - 1, 64))
        for e, (i, j) in enumerate(_entries()):
            lines.append(hex_word(state.a_im[i][j] << 22 | (state.a_re[i][j] & 0x3FFFFF), 64))
        solver.run_jacobi(state, sweeps)
        for value in state.diagonal():
            lines.append(hex_word(value, 64))
        for k in range(solver.SIZE):
            for j in range(solver.SIZE):
                lines.append(hex_word((state.v_im[k][j] & 0x3FFFF) << 18
                                      | (state.v_re[k][j] & 0x3FFFF), 64))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(items)


def solver_sets(seed):
    """(descriptor, covariance, aperture) of each set of the solver run."""
    rng = np.random.default_rng(seed)
    sets = []
    configs = [
        # seq, cov_enable, solve_enable, max_paths, sweeps, threshold, index_error
        (0, 1, 1, 4, 6, 0x0400, 0, "four"),
        (1, 1, 1, 4, 6, 0x0400, 1, "two"),
        (2, 0, 1, 4, 6, 0x0400, 0, "one"),
        (3, 1, 1, 2, 4, 0x0100, 0, "four"),
        (4, 1, 0, 4, 6, 0x0400, 0, "two"),
        (5, 1, 1, 4, 6, 0xFFFF, 0, "four"),
        (6, 1, 1, 1, 8, 0x0400, 0, "one"),
        (7, 1, 1, 3, 1, 0x0001, 1, "noise"),
        (65535, 1, 1, 4, 6, 0x0400, 0, "four"),
        # load corners: negative exponent, near full scale, all zero, saturation
        (9, 1, 1, 4, 3, 0x0400, 0, "tiny"),
        (10, 1, 1, 4, 3, 0x0400, 0, "full"),
        (11, 1, 1, 4, 2, 0x0400, 0, "zero"),
        (12, 1, 1, 4, 2, 0x0400, 0, "saturate"),
    ]
    for seq, cov_on, solve_on, paths, sweeps, threshold, error, name in configs:
        desc = pack_descriptor(seq, cov_on, solve_on, paths, sweeps, threshold, error)
        if name == "tiny":
            samples = cases.aperture([(30.0, 1.0, 0.7), (52.0, 0.5, -1.3)], 0.02, rng, peak=3)
        elif name == "full":
            samples = cases.aperture([(25.0, 1.0, 0.3)], 0.0, rng, peak=32767)
        elif name == "zero":
            samples = np.zeros_like(cases.scenario("one", rng))
        else:
            samples = cases.scenario("two", rng)
        entries = cases.covariance(samples)
        if name == "saturate":
            # not a covariance: an off-diagonal entry far above the diagonal
            entries[7] = (entries[0][0] * 40, -entries[0][0] * 40)
        sets.append((desc, entries, samples))
    return sets


def write_solver(path, seed, estimate):
    lines = []
    items = solver_sets(seed)
    lines.append(hex_word(len(items), 128))
    for desc, entries, samples in items:
        lines.append(hex_word(desc, 128))
        for re, im in entries:
            lines.append(hex_word((im & ((1 << 44) - 1)) << 44 | (re & ((1 << 44) - 1)), 128))
        for point in range(samples.shape[0]):
            lines.append(hex_word(pack_wide_word(samples[point]), 128))
        fields = solver.descriptor_fields(desc)
        values, vectors, _ = solver.eigen(entries, fields["sweeps"])
        for value in values:
            lines.append(hex_word(value, 128))
        for k in range(solver.SIZE):
            for j in range(solver.SIZE):
                lines.append(hex_word((int(vectors[k, j, 1]) & 0x3FFFF) << 18
                                      | (int(vectors[k, j, 0]) & 0x3FFFF), 128))
        words = solver.solve(entries, samples, desc, estimate)
        lines.append(hex_word(len(words), 128))
        lines.extend(hex_word(word, 128) for word in words)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jacobi-cases", type=int, default=8)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--paths-model", default=None,
                        help="folder holding a module paths.py with estimate_paths; "
                             "the default is model.paths")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    n = write_jacobi(os.path.join(args.out, "jacobi_cases.hex"), args.jacobi_cases, args.seed)
    print(f"jacobi cases: {n}")
    if args.paths_model:
        sys.path.insert(0, args.paths_model)
        from paths import estimate_paths
    else:
        from model.paths import estimate_paths
    n = write_solver(os.path.join(args.out, "solver_sets.hex"), args.seed, estimate_paths)
    print(f"solver sets: {n}")


if __name__ == "__main__":
    main()
