"""Bit-accurate model of path_estimator: delays by LS-ESPRIT, angles by projection."""

import math

import numpy as np

from model.formats import APERTURE_POINTS

# Engine number format: complex block floating point, two signed mantissas
# of MANT bits sharing one exponent. A result is rounded to HEAD bits of
# magnitude; a component that rounds up to 2^HEAD is held at 2^HEAD - 1, so
# it fits the mantissa. The MAC aligns its operands in a window of two SPANs.
MANT = 21
EXP_BITS = 8
EXP_MIN = -(1 << (EXP_BITS - 1))
EXP_MAX = (1 << (EXP_BITS - 1)) - 1
HEAD = MANT - 1
SPAN = HEAD + 2
WINDOW = 2 * SPAN + 2
REGISTERS = 40

# CORDIC
ITERATIONS = 16
LANE_ITERATIONS = 8
ANGLE_BITS = 20
LANE_ANGLE_BITS = 15
GUARD = 2
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS)) for i in range(ITERATIONS)]
LANE_ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << LANE_ANGLE_BITS)) for i in range(LANE_ITERATIONS)]
GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))
SINE_START = round(2 ** (HEAD + 1) / GAIN)
LANE_BITS = 18
ACC_BITS = 26

# Reciprocal seed table, 64 entries over [1, 2)
RECIPROCAL_TABLE = [round((1 << 14) / (index + 0.5)) for index in range(64, 128)]

DK_ITERATIONS = 20
LOADING = 2.0 ** -8
AMP_BASE = 10

# Register map
V = 32
SUMS = 32
SUMS_ONE = 28
TEMP_R = 38
TEMP_T = 39


def bitlen(value):
    return (value if value >= 0 else ~value).bit_length()


def normalize(real, imag, exponent):
    width = max(bitlen(real), bitlen(imag))
    if width == 0:
        return (0, 0, EXP_MIN)
    shift = width - HEAD
    if shift > 0:
        half = 1 << (shift - 1)
        real = min((real + half) >> shift, (1 << HEAD) - 1)
        imag = min((imag + half) >> shift, (1 << HEAD) - 1)
    else:
        real <<= -shift
        imag <<= -shift
    exponent += shift
    if exponent < EXP_MIN:
        return (0, 0, EXP_MIN)
    return (real, imag, min(exponent, EXP_MAX))


def from_float(value):
    value = complex(value)
    if value == 0:
        return (0, 0, EXP_MIN)
    exponent = math.frexp(max(abs(value.real), abs(value.imag)))[1] - HEAD
    scale = 2.0 ** -exponent
    return normalize(int(round(value.real * scale)), int(round(value.imag * scale)), exponent)


def to_complex(number):
    return complex(number[0], number[1]) * 2.0 ** number[2]


def shift_floor(value, amount):
    if amount >= 0:
        return value >> min(amount, WINDOW + 2)
    return value << -amount


def mac(a, b, c, negate=False, conj_a=False, conj_b=False):
    """c + (-1)^negate * a * b, rounded once."""
    a_real, a_imag, a_exp = a
    b_real, b_imag, b_exp = b
    if conj_a:
        a_imag = -a_imag
    if conj_b:
        b_imag = -b_imag
    p_real = a_real * b_real - a_imag * b_imag
    p_imag = a_real * b_imag + a_imag * b_real
    if negate:
        p_real, p_imag = -p_real, -p_imag
    p_exp = a_exp + b_exp
    c_real, c_imag, c_exp = c
    top = max(p_exp + 2 * SPAN, c_exp + SPAN)
    low = top - 2 * SPAN
    s_real = shift_floor(p_real, low - p_exp) + shift_floor(c_real, low - c_exp)
    s_imag = shift_floor(p_imag, low - p_exp) + shift_floor(c_imag, low - c_exp)
    return normalize(s_real, s_imag, low)


