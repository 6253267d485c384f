"""Bit-exact reference model of the unit, in integers only."""

import struct
import sys

from cube import check_tables, opposite_face, seam_move, tap_remap

MAX_LOG2_SIZE = 10


# FP32 input

def unpack_fp32(bits):
    """(sign, exponent, mantissa, key) of an FP32 word; zero and denormals flush to mantissa 0, key 0."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, 0, 0, 0
    return sign, exponent, (1 << 23) | fraction, bits & 0x7FFFFFFF


def negate(bits):
    return bits ^ 0x80000000


# Face select

def is_invalid_direction(x, y, z):
    """Any infinite or NaN component, or all three magnitudes zero after flushing."""
    components = [unpack_fp32(c) for c in (x, y, z)]
    if any(exponent == 255 for _, exponent, _, _ in components):
        return True
    return all(key == 0 for _, _, _, key in components)


def major_axis(x, y, z):
    """0, 1 or 2 for x, y or z; ties go to x, then y."""
    kx, ky, kz = (unpack_fp32(c)[3] for c in (x, y, z))
    if kx >= ky and kx >= kz:
        return 0
    if ky >= kz:
        return 1
    return 2


def face_select(x, y, z):
    """(face, sc, tc, ma) as FP32 words for a valid direction."""
    axis = major_axis(x, y, z)
    ma = (x, y, z)[axis]
    face = 2 * axis + ((ma >> 31) & 1)
    sc, tc = (
        (negate(z), negate(y)),
        (z, negate(y)),
        (x, z),
        (x, negate(z)),
        (x, negate(y)),
        (negate(x), negate(y)),
    )[face]
    return face, sc, tc, ma


# Reciprocal and projection

def reciprocal(mantissa):
    """R = floor((2^47 - 1) / M) for a 24-bit mantissa M with its hidden one."""
    return ((1 << 47) - 1) // mantissa


def project(component, ma, log2_size):
    """Level-0 texel coordinate with 8 fraction bits of one face component, truncated towards minus infinity."""
    centre = 1 << (log2_size + 7)
    sign, exponent, mantissa, _ = unpack_fp32(component)
    _, exponent_ma, mantissa_ma, _ = unpack_fp32(ma)
    product = mantissa * reciprocal(mantissa_ma)
    if sign:
        product = -product

    # |sc| <= |ma| and L <= 10 keep the shift at -30 or below
    shift = log2_size + 7 + exponent - exponent_ma - 47
    return centre + (product >> -shift)


def project_direction(x, y, z, log2_size):
    """(face, U, V) of a direction for a face of size 2^log2_size.

    An invalid direction gives face 0 at the centre, and it then takes part in the quad's
    LOD like any other sample on face 0.
    """
    if is_invalid_direction(x, y, z):
        centre = 1 << (log2_size + 7)
        return 0, centre, centre
    face, sc, tc, ma = face_select(x, y, z)
    return face, project(sc, ma, log2_size), project(tc, ma, log2_size)


# Descriptors

def decode_descriptor(register):
    """(log2_size, min_level, max_level, bias) with log2_size above 10 used as 10 and bias signed."""
    log2_size = min(register & 0xF, MAX_LOG2_SIZE)
    min_level = (register >> 4) & 0xF
    max_level = (register >> 8) & 0xF
    bias = (register >> 12) & 0xFF
    if bias & 0x80:
        bias -= 0x100
    return log2_size, min_level, max_level, bias


def encode_descriptor(log2_size, min_level, max_level, bias):
    return (log2_size & 0xF) | ((min_level & 0xF) << 4) | ((max_level & 0xF) << 8) | ((bias & 0xFF) << 12)


# Quad framing

def frame_quads(positions):
    """Split a request stream into quads, as lists of request indices.

    A new quad opens on the first request, after a position 3, or on a position not above
    the previous one. A trailing quad that position 3 did not close is returned too; the
    unit would hold it until the next request arrives.
    """
    quads = []
    previous = None
    for index, position in enumerate(positions):
        if previous is None or previous == 3 or position <= previous:
            quads.append([])
        quads[-1].append(index)
        previous = position
    return quads


# Quad LOD

def pair_square(first, second, width):
    """Squared length of the difference of two (face, U, V) samples in the first one's frame."""
    face, u0, v0 = first
    other, u1, v1 = second
    if other == opposite_face(face):
        return width * width
    if other != face:
        u1, v1 = seam_move(face, other, u1, v1, width)
    return (u1 - u0) ** 2 + (v1 - v0) ** 2


