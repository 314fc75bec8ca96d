import math

import numpy as np

POINTS = 2048
HALF = 1024
TABLE_SIZE = 256
COS_45 = 23170
ONE = 1 << 15


# SAMPLE PACKING

def to_signed16(value):
    value = np.asarray(value, dtype=np.int64) & 0xFFFF
    return np.where(value >= 0x8000, value - 0x10000, value)


def pack(re, im):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    word = np.asarray(word, dtype=np.int64)
    return to_signed16(word >> 16), to_signed16(word)


# ADDRESS ORDER AND BANK MAP

def digits(n):
    return [(n >> (2 * position)) & 3 for position in range(5)]


def rev(n):
    m = n >> 1
    result = (n & 1) << 10
    for position, digit in enumerate(digits(m)):
        result |= digit << (2 * (4 - position))
    return result


def bank(address):
    return ((address >> 10) & 1) << 2 | (sum(digits(address & 0x3FF)) & 3)


def row(address):
    return address & 0xFF


def insert_zero_digit(i, position):
    low = i & ((1 << (2 * position)) - 1)
    return ((i >> (2 * position)) << (2 * position + 2)) | low


def stage_schedule(stage):
    """Lane addresses and twiddle exponents, one row a bundle in gap-free issue order."""
    addresses = []
    exponents = []
    for i in range(256):
        for half in (0, 1):
            if stage < 5:
                base = insert_zero_digit(i, stage)
                span = 4 ** stage
                addresses.append([HALF * half + base + j * span for j in range(4)])
                exponents.append([j * (base % span) * 2 ** (9 - 2 * stage) for j in range(4)])
            else:
                low_sum = sum(digits(i))
                a = i + 256 * ((2 * half - low_sum) % 4)
                b = i + 256 * ((2 * half + 1 - low_sum) % 4)
                addresses.append([a, a + HALF, b, b + HALF])
                exponents.append([0, a, 0, b])
    return np.array(addresses), np.array(exponents)


def check_bank_map():
    seen = set()
    for address in range(POINTS):
        key = (bank(address), row(address))
        assert key not in seen, f"bank and row of {address} not unique"
        seen.add(key)

    for stage in range(6):
        addresses, _ = stage_schedule(stage)
        assert sorted(addresses.ravel()) == list(range(POINTS)), f"stage {stage} does not cover every sample once"
        for lanes in addresses:
            banks = {bank(int(a)) for a in lanes}
            assert len(banks) == 4, f"stage {stage} butterfly {list(lanes)} meets a bank twice"

    for base in range(0, POINTS, 4):
        assert len({bank(base + i) for i in range(4)}) == 4, f"quad {base} meets a bank twice"
        assert len({bank(rev(base + i)) for i in range(4)}) == 4, f"rev quad {base} meets a bank twice"

    assert sorted(rev(n) for n in range(POINTS)) == list(range(POINTS)), "rev is not a permutation"


# TWIDDLES

def twiddle_table():
    real = []
    imag = []
    for r in range(TABLE_SIZE):
        angle = math.pi * r / 1024
        real.append(min(32767, math.floor(32768 * math.cos(angle) + 0.5)))
        imag.append(-math.floor(32768 * math.sin(angle) + 0.5))
    return np.array(real), np.array(imag)


def twiddle(exponent, table=None):
    """W^e as an integer pair with 15 fraction bits, where 32768 stands for an exact 1."""
    if table is None:
        table = twiddle_table()
    table_re, table_im = table
    exponent = np.asarray(exponent, dtype=np.int64) % POINTS
    octant = exponent >> 8
    r = exponent & 0xFF
    odd = (octant & 1) == 1
    index = np.where(odd, (256 - r) & 0xFF, r)
    t_re = table_re[index]
    t_im = table_im[index]

    # octant fold
    fold = [
        (t_re, t_im),
        (-t_im, -t_re),
        (t_im, -t_re),
        (-t_re, t_im),
        (-t_re, -t_im),
        (t_im, t_re),
        (-t_im, t_re),
        (t_re, -t_im),
    ]
    w_re = np.select([octant == o for o in range(8)], [f[0] for f in fold])
    w_im = np.select([octant == o for o in range(8)], [f[1] for f in fold])

    # exact values on octant borders
    exact = [
        (ONE, 0), (COS_45, -COS_45), (0, -ONE), (-COS_45, -COS_45),
        (-ONE, 0), (-COS_45, COS_45), (0, ONE), (COS_45, COS_45),
    ]
    border = r == 0
    w_re = np.where(border, np.select([octant == o for o in range(8)], [e[0] for e in exact]), w_re)
    w_im = np.where(border, np.select([octant == o for o in range(8)], [e[1] for e in exact]), w_im)
    return w_re.astype(np.int64), w_im.astype(np.int64)


# ARITHMETIC

def cmul(a_re, a_im, b_re, b_im, conjugate=False):
    a_re, a_im, b_re, b_im = (np.asarray(v, dtype=np.int64) for v in (a_re, a_im, b_re, b_im))
    if conjugate:
        p_re = a_re * b_re + a_im * b_im
        p_im = a_im * b_re - a_re * b_im
    else:
        p_re = a_re * b_re - a_im * b_im
        p_im = a_re * b_im + a_im * b_re
    return (p_re + (1 << 14)) >> 15, (p_im + (1 << 14)) >> 15


