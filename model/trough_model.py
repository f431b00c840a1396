"""Bit-exact model of the Trough-MSK key path: flattener, crossing lanes and renderer."""

import numpy as np

# LANES must equal the top level's parameter
LANES = 3
BOXES = 4 * LANES
WORDS_PER_BOX = 12
DESCRIPTOR_WORDS = 256
STORED_BOXES = DESCRIPTOR_WORDS // WORDS_PER_BOX
CHORDS_PER_BOX = 128
STEPS = 32
WIDTH = 1920
PAIRS = WIDTH // 2
SORTER_DEPTH = 16
MAX_SPANS = 8
OPEN_SPAN_END = 32767
KEY_MAX = 1023

UNION, INTERSECT, SUBTRACT, ADD = range(4)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


# attributes

def attributes(enable=True, fill_rule=0, combine=UNION, key_a=True, key_b=False, softness=0, reserved=0):
    return (int(enable) | fill_rule << 1 | combine << 2 | int(key_a) << 4 | int(key_b) << 5
            | (softness & 15) << 6 | (reserved & 63) << 10)


def decode_attributes(value):
    return {
        "enable": value & 1,
        "fill_rule": value >> 1 & 1,
        "combine": value >> 2 & 3,
        "key_a": value >> 4 & 1,
        "key_b": value >> 5 & 1,
        "softness": min(value >> 6 & 15, 10),
    }


# descriptor words

def descriptor_word(x, y, upper=0):
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (upper & 0xFFFF) << 32


def box_words(points, attribute_value, spare=None):
    """Twelve 48-bit words of one box from twelve (x, y) points in Q12.3."""
    assert len(points) == WORDS_PER_BOX
    spare = spare or [0] * WORDS_PER_BOX
    words = []
    for index, (x, y) in enumerate(points):
        upper = attribute_value if index == 0 else spare[index]
        words.append(descriptor_word(x, y, upper))
    return words


def word_point(word):
    return signed(word, 16), signed(word >> 16, 16)


# flattener

def segment_points(p0, p1, p2, p3):
    """The 33 points of one segment, by the flattener's scaled forward differences."""
    coordinates = []
    for axis in range(2):
        q0, q1, q2, q3 = p0[axis], p1[axis], p2[axis], p3[axis]
        a = -q0 + 3 * q1 - 3 * q2 + q3
        b = 3 * q0 - 6 * q1 + 3 * q2
        c = -3 * q0 + 3 * q1
        d = q0 << 15
        e1 = a + (b << 5) + (c << 10)
        e2 = 6 * a + (b << 6)
        e3 = 6 * a
        values = [(d + (1 << 14)) >> 15]
        for _ in range(STEPS):
            for accumulator in (d, e1, e2, e3):
                assert -(1 << 35) <= accumulator < (1 << 35)
            d += e1
            e1 += e2
            e2 += e3
            values.append((d + (1 << 14)) >> 15)
        coordinates.append(values)
    assert coordinates[0][-1] == p3[0] and coordinates[1][-1] == p3[1]
    return list(zip(coordinates[0], coordinates[1]))


