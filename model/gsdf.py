import random
import sys
from fractions import Fraction
from math import floor

DEFAULT_W_ROT = 10
L_PART = 22
L_TOP = 29
WINDOW_SIZE = (32, 16, 16)
BASE_LIMIT = (30, 14, 14)
MAX_GROUP = 64
MAX_SPHERE_COST = 255 * 69615
MAX_SPHERE_GRADIENT = 255 * 65535
COST_FULL = (1 << 32) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def record_fields(record):
    if isinstance(record, dict):
        fields = (record["cx"], record["cy"], record["cz"], record["radius"], record["weight"])
    else:
        fields = tuple(record)
    cx, cy, cz, radius, weight = fields
    assert fits_signed(cx, 16) and fits_signed(cy, 16) and fits_signed(cz, 16)
    assert fits_unsigned(radius, 8) and fits_unsigned(weight, 8)
    return fields


def voxel_reader(window):
    if callable(window):
        read = window
    else:
        def read(x, y, z):
            return window[x][y][z]

    def voxel(x, y, z):
        assert 0 <= x < WINDOW_SIZE[0] and 0 <= y < WINDOW_SIZE[1] and 0 <= z < WINDOW_SIZE[2]
        value = read(x, y, z)
        assert fits_signed(value, 16)
        return value

    return voxel


# coefficient rounding

def round_coeff(r, w_rot):
    assert 10 <= w_rot <= 14
    assert fits_signed(r, 16)
    shift = 16 - w_rot
    rounded = (r + (1 << (shift - 1))) >> shift
    result = saturate(rounded, w_rot)
    if result != rounded:
        assert r >= (1 << 15) - (1 << (shift - 1))
    return result


# transform

def transform(pose_fields, record, w_rot):
    assert len(pose_fields) == 12
    cx, cy, cz, _, _ = record_fields(record)
    centre = (cx, cy, cz)
    coeffs = [round_coeff(r, w_rot) for r in pose_fields[:9]]
    point = []
    for axis in range(3):
        translation = pose_fields[9 + axis]
        assert fits_signed(translation, 16)
        acc = sum(coeffs[3 * axis + k] * centre[k] for k in range(3))
        assert fits_signed(acc, w_rot + 18)
        value = ((acc + (1 << (w_rot - 3))) >> (w_rot - 2)) + translation
        point.append(saturate(value, 18))
    return tuple(point)


# window position and range check

def window_position(p, origin):
    q = []
    for axis in range(3):
        assert fits_signed(p[axis], 18)
        assert fits_signed(origin[axis], 8)
        value = p[axis] - origin[axis] * 256
        assert fits_signed(value, 19)
        q.append(value)
    base = tuple(value >> 8 for value in q)
    frac = tuple(value & 0xFF for value in q)
    inside = all(0 <= base[axis] <= BASE_LIMIT[axis] for axis in range(3))
    return inside, base, frac


# interpolation

def lerp(low, high, fraction, bits):
    assert 0 <= fraction <= 255
    value = low + (((high - low) * fraction) >> 8)
    assert min(low, high) <= value <= max(low, high)
    assert fits_signed(value, bits)
    return value


def difference(high, low, bits):
    value = high - low
    assert fits_signed(value, bits)
    return value


def interpolate(window, base, frac):
    voxel = voxel_reader(window)
    bx, by, bz = base
    fx, fy, fz = frac
    a = [[0, 0], [0, 0]]
    d = [[0, 0], [0, 0]]
    for dz in range(2):
        for dy in range(2):
            v0 = voxel(bx, by + dy, bz + dz)
            v1 = voxel(bx + 1, by + dy, bz + dz)
            d[dz][dy] = difference(v1, v0, 17)
            a[dz][dy] = lerp(v0, v1, fx, 16)

    b = [0, 0]
    gxz = [0, 0]
    gyz = [0, 0]
    for dz in range(2):
        b[dz] = lerp(a[dz][0], a[dz][1], fy, 16)
        gxz[dz] = lerp(d[dz][0], d[dz][1], fy, 17)
        gyz[dz] = difference(a[dz][1], a[dz][0], 17)

    distance = lerp(b[0], b[1], fz, 16)
    gx = lerp(gxz[0], gxz[1], fz, 17)
    gy = lerp(gyz[0], gyz[1], fz, 17)
    gz = difference(b[1], b[0], 17)
    return distance, gx, gy, gz


