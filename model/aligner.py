"""Bit-accurate model of the aligner: overlap correlation, CORDIC vectoring and rotation."""

import math

import numpy as np

HOPS = 8
TONES = 256
ANTENNAS = 4
OVERLAP = 32
HOP_STEP = 224

ITERATIONS = 16
ANGLE_BITS = 22
XY_GUARD = 4
INPUT_SHIFT = 2 + XY_GUARD
VECTOR_BITS = 18
C0_BITS = 32
C1_BITS = 38
REFERENCE_BITS = 12
Q_BITS = 16
REFERENCE_LEVEL = 11
Q_LEVEL = 4
SLOPE_LAG = 16
SLOPE_SHIFT = 4

TURN = 1 << ANGLE_BITS
QUARTER = TURN >> 2
EIGHTH = TURN >> 3
HALF = TURN >> 1


def atan_table(iterations=ITERATIONS):
    return [int(round(math.atan(2.0 ** -i) / (2 * math.pi) * TURN)) for i in range(iterations)]


def cordic_gain(iterations=ITERATIONS):
    return math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(iterations))


def wrap(value, bits):
    """Two's complement wrap of an int or int64 array to a signed width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def micro_rotations(x, y, z, vectoring, iterations):
    """x, y, z: int64 arrays. Rotation drives z to zero, vectoring drives y to zero.

    Micro-rotations i and i+1 are fused into one four-term sum per output, as
    one pipeline stage computes them. The direction of step i+1 follows the
    angle after step i (rotation) or the sign of y after step i (vectoring)."""
    table = atan_table(iterations)
    for i in range(0, iterations, 2):
        if vectoring:
            d1 = np.where(y < 0, 1, -1)
            d2 = np.where(y + d1 * (x >> i) < 0, 1, -1)
        else:
            d1 = np.where(z < 0, -1, 1)
            d2 = np.where(z - d1 * table[i] < 0, -1, 1)
        x, y = (x - d1 * (y >> i) - d2 * (y >> (i + 1)) - d1 * d2 * (x >> (2 * i + 1)),
                y + d1 * (x >> i) + d2 * (x >> (i + 1)) - d1 * d2 * (y >> (2 * i + 1)))
        z = z - d1 * table[i] - d2 * table[i + 1]
    return x, y, z


def rotate_raw(samples, angle, iterations=ITERATIONS):
    """samples: (..., 4, 2) signed 12 bit; angle: (...) binary angle, 2^22 a turn.

    Returns the CORDIC's 20-bit x and y, four guard bits below the output."""
    angle = np.asarray(angle, dtype=np.int64)[..., None]
    x = samples[..., 0].astype(np.int64) << INPUT_SHIFT
    y = samples[..., 1].astype(np.int64) << INPUT_SHIFT

    # quarter turns exactly, then at most an eighth of a turn by micro-rotations
    shifted = (angle + EIGHTH) & (TURN - 1)
    quadrant = shifted >> (ANGLE_BITS - 2)
    z = (shifted & (QUARTER - 1)) - EIGHTH
    z = np.broadcast_to(z, x.shape)
    x0 = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x, -y, -x], y)
    y0 = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y, x, -y], -x)

    x, y, _ = micro_rotations(x0, y0, z, False, iterations)
    return np.stack([x, y], axis=-1)


def round_output(raw):
    """The aligned tone: the raw tone scaled by 4 and by the CORDIC gain, signed 16 bit."""
    return (raw + (1 << (XY_GUARD - 1))) >> XY_GUARD


def rotate(samples, angle, iterations=ITERATIONS):
    return round_output(rotate_raw(samples, angle, iterations))


def level(aligned):
    """Bit length of the largest aligned component, taken as v xor sign."""
    magnitude = np.bitwise_or.reduce((aligned ^ (aligned >> 15)).ravel() & 0x7FFF)
    return int(magnitude).bit_length()


def redundant_sign_bits(value, bits):
    value = int(value)
    count = 0
    for position in range(bits - 2, -1, -1):
        if ((value >> position) & 1) != ((value >> (bits - 1)) & 1):
            break
        count += 1
    return count


def normalize(re, im, bits):
    """Common left shift that removes redundant sign bits, then the top 18 bits."""
    shift = min(redundant_sign_bits(re, bits), redundant_sign_bits(im, bits))
    re = wrap(int(re) << shift, bits) >> (bits - VECTOR_BITS)
    im = wrap(int(im) << shift, bits) >> (bits - VECTOR_BITS)
    return re, im


def vector_angle(re, im, iterations=ITERATIONS):
    """Angle of an 18-bit vector as a signed binary angle, 2^22 a turn."""
    x = np.array([re], dtype=np.int64)
    y = np.array([im], dtype=np.int64)
    if re < 0:
        x, y, z = -x, -y, np.array([HALF], dtype=np.int64)
    else:
        z = np.array([0], dtype=np.int64)
    _, _, z = micro_rotations(x, y, z, True, iterations)
    return int(wrap(int(z[0]), ANGLE_BITS))


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_shift(value, shift):
    return (value + ((1 << shift) >> 1)) >> shift


