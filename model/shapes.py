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


SHAPES = {
    "rect": rect,
    "diamond": diamond,
    "ellipse": ellipse,
    "zigzag": zigzag,
    "twice": twice,
    "pinch": pinch,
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
