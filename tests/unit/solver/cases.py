"""Synthetic multipath apertures and their covariances for the solver tests."""

import numpy as np

from model import cov
from model.formats import ANTENNAS, APERTURE_POINTS, covariance_entries

GRID_HZ = 5e6
WINDOW = 8


def aperture(paths, noise, rng, peak=12000):
    """paths: (delay_ns, power, antenna phase step in radians); (228, 4, 2) I and Q."""
    n = np.arange(APERTURE_POINTS)
    x = np.zeros((ANTENNAS, APERTURE_POINTS), dtype=complex)
    for delay, power, step in paths:
        ramp = np.exp(-2j * np.pi * n * GRID_HZ * delay * 1e-9)
        start = rng.uniform(0, 2 * np.pi)
        for a in range(ANTENNAS):
            x[a] += np.sqrt(power) * np.exp(1j * (start + a * step)) * ramp
    x += noise * (rng.standard_normal(x.shape) + 1j * rng.standard_normal(x.shape)) / np.sqrt(2)
    x *= peak / np.max(np.abs(np.concatenate([x.real, x.imag])))
    samples = np.zeros((APERTURE_POINTS, ANTENNAS, 2), dtype=np.int64)
    samples[..., 0] = np.clip(np.round(x.real.T), -32768, 32767)
    samples[..., 1] = np.clip(np.round(x.imag.T), -32768, 32767)
    return samples


def covariance(samples):
    """36 (re, im) integer entries of the covariance engine's model."""
    return cov.covariance(samples)


def full_matrix(entries):
    r = np.zeros((WINDOW, WINDOW), dtype=complex)
    for e, (i, j) in enumerate(covariance_entries()):
        r[i, j] = entries[e][0] + 1j * entries[e][1]
        r[j, i] = np.conj(r[i, j])
    return r


def scenario(name, rng):
    if name == "one":
        return aperture([(35.0, 1.0, 0.9)], 0.02, rng)
    if name == "two":
        return aperture([(30.0, 1.0, 0.7), (52.0, 0.5, -1.3)], 0.02, rng)
    if name == "four":
        return aperture([(20.0, 1.0, 0.4), (41.0, 0.6, -0.8), (63.0, 0.35, 1.9),
                         (88.0, 0.2, -2.5)], 0.02, rng)
    if name == "noise":
        return aperture([], 1.0, rng)
    raise ValueError(name)