def lod_lambda(square):
    """Half of log2 with a 3-bit piecewise-linear mantissa, in 1/16 level, less the 16 fraction bits."""
    exponent = square.bit_length() - 1
    if exponent >= 3:
        mantissa = (square >> (exponent - 3)) & 7
    else:
        mantissa = (square << (3 - exponent)) & 7
    return 8 * exponent + mantissa - 128


def level_range(log2_size, min_level, max_level):
    high = min(max_level, log2_size)
    low = min(min_level, high)
    return low, high


def select_level(square, descriptor):
    log2_size, min_level, max_level, bias = descriptor
    low, high = level_range(log2_size, min_level, max_level)
    if square == 0:
        return low
    biased = lod_lambda(square) + bias
    clamped = max(16 * low, min(16 * high, biased))
    return (clamped + 8) >> 4


def quad_level(samples, descriptor):
    """Level of a quad; samples maps position to (face, U, V) for the present positions.

    Without position 0 neither pair exists, so the quad takes the lowest level of its range.
    """
    width = 256 << descriptor[0]
    squares = [0, 0]
    for pair, partner in enumerate((1, 2)):
        if 0 in samples and partner in samples:
            squares[pair] = pair_square(samples[0], samples[partner], width)
    return select_level(max(squares), descriptor)


# Tap generation

def split_coordinate(coordinate, level):
    """(first texel, 8-bit fraction) of a level-0 coordinate at the given level."""
    shifted = (coordinate >> level) - 128
    return shifted >> 8, shifted & 0xFF


def locate_tap(face, x, y, size):
    """(face, x, y, missing) of one tap, moved across an edge or flagged at a corner."""
    outside_x = x < 0 or x >= size
    outside_y = y < 0 or y >= size
    if outside_x and outside_y:
        return face, min(max(x, 0), size - 1), min(max(y, 0), size - 1), 1
    if outside_x:
        edge = 0 if x < 0 else 1
    elif outside_y:
        edge = 2 if y < 0 else 3
    else:
        return face, x, y, 0
    other, x_other, y_other = tap_remap(face, edge, x, y, size)
    return other, x_other, y_other, 0


def generate_taps(face, u, v, log2_size, level):
    """Four taps in order (x0,y0) (x1,y0) (x0,y1) (x1,y1), with the fractions and missing bits."""
    size = 1 << (log2_size - level)
    x0, frac_x = split_coordinate(u, level)
    y0, frac_y = split_coordinate(v, level)
    taps = [locate_tap(face, x0 + dx, y0 + dy, size) for dy in (0, 1) for dx in (0, 1)]
    return taps, frac_x, frac_y


def pack_tap_request(taps, level, frac_x, frac_y, descriptor_index):
    """120-bit tap request line {face, x, y, level, frac_x, frac_y, missing, desc}."""
    faces = xs = ys = missing = 0
    for index, (face, x, y, flag) in enumerate(taps):
        faces |= face << (3 * index)
        xs |= x << (10 * index)
        ys |= y << (10 * index)
        missing |= flag << index
    word = faces
    for value, width in ((xs, 40), (ys, 40), (level, 4), (frac_x, 8), (frac_y, 8), (missing, 4),
                         (descriptor_index, 4)):
        word = (word << width) | value
    return word


