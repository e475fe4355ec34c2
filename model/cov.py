"""Bit-accurate model of the covariance engine."""

import numpy as np

from model.formats import APERTURE_POINTS, ANTENNAS, covariance_entries

WINDOW = 8
OFFSETS = APERTURE_POINTS - WINDOW + 1
ENTRIES = len(covariance_entries())
ACCUMULATOR_BITS = 44


def covariance(aperture):
    """aperture: int array (228, 4, 2) of signed 16-bit I and Q.

    Returns the 36 upper-triangle entries R(i, j) as (re, im) Python ints,
    numbered row by row.
    """
    samples = np.asarray(aperture, dtype=np.int64)
    if samples.shape != (APERTURE_POINTS, ANTENNAS, 2):
        raise ValueError(f"aperture shape {samples.shape}")
    if samples.min() < -32768 or samples.max() > 32767:
        raise ValueError("aperture sample outside signed 16 bit")

    real = samples[:, :, 0]
    imag = samples[:, :, 1]
    entries = []
    for i, j in covariance_entries():
        xr = real[i:i + OFFSETS]
        xi = imag[i:i + OFFSETS]
        yr = real[j:j + OFFSETS]
        yi = imag[j:j + OFFSETS]
        # X(m+i) * conj(X(m+j)), every term below 2^31, so int64 is exact
        re = int(np.sum(xr * yr + xi * yi))
        im = int(np.sum(xi * yr - xr * yi))
        limit = 1 << (ACCUMULATOR_BITS - 1)
        assert -limit <= re < limit and -limit <= im < limit
        entries.append((re, im))
    return entries


def entry_word(entry):
    """cv_data of one entry: real at 43:0, imaginary at 87:44."""
    mask = (1 << ACCUMULATOR_BITS) - 1
    re, im = entry
    return (re & mask) | (im & mask) << ACCUMULATOR_BITS


def product_schedule(lanes):
    """Entry numbers that each lane updates, cycle by cycle, for one offset.

    Yields per cycle a tuple (antenna, [entry of lane 0, entry of lane 1, ...]).
    """
    if ENTRIES % lanes:
        raise ValueError(f"{lanes} lanes do not divide {ENTRIES} entries")
    slots = ENTRIES // lanes
    for antenna in range(ANTENNAS):
        for slot in range(slots):
            yield antenna, [slot * lanes + lane for lane in range(lanes)]


def covariance_scheduled(aperture, lanes):
    """Same result as covariance(), summed in the engine's product order."""
    samples = np.asarray(aperture, dtype=np.int64)
    pairs = covariance_entries()
    totals = [[0, 0] for _ in range(ENTRIES)]
    for m in range(OFFSETS):
        for antenna, entries in product_schedule(lanes):
            for e in entries:
                i, j = pairs[e]
                xr, xi = (int(v) for v in samples[m + i, antenna])
                yr, yi = (int(v) for v in samples[m + j, antenna])
                totals[e][0] += xr * yr + xi * yi
                totals[e][1] += xi * yr - xr * yi
    return [tuple(t) for t in totals]