def correlate(reference, current, reference_level):
    """reference: raw CORDIC output of hop k-1 tones 224..255 (32, 4, 2), 20 bit;
    current: raw tones 0..31 of hop k (32, 4, 2) signed 12 bit; reference_level:
    level() of hop k-1 tones 0..223, which sets the scaling of both products."""
    reference_shift = max(0, reference_level - REFERENCE_LEVEL)
    q_shift = max(0, reference_level - Q_LEVEL)
    ref = saturate(round_shift(reference.astype(np.int64), XY_GUARD + reference_shift), REFERENCE_BITS)
    cur = current.astype(np.int64)
    p_re = np.sum(ref[..., 0] * cur[..., 0] + ref[..., 1] * cur[..., 1], axis=1)
    p_im = np.sum(ref[..., 1] * cur[..., 0] - ref[..., 0] * cur[..., 1], axis=1)
    c0 = (int(np.sum(p_re)), int(np.sum(p_im)))

    q_re = saturate(round_shift(p_re, q_shift), Q_BITS)
    q_im = saturate(round_shift(p_im, q_shift), Q_BITS)
    a, b = q_re[SLOPE_LAG:], q_im[SLOPE_LAG:]
    c, d = q_re[:-SLOPE_LAG], q_im[:-SLOPE_LAG]
    c1 = (int(np.sum(a * c + b * d)), int(np.sum(b * c - a * d)))
    return c0, c1, (p_re, p_im)


def lag_to_slope(angle):
    """Slope per tone from the angle of C1, rounded to the 22-bit angle step."""
    return wrap(angle + (1 << (SLOPE_SHIFT - 1)), ANGLE_BITS) >> SLOPE_SHIFT


def hop_angles(phase, slope):
    """Rotation angle of every tone: phase + slope (t - 15.5), 2^22 a turn."""
    tone = np.arange(TONES, dtype=np.int64)
    doubled = (2 * phase + slope * (2 * tone - (OVERLAP - 1))) & ((TURN << 1) - 1)
    return doubled >> 1


def align_set(samples, iterations=ITERATIONS, debug=False):
    """samples: (8, 256, 4, 2) signed 12 bit. Returns aligned tones of the same
    shape, signed 16 bit, and with debug=True also per-hop phase, slope, C0, C1."""
    samples = np.asarray(samples, dtype=np.int64)
    aligned = np.zeros(samples.shape, dtype=np.int64)
    phases, slopes, c0s, c1s, levels = [0], [0], [None], [None], [None]
    raw = rotate_raw(samples[0], np.zeros(TONES, dtype=np.int64), iterations)
    aligned[0] = round_output(raw)
    for hop in range(1, HOPS):
        reference_level = level(aligned[hop - 1, :HOP_STEP])
        c0, c1, _ = correlate(raw[HOP_STEP:], samples[hop, :OVERLAP], reference_level)
        phase = vector_angle(*normalize(*c0, C0_BITS), iterations)
        slope = lag_to_slope(vector_angle(*normalize(*c1, C1_BITS), iterations))
        raw = rotate_raw(samples[hop], hop_angles(phase, slope), iterations)
        aligned[hop] = round_output(raw)
        phases.append(phase)
        slopes.append(slope)
        c0s.append(c0)
        c1s.append(c1)
        levels.append(reference_level)
    if debug:
        return aligned, {"phase": phases, "slope": slopes, "c0": c0s, "c1": c1s, "level": levels}
    return aligned


def align_set_float(samples):
    """The same estimator in floating point, with exact angles and gain."""
    tones = np.asarray(samples, dtype=np.float64)
    tones = tones[..., 0] + 1j * tones[..., 1]
    gain = 4 * cordic_gain()
    aligned = np.zeros(tones.shape, dtype=np.complex128)
    aligned[0] = gain * tones[0]
    phases, slopes = [0.0], [0.0]
    t = np.arange(TONES)
    for hop in range(1, HOPS):
        p = np.sum(aligned[hop - 1, HOP_STEP:] * np.conj(tones[hop, :OVERLAP]), axis=1)
        phase = np.angle(np.sum(p))
        slope = np.angle(np.sum(p[SLOPE_LAG:] * np.conj(p[:-SLOPE_LAG]))) / SLOPE_LAG
        rotation = np.exp(1j * (phase + slope * (t - (OVERLAP - 1) / 2)))
        aligned[hop] = gain * tones[hop] * rotation[:, None]
        phases.append(phase)
        slopes.append(slope)
    return aligned, {"phase": phases, "slope": slopes}


def make_set(rng, delays_ns, gains, snr_db=40.0, timing_ns=2.0, peak=1600):
    """A test set: paths exp(-j 2 pi f tau) with per-antenna phases, a random
    carrier phase and timing offset per hop, noise, quantized to 12 bits.

    Returns samples (8, 256, 4, 2) and the channel without hop errors (8, 256, 4),
    which is what the aligned set should match up to one common phase and delay."""
    spacing = 625e3
    tone = np.arange(TONES)
    freq = (HOP_STEP * np.arange(HOPS)[:, None] + tone[None, :]) * spacing
    antenna_phase = rng.uniform(0, 2 * np.pi, (len(delays_ns), ANTENNAS))
    channel = np.zeros((HOPS, TONES, ANTENNAS), dtype=np.complex128)
    for path, (delay, gain) in enumerate(zip(delays_ns, gains)):
        channel += (gain * np.exp(-2j * np.pi * freq * delay * 1e-9)[..., None]
                    * np.exp(1j * antenna_phase[path])[None, None, :])
    carrier = rng.uniform(0, 2 * np.pi, HOPS)
    timing = rng.uniform(-timing_ns, timing_ns, HOPS) * 1e-9
    hop_error = np.exp(1j * (carrier[:, None] - 2 * np.pi * tone[None, :] * spacing * timing[:, None]))
    received = channel * hop_error[..., None]
    power = np.mean(np.abs(received) ** 2)
    if snr_db is not None:
        noise = rng.standard_normal(received.shape) + 1j * rng.standard_normal(received.shape)
        received = received + noise * math.sqrt(power / 2 * 10 ** (-snr_db / 10))
    scale = peak / np.max(np.abs(np.stack([received.real, received.imag])))
    samples = np.stack([np.round(received.real * scale), np.round(received.imag * scale)], axis=-1)
    return np.clip(samples, -2048, 2047).astype(np.int64), channel
