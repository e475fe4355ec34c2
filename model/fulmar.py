"""Whole-block model: one set of hop samples and a descriptor in, result words out."""

import numpy as np

from model import formats

DEFAULT_CONFIG = {"cov_enable": 1, "solve_enable": 1, "max_paths": 4, "sweeps": 6,
                  "threshold": 0x0400}


def ctrl_word(config):
    return (config["cov_enable"] | config["solve_enable"] << 1
            | (config["max_paths"] - 1) << 4 | (config["sweeps"] - 1) << 8)


def config_from_registers(ctrl, threshold):
    return {"cov_enable": ctrl & 1, "solve_enable": ctrl >> 1 & 1,
            "max_paths": (ctrl >> 4 & 3) + 1, "sweeps": (ctrl >> 8 & 7) + 1,
            "threshold": threshold & 0xFFFF}


def descriptor(seq, config, index_error=0):
    return formats.pack_descriptor(seq, config["cov_enable"], config["solve_enable"],
                                   config["max_paths"], config["sweeps"],
                                   config["threshold"], index_error)


def run_set(samples, desc):
    """samples: (8, 256, 4, 2) signed 12-bit; returns the set's result words."""
    from model import solver

    # a set with covariance or solver switched off gives its header alone
    if not (desc >> 16 & 1 and desc >> 17 & 1):
        return solver.solve(None, None, desc)

    from model import aligner, cov, stitcher

    aligned = aligner.align_set(samples)
    aperture = stitcher.stitch(aligned)
    return solver.solve(cov.covariance(aperture), aperture, desc)


def decode(words):
    """Header and path fields of one set's result words."""
    header = words[0]
    result = {
        "tag": header >> 62,
        "paths": header >> 59 & 7,
        "index_error": header >> 58 & 1,
        "skipped": header >> 57 & 1,
        "seq": header >> 32 & 0xFFFF,
        "largest": header & 0xFFFFFFFF,
        "path": [],
    }
    for word in words[1:]:
        result["path"].append({
            "tag": word >> 62,
            "number": word >> 60 & 3,
            "delay": word >> 44 & 0xFFFF,
            "phases": [word >> 32 & 0xFFF, word >> 20 & 0xFFF, word >> 8 & 0xFFF],
            "amplitude": word & 0xFF,
        })
    return result


def accuracy(words, truth):
    """Delay error in ps and phase error in degrees of each reported path against
    the nearest true path."""
    errors = []
    true_paths = truth["paths"]
    for path in decode(words)["path"]:
        delay_ns = path["delay"] * 200.0 / 65536
        nearest = min(true_paths, key=lambda p: abs(p["delay_ns"] - delay_ns))
        phase_error = []
        for code, expected in zip(path["phases"], nearest["phase_turns"]):
            turns = (code / 4096.0 - expected + 0.5) % 1.0 - 0.5
            phase_error.append(turns * 360.0)
        errors.append({"delay_error_ps": (delay_ns - nearest["delay_ns"]) * 1e3,
                       "phase_error_deg": phase_error,
                       "true_delay_ns": nearest["delay_ns"]})
    return errors


def rms(values):
    values = np.asarray(values, dtype=float)
    return float(np.sqrt(np.mean(values ** 2))) if values.size else float("nan")