# hinge

def hinge(D, G, radius, weight, margin):
    assert fits_signed(D, 16) and fits_signed(margin, 16)
    assert fits_unsigned(radius, 8) and fits_unsigned(weight, 8)
    excess = radius * 16 + margin - D
    assert -65535 <= excess <= 69615
    assert fits_signed(excess, 18)
    if weight == 0 or excess <= 0:
        return 0, 0, 0, 0
    cost = weight * excess
    assert fits_unsigned(cost, 25)
    gradient = []
    for value in G:
        assert fits_signed(value, 17)
        product = -(weight * value)
        assert fits_signed(product, 26)
        gradient.append(product)
    return (cost,) + tuple(gradient)


# one sphere and one group

def sphere(pose_fields, record, window, origin, margin, w_rot):
    _, _, _, radius, weight = record_fields(record)
    p = transform(pose_fields, record, w_rot)
    inside, base, frac = window_position(p, origin)
    if not inside:
        return 0, 0, 0, 0, int(weight != 0)
    if weight == 0:
        return 0, 0, 0, 0, 0
    distance, gx, gy, gz = interpolate(window, base, frac)
    cost, hx, hy, hz = hinge(distance, (gx, gy, gz), radius, weight, margin)
    return cost, hx, hy, hz, 0


def partial(pose_fields, records, window, origin, margin, w_rot):
    assert 1 <= len(records) <= MAX_GROUP
    sums = [0, 0, 0, 0, 0]
    for record in records:
        result = sphere(pose_fields, record, window, origin, margin, w_rot)
        for k in range(5):
            sums[k] += result[k]
    assert 0 <= sums[0] <= len(records) * MAX_SPHERE_COST
    assert fits_unsigned(sums[0], 32)
    for k in range(1, 4):
        assert abs(sums[k]) <= len(records) * MAX_SPHERE_GRADIENT
        assert fits_signed(sums[k], 32)
    assert fits_unsigned(sums[4], 7)
    return tuple(sums)


# reduction

def reduce4(partials):
    assert len(partials) == 4
    values = [tuple(p[:4]) for p in partials]
    for p in values:
        assert fits_unsigned(p[0], 32)
        assert all(fits_signed(p[k], 32) for k in range(1, 4))
    left = [values[0][k] + values[1][k] for k in range(4)]
    right = [values[2][k] + values[3][k] for k in range(4)]
    for level in (left, right):
        assert fits_unsigned(level[0], 32)
        assert all(-(1 << 31) < level[k] < (1 << 31) for k in range(1, 4))
    cost = min(left[0] + right[0], COST_FULL)
    gradient = [saturate(left[k] + right[k], 32) for k in range(1, 4)]
    return (cost,) + tuple(gradient)


# packing

def pack_pose(pose_fields):
    assert len(pose_fields) == 12
    word = 0
    for k, value in enumerate(pose_fields):
        assert fits_signed(value, 16)
        word |= (value & 0xFFFF) << (16 * k)
    return word


def unpack_pose(word):
    return [signed(word >> (16 * k), 16) for k in range(12)]


def pack_record(record):
    cx, cy, cz, radius, weight = record_fields(record)
    return (cx & 0xFFFF) | (cy & 0xFFFF) << 16 | (cz & 0xFFFF) << 32 | radius << 48 | weight << 56


def unpack_record(word):
    return {
        "cx": signed(word, 16),
        "cy": signed(word >> 16, 16),
        "cz": signed(word >> 32, 16),
        "radius": (word >> 48) & 0xFF,
        "weight": (word >> 56) & 0xFF,
    }


def pack_tag(waypoint, link, iteration):
    assert 0 <= waypoint < 64 and 0 <= link < 16 and 0 <= iteration < 64
    return waypoint << 10 | link << 6 | iteration


def pack_result(cost, gx, gy, gz):
    assert fits_unsigned(cost, 32)
    word = cost
    for k, value in enumerate((gx, gy, gz)):
        assert fits_signed(value, 32)
        word |= (value & 0xFFFFFFFF) << (32 * (k + 1))
    return word


