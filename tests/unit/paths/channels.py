"""Synthetic channels for the path estimator: aperture, eigenvectors and truth."""

import numpy as np

POINTS = 228
SPACING = 5e6
FULL_SCALE = 12000.0


def make_case(delays_ns, amplitudes, snr_db=30.0, seed=0, phases=None):
    rng = np.random.default_rng(seed)
    count = len(delays_ns)
    if phases is None:
        phases = rng.uniform(0, 2 * np.pi, (count, 4))
    n = np.arange(POINTS)
    field = np.zeros((POINTS, 4), complex)
    for p in range(count):
        ramp = np.exp(-2j * np.pi * SPACING * n * delays_ns[p] * 1e-9)
        field += amplitudes[p] * ramp[:, None] * np.exp(1j * phases[p])[None, :]
    noise = 10 ** (-snr_db / 20) * max(amplitudes) / np.sqrt(2)
    field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
    field *= FULL_SCALE / max(1e-12, np.abs(field).max())
    aperture = np.zeros((POINTS, 4, 2), np.int64)
    aperture[..., 0] = np.clip(np.round(field.real), -32768, 32767)
    aperture[..., 1] = np.clip(np.round(field.imag), -32768, 32767)

    samples = aperture[..., 0] + 1j * aperture[..., 1]
    covariance = np.zeros((8, 8), complex)
    for a in range(4):
        for m in range(POINTS - 7):
            window = samples[m:m + 8, a]
            covariance += np.outer(window, window.conj())
    _, vectors = np.linalg.eigh(covariance)
    signal = vectors[:, ::-1][:, :count]
    eigvecs = np.zeros((8, count, 2), np.int64)
    eigvecs[..., 0] = np.clip(np.round(signal.real * 65536), -131072, 131071)
    eigvecs[..., 1] = np.clip(np.round(signal.imag * 65536), -131072, 131071)
    truth = dict(delays_ns=list(delays_ns), amplitudes=list(amplitudes), phases=np.asarray(phases))
    return eigvecs, aperture, truth


def esprit_reference(eigvecs):
    """Floating-point LS-ESPRIT on the quantized eigenvectors, delays in output steps."""
    signal = (eigvecs[..., 0] + 1j * eigvecs[..., 1]) / 65536.0
    psi = np.linalg.lstsq(signal[:7], signal[1:], rcond=None)[0]
    roots = np.linalg.eigvals(psi)
    return [(-np.angle(z) / (2 * np.pi) * 65536) % 65536 for z in roots]


def delay_steps(delay_ns):
    return (delay_ns / 200.0 * 65536) % 65536


def wrap(value, turn):
    return (value + turn / 2) % turn - turn / 2
