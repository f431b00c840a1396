"""Box outlines as twelve control points in Q12.3, from shapes given in pixels."""

import math

KAPPA = 0.5522847498


def fixed(value):
    return int(math.floor(value * 8 + 0.5))


def straight(p, q):
    """Control points of a straight segment from p towards q, without q."""
    return [p, (p[0] + (q[0] - p[0]) / 3, p[1] + (q[1] - p[1]) / 3),
            (p[0] + 2 * (q[0] - p[0]) / 3, p[1] + 2 * (q[1] - p[1]) / 3)]


def rect(x0, y0, x1, y1):
    corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    points = []
    for index in range(4):
        points += straight(corners[index], corners[(index + 1) % 4])
    return points


def diamond(cx, cy, rx, ry):
    corners = [(cx, cy - ry), (cx + rx, cy), (cx, cy + ry), (cx - rx, cy)]
    points = []
    for index in range(4):
        points += straight(corners[index], corners[(index + 1) % 4])
    return points


def ellipse(cx, cy, rx, ry):
    kx, ky = KAPPA * rx, KAPPA * ry
    return [
        (cx + rx, cy), (cx + rx, cy + ky), (cx + kx, cy + ry),
        (cx, cy + ry), (cx - kx, cy + ry), (cx - rx, cy + ky),
        (cx - rx, cy), (cx - rx, cy - ky), (cx - kx, cy - ry),
        (cx, cy - ry), (cx + kx, cy - ry), (cx + rx, cy - ky),
    ]


def zigzag(x0, y0, x1, y1):
    """Four S-curves, each crossing the middle lines of the band three times."""
    width = (x1 - x0) / 3
    ends = [(x0, y0), (x0 + width, y1), (x0 + 2 * width, y0), (x0 + 3 * width, y1)]
    points = []
    for index in range(4):
        (ax, ay), (bx, by) = ends[index], ends[(index + 1) % 4]
        rise = by - ay
        points += [(ax, ay), (ax + (bx - ax) / 3, ay + 2 * rise), (ax + 2 * (bx - ax) / 3, ay - rise)]
    return points


def twice(cx, cy, rx, ry, inner=0.6):
    """An outline wound twice round its middle, where the fill rules differ."""
    k = 4 / 3
    sx, sy = rx * inner, ry * inner
    return [
        (cx + rx, cy), (cx + rx, cy + k * ry), (cx - rx, cy + k * ry),
        (cx - rx, cy), (cx - rx, cy - k * ry), (cx + rx, cy - k * ry),
        (cx + rx, cy), (cx + sx, cy + k * sy), (cx - sx, cy + k * sy),
        (cx - sx, cy), (cx - sx, cy - k * sy), (cx + rx, cy - k * sy),
    ]


def pinch(x, y0, y1, right, left):
    """Two lobes joined along x, whose edges there cross every line twice in opposite directions."""
    return [
        (x, y0), (x, y0 + (y1 - y0) / 3), (x, y0 + 2 * (y1 - y0) / 3),
        (x, y1), (right, y1), (right, y0),
        (x, y0), (left, y0), (left, y1),
        (x, y1), (x, y1 - (y1 - y0) / 3), (x, y1 - 2 * (y1 - y0) / 3),
    ]


def spikes(x0, x1, x2, x3, top, lines):
    """Four spikes rising from far below to tips on line top. Each tip is point 15 or 17 of its
    segment, so the two chords that meet there share a bank address, and both cross lines top to
    top + lines - 1."""
    sharpness = 1024 * lines
    corners = [x0, x1, x2, x3]
    points = []
    for index in range(4):
        start, end = corners[index], corners[(index + 1) % 4]
        at = 17 / 32 if index % 2 == 0 else 15 / 32
        c0 = top + sharpness * at * at
        c1 = -2 * sharpness * at
        c2 = sharpness
        points += [(start, c0), (start + (end - start) / 3, c0 + c1 / 3),
                   (start + 2 * (end - start) / 3, c0 + 2 * c1 / 3 + c2 / 3)]
    return points


def vee(left, tip, right, top, bottom):
    """A V from (left, top) down to (tip, bottom) and back up to (right, top), closed along the top.
    Its sides run slowly near the top and fast near the tip, so that the lines near the tip are
    crossed by a few of the last chords of the first segment and the first chords of the second."""
    a, b, c = (left, top), (tip, bottom), (right, top)
    d = ((left + right) / 2, top)
    return [a, a, a, b, c, c] + straight(c, d) + straight(d, a)


SHAPES = {
    "rect": rect,
    "diamond": diamond,
    "ellipse": ellipse,
    "zigzag": zigzag,
    "twice": twice,
    "pinch": pinch,
    "spikes": spikes,
    "vee": vee,
}


def outline(shape):
    """Twelve (x, y) points in Q12.3 from ["kind", parameters...] or ["points", [x, y] * 12]."""
    kind, *parameters = shape
    if kind == "points":
        points = parameters[0]
    elif kind == "fixed":
        return [tuple(point) for point in parameters[0]]
    else:
        points = SHAPES[kind](*parameters)
    assert len(points) == 12, shape
    return [(fixed(x), fixed(y)) for x, y in points]