# Address pipeline

def address_path(requests, registers):
    """Expected tap request of every request, in order.

    requests: (position, descriptor index, x, y, z) with FP32 words. registers: the 16
    descriptor register values. Returns one dict per request.
    """
    positions = [request[0] for request in requests]
    results = [None] * len(requests)
    for quad in frame_quads(positions):
        index = requests[quad[0]][1]
        descriptor = decode_descriptor(registers[index])
        log2_size = descriptor[0]
        samples = {}
        for request_index in quad:
            position, _, x, y, z = requests[request_index]
            samples[position] = project_direction(x, y, z, log2_size)
        level = quad_level(samples, descriptor)
        for request_index in quad:
            position = requests[request_index][0]
            face, u, v = samples[position]
            taps, frac_x, frac_y = generate_taps(face, u, v, log2_size, level)
            results[request_index] = {
                "face": face, "u": u, "v": v, "level": level, "taps": taps,
                "frac_x": frac_x, "frac_y": frac_y, "desc": index,
                "word": pack_tap_request(taps, level, frac_x, frac_y, index),
            }
    return results


# Texel store

def slot_fields(slot):
    """(line, y, x) of an 11-bit slot {line[6:0], y[1:0], x[1:0]}."""
    return slot >> 4, (slot >> 2) & 3, slot & 3


def make_slot(line, y, x):
    return (line << 4) | (y << 2) | x


def sram_of(slot):
    """Physical SRAM {line[0], y[0], x[0]} and word {line[6:1], y[1], x[1]}, for either bank count."""
    line, y, x = slot_fields(slot)
    return ((line & 1) << 2) | ((y & 1) << 1) | (x & 1), ((line >> 1) << 2) | ((y >> 1) << 1) | (x >> 1)


def bank_of(slot, banks):
    """Read port that serves a slot.

    With 4 banks the two SRAMs of a bank share one address, so two taps in one bank
    collide whenever their slots differ, line[0] included.
    """
    line, y, x = slot_fields(slot)
    bank = ((y & 1) << 1) | (x & 1)
    if banks == 8:
        bank |= (line & 1) << 2
    return bank


def read_slots(slots, missing, banks):
    """Store read slots a grant needs: the most distinct slots on any one bank, at least 1.

    Missing taps are not read. Taps with equal slots share one read.
    """
    per_bank = {}
    for index, slot in enumerate(slots):
        if (missing >> index) & 1:
            continue
        per_bank.setdefault(bank_of(slot, banks), set()).add(slot)
    return max([len(words) for words in per_bank.values()] + [1])


def grant_to_result_latency(slots_needed):
    return 10 + slots_needed - 1


def unpack_slots(gnt_slot):
    return [(gnt_slot >> (11 * index)) & 0x7FF for index in range(4)]


class TexelStore:
    """Eight 256x32 SRAMs written by 2x2 fills and read by slot."""

    def __init__(self):
        self.srams = [[0] * 256 for _ in range(8)]

    def fill(self, line, block, data):
        """Texel (i, j) of the block, data bits [32*(2j+i)+31 : 32*(2j+i)], lands at x = 2*block[0]+i, y = 2*block[1]+j."""
        for j in (0, 1):
            for i in (0, 1):
                slot = make_slot(line, 2 * (block >> 1) + j, 2 * (block & 1) + i)
                sram, word = sram_of(slot)
                self.srams[sram][word] = (data >> (32 * (2 * j + i))) & 0xFFFFFFFF

    def read(self, slot):
        sram, word = sram_of(slot)
        return self.srams[sram][word]


def grant_texels(store, gnt_slot, missing):
    """Texels of a grant in tap order; a missing tap is not read and enters the filter as 0."""
    return [0 if (missing >> index) & 1 else store.read(slot) for index, slot in enumerate(unpack_slots(gnt_slot))]