def reciprocal(a):
    """Seed of 1 / Re(a) from the table, about 0.4 % accurate."""
    real, _, exponent = a
    if real <= 0:
        return (0, 0, EXP_MIN)
    width = real.bit_length()
    index = real >> (width - 7) if width >= 7 else real << (7 - width)
    return normalize(RECIPROCAL_TABLE[index - 64], 0, -14 - (width - 7) - exponent)


def vector(a):
    """Magnitude (times the CORDIC gain) and angle, 2^20 to a turn."""
    x, y = a[0] << GUARD, a[1] << GUARD
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return normalize(x, 0, a[2] - GUARD), z & ((1 << ANGLE_BITS) - 1)


def quadrant(phase17):
    """Quarter turns and residual of a 17-bit phase, residual 2^20 to a turn."""
    full = (phase17 << 3) & ((1 << ANGLE_BITS) - 1)
    quarter = ((full + (1 << (ANGLE_BITS - 3))) >> (ANGLE_BITS - 2)) & 3
    residual = (full - (quarter << (ANGLE_BITS - 2))) & ((1 << ANGLE_BITS) - 1)
    if residual >= 1 << (ANGLE_BITS - 1):
        residual -= 1 << ANGLE_BITS
    return quarter, residual


def quarter_turn(x, y, quarter):
    return [(x, y), (-y, x), (-x, -y), (y, -x)][quarter]


def rotate(x, y, residual, table=ATAN):
    for i, step in enumerate(table):
        if residual >= 0:
            x, y, residual = x - (y >> i), y + (x >> i), residual - step
        else:
            x, y, residual = x + (y >> i), y - (x >> i), residual + step
    return x, y


def sine(phase17):
    quarter, residual = quadrant(phase17)
    x, y = quarter_turn(SINE_START, 0, quarter)
    _, y = rotate(x, y, residual)
    return normalize(y, 0, -(HEAD + 1))


def project(aperture, antenna_count, delay):
    """Sum of each antenna's points turned by +n * delay, phase origin at the middle point."""
    step = (2 * delay) & 0x1FFFF
    phase = (-(APERTURE_POINTS - 1) * delay) & 0x1FFFF
    sums = [[0, 0] for _ in range(antenna_count)]
    for n in range(APERTURE_POINTS):
        quarter, residual = quadrant(phase)
        for a in range(antenna_count):
            x, y = rotate(int(aperture[n][a][0]), int(aperture[n][a][1]),
                          residual >> (ANGLE_BITS - LANE_ANGLE_BITS), LANE_ATAN)
            x, y = quarter_turn(x, y, quarter)
            sums[a][0] += x
            sums[a][1] += y
        phase = (phase + step) & 0x1FFFF
    return sums


def amplitude_code(magnitude):
    real, _, exponent = magnitude
    if real <= 0:
        return 0
    width = real.bit_length()
    top = width - 1 + exponent
    if top >= AMP_BASE + 15:
        return 255
    if top > AMP_BASE:
        return (top - AMP_BASE) << 4 | ((real >> (width - 5)) & 15)
    shift = AMP_BASE - 3 - exponent
    return real >> shift if shift >= 0 else real << -shift


# Constant table shared with the RTL (path_constants)
def dk_start(count, k):
    return complex(np.exp(1j * (2 * np.pi * (k + 0.25) / count + 0.7)))


CONSTANT_VALUES = ([1.0, 2.0, float(APERTURE_POINTS), 1.0 + LOADING, -1 / 2, -1 / 3, -1 / 4]
                   + [dk_start(count, k) for count in (2, 3, 4) for k in range(count)])
CONSTANTS = [from_float(value) for value in CONSTANT_VALUES]
ONE, TWO, POINTS, LOADED, MINUS_HALF, MINUS_THIRD, MINUS_QUARTER = range(7)


def start_constant(count, k):
    return 7 + {2: 0, 3: 2, 4: 5}[count] + k


# Operation stream. Each operation is a dict; the RTL sequencer issues the
# same stream in the same order.
def op_mac(d, a, b, c=None, negate=False, conj_a=False, conj_b=False):
    return dict(kind='mac', d=d, a=a, b=b, c=c, negate=negate, conj_a=conj_a, conj_b=conj_b)


