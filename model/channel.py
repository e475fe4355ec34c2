"""Four-antenna multipath channels over one set of eight hops, with their truth."""

from dataclasses import dataclass, field

import numpy as np

from model import formats

TONE_SPACING_HZ = 625e3
HOP_STEP_TONES = 224
GRID_SPACING_HZ = 5e6
DELAY_TURN_NS = 200.0
FULL_SCALE = 2047


@dataclass
class Channel:
    """Paths are sorted strongest first. Delays are seen from hop 0's timing."""
    delays_ns: np.ndarray
    amplitudes: np.ndarray
    antenna_steps: np.ndarray       # phase of antenna a+1 minus antenna a, radians
    path_phases: np.ndarray         # common phase of each path, radians
    hop_phases: np.ndarray          # carrier phase of each hop, radians
    hop_offsets_ns: np.ndarray      # timing offset of each hop, hop 0 is zero
    snr_db: float
    peak: int = 1800                # largest |I| or |Q| after quantization
    truth: dict = field(default_factory=dict)


def tone_frequency_hz(hop, tone):
    return (HOP_STEP_TONES * hop + tone) * TONE_SPACING_HZ


def make_channel(rng, delays_ns, amplitudes, angles_deg, snr_db=30.0,
                 max_offset_ns=1.0, peak=1800):
    """Angles are of arrival on a half-wavelength line of four antennas."""
    order = np.argsort(-np.asarray(amplitudes, dtype=float))
    delays = np.asarray(delays_ns, dtype=float)[order]
    amps = np.asarray(amplitudes, dtype=float)[order]
    angles = np.radians(np.asarray(angles_deg, dtype=float)[order])
    steps = np.pi * np.sin(angles)

    hop_offsets = rng.uniform(-max_offset_ns, max_offset_ns, formats.HOPS)
    hop_offsets[0] = 0.0

    channel = Channel(
        delays_ns=delays,
        amplitudes=amps,
        antenna_steps=steps,
        path_phases=rng.uniform(-np.pi, np.pi, len(delays)),
        hop_phases=rng.uniform(-np.pi, np.pi, formats.HOPS),
        hop_offsets_ns=hop_offsets,
        snr_db=snr_db,
        peak=peak,
    )
    channel.truth = truth(channel)
    return channel


def random_channel(rng, paths=4, snr_db=30.0, min_gap_ns=8.0):
    """Paths between 5 and 160 ns, at least min_gap_ns apart, falling in power."""
    while True:
        delays = np.sort(rng.uniform(5.0, 160.0, paths))
        if paths == 1 or np.min(np.diff(delays)) >= min_gap_ns:
            break
    # the strongest path is not always the first to arrive
    amplitudes = rng.uniform(0.3, 1.0, paths)
    amplitudes[rng.integers(paths)] = 1.0
    angles = rng.uniform(-60.0, 60.0, paths)
    return make_channel(rng, delays, amplitudes, angles, snr_db=snr_db)


def ideal_response(channel):
    """Complex (8, 256, 4) response with the hop impairments, before noise."""
    hops = np.arange(formats.HOPS)[:, None]
    tones = np.arange(formats.TONES)[None, :]
    freq = tone_frequency_hz(hops, tones)
    antennas = np.arange(formats.ANTENNAS)

    response = np.zeros((formats.HOPS, formats.TONES, formats.ANTENNAS), dtype=complex)
    for delay, amp, step, phase in zip(channel.delays_ns, channel.amplitudes,
                                       channel.antenna_steps, channel.path_phases):
        ramp = amp * np.exp(1j * phase - 2j * np.pi * freq * delay * 1e-9)
        response += ramp[:, :, None] * np.exp(1j * step * antennas)[None, None, :]

    # per-hop carrier phase and timing offset, a ramp across the hop's own tones
    local = tones * TONE_SPACING_HZ
    hop_term = np.exp(1j * channel.hop_phases[:, None]
                      - 2j * np.pi * local * channel.hop_offsets_ns[:, None] * 1e-9)
    return response * hop_term[:, :, None]


def quantize(channel, rng):
    """Signed 12-bit (8, 256, 4, 2) samples with complex white noise."""
    response = ideal_response(channel)
    signal_rms = np.sqrt(np.mean(np.abs(response) ** 2))
    noise_rms = signal_rms * 10.0 ** (-channel.snr_db / 20.0)
    noise = (rng.standard_normal(response.shape) + 1j * rng.standard_normal(response.shape))
    noisy = response + noise * noise_rms / np.sqrt(2.0)

    scale = channel.peak / np.max(np.abs(np.concatenate([noisy.real, noisy.imag])))
    samples = np.zeros(response.shape + (2,), dtype=np.int64)
    samples[..., 0] = np.clip(np.round(noisy.real * scale), -FULL_SCALE, FULL_SCALE)
    samples[..., 1] = np.clip(np.round(noisy.imag * scale), -FULL_SCALE, FULL_SCALE)
    return samples


def truth(channel):
    """Delays in ns and result-word units, antenna phases in turns and 12-bit steps."""
    paths = []
    for delay, amp, step in zip(channel.delays_ns, channel.amplitudes, channel.antenna_steps):
        phases = [float((a * step / (2 * np.pi)) % 1.0) for a in (1, 2, 3)]
        paths.append({
            "delay_ns": float(delay),
            "delay_code": int(round(delay / DELAY_TURN_NS * 65536)) & 0xFFFF,
            "amplitude": float(amp),
            "phase_turns": phases,
            "phase_codes": [int(round(p * 4096)) & 0xFFF for p in phases],
        })
    return {"paths": paths}


def hop_words(samples, bad_tones=()):
    """Stream words of one set in order. bad_tones lists (hop, tone, wrong index)."""
    wrong = {(hop, tone): index for hop, tone, index in bad_tones}
    words = []
    for hop in range(formats.HOPS):
        for tone in range(formats.TONES):
            index = wrong.get((hop, tone), tone)
            words.append(formats.pack_hop_word(samples[hop, tone], index, hop,
                                               hop == 0 and tone == 0))
    return words