def grant_result(store, gnt_slot, frac_x, frac_y, missing):
    return filter_sample(grant_texels(store, gnt_slot, missing), frac_x, frac_y, missing)


# Filter

def corner_average(a, b, c):
    """Rounded average of three 8-bit values, floor((2*(a+b+c) + 3) / 6)."""
    return (2 * (a + b + c) + 3) // 6


def substitute_missing(channels, missing):
    """Replace the one missing texel by the average of the other three; none or several are used as read."""
    if missing not in (1, 2, 4, 8):
        return list(channels)
    gone = missing.bit_length() - 1
    others = [value for index, value in enumerate(channels) if index != gone]
    result = list(channels)
    result[gone] = corner_average(*others)
    return result


def blend_channel(channels, frac_x, frac_y):
    """Bilinear blend of four 8-bit texels to 16-bit UNORM, round half up."""
    wx0, wx1 = 256 - frac_x, frac_x
    wy0, wy1 = 256 - frac_y, frac_y
    c0, c1, c2, c3 = channels
    total = wx0 * wy0 * c0 + wx1 * wy0 * c1 + wx0 * wy1 * c2 + wx1 * wy1 * c3
    return (total * 257 + 32768) >> 16


def filter_sample(texels, frac_x, frac_y, missing):
    """res_rgba {A16, B16, G16, R16} of four RGBA8 texel words in tap order."""
    result = 0
    for channel in range(4):
        values = [(texel >> (8 * channel)) & 0xFF for texel in texels]
        values = substitute_missing(values, missing)
        result |= blend_channel(values, frac_x, frac_y) << (16 * channel)
    return result


# Self-test

