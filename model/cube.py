"""Cube geometry for seams: face axes, adjacent faces and the integer seam maps."""

import sys
from fractions import Fraction

FACE_NAMES = ("+X", "-X", "+Y", "-Y", "+Z", "-Z")
EDGE_NAMES = ("-s", "+s", "-t", "+t")

# Outward normal n, s axis a and t axis b of each face (sc = p.a, tc = p.b)
FACE_AXES = (
    ((1, 0, 0), (0, 0, -1), (0, -1, 0)),
    ((-1, 0, 0), (0, 0, 1), (0, -1, 0)),
    ((0, 1, 0), (1, 0, 0), (0, 0, 1)),
    ((0, -1, 0), (1, 0, 0), (0, 0, -1)),
    ((0, 0, 1), (1, 0, 0), (0, -1, 0)),
    ((0, 0, -1), (-1, 0, 0), (0, -1, 0)),
)


def dot(p, q):
    return p[0] * q[0] + p[1] * q[1] + p[2] * q[2]


def scale(k, p):
    return (k * p[0], k * p[1], k * p[2])


def add(*vectors):
    return tuple(sum(v[i] for v in vectors) for i in range(3))


def face_of_normal(normal):
    for face, axes in enumerate(FACE_AXES):
        if axes[0] == tuple(normal):
            return face
    raise ValueError(normal)


def opposite_face(face):
    return face ^ 1


def edge_direction(face, edge):
    """Unit vector from the face centre towards the given edge."""
    _, a, b = FACE_AXES[face]
    return (scale(-1, a), a, scale(-1, b), b)[edge]


def adjacent_face(face, edge):
    return face_of_normal(edge_direction(face, edge))


def edge_between(face, other):
    """Edge of face that it shares with other, or None when other is the same or the opposite face."""
    for edge in range(4):
        if adjacent_face(face, edge) == other:
            return edge
    return None


# Continuous geometry, exact rationals, coordinates in [-1, 1] face units

def face_coords(face, point):
    """(s, t) in [-1, 1] units of a point on the face (p.n = 1 assumed)."""
    _, a, b = FACE_AXES[face]
    return (Fraction(dot(point, a)), Fraction(dot(point, b)))


def face_point(face, s, t):
    normal, a, b = FACE_AXES[face]
    return add(normal, scale(s, a), scale(t, b))


def unfold(face, other, point):
    """Point of adjacent face other, unfolded into face's plane, as (s', t') in [-1, 1] units."""
    normal, a, b = FACE_AXES[face]
    height = dot(point, normal)
    side = FACE_AXES[other][0]
    if dot(point, side) != 1 or side not in (a, scale(-1, a), b, scale(-1, b)):
        raise ValueError("point is not on an adjacent face")
    if side == a:
        return (2 - height, Fraction(dot(point, b)))
    if side == scale(-1, a):
        return (height - 2, Fraction(dot(point, b)))
    if side == b:
        return (Fraction(dot(point, a)), 2 - height)
    return (Fraction(dot(point, a)), height - 2)


def fold(face, edge, s, t):
    """Inverse of unfold: (s', t') beyond the edge of face back onto the adjacent face."""
    normal, a, b = FACE_AXES[face]
    if edge == 1:
        return add(a, scale(2 - s, normal), scale(t, b))
    if edge == 0:
        return add(scale(-1, a), scale(2 + s, normal), scale(t, b))
    if edge == 3:
        return add(b, scale(2 - t, normal), scale(s, a))
    return add(scale(-1, b), scale(2 + t, normal), scale(s, a))


# Integer maps