def unpack_result(word):
    cost = word & 0xFFFFFFFF
    return (cost,) + tuple(signed(word >> (32 * k), 32) for k in range(1, 4))


# memories

def tile_words(window, tile=None):
    voxel = voxel_reader(window)
    words = []
    for n in range(512):
        t = n >> 8
        z = (n >> 4) & 15
        j = (n >> 1) & 7
        h = n & 1
        word = 0
        for v in range(2):
            for u in range(8):
                value = voxel(16 * t + 8 * h + u, 2 * j + v, z)
                word |= (value & 0xFFFF) << (16 * (8 * v + u))
        words.append(word)
    if tile is None:
        return words
    return words[256 * tile:256 * tile + 256]


def window_beats(tile_words):
    assert len(tile_words) == 512
    beats = []
    for n, word in enumerate(tile_words):
        t = n >> 8
        z = (n >> 4) & 15
        j = (n >> 1) & 7
        h = n & 1
        address = (z >> 1) << 5 | j << 2 | (2 * t + h)
        data = 0
        for py in range(2):
            for px in range(2):
                bank_word = 0
                for m in range(4):
                    u = 2 * m + px
                    lane = (word >> (16 * (8 * py + u))) & 0xFFFF
                    bank_word |= lane << (16 * m)
                data |= bank_word << (64 * (2 * py + px))
        beats.append((z & 1, address, data))
    return beats


def bank_index(px, py, pz):
    return px + 2 * py + 4 * pz


def bank_words(window):
    voxel = voxel_reader(window)
    banks = [[0] * 256 for _ in range(8)]
    for pz in range(2):
        for py in range(2):
            for px in range(2):
                bank = banks[bank_index(px, py, pz)]
                for k in range(8):
                    for j in range(8):
                        for a in range(4):
                            word = 0
                            for m in range(4):
                                i = 4 * a + m
                                value = voxel(2 * i + px, 2 * j + py, 2 * k + pz)
                                word |= (value & 0xFFFF) << (16 * m)
                            bank[k << 5 | j << 2 | a] = word
    return banks


# dispatch schedule