def fp32(value):
    """FP32 word of a Python number, for test inputs only."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def selftest_cases():
    one = fp32(1.0)
    zero = 0
    cases = []

    def case(name, got, expected):
        cases.append((name, got, expected))

    case("reciprocal of 1.0", reciprocal(1 << 23), (1 << 24) - 1)
    case("reciprocal of 1.5", reciprocal(3 << 22), 11184810)
    case("direction (1,0,0), size 1024", project_direction(one, zero, zero, 10), (0, 1 << 17, 1 << 17))
    case("direction (-1,0,0), size 1", project_direction(negate(one), zero, zero, 0), (1, 128, 128))
    case("direction (0,0,-2), size 16", project_direction(zero, zero, fp32(-2.0), 4), (5, 2048, 2048))
    case("direction (1,0.5,0) +X tc", project_direction(one, fp32(0.5), zero, 10), (0, 1 << 17, 65536))
    case("direction (1,-0.5,0) +X tc", project_direction(one, fp32(-0.5), zero, 10), (0, 1 << 17, 196607))
    case("tie x=y goes to x", project_direction(one, one, zero, 0)[0], 0)
    case("tie y=z goes to y", project_direction(zero, negate(one), one, 0)[0], 3)
    case("NaN component", project_direction(0x7FC00000, one, zero, 3), (0, 1024, 1024))
    case("all zero", project_direction(zero, 0x80000000, zero, 10), (0, 1 << 17, 1 << 17))
    case("denormal only", project_direction(1, zero, zero, 2), (0, 512, 512))
    case("edge x=1 z=-1", project_direction(one, zero, negate(one), 4)[1], 4095)
    case("descriptor bias -1", decode_descriptor(0xFFA5A), (10, 5, 10, -1))
    case("descriptor size 15", decode_descriptor(0x0000F)[0], 10)
    case("lambda of 1.0 texel", lod_lambda(1 << 16), 0)
    case("lambda of 2.0 texels", lod_lambda(1 << 18), 16)
    case("lambda of 3.0 texels", lod_lambda(9 << 16), 8 * 19 + 1 - 128)
    case("level of zero length", select_level(0, (10, 2, 8, 40)), 2)
    case("level 4 texels, size 1024", select_level(16 << 16, (10, 0, 15, 0)), 2)
    case("level clamped to face", select_level(1 << 40, (3, 0, 15, 0)), 3)
    case("level of opposite pair", quad_level({0: (0, 0, 0), 1: (1, 0, 0)}, (4, 0, 15, 0)), 4)
    case("level without position 0", quad_level({1: (0, 0, 0), 2: (1, 0, 0)}, (4, 1, 15, 0)), 1)
    case("level across the +Z/+X seam", quad_level({0: (4, 0x3FF00, 0x20000), 1: (0, 0x300, 0x20000)},
                                                   (10, 0, 15, 0)), 2)
    case("seam tables round trip", check_tables(levels=(0, 1, 3, 6)) > 0, True)
    case("frame 0,0,1,3,2,1", frame_quads([0, 0, 1, 3, 2, 1]), [[0], [1, 2, 3], [4], [5]])
    case("taps at face centre 4x4", generate_taps(4, 512, 512, 2, 0),
         ([(4, 1, 1, 0), (4, 2, 1, 0), (4, 1, 2, 0), (4, 2, 2, 0)], 128, 128))
    case("taps at 1x1 corner", generate_taps(4, 64, 64, 0, 0),
         ([(4, 0, 0, 1), (2, 0, 0, 0), (1, 0, 0, 0), (4, 0, 0, 0)], 192, 192))
    case("average of 10, 11, 13", corner_average(10, 11, 13), 11)
    case("average of 10, 10, 11", corner_average(10, 10, 11), 10)
    case("average of 10, 11, 11", corner_average(10, 11, 11), 11)
    case("full-scale blend", blend_channel([255] * 4, 77, 200), 65535)
    case("half blend of 0 and 1", blend_channel([0, 1, 0, 1], 128, 0), 129)
    case("filter missing tap 0", filter_sample([value * 0x01010101 for value in (0, 10, 11, 13)], 0, 0, 1),
         0x0B0B0B0B0B0B0B0B)
    case("filter two missing bits", filter_sample([0x000000FF, 0, 0, 0], 0, 0, 3), 0xFFFF)
    case("slots of a 1x1 sample, 8 banks", read_slots([0x000, 0x010, 0x020, 0x000], 0, 8), 2)
    case("slots of a 1x1 sample, 4 banks", read_slots([0x000, 0x010, 0x020, 0x000], 0, 4), 3)
    case("slots with a missing tap", read_slots([0x000, 0x020, 0x000, 0x000], 0b0010, 8), 1)
    case("slots without the missing tap", read_slots([0x000, 0x020, 0x000, 0x000], 0, 8), 2)
    case("grant latency with one replay", grant_to_result_latency(2), 11)
    case("SRAM and word of line 5, texel (2, 3)", sram_of(make_slot(5, 3, 2)), (6, 11))
    store = TexelStore()
    store.fill(5, 3, 0x44444444333333332222222211111111)
    case("fill then read texel (2, 3)", store.read(make_slot(5, 3, 2)), 0x33333333)
    case("fill then read texel (3, 2)", store.read(make_slot(5, 2, 3)), 0x22222222)
    slots = make_slot(5, 2, 2) | (make_slot(5, 2, 3) << 11) | (make_slot(5, 3, 2) << 22) | (make_slot(5, 3, 3) << 33)
    case("grant with tap 3 missing", grant_texels(store, slots, 8), [0x11111111, 0x22222222, 0x33333333, 0])
    case("grant result, tap 3 missing", grant_result(store, slots, 0, 0, 8), 0x1111111111111111)
    return cases


def selftest():
    failures = 0
    cases = selftest_cases()
    for name, got, expected in cases:
        if got != expected:
            failures += 1
            print("FAIL %s: got %r, expected %r" % (name, got, expected))
    print("%d passed, %d failed" % (len(cases) - failures, failures))
    return failures == 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if selftest() else 1)
    print("usage: tmu_model.py --selftest")
    sys.exit(2)
