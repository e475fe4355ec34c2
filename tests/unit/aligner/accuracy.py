#!/usr/bin/env python3
"""Aligner accuracy of the fixed-point model against floating point."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))
from model import aligner  # noqa: E402

CHANNELS = {
    "one path": ([20.0], [1.0]),
    "two paths": ([20.0, 32.0], [1.0, 0.7]),
}
SNRS = [40.0, 60.0, None]
ITERATIONS = [12, 14, 16, 18]
SEEDS = 20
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
    print("aperture phase error after seven alignments, mrad rms (all hops / hop 7), %d sets each" % SEEDS)
    header = "  %-9s %-6s %-13s" % ("channel", "SNR", "float")
    print(header + "".join("%-13s" % ("N = %d" % n) for n in ITERATIONS))
    for name, (delays, gains) in CHANNELS.items():
        for snr in SNRS:
            errors = {"float": []}
            for seed in range(SEEDS):
                samples, channel = aligner.make_set(np.random.default_rng(seed), delays, gains, snr_db=snr)
                exact, _ = aligner.align_set_float(samples)
                errors["float"].append(residual_phase(exact, channel))
                for n in ITERATIONS:
                    fixed = as_complex(aligner.align_set(samples, iterations=n))
                    errors.setdefault(n, []).append(residual_phase(fixed, channel))
            line = "  %-9s %-6s" % (name, "none" if snr is None else "%.0f dB" % snr)
            reference = rms(errors["float"])
            for key in ["float"] + ITERATIONS:
                values = np.array(errors[key])
                cell = "%.1f/%.1f" % (rms(values) * 1e3, rms(values[:, 7]) * 1e3)
                if key != "float":
                    cell += " %+.2f" % (20 * math.log10(rms(values) / reference))
                line += " %-13s" % cell
            print(line)
    print("  the signed figure is the change against floating point in dB")


if __name__ == "__main__":
    first_alignment()
    seven_alignments()