def dispatch_schedule(links, pose_cycles, credit_cycles, enable_cycle, window_valid_cycle=0):
    groups = []
    previous_end = None
    for g, accepted in enumerate(pose_cycles):
        if g >= len(credit_cycles):
            break
        link = g % len(links)
        waypoint = (g // len(links)) % 64
        first, last = links[link]
        assert 0 <= first <= last < 64
        words = last - first + 1
        issue = max(accepted + 6, credit_cycles[g] + 3, enable_cycle + 3, window_valid_cycle)
        if previous_end is not None:
            issue = max(issue, previous_end)
        last_read = issue + 2 * words - 2
        groups.append({
            "group": g,
            "waypoint": waypoint,
            "link": link,
            "words": words,
            "issue": issue,
            "pose_read": issue - 1,
            "last_read": last_read,
            "part_result": last_read + 3 + L_PART,
            "result": last_read + L_TOP,
        })
        previous_end = issue + 2 * words
    return groups


# configuration writes (interface specification, section Access rules)

CONFIG_MARGIN, CONFIG_LINK_COUNT, CONFIG_LINK, CONFIG_COMMIT = range(4)


def config_granted(kind, data, enable, busy):
    # a granted write returns OKAY and is performed; a refused one returns SLVERR and changes
    # nothing. Every kind is refused while the evaluator is busy; a LINK[l] write with LAST < FIRST,
    # a LINK_COUNT write above 16 and a LINK_COUNT write while ENABLE is 1 are refused at any time,
    # since the stream and the stored poses follow the count that stood when ENABLE was set
    if busy:
        return False
    if kind == CONFIG_LINK:
        return (data >> 8) & 0x3F >= data & 0x3F
    if kind == CONFIG_LINK_COUNT:
        return data & 0x1F <= 16 and not enable
    return True


# self-checks

def corners_from_banks(banks, base):
    bx, by, bz = base
    corners = {}
    for pz in range(2):
        for py in range(2):
            for px in range(2):
                i = (bx >> 1) + ((bx & 1) & (1 - px))
                j = (by >> 1) + ((by & 1) & (1 - py))
                k = (bz >> 1) + ((bz & 1) & (1 - pz))
                word = banks[bank_index(px, py, pz)][k << 5 | j << 2 | i >> 2]
                value = signed(word >> (16 * (i & 3)), 16)
                corners[(2 * i + px - bx, 2 * j + py - by, 2 * k + pz - bz)] = value
    return corners


def exact_trilinear(voxel, base, frac):
    bx, by, bz = base
    weights = [Fraction(256 - f, 256) for f in frac], [Fraction(f, 256) for f in frac]
    distance = Fraction(0)
    for dz in range(2):
        for dy in range(2):
            for dx in range(2):
                w = weights[dx][0] * weights[dy][1] * weights[dz][2]
                distance += w * voxel(bx + dx, by + dy, bz + dz)
    gx = Fraction(0)
    gy = Fraction(0)
    gz = Fraction(0)
    for u in range(2):
        for v in range(2):
            gx += weights[u][1] * weights[v][2] * (voxel(bx + 1, by + u, bz + v) - voxel(bx, by + u, bz + v))
            gy += weights[u][0] * weights[v][2] * (voxel(bx + u, by + 1, bz + v) - voxel(bx + u, by, bz + v))
            gz += weights[u][0] * weights[v][1] * (voxel(bx + u, by + v, bz + 1) - voxel(bx + u, by + v, bz))
    return distance, gx, gy, gz


def random_window(rng, style):
    if style == "full":
        values = [[[rng.randrange(-32768, 32768) for _ in range(16)] for _ in range(16)] for _ in range(32)]
    elif style == "rails":
        values = [[[rng.choice((-32768, 32767)) for _ in range(16)] for _ in range(16)] for _ in range(32)]
    else:
        centre = [rng.uniform(0, 32), rng.uniform(0, 16), rng.uniform(0, 16)]
        values = [[[max(-32768, min(32767, int(256 * (((x - centre[0]) ** 2 + (y - centre[1]) ** 2
                                                             + (z - centre[2]) ** 2) ** 0.5 - 4))))
                    for z in range(16)] for y in range(16)] for x in range(32)]
    return values


def check_known_answers(failures):
    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got}, expected {wanted}")

    expect("round 0x7fff w12", round_coeff(0x7FFF, 12), 2047)
    expect("round 0x7ff8 w12", round_coeff(0x7FF8, 12), 2047)
    expect("round 0x7ff7 w12", round_coeff(0x7FF7, 12), 2047)
    expect("round 0x7fe7 w12", round_coeff(0x7FE7, 12), 2046)
    expect("round 0x8000 w12", round_coeff(-32768, 12), -2048)
    expect("round 0x4000 w12", round_coeff(0x4000, 12), 1024)
    expect("round 7 w12", round_coeff(7, 12), 0)
    expect("round 8 w12", round_coeff(8, 12), 1)
    expect("round -8 w12", round_coeff(-8, 12), 0)
    expect("round -9 w12", round_coeff(-9, 12), -1)
    expect("round 0x7ffd w14", round_coeff(0x7FFD, 14), 8191)
    expect("round 0x7ffe w14", round_coeff(0x7FFE, 14), 8191)
    expect("round -5 w14", round_coeff(-5, 14), -1)
    expect("round 0x7fdf w10", round_coeff(0x7FDF, 10), 511)
    expect("round 0x7fe0 w10", round_coeff(0x7FE0, 10), 511)
    expect("round 32 w10", round_coeff(32, 10), 1)
    expect("round 31 w10", round_coeff(31, 10), 0)

    identity = [0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x4000, 0, 0, 0]
    expect("identity", transform(identity, (384, -640, 1, 0, 0), 12), (384, -640, 1))
    third = [0x2AAB, 0, 0, 0, 0, 0, 0, 0, 0, 256, -256, 7]
    expect("two thirds", transform(third, (0x0101, 0, 0, 0, 0), 12), (171 + 256, -256, 7))
    expect("two thirds negative", transform(third, (-0x0101, 0, 0, 0, 0), 12), (-171 + 256, -256, 7))
    full = [0x7FFF, 0x7FFF, 0x7FFF, -32768, -32768, -32768, 0, 0, 0, 32767, -32768, 0]
    centre = (32767, 32767, 32767, 0, 0)
    expect("saturate high", transform(full, centre, 12)[0], 131071)
    expect("saturate low", transform(full, centre, 12)[1], -131072)
    half = [0x0010, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    expect("half rounds up", transform(half, (512, 0, 0, 0, 0), 12), (1, 0, 0))
    expect("half rounds up negative", transform(half, (-512, 0, 0, 0, 0), 12), (0, 0, 0))

    expect("p.x 132.0", window_position((132 * 256, 1 * 256, 1 * 256), (100, 0, 0)),
           (False, (32, 1, 1), (0, 0, 0)))
    expect("p.x -126.0", window_position((-126 * 256, 1 * 256, 1 * 256), (100, 0, 0)),
           (False, (-226, 1, 1), (0, 0, 0)))
    expect("p.x 130.5", window_position((130 * 256 + 128, 1 * 256, 1 * 256), (100, 0, 0)),
           (True, (30, 1, 1), (128, 0, 0)))
    expect("p.y 16 past", window_position((0, 16 * 256 - 256 * 128, 0), (0, -128, 0)),
           (False, (0, 16, 0), (0, 0, 0)))
    expect("q -1/256", window_position((-1, 0, 0), (0, 0, 0)), (False, (-1, 0, 0), (255, 0, 0)))
    expect("q corner", window_position((-32768 + 30 * 256 + 255, 127 * 256 + 14 * 256, 0), (-128, 127, 0)),
           (True, (30, 14, 0), (255, 0, 0)))

    linear = lambda x, y, z: 100 * x - 37 * y + 513 * z - 9000
    expect("linear field", interpolate(linear, (3, 4, 5), (77, 200, 129)),
           (linear(3, 4, 5) + (100 * 77 >> 8) + (-37 * 200 >> 8) + (513 * 129 >> 8), 100, -37, 513))
    rails = lambda x, y, z: 32767 if x & 1 else -32768
    expect("rails at even", interpolate(rails, (4, 2, 2), (0, 0, 0)), (-32768, 65535, 0, 0))
    expect("rails at odd", interpolate(rails, (5, 2, 2), (0, 0, 0)), (32767, -65535, 0, 0))
    expect("rails at half", interpolate(rails, (4, 2, 2), (128, 0, 0)), (-1, 65535, 0, 0))

    expect("hinge largest", hinge(-32768, (65535, -65535, 0), 255, 255, 32767),
           (17751825, -16711425, 16711425, 0))
    expect("hinge zero excess", hinge(4080 + 100, (1, 1, 1), 255, 9, 100), (0, 0, 0, 0))
    expect("hinge unit excess", hinge(4080 + 99, (1, -2, 3), 255, 9, 100), (9, -9, 18, -27))
    expect("hinge empty", hinge(-32768, (1, 1, 1), 255, 0, 32767), (0, 0, 0, 0))
    expect("hinge smallest", hinge(32767, (0, 0, 0), 0, 255, -32768), (0, 0, 0, 0))

    pose = [0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x4000, 0, 0, 0]
    record = (-32768 + 4 * 256, -32768 + 2 * 256, -32768 + 2 * 256, 255, 255)
    outside = (32767, 0, 0, 255, 255)
    empty = (32767, 0, 0, 255, 0)
    origin = (-128, -128, -128)
    expect("largest group", partial(pose, [record] * 64, rails, origin, 32767, 12),
           (1136116800, -1069531200, 0, 0, 0))
    expect("missed group", partial(pose, [outside] * 63 + [empty], rails, origin, 32767, 12),
           (0, 0, 0, 0, 63))
    largest = (1136116800, -1069531200, 1069531200, 5, 0)
    expect("reduce saturates", reduce4([largest] * 4), (COST_FULL, -(1 << 31), (1 << 31) - 1, 20))
    expect("reduce exact", reduce4([(1, -2, 3, 4), (5, 6, 7, 8), (9, 10, -11, 12), (13, 14, 15, -16)]),
           (28, 28, 14, 8))

    expect("pack pose", pack_pose([-1] + [0] * 10 + [0x1234]), 0xFFFF | 0x1234 << 176)
    expect("pack record", pack_record({"cx": -2, "cy": 1, "cz": 0, "radius": 0xAB, "weight": 0xCD}),
           0xCDAB00000001FFFE)
    expect("pack result", pack_result(7, -1, 2, -3), 0xFFFFFFFD_00000002_FFFFFFFF_00000007)
    expect("pack tag", pack_tag(63, 9, 5), 0xFE45)

    words = tile_words(lambda x, y, z: x | y << 5 | z << 9)
    expect("tile word 0 lane 9", (words[0] >> 144) & 0xFFFF, 1 | 1 << 5)
    expect("tile word 0x1b3 lane 15", (words[0x1B3] >> 240) & 0xFFFF, 31 | 3 << 5 | 11 << 9)
    beats = window_beats(words)
    expect("beat 0x1b3 address", beats[0x1B3][:2], (1, 5 << 5 | 1 << 2 | 3))
    expect("beat 0x1b3 lane", (beats[0x1B3][2] >> (64 * 3 + 16 * 2)) & 0xFFFF, 29 | 3 << 5 | 11 << 9)

    links = [(0, 1), (2, 2)]
    schedule = dispatch_schedule(links, [10, 11, 12, 40], [0, 1, 2, 3], 5)
    expect("schedule issue", [g["issue"] for g in schedule], [16, 20, 22, 46])
    expect("schedule last read", [g["last_read"] for g in schedule], [18, 20, 24, 46])
    expect("schedule result", [g["result"] for g in schedule], [47, 49, 53, 75])
    expect("schedule waypoint", [(g["waypoint"], g["link"]) for g in schedule], [(0, 0), (0, 1), (1, 0), (1, 1)])
    expect("schedule credit", [g["issue"] for g in dispatch_schedule(links, [0, 0], [100], 0)], [103])

    expect("grant margin enabled", config_granted(CONFIG_MARGIN, 0x7FFF, True, False), True)
    expect("grant margin busy", config_granted(CONFIG_MARGIN, 0x7FFF, False, True), False)
    expect("grant link count disabled", config_granted(CONFIG_LINK_COUNT, 16, False, False), True)
    expect("grant link count enabled", config_granted(CONFIG_LINK_COUNT, 3, True, False), False)
    expect("grant link count 17", config_granted(CONFIG_LINK_COUNT, 17, False, False), False)
    expect("grant link count busy", config_granted(CONFIG_LINK_COUNT, 3, False, True), False)
    expect("grant link enabled", config_granted(CONFIG_LINK, 5 | 5 << 8, True, False), True)
    expect("grant link last below first", config_granted(CONFIG_LINK, 6 | 5 << 8, False, False), False)
    expect("grant commit enabled", config_granted(CONFIG_COMMIT, 63, True, False), True)


def check_random(failures, count, rng):
    windows = [random_window(rng, style) for style in ("full", "rails", "smooth")]
    for style_index, values in enumerate(windows):
        voxel = voxel_reader(values)
        banks = [[0] * 256 for _ in range(8)]
        for zodd, address, data in window_beats(tile_words(values)):
            for py in range(2):
                for px in range(2):
                    banks[bank_index(px, py, zodd)][address] = (data >> (64 * (2 * py + px))) & ((1 << 64) - 1)
        if banks != bank_words(values):
            failures.append(f"window {style_index}: beats do not give the bank words")
        for _ in range(count):
            base = (rng.randrange(31), rng.randrange(15), rng.randrange(15))
            frac = tuple(rng.choice((0, 1, 127, 128, 255, rng.randrange(256))) for _ in range(3))
            corners = corners_from_banks(banks, base)
            for offset, value in corners.items():
                if value != voxel(base[0] + offset[0], base[1] + offset[1], base[2] + offset[2]):
                    failures.append(f"bank lookup {base} corner {offset}")
            distance, gx, gy, gz = interpolate(values, base, frac)
            exact = exact_trilinear(voxel, base, frac)
            if not exact[0] - 3 < distance <= exact[0]:
                failures.append(f"distance {base} {frac}: {distance} against {float(exact[0])}")
            if not exact[1] - 2 < gx <= exact[1]:
                failures.append(f"gx {base} {frac}: {gx} against {float(exact[1])}")
            if not exact[2] - 2 < gy < exact[2] + 1:
                failures.append(f"gy {base} {frac}: {gy} against {float(exact[2])}")
            if not exact[3] - 2 < gz < exact[3] + 2:
                failures.append(f"gz {base} {frac}: {gz} against {float(exact[3])}")
            if frac == (0, 0, 0) and distance != voxel(*base):
                failures.append(f"distance at a voxel {base}")

    specials = [0, 1, -1, 7, 8, -8, -9, 0x4000, -0x4000, 0x7FFF, 0x7FF8, 0x7FF7, -32768, -32767]
    for _ in range(count):
        w_rot = rng.randrange(10, 15)
        pose = [rng.choice(specials) if rng.random() < 0.3 else rng.randrange(-32768, 32768) for _ in range(12)]
        centre = [rng.choice((-32768, 32767, 0)) if rng.random() < 0.2 else rng.randrange(-32768, 32768)
                  for _ in range(3)]
        point = transform(pose, centre + [0, 0], w_rot)
        shift = 16 - w_rot
        for axis in range(3):
            total = Fraction(0)
            for k in range(3):
                coeff = min(Fraction(pose[3 * axis + k], 1 << shift) + Fraction(1, 2), Fraction((1 << (w_rot - 1)) - 1))
                total += floor(coeff) * centre[k]
            wanted = floor(total / (1 << (w_rot - 2)) + Fraction(1, 2)) + pose[9 + axis]
            wanted = max(-(1 << 17), min((1 << 17) - 1, wanted))
            if point[axis] != wanted:
                failures.append(f"transform w_rot {w_rot} pose {pose} centre {centre} axis {axis}")

        origin = [rng.randrange(-128, 128) for _ in range(3)]
        inside, base, frac = window_position(point, origin)
        for axis in range(3):
            position = Fraction(point[axis], 256) - origin[axis]
            if base[axis] != floor(position) or Fraction(frac[axis], 256) != position - floor(position):
                failures.append(f"window position {point} {origin}")
        if inside != all(0 <= position < size - 1 for position, size in
                         zip((Fraction(point[k], 256) - origin[k] for k in range(3)), WINDOW_SIZE)):
            failures.append(f"range check {point} {origin}")

        distance = rng.randrange(-32768, 32768)
        gradient = [rng.randrange(-65535, 65536) for _ in range(3)]
        radius = rng.choice((0, 255, rng.randrange(256)))
        weight = rng.choice((0, 1, 255, rng.randrange(256)))
        margin = rng.choice((-32768, 32767, 0, rng.randrange(-32768, 32768)))
        cost, hx, hy, hz = hinge(distance, gradient, radius, weight, margin)
        excess = Fraction(radius, 16) + Fraction(margin - distance, 256)
        if excess > 0 and weight:
            if Fraction(cost, 256) != weight * excess or [hx, hy, hz] != [-weight * g for g in gradient]:
                failures.append(f"hinge active {distance} {radius} {weight} {margin}")
        elif (cost, hx, hy, hz) != (0, 0, 0, 0):
            failures.append(f"hinge inactive {distance} {radius} {weight} {margin}")

        pose_word = pack_pose(pose)
        if unpack_pose(pose_word) != pose or pose_word >> 192:
            failures.append("pose packing")
        record = {"cx": centre[0], "cy": centre[1], "cz": centre[2], "radius": radius, "weight": weight}
        if unpack_record(pack_record(record)) != record:
            failures.append("record packing")
        result = (rng.randrange(1 << 32),) + tuple(rng.randrange(-(1 << 31), 1 << 31) for _ in range(3))
        if unpack_result(pack_result(*result)) != result:
            failures.append("result packing")

    for _ in range(count // 4):
        parts = []
        for _ in range(4):
            size = rng.choice((1, 64, rng.randrange(1, 65)))
            cost = rng.choice((0, size * MAX_SPHERE_COST, rng.randrange(size * MAX_SPHERE_COST + 1)))
            grads = [rng.choice((size * MAX_SPHERE_GRADIENT, -size * MAX_SPHERE_GRADIENT,
                                 rng.randrange(-size * MAX_SPHERE_GRADIENT, size * MAX_SPHERE_GRADIENT + 1)))
                     for _ in range(3)]
            parts.append((cost,) + tuple(grads))
        total = reduce4(parts)
        wanted = [min(sum(p[0] for p in parts), COST_FULL)]
        wanted += [max(-(1 << 31), min((1 << 31) - 1, sum(p[k] for p in parts))) for k in range(1, 4)]
        if list(total) != wanted:
            failures.append(f"reduce4 {parts}")


def check_extremes(failures, rng):
    pose = [0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x4000, 0, 0, 0]
    for origin in ((-128, -128, -128), (127, 127, 127), (100, 0, -1)):
        for centre in ((-32768, -32768, -32768), (32767, 32767, 32767), (0, 0, 0)):
            for style in ("full", "rails"):
                values = random_window(rng, style) if rng.random() < 0.5 else [[[-32768] * 16] * 16] * 32
                for radius, weight, margin in ((255, 255, 32767), (255, 255, -32768), (0, 255, -32768),
                                               (255, 0, 32767), (0, 1, 0)):
                    result = sphere(pose, centre + (radius, weight), values, origin, margin, 12)
                    inside, _, _ = window_position(transform(pose, centre + (radius, weight), 12), origin)
                    if result[4] != int(not inside and weight != 0):
                        failures.append(f"miss {origin} {centre} {weight}")

    constant = [[[-32768] * 16] * 16] * 32
    largest = partial(pose, [(-32768, -32768, -32768, 255, 255)] * 64, constant, (-128, -128, -128), 32767, 12)
    if largest != (1136116800, 0, 0, 0, 0):
        failures.append(f"largest partial cost {largest}")
    if largest[0] > 1136116801 - 1:
        failures.append("partial cost bound")

    for px, wrapped in ((132 * 256, False), (-126 * 256, False), (130 * 256, True), (99 * 256, False),
                        (100 * 256, True), (131 * 256 - 1, True), (131 * 256, False)):
        inside, _, _ = window_position((px, 256, 256), (100, 0, 0))
        if inside != wrapped:
            failures.append(f"wrap-around candidate p.x {px / 256}")
    for py, wrapped in ((16 * 256, False), (-16 * 256, False), (-1, False), (15 * 256 - 1, True)):
        inside, _, _ = window_position((0, py, 0), (0, 0, 0))
        if inside != wrapped:
            failures.append(f"wrap-around candidate p.y {py / 256}")
    for pz, wrapped in ((16 * 256 + 5, False), (-240 * 256, False), (14 * 256, True)):
        inside, _, _ = window_position((0, 0, pz), (0, 0, 0))
        if inside != wrapped:
            failures.append(f"wrap-around candidate p.z {pz / 256}")

    for w_rot in range(10, 15):
        for r in (0x7FFF, -32768, 0x7FFE, -32767):
            coeff = round_coeff(r, w_rot)
            if not fits_signed(coeff, w_rot):
                failures.append(f"coefficient width {r} {w_rot}")
        point = transform([-32768] * 9 + [32767] * 3, (-32768, -32768, -32768, 0, 0), w_rot)
        if point != (131071, 131071, 131071):
            failures.append(f"transform saturation w_rot {w_rot}: {point}")


def self_check():
    rng = random.Random(20240601)
    failures = []
    checks = 0
    for name, run in (("known answers", lambda: check_known_answers(failures)),
                      ("random", lambda: check_random(failures, 200, rng)),
                      ("extremes", lambda: check_extremes(failures, rng))):
        before = len(failures)
        try:
            run()
        except AssertionError as error:
            failures.append(f"{name}: width claim violated {error!r}")
        checks += 1
        print(f"{name}: {'pass' if len(failures) == before else 'FAIL'}")
    for line in failures[:20]:
        print("  " + line)
    if failures:
        print(f"CHECK FAIL ({len(failures)} failures)")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--check"]:
        sys.exit(self_check())
    print("usage: python3 model/gsdf.py --check")
    sys.exit(2)