def round_shift(z, shift):
    z = np.asarray(z, dtype=np.int64)
    if shift == 0:
        return z
    return (z + (1 << (shift - 1))) >> shift


def sat16(z):
    return np.clip(np.asarray(z, dtype=np.int64), -32768, 32767)


def radix4(y_re, y_im):
    y0r, y1r, y2r, y3r = (y_re[..., j] for j in range(4))
    y0i, y1i, y2i, y3i = (y_im[..., j] for j in range(4))

    # j*(a + jb) = -b + ja
    z_re = np.stack([
        y0r + y1r + y2r + y3r,
        y0r + y1i - y2r - y3i,
        y0r - y1r + y2r - y3r,
        y0r - y1i - y2r + y3i,
    ], axis=-1)
    z_im = np.stack([
        y0i + y1i + y2i + y3i,
        y0i - y1r - y2i + y3r,
        y0i - y1i + y2i - y3i,
        y0i + y1r - y2i - y3r,
    ], axis=-1)
    return z_re, z_im


def radix2(y_re, y_im):
    z_re = np.stack([y_re[..., 0] + y_re[..., 1], y_re[..., 0] - y_re[..., 1],
                     y_re[..., 2] + y_re[..., 3], y_re[..., 2] - y_re[..., 3]], axis=-1)
    z_im = np.stack([y_im[..., 0] + y_im[..., 1], y_im[..., 0] - y_im[..., 1],
                     y_im[..., 2] + y_im[..., 3], y_im[..., 2] - y_im[..., 3]], axis=-1)
    return z_re, z_im


def chain_result(z_re, z_im, shift):
    return sat16(round_shift(z_re, shift)), sat16(round_shift(z_im, shift))


def detector_class(re, im):
    parts = np.concatenate([np.ravel(re), np.ravel(im)])
    if parts.size == 0:
        return 0
    worst = 0
    for cls, limit in enumerate((4096, 8192, 16384)):
        if np.any((parts < -limit) | (parts > limit - 1)):
            worst = cls + 1
    return worst


# TRANSFORM

def config_word(fixed=False, shift=0):
    return (int(fixed) & 1) | ((shift & 3) << 1)


def fft_fixed(memory_re, memory_im, detector=0, config=0, table=None):
    """Run the transform on the bank contents (indexed by address).

    Returns the new contents, blk_exp and a per-stage record of the shift
    used, the class of the outputs, and that class without the last
    butterfly issued.
    """
    if table is None:
        table = twiddle_table()
    mem_re = np.array(memory_re, dtype=np.int64)
    mem_im = np.array(memory_im, dtype=np.int64)
    fixed = config & 1
    fixed_shift = (config >> 1) & 3

    stages = []
    shift = fixed_shift if fixed else detector
    for stage in range(6):
        addresses, exponents = stage_schedule(stage)
        w_re, w_im = twiddle(exponents, table)
        y_re, y_im = cmul(mem_re[addresses], mem_im[addresses], w_re, w_im)
        if stage < 5:
            z_re, z_im = radix4(y_re, y_im)
        else:
            z_re, z_im = radix2(y_re, y_im)
        r_re, r_im = chain_result(z_re, z_im, shift)
        mem_re[addresses] = r_re
        mem_im[addresses] = r_im

        out_class = detector_class(r_re, r_im)
        stages.append({
            "shift": shift,
            "class": out_class,
            "class_without_last": detector_class(r_re[:-1], r_im[:-1]),
        })
        shift = fixed_shift if fixed else out_class

    blk_exp = sum(s["shift"] for s in stages)
    return mem_re, mem_im, blk_exp, stages


def fft_float(memory, exponent_function=None):
    """Same stages, halves and twiddles in double precision, with no scaling."""
    mem = np.array(memory, dtype=np.complex128)
    for stage in range(6):
        addresses, exponents = stage_schedule(stage)
        if exponent_function is not None:
            exponents = exponent_function(stage, addresses, exponents)
        y = mem[addresses] * np.exp(-2j * np.pi * exponents / POINTS)
        if stage < 5:
            z = np.stack([
                y[:, 0] + y[:, 1] + y[:, 2] + y[:, 3],
                y[:, 0] - 1j * y[:, 1] - y[:, 2] + 1j * y[:, 3],
                y[:, 0] - y[:, 1] + y[:, 2] - y[:, 3],
                y[:, 0] + 1j * y[:, 1] - y[:, 2] - 1j * y[:, 3],
            ], axis=-1)
        else:
            z = np.stack([y[:, 0] + y[:, 1], y[:, 0] - y[:, 1],
                          y[:, 2] + y[:, 3], y[:, 2] - y[:, 3]], axis=-1)
        mem[addresses] = z
    return mem


def load_symbol(samples):
    """Place sample n at rev(n), as SIN with ls1_rev set does."""
    placed = np.zeros(POINTS, dtype=samples.dtype)
    placed[[rev(n) for n in range(POINTS)]] = samples
    return placed


def transform(x_re, x_im, config=0, table=None):
    """Natural-order input to natural-order spectrum, starting from a cleared detector."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    detector = detector_class(x_re, x_im)
    return fft_fixed(load_symbol(x_re), load_symbol(x_im), detector, config, table)