def derive_seam_move(face, edge):
    """Coefficients of the LOD seam move from the adjacent face into face's frame.

    Returns ((a, b, k), (a2, b2, k2)) meaning U' = a*U_g + b*V_g + k*S and
    V' = a2*U_g + b2*V_g + k2*S, where S = 2^L * 256 is the face width in U units.
    We evaluate the unfolding at three points of the adjacent face with S = 2, where
    U = s + 1 exactly, and read the affine map off them.
    """
    other = adjacent_face(face, edge)

    def mapped(u, v):
        point = face_point(other, u - 1, v - 1)
        s, t = unfold(face, other, point)
        return (s + 1, t + 1)

    origin = mapped(0, 0)
    step_u = mapped(1, 0)
    step_v = mapped(0, 1)
    rows = []
    for i in range(2):
        a = step_u[i] - origin[i]
        b = step_v[i] - origin[i]
        c = origin[i]
        if c % 2:
            raise ValueError("offset is not a multiple of the face width")
        rows.append((int(a), int(b), int(c) // 2))
    return tuple(rows)


def derive_tap_remap(face, edge):
    """Integer remap of a texel just past the edge of face onto the adjacent face.

    Returns two rows (p, q, k, d): coordinate = p*x + q*y + k*size + d on the adjacent
    face, for x_g and y_g. The texel centre (x + 1/2, y + 1/2) maps to (x_g + 1/2, y_g + 1/2).
    """
    (a, b, k), (a2, b2, k2) = derive_seam_move(face, edge)

    # Inverse of an orthogonal signed permutation is its transpose
    inverse = ((a, a2), (b, b2))
    offsets = (k, k2)
    rows = []
    for i in range(2):
        p, q = inverse[i]
        # X_g = p*(X' - k*n) + q*(Y' - k2*n) with X' = x + 1/2, and x_g = X_g - 1/2
        size_term = -(p * offsets[0] + q * offsets[1])
        constant = Fraction(p + q, 2) - Fraction(1, 2)
        rows.append((p, q, size_term, int(constant)))
    return tuple(rows)


SEAM_MOVE = tuple(tuple(derive_seam_move(f, e) for e in range(4)) for f in range(6))
TAP_REMAP = tuple(tuple(derive_tap_remap(f, e) for e in range(4)) for f in range(6))
ADJACENT = tuple(tuple(adjacent_face(f, e) for e in range(4)) for f in range(6))


def seam_move(face, other, u, v, width):
    """Move (u, v) of adjacent face other into face's frame; width = 2^L * 256."""
    edge = edge_between(face, other)
    (a, b, k), (a2, b2, k2) = SEAM_MOVE[face][edge]
    return (a * u + b * v + k * width, a2 * u + b2 * v + k2 * width)


def tap_remap(face, edge, x, y, size):
    """Texel (x, y) just past edge of face, at a level of the given size, on the adjacent face."""
    (p, q, k, d), (p2, q2, k2, d2) = TAP_REMAP[face][edge]
    return (ADJACENT[face][edge], p * x + q * y + k * size + d, p2 * x + q2 * y + k2 * size + d2)


# Text form of the tables

def linear_text(terms, constant_terms):
    parts = []
    for coefficient, name in terms + constant_terms:
        if coefficient == 0:
            continue
        magnitude = "" if abs(coefficient) == 1 else "%d*" % abs(coefficient)
        if name == "":
            magnitude = "%d" % abs(coefficient)
        sign = "-" if coefficient < 0 else "+"
        parts.append((sign, magnitude + name))
    if not parts:
        return "0"
    text = ("-" if parts[0][0] == "-" else "") + parts[0][1]
    for sign, term in parts[1:]:
        text += " %s %s" % (sign, term)
    return text


def move_text(row):
    a, b, k = row
    return linear_text([(a, "Ug"), (b, "Vg")], [(k, "S")])


def remap_text(row):
    p, q, k, d = row
    return linear_text([(p, "x"), (q, "y")], [(k, "n"), (d, "")])


def past_edge_texel(edge, size, index):
    """Texel just past the edge, index running along it."""
    return ((-1, index), (size, index), (index, -1), (index, size))[edge]


def check_tables(levels=range(0, 11)):
    """Round-trip every map through 3D points with exact rationals; returns the number of points."""
    checked = 0
    for face in range(6):
        for edge in range(4):
            other = ADJACENT[face][edge]
            if opposite_face(other) == face or other == face:
                raise AssertionError("adjacent face is not adjacent")

            # LOD seam move against the unfolding of sampled points of the adjacent face
            for log2_size in (0, 1, 4, 10):
                width = 256 << log2_size
                samples = [0, 1, width // 3, width // 2, width - 1, width]
                for u in samples:
                    for v in samples:
                        s = Fraction(2 * u, width) - 1
                        t = Fraction(2 * v, width) - 1
                        point = face_point(other, s, t)
                        if dot(point, FACE_AXES[face][0]) == 1:
                            # on the shared edge, the unfolding must agree with face's own coordinates
                            s0, t0 = face_coords(face, point)
                            if unfold(face, other, point) != (s0, t0):
                                raise AssertionError("unfold disagrees on the edge")
                        s1, t1 = unfold(face, other, point)
                        expected = ((s1 + 1) * width / 2, (t1 + 1) * width / 2)
                        if seam_move(face, other, u, v, width) != expected:
                            raise AssertionError("seam move %d %d" % (face, edge))
                        checked += 1

            # Tap remap: texel centre folded onto the adjacent face and projected there
            for level_size in [1 << n for n in levels]:
                for index in range(level_size):
                    x, y = past_edge_texel(edge, level_size, index)
                    s = Fraction(2 * x + 1, level_size) - 1
                    t = Fraction(2 * y + 1, level_size) - 1
                    point = fold(face, edge, s, t)
                    normal = FACE_AXES[other][0]
                    if dot(point, normal) != 1 or max(abs(c) for c in point) != 1:
                        raise AssertionError("folded point is not on the adjacent face")
                    if unfold(face, other, point) != (s, t):
                        raise AssertionError("fold is not the inverse of unfold")
                    sg, tg = face_coords(other, point)
                    xg = (sg + 1) * level_size / 2 - Fraction(1, 2)
                    yg = (tg + 1) * level_size / 2 - Fraction(1, 2)
                    if tap_remap(face, edge, x, y, level_size) != (other, xg, yg):
                        raise AssertionError("tap remap %d %d" % (face, edge))
                    if not (0 <= xg < level_size and 0 <= yg < level_size):
                        raise AssertionError("remapped texel outside the face")
                    checked += 1
    return checked


def write_tables(out):
    out.write("Cube seam tables (derived and checked by model/cube.py)\n\n")
    out.write("Faces: 0 +X, 1 -X, 2 +Y, 3 -Y, 4 +Z, 5 -Z. Edges of face f: -s (U = 0 side), +s (U = S side),\n")
    out.write("-t (V = 0 side), +t (V = S side). Edge codes 0..3 in that order.\n\n")
    out.write("Face axes (sc = p.a, tc = p.b for a point p on the face):\n")
    for face in range(6):
        normal, a, b = FACE_AXES[face]
        out.write("  %d %s  n=%-12s a=%-12s b=%s\n" % (face, FACE_NAMES[face], normal, a, b))

    out.write("\nOpposite faces (LOD pair Q = (2^L*256)^2): f ^ 1\n")
    for face in range(6):
        out.write("  %d %s <-> %d %s\n" % (face, FACE_NAMES[face], opposite_face(face),
                                           FACE_NAMES[opposite_face(face)]))

    out.write("\nAdjacent face per edge, and edge of f shared with face g (edge_between[f][g], - = same/opposite):\n")
    out.write("  f    -s  +s  -t  +t    g=0  1  2  3  4  5\n")
    for face in range(6):
        between = [edge_between(face, g) for g in range(6)]
        out.write("  %d %s  %d   %d   %d   %d       %s\n" % (
            face, FACE_NAMES[face], *ADJACENT[face],
            "  ".join("-" if e is None else EDGE_NAMES[e] for e in between)))

    out.write("\n(i) LOD seam move: (Ug, Vg) of the adjacent face g -> (U', V') in face f's frame.\n")
    out.write("    f is position 0's face, g the sample's face. g == f: used as is. g == f ^ 1: opposite,\n")
    out.write("    the pair's Q is S^2. Otherwise edge = edge_between[f][g] above, and this row applies.\n")
    out.write("    U', V' are signed and lie in [-S, 2S], so 21 bits two's complement cover L = 10.\n")
    out.write("    Units: level-0 coordinates with 8 fraction bits, S = 2^L * 256. Exact, no rounding.\n")
    out.write("    Coefficient form: U' = a*Ug + b*Vg + k*S, V' = a2*Ug + b2*Vg + k2*S.\n\n")
    out.write("  f  edge g   U'                  V'                   (a b k) (a2 b2 k2)\n")
    for face in range(6):
        for edge in range(4):
            rows = SEAM_MOVE[face][edge]
            out.write("  %d  %-4s %d   %-19s %-20s (%2d %2d %2d) (%2d %2d %2d)\n" % (
                face, EDGE_NAMES[edge], ADJACENT[face][edge], move_text(rows[0]), move_text(rows[1]),
                *rows[0], *rows[1]))

    out.write("\n(ii) Tap seam remap: integer texel (x, y) of face f at a level of size n = 2^(L-lv), just past\n")
    out.write("     the edge (-s: x = -1, +s: x = n, -t: y = -1, +t: y = n; the other coordinate in 0..n-1),\n")
    out.write("     -> (g, xg, yg). Texel centre maps to texel centre. Past two edges = corner, not remapped.\n")
    out.write("     Coefficient form: xg = p*x + q*y + k*n + d, yg = p2*x + q2*y + k2*n + d2.\n\n")
    out.write("  f  edge g   xg                  yg                   (p q k d) (p2 q2 k2 d2)\n")
    for face in range(6):
        for edge in range(4):
            rows = TAP_REMAP[face][edge]
            out.write("  %d  %-4s %d   %-19s %-20s (%2d %2d %2d %2d) (%2d %2d %2d %2d)\n" % (
                face, EDGE_NAMES[edge], ADJACENT[face][edge], remap_text(rows[0]), remap_text(rows[1]),
                *rows[0], *rows[1]))

    out.write("\n     Same table with the fixed coordinate substituted (what the hardware sees per edge):\n")
    for face in range(6):
        for edge in range(4):
            rows = TAP_REMAP[face][edge]
            fixed = ("x = -1", "x = n", "y = -1", "y = n")[edge]
            out.write("  %d  %-4s (%s) -> face %d  xg = %-14s yg = %s\n" % (
                face, EDGE_NAMES[edge], fixed, ADJACENT[face][edge],
                substituted(rows[0], edge), substituted(rows[1], edge)))

    out.write("\nWorked examples\n")
    for face, edge, log2_size, u, v in ((4, 1, 10, 0x00100, 0x20000), (4, 2, 10, 0x30000, 0x3ff00),
                                         (0, 3, 4, 0x0080, 0x0ff0), (2, 0, 0, 0x10, 0xf0)):
        width = 256 << log2_size
        other = ADJACENT[face][edge]
        moved = seam_move(face, other, u, v, width)
        out.write("  LOD move, L=%d (S=0x%x): position 0 on face %d %s, sample on face %d %s (across f's %s edge)\n"
                  "    (Ug, Vg) = (0x%x, 0x%x) -> (U', V') = (%d, %d) in face %d's frame\n"
                  % (log2_size, width, face, FACE_NAMES[face], other, FACE_NAMES[other], EDGE_NAMES[edge],
                     u, v, moved[0], moved[1], face))
    for face, edge, size, index in ((4, 1, 1024, 5), (4, 2, 16, 0), (0, 3, 8, 7), (5, 0, 1, 0), (3, 1, 4, 2)):
        x, y = past_edge_texel(edge, size, index)
        result = tap_remap(face, edge, x, y, size)
        out.write("  tap remap, n=%d: face %d %s texel (%d, %d) past %s -> face %d %s texel (%d, %d)\n"
                  % (size, face, FACE_NAMES[face], x, y, EDGE_NAMES[edge], result[0], FACE_NAMES[result[0]],
                     result[1], result[2]))
    out.write("  corner: face 4 texel (-1, -1) at any level is past -s and -t: missing bit set, x, y clamped to (0, 0)\n")


def substituted(row, edge):
    p, q, k, d = row
    if edge == 0:
        return remap_text((0, q, k, d - p))
    if edge == 1:
        return remap_text((0, q, k + p, d))
    if edge == 2:
        return remap_text((p, 0, k, d - q))
    return remap_text((p, 0, k + q, d))


def main():
    checked = check_tables()
    out = sys.stdout
    if len(sys.argv) > 1:
        out = open(sys.argv[1], "w")
    write_tables(out)
    out.write("\nRound trip through 3D points: %d points, all exact.\n" % checked)
    if out is not sys.stdout:
        out.close()


if __name__ == "__main__":
    main()
