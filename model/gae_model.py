#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

SYMMETRIC = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))
D2_LIMIT = (1 << 40) - 1
SUMS = 28


# NUMBER HELPERS

def rne(x, k):
    if k <= 0:
        return x << -k
    quotient, remainder = divmod(x, 1 << k)
    half = 1 << (k - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def bits(value):
    return value.bit_length()


def ones(x):
    return x if x >= 0 else -x - 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def full(terms):
    matrix = [[0] * 3 for _ in range(3)]
    for (i, j), value in zip(SYMMETRIC, terms):
        matrix[i][j] = value
        matrix[j][i] = value
    return matrix


def seed(index):
    # 2^24 / (257 + 2i) is never a tie, so floor(x + 1/2) is exact here
    divisor = 257 + 2 * index
    return (2 * (1 << 24) + divisor) // (2 * divisor)


SEEDS = tuple(seed(index) for index in range(128))


def reciprocal(dm):
    y0 = SEEDS[(dm >> 9) & 0x7F]
    e = dm * y0
    w = rne((1 << 33) - e, 16)
    return y0, e, w, rne(y0 * w, 16)


class Saturation:
    def __init__(self):
        self.names = []

    def __call__(self, x, width, name):
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        if x < low or x > high:
            self.names.append(name)
            return low if x < low else high
        return x


# WORDS

@dataclass(frozen=True)
class Pose:
    rotation: tuple   # R00, R01, R02, R10, ... R22
    translation: tuple


@dataclass(frozen=True)
class Record:
    point: tuple
    covariance: tuple   # 00, 01, 02, 11, 12, 22


@dataclass(frozen=True)
class Pair:
    record: Record
    index: int
    tag: int


def pack_fields(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= unsigned(value, width) << (width * position)
    return word


def unpack_fields(word, count, width):
    return tuple(signed(word >> (width * position), width) for position in range(count))


def pack_record(record):
    return pack_fields(tuple(record.point) + tuple(record.covariance), 18)


def unpack_record(word):
    values = unpack_fields(word, 9, 18)
    return Record(values[:3], values[3:])


def pack_pair(pair):
    return pack_record(pair.record) | unsigned(pair.index, 9) << 162 | unsigned(pair.tag, 21) << 171


def unpack_pair(word):
    return Pair(unpack_record(word), (word >> 162) & 0x1FF, (word >> 171) & 0x1FFFFF)


def pack_pose(pose):
    return pack_fields(tuple(pose.rotation) + tuple(pose.translation), 18)


def unpack_pose(word):
    values = unpack_fields(word, 12, 18)
    return Pose(values[:9], values[9:])


def pack_map_beats(address, record):
    word = unsigned(address, 10) | pack_record(record) << 10
    mask = (1 << 64) - 1
    return [word & mask, (word >> 64) & mask, (word >> 128) & ((1 << 44) - 1)]


def unpack_map_beats(beats):
    word = beats[0] | beats[1] << 64 | (beats[2] & ((1 << 44) - 1)) << 128
    return word & 0x3FF, unpack_record(word >> 10)


def pack_residual(d2, npd, sat, discard, tag):
    return d2 | npd << 40 | sat << 41 | discard << 42 | unsigned(tag, 21) << 43


def unpack_residual(word):
    return {
        "d2": word & D2_LIMIT,
        "npd": (word >> 40) & 1,
        "sat": (word >> 41) & 1,
        "discard": (word >> 42) & 1,
        "tag": word >> 43,
    }


# PAIR

@dataclass
class Residual:
    d2: int
    npd: int
    sat: int
    discard: int
    word: int
    terms: list
    values: dict = field(repr=False)


def transform(pose, scan, record, saturate, values):
    rotation = [pose.rotation[3 * i:3 * i + 3] for i in range(3)]
    p = scan.point
    pm = record.point

    q = [saturate(rne(sum(rotation[i][j] * p[j] for j in range(3)) + (pose.translation[i] << 16), 16), 18, f"q{i}")
         for i in range(3)]
    r = [saturate(pm[i] - q[i], 18, f"r{i}") for i in range(3)]

    scan_covariance = full(scan.covariance)
    a = [[saturate(rne(sum(rotation[i][k] * scan_covariance[k][j] for k in range(3)), 17), 18, f"A{i}{j}")
          for j in range(3)] for i in range(3)]
    rotated = [saturate(rne(sum(a[i][k] * rotation[j][k] for k in range(3)), 15), 20, f"C'{i}{j}")
               for i, j in SYMMETRIC]
    s = [rotated[n] + record.covariance[n] for n in range(6)]

    values.update({"q": q, "r": r, "A": a, "C'": rotated, "S": s})
    return q, r, s


def cofactors(sn):
    s00, s01, s02, s11, s12, s22 = sn
    return [
        s11 * s22 - s12 * s12,
        s02 * s12 - s01 * s22,
        s01 * s12 - s02 * s11,
        s00 * s22 - s02 * s02,
        s01 * s02 - s00 * s12,
        s00 * s11 - s01 * s01,
    ]


def normalize(raw, width, name, saturate):
    mask = 0
    for value in raw:
        mask |= ones(value)
    shift = max(bits(mask) - 17, 0)
    return [saturate(rne(value, shift), width, f"{name}{n}") for n, value in enumerate(raw)], shift


def pair(pose, scan, record, tag=0):
    saturate = Saturation()
    values = {}
    q, r, s = transform(pose, scan, record, saturate, values)

    # INVERSE
    mask = 0
    for value in s:
        mask |= ones(value)
    e_s = 17 - bits(mask)
    sn = [saturate(rne(value, -e_s), 18, f"Sn{i}{j}") for value, (i, j) in zip(s, SYMMETRIC)]

    c = cofactors(sn)
    mask = 0
    for value in c:
        mask |= ones(value)
    e_c = max(bits(mask) - 17, 0)
    cn = []
    cn_saturated = []
    for value, (i, j) in zip(c, SYMMETRIC):
        before = len(saturate.names)
        cn.append(saturate(rne(value, e_c), 18, f"Cn{i}{j}"))
        cn_saturated.append(len(saturate.names) > before)

    det = sn[0] * cn[0] + sn[1] * cn[1] + sn[2] * cn[2]
    # A Cn0j that saturated is off by up to one unit, so its term counts twice
    bound = sum(abs(sn[j]) * (2 if cn_saturated[j] else 1) for j in range(3)) if e_c > 0 else 0
    pd = sn[0] > 0 and c[5] > 0 and 2 * det > bound

    values.update(eS=e_s, Sn=sn, c=c, eC=e_c, Cn=cn, det=det, bound=bound, pd=pd)

    if not pd:
        values["saturated"] = saturate.names
        sat = 1 if saturate.names else 0
        return Residual(0, 1, sat, 0, pack_residual(0, 1, sat, 0, tag), [0] * SUMS, values)

    # RECIPROCAL
    b = bits(det)
    dm = rne(det, b - 17)
    e_d = b - 17
    carry = dm == 1 << 17
    if carry:
        dm = 1 << 16
        e_d = b - 16
    index = (dm >> 9) & 0x7F
    y0, e, w, y1 = reciprocal(dm)
    mn = [saturate(rne(cn[n] * y1, 16), 18, f"Mn{i}{j}") for n, (i, j) in enumerate(SYMMETRIC)]
    exponent = e_s - e_d
    m = full(mn)

    values.update(b=b, dm=dm, dm_carry=carry, eD=e_d, i=index, y0=y0, e=e, w=w, y1=y1, Mn=mn, E=exponent)

    # NORMAL EQUATIONS
    u_raw = [sum(m[i][j] * r[j] for j in range(3)) for i in range(3)]
    un, e_u = normalize(u_raw, 18, "un", saturate)
    d_raw = sum(r[i] * un[i] for i in range(3))

    b_raw = [[0] * 3 for _ in range(3)]
    for i in range(3):
        b_raw[i][0] = m[i][1] * q[2] - m[i][2] * q[1]
        b_raw[i][1] = m[i][2] * q[0] - m[i][0] * q[2]
        b_raw[i][2] = m[i][0] * q[1] - m[i][1] * q[0]
    flat, e_b = normalize([b_raw[i][j] for i in range(3) for j in range(3)], 18, "Bn", saturate)
    bn = [flat[3 * i:3 * i + 3] for i in range(3)]

    def q_row(i, j):
        if i == 0:
            return q[2] * bn[1][j] - q[1] * bn[2][j]
        if i == 1:
            return q[0] * bn[2][j] - q[2] * bn[0][j]
        return q[1] * bn[0][j] - q[0] * bn[1][j]

    big_q = [q_row(i, j) for i, j in SYMMETRIC]
    g = [q[2] * un[1] - q[1] * un[2], q[0] * un[2] - q[2] * un[0], q[1] * un[0] - q[0] * un[1]]

    values.update(u_raw=u_raw, eU=e_u, un=un, d_raw=d_raw, B_raw=b_raw, eB=e_b, Bn=bn, Q=big_q, G=g)

    # ACCUMULATION TERMS
    terms = term_list(big_q, bn, mn, g, un, d_raw, exponent, e_u, e_b)
    aligned = [saturate(rne(mantissa, -(scale + point)), 48, f"term{k}")
               for k, (mantissa, scale, point) in enumerate(terms)]

    d2 = rne(d_raw, -(exponent + e_u + 8))
    if d2 > D2_LIMIT:
        saturate.names.append("d2")
        d2 = D2_LIMIT
    d2 = max(d2, 0)

    values["saturated"] = saturate.names
    sat = 1 if saturate.names else 0
    return Residual(d2, 0, sat, 0, pack_residual(d2, 0, sat, 0, tag), aligned, values)


def term_list(big_q, bn, mn, g, un, d_raw, exponent, e_u, e_b):
    h_q = {pair: big_q[n] for n, pair in enumerate(SYMMETRIC)}
    terms = [None] * SUMS
    position = 0
    for i in range(6):
        for j in range(i, 6):
            if j < 3:
                terms[position] = (h_q[(i, j)], exponent + e_b, 0)
            elif i < 3:
                terms[position] = (-bn[j - 3][i], exponent + e_b, 8)
            else:
                terms[position] = (mn[SYMMETRIC.index((i - 3, j - 3))], exponent, 16)
            position += 1
    for i in range(3):
        terms[21 + i] = (g[i], exponent + e_u, 4)
        terms[24 + i] = (-un[i], exponent + e_u, 8)
    terms[27] = (d_raw, exponent + e_u, 8)
    return terms


# FRAME

@dataclass
class Frame:
    sums: list      # 64-bit two's complement, as signed integers
    pairs: int
    wrapped: bool
    residuals: list


def frame(pose, pairs, store, half, repeats=None):
    exact = [0] * SUMS
    residuals = []
    for position, item in enumerate(pairs):
        result = pair(pose, item.record, store[half << 9 | item.index], item.tag)
        residuals.append(result)
        times = 1 if repeats is None else repeats[position]
        for k in range(SUMS):
            exact[k] += result.terms[k] * times
    sums = [signed(total, 64) for total in exact]
    count = len(pairs) if repeats is None else sum(repeats)
    return Frame(sums, count, sums != exact, residuals)


# COMMAND LINE

def show(name, value):
    print(f"{name:10s} {value}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the intermediate values of one pair.")
    parser.add_argument("pose", help="216-bit pose word in hex, {tz, ty, tx, R22, ..., R00}")
    parser.add_argument("pair", help="192-bit pair_tdata word in hex")
    parser.add_argument("record", help="162-bit map record in hex (a 172-bit map line is also taken)")
    arguments = parser.parse_args(argv)

    pose = unpack_pose(int(arguments.pose, 16))
    scan = unpack_pair(int(arguments.pair, 16))
    line = int(arguments.record, 16)
    record = unpack_record(line & ((1 << 162) - 1))
    result = pair(pose, scan.record, record, scan.tag)

    show("R", pose.rotation)
    show("t", pose.translation)
    show("p", scan.record.point)
    show("Cs", scan.record.covariance)
    show("index", scan.index)
    show("tag", scan.tag)
    if line >> 162:
        show("address", line >> 162)
    show("pm", record.point)
    show("Cm", record.covariance)
    for name, value in result.values.items():
        show(name, value)
    show("d2", result.d2)
    show("NPD", result.npd)
    show("SAT", result.sat)
    show("residual", f"{result.word:016x}")
    for k, term in enumerate(result.terms):
        show(f"term{k}", term)
    return 0


if __name__ == "__main__":
    sys.exit(main())
