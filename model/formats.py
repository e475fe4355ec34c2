"""Word formats of the hop stream, the SRAMs and the result stream."""

import numpy as np

ANTENNAS = 4
HOPS = 8
TONES = 256
APERTURE_POINTS = 228


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_hop_word(samples, tone, hop, set_start):
    """samples: (4, 2) signed 12-bit I and Q of one tone."""
    word = 0
    for antenna in range(ANTENNAS):
        word |= (int(samples[antenna][0]) & 0xFFF) << (24 * antenna)
        word |= (int(samples[antenna][1]) & 0xFFF) << (24 * antenna + 12)
    word |= (tone & 0xFF) << 96
    word |= (hop & 0x7) << 104
    word |= (1 if set_start else 0) << 107
    return word


def unpack_hop_word(word):
    samples = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for antenna in range(ANTENNAS):
        samples[antenna][0] = signed(word >> (24 * antenna), 12)
        samples[antenna][1] = signed(word >> (24 * antenna + 12), 12)
    return samples, (word >> 96) & 0xFF, (word >> 104) & 0x7, (word >> 107) & 1


def pack_wide_word(samples):
    """samples: (4, 2) signed 16-bit I and Q; aligned tone or aperture word."""
    word = 0
    for antenna in range(ANTENNAS):
        word |= (int(samples[antenna][0]) & 0xFFFF) << (32 * antenna)
        word |= (int(samples[antenna][1]) & 0xFFFF) << (32 * antenna + 16)
    return word


def unpack_wide_word(word):
    samples = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for antenna in range(ANTENNAS):
        samples[antenna][0] = signed(word >> (32 * antenna), 16)
        samples[antenna][1] = signed(word >> (32 * antenna + 16), 16)
    return samples


def covariance_entries():
    """(i, j) of entry number e, row by row over the upper triangle."""
    return [(i, j) for i in range(8) for j in range(i, 8)]


def pack_descriptor(seq, cov_enable, solve_enable, max_paths, sweeps, threshold, index_error):
    return ((seq & 0xFFFF) | (cov_enable & 1) << 16 | (solve_enable & 1) << 17
            | ((max_paths - 1) & 3) << 18 | ((sweeps - 1) & 7) << 20
            | (threshold & 0xFFFF) << 23 | (index_error & 1) << 39)


def pack_header(paths, index_error, skipped, seq, largest):
    return (2 << 62 | (paths & 7) << 59 | (index_error & 1) << 58 | (skipped & 1) << 57
            | (seq & 0xFFFF) << 32 | (largest & 0xFFFFFFFF))


def pack_path(number, delay, phases, amplitude):
    word = 1 << 62 | (number & 3) << 60 | (delay & 0xFFFF) << 44
    word |= (phases[0] & 0xFFF) << 32 | (phases[1] & 0xFFF) << 20 | (phases[2] & 0xFFF) << 8
    return word | (amplitude & 0xFF)
