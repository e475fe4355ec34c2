"""Bit-accurate model of the stitcher: decimation of the aligned hops."""

import numpy as np

from model.formats import APERTURE_POINTS, HOPS, TONES

GRID_STEP = 8
POINTS_PER_HOP = 28
LAST_HOP_POINTS = 32


def aperture_address(hop, point):
    return POINTS_PER_HOP * hop + point


def kept_points(hop):
    return LAST_HOP_POINTS if hop == HOPS - 1 else POINTS_PER_HOP


def stitch(aligned):
    """aligned: int array (8, 256, 4, 2) of 16-bit I and Q per hop, tone and antenna.

    Returns the aperture as an int array (228, 4, 2), row 28k + g holding
    tone 8g of hop k.
    """
    aligned = np.asarray(aligned)
    if aligned.shape != (HOPS, TONES, 4, 2):
        raise ValueError(f"aligned must have shape (8, 256, 4, 2), not {aligned.shape}")
    aperture = np.zeros((APERTURE_POINTS, 4, 2), dtype=np.int64)
    for hop in range(HOPS):
        for point in range(kept_points(hop)):
            aperture[aperture_address(hop, point)] = aligned[hop, GRID_STEP * point]
    return aperture


def stitch_writes(aligned):
    """The aperture writes in stream order: list of (address, (4, 2) samples)."""
    aperture = stitch(aligned)
    writes = []
    for hop in range(HOPS):
        for point in range(kept_points(hop)):
            address = aperture_address(hop, point)
            writes.append((address, aperture[address]))
    return writes