def reg(index):
    return ('reg', index)


def const(index):
    return ('const', index)


def ev(col, row):
    return ('ev', col, row)


def gauss_jordan(count, rhs):
    """Solve A X = B in place on rows 8p (A in columns 0..count-1, B from column 4)."""
    ops = []
    for p in range(count):
        pivot = reg(8 * p + p)
        ops.append(dict(kind='rcp', d=TEMP_R, a=pivot))
        for _ in range(2):
            ops.append(op_mac(TEMP_T, pivot, reg(TEMP_R), const(TWO), negate=True))
            ops.append(op_mac(TEMP_R, reg(TEMP_R), reg(TEMP_T)))
        columns = list(range(p + 1, count)) + list(range(4, 4 + rhs))
        for j in columns:
            ops.append(op_mac(8 * p + j, reg(8 * p + j), reg(TEMP_R)))
        for i in range(count):
            if i == p:
                continue
            for j in columns:
                ops.append(op_mac(8 * i + j, reg(8 * i + p), reg(8 * p + j), reg(8 * i + j), negate=True))
    return ops


def delay_ops(count):
    ops = []

    # covariance of the shifted subspaces, column k against every column
    for k in range(count):
        for i in range(8):
            ops.append(op_mac(V + i, const(ONE), ev(k, i)))
        for i in range(8):
            if i >= 1:
                for m in range(count):
                    ops.append(op_mac(8 * k + 4 + m, reg(V + i - 1), ev(m, i),
                                      None if i == 1 else reg(8 * k + 4 + m), conj_a=True))
            if i <= 6:
                for m in range(k, count):
                    ops.append(op_mac(8 * k + m, reg(V + i), ev(m, i), None if i == 0 else reg(8 * k + m),
                                      conj_a=True))
    for k in range(1, count):
        for m in range(k):
            ops.append(op_mac(8 * k + m, reg(8 * m + k), const(ONE), conj_a=True))

    # Psi
    ops += gauss_jordan(count, count)

    if count == 1:
        ops.append(dict(kind='vec', a=4, d=None, sink=('delay', 0)))
        return ops

    # power sums of Psi, Q = Psi^2 over the left block
    for k in range(count):
        for i in range(count):
            for j in range(count):
                ops.append(op_mac(8 * i + j, reg(8 * i + 4 + k), reg(8 * k + 4 + j), None if k == 0 else reg(8 * i + j)))
    s = [None, 32, 33, 34, 35]
    for i in range(count):
        ops.append(op_mac(s[1], reg(8 * i + 4 + i), const(ONE), None if i == 0 else reg(s[1])))
        ops.append(op_mac(s[2], reg(8 * i + i), const(ONE), None if i == 0 else reg(s[2])))
    for i in range(count):
        for j in range(count):
            for w in range(count - 2):
                first = i == 0 and j == 0
                if w == 0:
                    ops.append(op_mac(s[3], reg(8 * i + j), reg(8 * j + 4 + i), None if first else reg(s[3])))
                else:
                    ops.append(op_mac(s[4], reg(8 * i + j), reg(8 * j + i), None if first else reg(s[4])))

    # characteristic polynomial by Newton's identities
    c = [None, 36, 37, 38, 39]
    scale = [None, None, MINUS_HALF, MINUS_THIRD, MINUS_QUARTER]
    total = 30
    ops.append(op_mac(c[1], reg(s[1]), const(ONE), negate=True))
    for k in range(2, count + 1):
        for m in range(1, k + 1):
            if m == 1:
                ops.append(op_mac(total, reg(c[1]), reg(s[k - 1]), reg(s[k])))
            elif m < k:
                ops.append(op_mac(total, reg(c[m]), reg(s[k - m]), reg(total)))
            else:
                ops.append(op_mac(c[k], reg(total), const(scale[k])))

    # Durand-Kerner on the characteristic polynomial, roots z at 0..3
    z = [0, 1, 2, 3]
    value = [4, 5, 6, 7]
    norm = [12, 13, 14, 15]
    step = [16, 17, 18, 19]

    def diff(i, j):
        return 20 + 3 * i + (j if j < i else j - 1)

    den = [8 + i if count > 2 else diff(i, 1 - i) for i in range(4)]
    for k in range(count):
        ops.append(op_mac(z[k], const(ONE), const(start_constant(count, k))))
    # Horner steps are interleaved with the denominators to keep the MAC busy
    for _ in range(DK_ITERATIONS):
        for phase in range(11):
            if phase in (3, 4) and count < 3 or phase in (5, 6) and count < 4:
                continue
            for i in range(count):
                if phase in (0, 2, 4, 6):
                    k = phase // 2 + 1
                    if k == 1:
                        ops.append(op_mac(value[i], reg(z[i]), const(ONE), reg(c[1])))
                    else:
                        ops.append(op_mac(value[i], reg(value[i]), reg(z[i]), reg(c[k])))
                elif phase == 1:
                    for j in range(count):
                        if j != i:
                            ops.append(op_mac(diff(i, j), reg(z[j]), const(ONE), reg(z[i]), negate=True))
                elif phase == 3:
                    ops.append(op_mac(den[i], reg(diff(i, [q for q in range(count) if q != i][0])),
                                      reg(diff(i, [q for q in range(count) if q != i][1]))))
                elif phase == 5:
                    ops.append(op_mac(den[i], reg(den[i]), reg(diff(i, [q for q in range(count) if q != i][2]))))
                elif phase == 7:
                    ops.append(op_mac(norm[i], reg(den[i]), reg(den[i]), conj_b=True))
                elif phase == 8:
                    ops.append(op_mac(step[i], reg(value[i]), reg(den[i]), conj_b=True))
                elif phase == 9:
                    ops.append(dict(kind='rcp', d=norm[i], a=reg(norm[i])))
                else:
                    ops.append(op_mac(z[i], reg(step[i]), reg(norm[i]), reg(z[i]), negate=True))
    for k in range(count):
        ops.append(dict(kind='vec', a=z[k], d=None, sink=('delay', k)))
    return ops


