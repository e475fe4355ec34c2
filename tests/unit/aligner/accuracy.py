#!/usr/bin/env python3
"""Aligner accuracy of the fixed-point model against floating point, and the
common delay offset that the alignment leaves (argument "delay" for that alone)."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model import aligner, channel  # noqa: E402

CHANNELS = {
    "one path": ([20.0], [1.0]),
    "two paths": ([20.0, 32.0], [1.0, 0.7]),
}
SNRS = [40.0, 60.0, None]
ITERATIONS = [12, 14, 16, 18]
SEEDS = 100
FREQ = (aligner.HOP_STEP * np.arange(aligner.HOPS)[:, None]
        + np.arange(aligner.TONES)[None, :]).astype(float)


def as_complex(aligned):
    return aligned[..., 0] + 1j * aligned[..., 1]


def residual_phase(aligned, channel):
    """Phase of the aligned set against the channel, less the best common phase and delay."""
    phase = np.unwrap(np.angle(np.sum(aligned * np.conj(channel), axis=2)).ravel())
    basis = np.stack([np.ones(FREQ.size), FREQ.ravel()], axis=1)
    coef, *_ = np.linalg.lstsq(basis, phase, rcond=None)
    return (phase - basis @ coef).reshape(FREQ.shape)


def rms(values):
    return float(np.sqrt(np.mean(np.square(values))))


def first_alignment():
    """Hop 1 sees the same inputs in both models, so its difference is the datapath's own."""
    phase_error, slope_error = [], []
    for name, (delays, gains) in CHANNELS.items():
        for seed in range(200):
            samples, _ = aligner.make_set(np.random.default_rng(seed), delays, gains)
            _, fixed = aligner.align_set(samples, debug=True)
            _, exact = aligner.align_set_float(samples)
            turn = 2 * math.pi / aligner.TURN
            phase_error.append(math.remainder(fixed["phase"][1] * turn - exact["phase"][1], 2 * math.pi))
            slope_error.append(fixed["slope"][1] * turn - exact["slope"][1])
    print("first alignment, fixed point against floating point, 400 sets at 40 dB")
    print("  phase error rms %.2f urad, max %.2f urad" % (rms(phase_error) * 1e6, np.max(np.abs(phase_error)) * 1e6))
    print("  slope error rms %.2f urad, max %.2f urad per tone" % (rms(slope_error) * 1e6, np.max(np.abs(slope_error)) * 1e6))


def seven_alignments():
    """Residual aperture phase of floating point, and the extra phase error of
    the fixed-point model with N iterations: its rms and the degradation
    10 log10(1 + extra power / floating-point power) it causes."""
    print("aperture phase after seven alignments, %d sets a case, mrad rms over all hops" % SEEDS)
    header = "  %-9s %-6s %-7s" % ("channel", "SNR", "float")
    print(header + "".join("%-15s" % ("N = %d" % n) for n in ITERATIONS))
    for name, (delays, gains) in CHANNELS.items():
        for snr in SNRS:
            exact_all, fixed_all = [], {n: [] for n in ITERATIONS}
            for seed in range(SEEDS):
                samples, channel = aligner.make_set(np.random.default_rng(seed), delays, gains, snr_db=snr)
                exact, _ = aligner.align_set_float(samples)
                exact_all.append(residual_phase(exact, channel))
                for n in ITERATIONS:
                    fixed = as_complex(aligner.align_set(samples, iterations=n))
                    fixed_all[n].append(residual_phase(fixed, channel) - exact_all[-1])
            reference = rms(exact_all)
            line = "  %-9s %-6s %-7.1f" % (name, "none" if snr is None else "%.0f dB" % snr, reference * 1e3)
            for n in ITERATIONS:
                extra = rms(fixed_all[n])
                line += " %-14s" % ("%.1f %.2f dB" % (extra * 1e3, 10 * math.log10(1 + (extra / reference) ** 2)))
            print(line)


