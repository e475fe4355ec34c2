"""Bit-accurate model of the pencil solver: covariance load, Jacobi, selection."""

import math

import numpy as np

from model.formats import covariance_entries, pack_header, pack_path, signed

SIZE = 8
MAX_PATHS = 4
MATRIX_BITS = 22
VECTOR_BITS = 18
VECTOR_ONE = 1 << 16
ROTATOR_BITS = 24
ANGLE_BITS = 20
MICRO_ROTATIONS = 16
MATRIX_SHIFT = 1
VECTOR_SHIFT = 4
DIAGONAL_MSB = 16
GUARD = 3

# arctan(2^-i) in 2^20 steps a turn
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS))
        for i in range(MICRO_ROTATIONS)]

# Shift-add constants as (sign, right shift) terms
GAIN_TERMS = [(1, 0), (1, 1), (1, 3), (1, 5), (-1, 7), (-1, 9), (1, 12), (1, 15), (1, 20)]
INVERSE_GAIN2_TERMS = [(1, 1), (-1, 3), (-1, 7), (1, 9), (-1, 11), (1, 13), (-1, 16),
                       (-1, 18), (1, 20), (-1, 23)]

SHIFT_NONE, SHIFT_INNER, SHIFT_ALL = 0, 1, 2


def cordic_gain():
    gain = 1.0
    for i in range(MICRO_ROTATIONS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


def wrap(value, bits):
    return signed(int(value), bits)


def round_shift(value, shift):
    """value / 2^shift rounded half up, the rotators' shifted operand."""
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def constant_multiply(value, terms, out_shift):
    """Sum of truncated shifted terms on GUARD extra bits, then one rounding."""
    extended = value << GUARD
    total = sum(sign * (extended >> shift) for sign, shift in terms)
    drop = GUARD + out_shift
    return (total + (1 << (drop - 1))) >> drop


def sign_of(clockwise):
    return -1 if clockwise else 1


def double_rotate(x, y, i, first, second):
    """Micro-rotations i and i+1 merged into one sum per output, as in one
    rotator stage; every shifted term is rounded on its own."""
    s0 = sign_of(first)
    s1 = sign_of(second)
    x2 = x - s0 * round_shift(y, i) - s1 * round_shift(y, i + 1) - s0 * s1 * round_shift(x, 2 * i + 1)
    y2 = y + s0 * round_shift(x, i) + s1 * round_shift(x, i + 1) - s0 * s1 * round_shift(y, 2 * i + 1)
    return wrap(x2, ROTATOR_BITS), wrap(y2, ROTATOR_BITS)


def rotate(x, y, bits, pre=None):
    """Rotation by stored directions; pre = (enable, clockwise) quarter turn."""
    if pre is not None and pre[0]:
        x, y = (y, wrap(-x, ROTATOR_BITS)) if pre[1] else (wrap(-y, ROTATOR_BITS), x)
    for i in range(0, MICRO_ROTATIONS, 2):
        x, y = double_rotate(x, y, i, bits[i], bits[i + 1])
    return x, y


def vector(x, y):
    """Vectoring without quarter turn; returns x, y, directions (1 = clockwise).
    The second direction of a stage comes from y after the first
    micro-rotation alone."""
    bits = []
    for i in range(0, MICRO_ROTATIONS, 2):
        first = y >= 0
        middle = wrap(y + sign_of(first) * round_shift(x, i), ROTATOR_BITS)
        second = middle >= 0
        bits.extend([first, second])
        x, y = double_rotate(x, y, i, first, second)
    return x, y, bits


def angle_directions(angle):
    bits = []
    for i in range(MICRO_ROTATIONS):
        clockwise = angle < 0
        bits.append(clockwise)
        angle = wrap(angle + ATAN[i] if clockwise else angle - ATAN[i], ANGLE_BITS)
    return bits


NULL_DIRECTIONS = angle_directions(0)


def null_word():
    return sum(1 << i for i, bit in enumerate(NULL_DIRECTIONS) if bit)


class State:
    """Physical matrix and eigenvector registers of the Jacobi core."""

    def __init__(self):
        self.a_re = [[0] * SIZE for _ in range(SIZE)]   # upper triangle i <= j
        self.a_im = [[0] * SIZE for _ in range(SIZE)]
        self.v_re = [[VECTOR_ONE if k == j else 0 for j in range(SIZE)] for k in range(SIZE)]
        self.v_im = [[0] * SIZE for _ in range(SIZE)]
        self.exponent = 0

    def entry(self, i, j):
        if i <= j:
            return self.a_re[i][j], self.a_im[i][j]
        return self.a_re[j][i], wrap(-self.a_im[j][i], MATRIX_BITS)

    def diagonal(self):
        return [self.a_re[i][i] for i in range(SIZE)]

    def shift(self, kind):
        if kind == SHIFT_NONE:
            return
        if kind == SHIFT_INNER:
            source = [0] + [s + 1 for s in range(1, SIZE - 1)] + [1]
        else:
            source = [(s + 1) % SIZE for s in range(SIZE)]
        new_re = [[0] * SIZE for _ in range(SIZE)]
        new_im = [[0] * SIZE for _ in range(SIZE)]
        for i in range(SIZE):
            for j in range(i, SIZE):
                new_re[i][j], new_im[i][j] = self.entry(source[i], source[j])
        self.a_re, self.a_im = new_re, new_im
        self.v_re = [[row[source[j]] for j in range(SIZE)] for row in self.v_re]
        self.v_im = [[row[source[j]] for j in range(SIZE)] for row in self.v_im]


def normalize_exponent(diagonal):
    largest = max(diagonal)
    msb = largest.bit_length() - 1 if largest > 0 else 0
    return msb - DIAGONAL_MSB


def normalize(value, exponent):
    if exponent > 0:
        value = (value + (1 << (exponent - 1))) >> exponent
    else:
        value = value << -exponent
    limit = 1 << (MATRIX_BITS - 1)
    return max(-limit, min(limit - 1, value))


def load(covariance):
    """covariance: 36 (re, im) pairs, signed 44 bit, entry order of the plan."""
    state = State()
    entries = covariance_entries()
    diagonal = [int(covariance[e][0]) for e, (i, j) in enumerate(entries) if i == j]
    state.exponent = normalize_exponent(diagonal)
    for e, (i, j) in enumerate(entries):
        state.a_re[i][j] = normalize(int(covariance[e][0]), state.exponent)
        state.a_im[i][j] = 0 if i == j else normalize(int(covariance[e][1]), state.exponent)
    return state


def pivot(state):
    """One Jacobi rotation on physical slots 0 (p) and 1 (q)."""
    a_pp = state.a_re[0][0]
    a_qq = state.a_re[1][1]
    x = state.a_re[0][1] << MATRIX_SHIFT
    y = state.a_im[0][1] << MATRIX_SHIFT

    # phase vectoring of a_pq
    pre = (x < 0, y >= 0)
    if pre[0]:
        x, y = (y, -x) if pre[1] else (-y, x)
    magnitude, _, phase_bits = vector(x, y)

    # angle vectoring on (K |a_qq - a_pp|, 2 K |a_pq|)
    difference = a_qq - a_pp
    ascending = difference >= 0
    scaled_difference = constant_multiply(abs(difference) << MATRIX_SHIFT, GAIN_TERMS, 0)
    radius, _, angle_bits = vector(scaled_difference, wrap(magnitude << 1, ROTATOR_BITS))
    angle = 0
    for i, bit in enumerate(angle_bits):
        step = ATAN[i] if bit == ascending else -ATAN[i]
        angle = wrap(angle + step, ANGLE_BITS)
    theta = 0 if magnitude == 0 else angle >> 1
    theta_bits = angle_directions(theta)

    # closed-form diagonal
    radius = constant_multiply(radius, INVERSE_GAIN2_TERMS, 0)
    twice_sum = (a_pp + a_qq) << 1
    signed_radius = radius if ascending else -radius
    new_pp = wrap((twice_sum - signed_radius + 2) >> 2, MATRIX_BITS)
    new_qq = wrap((twice_sum + signed_radius + 2) >> 2, MATRIX_BITS)

    inverse_null = [not b for b in NULL_DIRECTIONS]
    inverse_phase = [not b for b in phase_bits]
    inverse_pre = (pre[0], not pre[1])

    def phase_pass(p_value, q_value, shift, bits_p, bits_q, pre_q, bits):
        px, py = rotate(p_value[0] << shift, p_value[1] << shift, bits_p)
        qx, qy = rotate(q_value[0] << shift, q_value[1] << shift, bits_q, pre_q)
        out = [constant_multiply(v, INVERSE_GAIN2_TERMS, shift) for v in (px, py, qx, qy)]
        return [wrap(v, bits) for v in out]

    def angle_pass(p_value, q_value, shift, bits):
        re_p, re_q = rotate(p_value[0] << shift, q_value[0] << shift, theta_bits)
        im_p, im_q = rotate(p_value[1] << shift, q_value[1] << shift, theta_bits)
        half = 1 << (shift - 1)
        return [wrap((v + half) >> shift, bits) for v in (re_p, im_p, re_q, im_q)]

    # off-pivot entries of rows p and q
    for k in range(2, SIZE):
        p_value = (state.a_re[0][k], state.a_im[0][k])
        q_value = (state.a_re[1][k], state.a_im[1][k])
        p_re, p_im, q_re, q_im = phase_pass(p_value, q_value, MATRIX_SHIFT, inverse_null,
                                            inverse_phase, inverse_pre, MATRIX_BITS)
        p_re, p_im, q_re, q_im = angle_pass((p_re, p_im), (q_re, q_im), MATRIX_SHIFT,
                                            MATRIX_BITS)
        state.a_re[0][k], state.a_im[0][k] = p_re, p_im
        state.a_re[1][k], state.a_im[1][k] = q_re, q_im

    # eigenvector columns p and q
    for k in range(SIZE):
        p_value = (state.v_re[k][0], state.v_im[k][0])
        q_value = (state.v_re[k][1], state.v_im[k][1])
        p_re, p_im, q_re, q_im = phase_pass(p_value, q_value, VECTOR_SHIFT, NULL_DIRECTIONS,
                                            phase_bits, pre, VECTOR_BITS)
        p_re, p_im, q_re, q_im = angle_pass((p_re, p_im), (q_re, q_im), VECTOR_SHIFT,
                                            VECTOR_BITS)
        state.v_re[k][0], state.v_im[k][0] = p_re, p_im
        state.v_re[k][1], state.v_im[k][1] = q_re, q_im

    state.a_re[0][0] = new_pp
    state.a_re[1][1] = new_qq
    state.a_re[0][1] = 0
    state.a_im[0][1] = 0


def sweep_steps(first):
    """(shift, pivot) steps of one sweep. A shift that opens a row of pivots
    is made in the first cycle of its first pivot."""
    steps = []
    for p in range(SIZE - 1):
        opening = SHIFT_NONE if first and p == 0 else SHIFT_ALL
        for n in range(SIZE - 1 - p):
            steps.append((opening if n == 0 else SHIFT_INNER, True))
        if p < SIZE - 2:
            steps.extend([(SHIFT_INNER, False)] * (p + 1))
        else:
            steps.append((SHIFT_ALL, False))
    return steps


def run_jacobi(state, sweeps):
    for sweep in range(sweeps):
        for shift, rotate_now in sweep_steps(sweep == 0):
            state.shift(shift)
            if rotate_now:
                pivot(state)
    # back to the starting slot order
    state.shift(SHIFT_ALL)
    return state


def eigen(covariance, sweeps):
    """Eigenvalues (physical order), eigenvectors (8 x 8 x 2) and block exponent."""
    state = run_jacobi(load(covariance), sweeps)
    vectors = np.zeros((SIZE, SIZE, 2), dtype=np.int64)
    for k in range(SIZE):
        for j in range(SIZE):
            vectors[k, j] = (state.v_re[k][j], state.v_im[k][j])
    return state.diagonal(), vectors, state.exponent


def select(eigenvalues, threshold, max_paths):
    """Ranked slots, strongest first, and the signal count L."""
    order = []
    taken = [False] * SIZE
    for _ in range(MAX_PATHS):
        best = None
        for i in range(SIZE):
            if not taken[i] and (best is None or eigenvalues[i] > eigenvalues[best]):
                best = i
        taken[best] = True
        order.append(best)
    trace = sum(eigenvalues)
    limit = min(max_paths, MAX_PATHS)
    count = 0
    for rank in range(limit):
        if eigenvalues[order[rank]] << 16 > threshold * trace:
            count += 1
        else:
            break
    return order, count


def largest_word(value, exponent):
    return (exponent & 0xFF) << 24 | (max(value, 0) & 0xFFFFFF)


def descriptor_fields(descriptor):
    return {
        "seq": descriptor & 0xFFFF,
        "cov_enable": descriptor >> 16 & 1,
        "solve_enable": descriptor >> 17 & 1,
        "max_paths": (descriptor >> 18 & 3) + 1,
        "sweeps": (descriptor >> 20 & 7) + 1,
        "threshold": descriptor >> 23 & 0xFFFF,
        "index_error": descriptor >> 39 & 1,
    }


def solve(covariance, aperture, descriptor, estimate=None):
    """Result words of one set: header, then one word per path."""
    fields = descriptor_fields(descriptor)
    if not (fields["cov_enable"] and fields["solve_enable"]):
        return [pack_header(0, fields["index_error"], 1, fields["seq"], 0)]
    if estimate is None:
        from model.paths import estimate_paths as estimate
    eigenvalues, vectors, exponent = eigen(covariance, fields["sweeps"])
    order, count = select(eigenvalues, fields["threshold"], fields["max_paths"])
    words = [pack_header(count, fields["index_error"], 0, fields["seq"],
                         largest_word(eigenvalues[order[0]], exponent))]
    if count:
        selected = np.stack([vectors[:, order[rank], :] for rank in range(count)], axis=1)
        paths = estimate(selected, count, aperture)
        for number, (delay, phases, amplitude) in enumerate(paths[:count]):
            words.append(pack_path(number, delay, phases, amplitude))
    return words