def invert(count):
    """Gauss-Jordan inversion in place of the matrix in rows 8p, columns 0..count-1."""
    ops = []
    for p in range(count):
        pivot = reg(8 * p + p)
        ops.append(dict(kind='rcp', d=TEMP_R, a=pivot))
        ops.append(op_mac(TEMP_T, pivot, reg(TEMP_R), const(TWO), negate=True))
        ops.append(op_mac(TEMP_R, reg(TEMP_R), reg(TEMP_T)))
        ops.append(op_mac(TEMP_T, pivot, reg(TEMP_R), const(TWO), negate=True))
        ops.append(op_mac(8 * p + p, reg(TEMP_R), reg(TEMP_T)))
        others = [q for q in range(count) if q != p]
        for j in others:
            ops.append(op_mac(8 * p + j, reg(8 * p + j), pivot))
        for i in others:
            for j in others:
                ops.append(op_mac(8 * i + j, reg(8 * i + p), reg(8 * p + j), reg(8 * i + j), negate=True))
        for i in others:
            ops.append(op_mac(8 * i + p, reg(8 * i + p), pivot, negate=True))
    return ops


def angle_ops(count, remedy=True):
    """Projection 0 is issued with the delays (operations below)."""
    ops = []

    # Dirichlet kernel of each pair of delays, normalized to the point count.
    # Step by step over the pairs, each pair with its own four temporaries.
    def temp(t):
        return 8 * (t // 4) + 4 + t % 4 if t < 16 else 32 + t - 16

    pairs = [(l, m) for l in range(count) for m in range(l + 1, count)]

    def kernel(steps):
        out = []
        for step in steps:
            for q, (l, m) in enumerate(pairs):
                wide, narrow, rec, tmp = (temp(4 * q + t) for t in range(4))
                if step == 0:
                    out.append(dict(kind='sin', d=wide, pair=(l, m), wide=True))
                elif step == 1:
                    out.append(dict(kind='sin', d=narrow, pair=(l, m), wide=False))
                elif step == 2:
                    out.append(op_mac(narrow, reg(narrow), const(POINTS)))
                elif step == 3:
                    out.append(dict(kind='rcp', d=rec, a=reg(narrow)))
                elif step in (4, 6):
                    out.append(op_mac(tmp, reg(narrow), reg(rec), const(TWO), negate=True))
                elif step in (5, 7):
                    out.append(op_mac(rec, reg(rec), reg(tmp)))
                elif step == 8:
                    out.append(op_mac(8 * l + m, reg(wide), reg(rec)))
                else:
                    out.append(op_mac(8 * m + l, reg(wide), reg(rec)))
        return out

    def loads(d):
        return [dict(kind='ldp', d=d(a), antenna=a) for a in range(4)]

    if not remedy:
        for l in range(count):
            if l > 0:
                ops.append(dict(kind='proj', path=l))
            ops += loads(lambda a: 8 * l + 4 + a)
    else:
        # Projection 0 runs during the wide sines. Its sums go to the
        # diagonal, which is free until the loading, so projection 1 starts
        # before the narrow sines and the rest of the kernel. Projection 1's
        # sums go to row 3's right block, so projection 2 runs during the
        # inversion of S. Every projection's sums then go into c = S^-1 P,
        # one column of S^-1 at a time.
        ops += kernel(range(1))
        ops += loads(lambda a: 9 * a)
        if count > 1:
            ops.append(dict(kind='proj', path=1))
        ops += kernel(range(1, 10))
        for a in range(4):
            ops.append(op_mac(SUMS + a, reg(9 * a), const(ONE)))
        for l in range(count):
            ops.append(op_mac(8 * l + l, const(ONE), const(LOADED)))
        if count > 1:
            ops += loads(lambda a: SUMS_ONE + a)
            if count > 2:
                ops.append(dict(kind='proj', path=2))
        ops += invert(count)

        def accumulate(l, sums, first):
            return [op_mac(8 * i + 4 + a, reg(8 * i + l), reg(sums + a), None if first else reg(8 * i + 4 + a))
                    for i in range(count) for a in range(4)]

        if count > 1:
            ops += accumulate(1, SUMS_ONE, True)
        ops += accumulate(0, SUMS, count == 1)
        for l in range(2, count):
            ops += loads(lambda a: SUMS + a)
            if l + 1 < count:
                ops.append(dict(kind='proj', path=l + 1))
            ops += accumulate(l, SUMS, False)

    for l in range(count):
        for a in range(1, 4):
            ops.append(op_mac(32 + a - 1, reg(8 * l + 4 + a), reg(8 * l + 4), conj_b=True))
            ops.append(dict(kind='vec', a=32 + a - 1, d=None, sink=('phase', l, a - 1)))
        ops.append(dict(kind='vec', a=8 * l + 4, d=36 + l, sink=None))
    for l in range(count):
        ops.append(dict(kind='amp', path=l, a=36 + l))
    return ops


class Engine:
    def __init__(self, eigvecs, aperture):
        self.regs = [(0, 0, EXP_MIN)] * REGISTERS
        self.eigvecs = eigvecs
        self.aperture = aperture
        self.delay = [0] * 4
        self.phase = [[0] * 3 for _ in range(4)]
        self.amp = [0] * 4
        self.sums = None
        self.trace = []

    def operand(self, source):
        if source is None:
            return (0, 0, EXP_MIN)
        if source[0] == 'reg':
            return self.regs[source[1]]
        if source[0] == 'const':
            return CONSTANTS[source[1]]
        col, row = source[1], source[2]
        return (int(self.eigvecs[row][col][0]), int(self.eigvecs[row][col][1]), -16)

    def run(self, ops):
        for op in ops:
            kind = op['kind']
            if kind == 'mac':
                result = mac(self.operand(op['a']), self.operand(op['b']), self.operand(op['c']),
                             op['negate'], op['conj_a'], op['conj_b'])
                self.write(op['d'], result)
            elif kind == 'rcp':
                self.write(op['d'], reciprocal(self.operand(op['a'])))
            elif kind == 'vec':
                magnitude, angle = vector(self.regs[op['a']])
                if op['d'] is not None:
                    self.write(op['d'], magnitude)
                sink = op['sink']
                if sink and sink[0] == 'delay':
                    self.delay[sink[1]] = ((-angle + 8) >> 4) & 0xFFFF
                elif sink and sink[0] == 'phase':
                    self.phase[sink[1]][sink[2]] = ((angle + 128) >> 8) & 0xFFF
            elif kind == 'sin':
                l, m = op['pair']
                spread = abs(self.delay[l] - self.delay[m])
                phase = (APERTURE_POINTS * spread if op['wide'] else spread) & 0x1FFFF
                self.write(op['d'], sine(phase))
            elif kind == 'proj':
                self.sums = project(self.aperture, 4, self.delay[op['path']])
            elif kind == 'ldp':
                real, imag = self.sums[op['antenna']]
                self.write(op['d'], normalize(real, imag, 0))
            elif kind == 'amp':
                self.amp[op['path']] = amplitude_code(self.regs[op['a']])

    def write(self, index, value):
        self.regs[index] = value
        self.trace.append((index, value))


def operations(count, remedy=True):
    """Projection 0 follows the first delay, so it runs while the CORDIC finds the others."""
    ops = delay_ops(count)
    first = next(index for index, op in enumerate(ops) if op['kind'] == 'vec')
    ops.insert(first + 1, dict(kind='proj', path=0))
    return ops + angle_ops(count, remedy)


def strongest_first(amp, count):
    return sorted(range(count), key=lambda p: (-amp[p], p))


def estimate_paths(eigvecs, L, aperture, remedy=True, engine=None):
    """eigvecs (8, L, 2) and aperture (228, 4, 2) as integers; returns L tuples
    (delay, (ph1, ph2, ph3), amp), strongest first, as the RTL outputs them."""
    eigvecs = np.asarray(eigvecs, dtype=np.int64)
    aperture = np.asarray(aperture, dtype=np.int64)
    engine = engine or Engine(eigvecs, aperture)
    engine.run(operations(L, remedy))
    return [(engine.delay[p], tuple(engine.phase[p]), engine.amp[p]) for p in strongest_first(engine.amp, L)]


def pack(number):
    real, imag, exponent = number
    mask = (1 << MANT) - 1
    return (exponent & 0xFF) << (2 * MANT) | (imag & mask) << MANT | (real & mask)


def write_rtl(folder='rtl'):
    """Writes the constant and reciprocal tables that the RTL takes from this model."""
    lines = ['// Generated by model/paths.py (write_rtl); engine constants',
             'module path_constants (',
             '  input  logic [4:0]  index,',
             f'  output logic [{2 * MANT + 7}:0] value',
             ');',
             '',
             '  always_comb begin',
             '    case (index)']
    for index, number in enumerate(CONSTANTS):
        lines.append(f"      5'd{index}: value = {2 * MANT + 8}'h{pack(number):0{(2 * MANT + 11) // 4}x};")
    lines += [f"      default: value = {2 * MANT + 8}'h0;", '    endcase', '  end', '', 'endmodule', '']
    with open(f'{folder}/path_constants.sv', 'w') as handle:
        handle.write('\n'.join(lines))
    lines = ['// Generated by model/paths.py (write_rtl); reciprocal seeds over [1, 2)',
             'module path_reciprocal_table (',
             '  input  logic [5:0] index,',
             '  output logic [8:0] seed',
             ');',
             '',
             '  always_comb begin',
             '    case (index)']
    for index, seed in enumerate(RECIPROCAL_TABLE):
        lines.append(f"      6'd{index}: seed = 9'd{seed};")
    lines += ["      default: seed = 9'd0;", '    endcase', '  end', '', 'endmodule', '']
    with open(f'{folder}/path_reciprocal_table.sv', 'w') as handle:
        handle.write('\n'.join(lines))


if __name__ == '__main__':
    write_rtl()