def signal_level():
    """The correlator's scaling is fixed, so weak hops lose precision there."""
    print("two paths at 40 dB against the peak sample, %d sets a level" % (SEEDS // 2))
    delays, gains = CHANNELS["two paths"]
    for peak in [1600, 500, 160, 50]:
        exact_all, extra_all = [], []
        for seed in range(SEEDS // 2):
            samples, channel = aligner.make_set(np.random.default_rng(seed), delays, gains, peak=peak)
            exact, _ = aligner.align_set_float(samples)
            exact_all.append(residual_phase(exact, channel))
            fixed = as_complex(aligner.align_set(samples))
            extra_all.append(residual_phase(fixed, channel) - exact_all[-1])
        reference = rms(exact_all)
        extra = rms(extra_all)
        print("  peak %4d: float %.1f mrad, fixed point adds %.1f mrad, %.2f dB"
              % (peak, reference * 1e3, extra * 1e3, 10 * math.log10(1 + (extra / reference) ** 2)))


def aperture_delay(aligned, ideal):
    """Delay error of the 5 MHz grid against the ideal response, in ps, from a
    power-weighted line fit of the phase summed over antennas."""
    grid = [(hop, tone) for hop in range(aligner.HOPS) for tone in range(0, aligner.HOP_STEP, 8)]
    grid += [(aligner.HOPS - 1, tone) for tone in range(aligner.HOP_STEP, aligner.TONES, 8)]
    hops, tones = np.array(grid).T
    product = np.sum(aligned[hops, tones] * np.conj(ideal[hops, tones]), axis=1)
    weight = np.sqrt(np.sum(np.abs(ideal[hops, tones]) ** 2, axis=1))
    n = np.arange(len(grid))
    basis = np.stack([np.ones(len(grid)), n], axis=1) * weight[:, None]
    coef, *_ = np.linalg.lstsq(basis, np.unwrap(np.angle(product)) * weight, rcond=None)
    return -coef[1] / (2 * math.pi * channel.GRID_SPACING_HZ) * 1e12


def line_fit_alignment(samples):
    """The bound for this alignment: each slope from a weighted line fit of the
    overlap phase instead of the lag-16 product."""
    tones = samples[..., 0] + 1j * samples[..., 1]
    aligned = tones.astype(np.complex128)
    t = np.arange(aligner.TONES)
    overlap = np.arange(aligner.OVERLAP)
    for hop in range(1, aligner.HOPS):
        p = np.sum(aligned[hop - 1, aligner.HOP_STEP:] * np.conj(tones[hop, :aligner.OVERLAP]), axis=1)
        weight = np.abs(p)
        basis = np.stack([np.ones(aligner.OVERLAP), overlap], axis=1) * weight[:, None]
        slope = np.linalg.lstsq(basis, np.unwrap(np.angle(p)) * weight, rcond=None)[0][1]
        rotation = np.exp(1j * (np.angle(np.sum(p)) + slope * (t - (aligner.OVERLAP - 1) / 2)))
        aligned[hop] = tones[hop] * rotation[:, None]
    return aligned


def delay_offset(count=200):
    """Common delay offset that the alignment leaves in the aperture, random
    four-path channels of the block model."""
    print("common delay offset of the aperture, %d four-path channels a row, ps rms (worst)" % count)
    for snr in (30.0, 40.0):
        fixed, exact, bound = [], [], []
        for seed in range(count):
            rng = np.random.default_rng(70000 + seed)
            chan = channel.random_channel(rng, paths=4, snr_db=snr)
            samples = channel.quantize(chan, rng)
            hop_free = channel.Channel(**chan.__dict__)
            hop_free.hop_phases = np.full(aligner.HOPS, chan.hop_phases[0])
            hop_free.hop_offsets_ns = np.zeros(aligner.HOPS)
            ideal = channel.ideal_response(hop_free)
            fixed.append(aperture_delay(as_complex(aligner.align_set(samples)), ideal))
            exact.append(aperture_delay(aligner.align_set_float(samples)[0], ideal))
            bound.append(aperture_delay(line_fit_alignment(samples), ideal))
        print("  %.0f dB: fixed point %.1f (%.1f), floating point %.1f (%.1f), line-fit bound %.1f (%.1f)"
              % (snr, rms(fixed), np.max(np.abs(fixed)), rms(exact), np.max(np.abs(exact)),
                 rms(bound), np.max(np.abs(bound))))


if __name__ == "__main__":
    if sys.argv[1:] == ["delay"]:
        delay_offset()
        sys.exit()
    first_alignment()
    seven_alignments()
    signal_level()
    delay_offset()