def chord_fields(x0, y0, x1, y1, enabled):
    dx = x1 - x0
    dy = y1 - y0
    if y0 <= y1:
        xl, yl, yh = x0, y0, y1
    else:
        xl, yl, yh = x1, y1, y0
    first = max((yl + 3) >> 3, 0)
    last = min((yh - 5) >> 3, 2047)
    valid = bool(enabled) and dy != 0 and first <= last
    if not valid:
        return None
    slope = sign(dx) * sign(dy) * min((abs(dx) << 7) // abs(dy), (1 << 19) - 1)
    x_first = saturate((xl << 4) + (((8 * first + 4 - yl) * slope) >> 3), 20)
    return {"dir": int(y1 > y0), "first": first, "last": last, "x_first": x_first, "slope": slope}


def chord_word(fields):
    if fields is None:
        return 0
    return (1 | fields["dir"] << 1 | fields["first"] << 2 | fields["last"] << 13
            | (fields["x_first"] & 0xFFFFF) << 24 | (fields["slope"] & 0xFFFFF) << 44)


def decode_chord(word):
    return {
        "valid": word & 1,
        "dir": word >> 1 & 1,
        "first": word >> 2 & 0x7FF,
        "last": word >> 13 & 0x7FF,
        "x_first": signed(word >> 24, 20),
        "slope": signed(word >> 44, 20),
    }


def flatten_box(words):
    """Attributes and the 128 chord words of one box, in chord order."""
    points = [word_point(word) for word in words]
    attribute_value = words[0] >> 32 & 0xFFFF
    enabled = attribute_value & 1
    chords = []
    for segment in range(4):
        p0, p1, p2 = points[3 * segment:3 * segment + 3]
        p3 = points[(3 * segment + 3) % WORDS_PER_BOX]
        polyline = segment_points(p0, p1, p2, p3)
        for k in range(STEPS):
            (x0, y0), (x1, y1) = polyline[k], polyline[k + 1]
            chords.append(chord_word(chord_fields(x0, y0, x1, y1, enabled)))
    return attribute_value, chords


def crossed_lines(words):
    """First and last line that a box's own chords cross, None for a box without a valid chord."""
    chords = [decode_chord(word) for word in words if word & 1]
    if not chords:
        return None
    return min(chord["first"] for chord in chords), max(chord["last"] for chord in chords)


def chord_location(box, chord):
    """(lane, bank, address) of a chord word."""
    return box // 4, chord % 2, 64 * (box % 4) + chord // 2


class Chords:
    """What one complete flattening run leaves: the lanes' attribute registers and chord banks."""

    def __init__(self, descriptor, overwritten=None):
        """Words after those of box BOXES - 1 are only stored, never flattened. overwritten maps
        (box, chord) to a word that replaces the flattener's own after every run. lines keeps the
        lines that each box's own chords cross, before any word is replaced."""
        assert len(descriptor) >= BOXES * WORDS_PER_BOX
        overwritten = overwritten or {}
        self.attributes = []
        self.chords = []
        self.lines = []
        for box in range(BOXES):
            value, chords = flatten_box(descriptor[WORDS_PER_BOX * box:WORDS_PER_BOX * (box + 1)])
            self.lines.append(crossed_lines(chords))
            for chord in range(CHORDS_PER_BOX):
                chords[chord] = overwritten.get((box, chord), chords[chord])
            self.attributes.append(value)
            self.chords.append([decode_chord(word) for word in chords])
        self.cache = {}

    def headers(self, line):
        """Per box (attributes, spans) as the lanes write them for a line."""
        return [(self.attributes[box], box_spans(self.chords[box], line, self.attributes[box] >> 1 & 1))
                for box in range(BOXES)]

    def pairs(self, line):
        if line not in self.cache:
            self.cache[line] = render(self.headers(line))
        return self.cache[line]


# lane

def crossing_column(chord, line):
    x = chord["x_first"] + (line - chord["first"]) * chord["slope"]
    return saturate((x + 63) >> 7, 16)


def box_crossings(chords, line):
    """Crossings in sorter order, after the 16-entry limit."""
    kept = []
    for chord in chords:
        if not chord["valid"] or not chord["first"] <= line <= chord["last"]:
            continue
        if len(kept) == SORTER_DEPTH:
            continue
        column = crossing_column(chord, line)
        position = len(kept)
        while position > 0 and kept[position - 1][0] > column:
            position -= 1
        kept.insert(position, (column, chord["dir"]))
    return kept


def box_spans(chords, line, fill_rule):
    spans = []
    count = 0
    start = None
    for column, direction in box_crossings(chords, line):
        was_inside = count != 0 if fill_rule else count & 1
        if fill_rule:
            count += 1 if direction else -1
        else:
            count ^= 1
        inside = count != 0 if fill_rule else count & 1
        if inside and not was_inside:
            start = column
        elif was_inside and not inside:
            spans.append((start, column))
    if start is not None and (count != 0 if fill_rule else count & 1):
        spans.append((start, OPEN_SPAN_END))
    assert len(spans) <= MAX_SPANS
    return spans


def header_word(attribute_value, spans):
    return attribute_value & 0xFFFF | len(spans) << 16


def span_word(span):
    return span[0] & 0xFFFF | (span[1] & 0xFFFF) << 16


# renderer

COLUMNS = np.arange(WIDTH, dtype=np.int64)


def coverage(spans, softness):
    values = np.zeros(WIDTH, dtype=np.int64)
    for left, right in spans:
        inside = (COLUMNS >= left) & (COLUMNS < right)
        distance = np.minimum(COLUMNS - left, right - 1 - COLUMNS)
        ramp = np.minimum(KEY_MAX, (distance + 1) << (10 - softness))
        values = np.where(inside, ramp, values)
    return values


def combine(key, value, operation):
    if operation == UNION:
        return np.maximum(key, value)
    if operation == INTERSECT:
        return np.minimum(key, value)
    if operation == SUBTRACT:
        return np.maximum(key - value, 0)
    return np.minimum(key + value, KEY_MAX)


def render_keys(headers):
    key_a = np.zeros(WIDTH, dtype=np.int64)
    key_b = np.zeros(WIDTH, dtype=np.int64)
    for attribute_value, spans in headers:
        fields = decode_attributes(attribute_value)
        if not fields["enable"] or not (fields["key_a"] or fields["key_b"]):
            continue
        value = coverage(spans, fields["softness"])
        if fields["key_a"]:
            key_a = combine(key_a, value, fields["combine"])
        if fields["key_b"]:
            key_b = combine(key_b, value, fields["combine"])
    return key_a, key_b


def pack_pairs(key_a, key_b):
    return tuple(int(key_a[2 * p]) | int(key_a[2 * p + 1]) << 10 | int(key_b[2 * p]) << 20 | int(key_b[2 * p + 1]) << 30
                 for p in range(PAIRS))


def render(headers):
    return pack_pairs(*render_keys(headers))


ZERO_LINE = (0,) * PAIRS


def run_lengths(pairs):
    runs = []
    for value in pairs:
        if runs and runs[-1][0] == value:
            runs[-1][1] += 1
        else:
            runs.append([value, 1])
    return [tuple(run) for run in runs]
