#!/usr/bin/env python3
"""Self-checks of the model, and which misread rules the committed cases would expose."""

import json
import random
import sys

import make_cases
import trough_model as model

LINES = list(range(0, 48)) + list(range(100, 120)) + list(range(2040, 2048))


def check_stepping(trials=300):
    """Scaled forward differences equal the cubic's closed form at every step."""
    generator = random.Random(1)
    for _ in range(trials):
        points = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(4)]
        stepped = model.segment_points(*points)
        for axis in range(2):
            q0, q1, q2, q3 = (point[axis] for point in points)
            a = -q0 + 3 * q1 - 3 * q2 + q3
            b = 3 * q0 - 6 * q1 + 3 * q2
            c = -3 * q0 + 3 * q1
            for k in range(33):
                exact = (q0 << 15) + a * k ** 3 + 32 * b * k ** 2 + 1024 * c * k
                if stepped[k][axis] != (exact + (1 << 14)) >> 15:
                    return f"point {k} of {points} differs from the closed form"
    return None


def check_chords(trials=3000):
    """first and last select exactly the lines whose sample y lies in [min y, max y)."""
    generator = random.Random(2)
    for _ in range(trials):
        x0, x1 = generator.randint(-4000, 4000), generator.randint(-4000, 4000)
        y0 = generator.randint(-40, 300)
        y1 = y0 + generator.randint(-60, 60)
        fields = model.chord_fields(x0, y0, x1, y1, True)
        for line in range(0, 40):
            sample = 8 * line + 4
            crosses = min(y0, y1) <= sample < max(y0, y1)
            selected = fields is not None and fields["first"] <= line <= fields["last"]
            if crosses != selected:
                return f"chord {(x0, y0, x1, y1)} and line {line}: crosses {crosses}, selected {selected}"
    return None


def all_sets():
    description = json.loads(make_cases.DESCRIPTION.read_text())
    sets = {}
    for name, boxes in description["sets"].items():
        words = []
        for box in make_cases.box_set(boxes)[:model.BOXES]:
            words += box if box is not None else [0] * model.WORDS_PER_BOX
        sets[name] = words
    return sets


def reach(words):
    """Lines of LINES that the set's points can reach."""
    rows = [model.word_point(word)[1] for word in words]
    return [line for line in LINES if (min(rows) >> 3) - 1 <= line <= (max(rows) >> 3) + 1]


def keys(sets):
    found = {}
    for name, words in sets.items():
        chords = model.Chords(words)
        found[name] = [chords.pairs(line) for line in reach(words)]
    return found


def variants():
    """(name, why it may stay hidden, patch) for rules that an implementation could misread."""
    original = {name: getattr(model, name) for name in dir(model) if callable(getattr(model, name))}

    def crossing_half_up(chord, line):
        x = chord["x_first"] + (line - chord["first"]) * chord["slope"]
        return model.saturate((x + 64) >> 7, 16)

    def insert_before_equal(chords, line):
        kept = []
        for chord in chords:
            if chord["valid"] and chord["first"] <= line <= chord["last"] and len(kept) < model.SORTER_DEPTH:
                column = original["crossing_column"](chord, line)
                position = len(kept)
                while position > 0 and kept[position - 1][0] >= column:
                    position -= 1
                kept.insert(position, (column, chord["dir"]))
        return kept

    def first_rounded(x0, y0, x1, y1, enabled):
        fields = original["chord_fields"](x0, y0, x1, y1, enabled)
        if fields is not None:
            fields["first"] = max((min(y0, y1) + 4) >> 3, 0)
            if fields["first"] > fields["last"]:
                return None
        return fields

    def slope_rounded(x0, y0, x1, y1, enabled):
        fields = original["chord_fields"](x0, y0, x1, y1, enabled)
        if fields is not None:
            dx, dy = x1 - x0, y1 - y0
            magnitude = min((abs(dx) * 128 + abs(dy) // 2) // abs(dy), (1 << 19) - 1)
            fields["slope"] = model.sign(dx) * model.sign(dy) * magnitude
        return fields

    def slope_unsaturated(x0, y0, x1, y1, enabled):
        fields = original["chord_fields"](x0, y0, x1, y1, enabled)
        if fields is not None:
            dx, dy = x1 - x0, y1 - y0
            fields["slope"] = model.signed(model.sign(dx) * model.sign(dy) * ((abs(dx) << 7) // abs(dy)), 20)
        return fields

    def x_first_truncated(x0, y0, x1, y1, enabled):
        fields = original["chord_fields"](x0, y0, x1, y1, enabled)
        if fields is not None:
            xl, yl = (x0, y0) if y0 <= y1 else (x1, y1)
            product = (8 * fields["first"] + 4 - yl) * fields["slope"]
            shifted = -((-product) >> 3) if product < 0 else product >> 3
            fields["x_first"] = model.saturate((xl << 4) + shifted, 20)
        return fields

    def x_first_wrapped(x0, y0, x1, y1, enabled):
        fields = original["chord_fields"](x0, y0, x1, y1, enabled)
        if fields is not None:
            xl, yl = (x0, y0) if y0 <= y1 else (x1, y1)
            fields["x_first"] = model.signed((xl << 4) + (((8 * fields["first"] + 4 - yl) * fields["slope"]) >> 3), 20)
        return fields

    def points_truncated(p0, p1, p2, p3):
        result = original["segment_points"](p0, p1, p2, p3)
        return [result[0]] + [((x * 2 - 1) // 2, (y * 2 - 1) // 2) for x, y in result[1:-1]] + [result[-1]]

    def distance_inclusive(spans, softness):
        values = model.np.zeros(model.WIDTH, dtype=model.np.int64)
        for left, right in spans:
            inside = (model.COLUMNS >= left) & (model.COLUMNS < right)
            distance = model.np.minimum(model.COLUMNS - left, right - model.COLUMNS)
            values = model.np.where(inside, model.np.minimum(1023, (distance + 1) << (10 - softness)), values)
        return values

    def softness_unclamped(value):
        fields = original["decode_attributes"](value)
        fields["softness"] = (value >> 6 & 15) % 11
        return fields

    def zero_width_dropped(chords, line, fill_rule):
        return [span for span in original["box_spans"](chords, line, fill_rule) if span[0] != span[1]]

    def open_span_at_edge(chords, line, fill_rule):
        return [(left, 1920 if right == model.OPEN_SPAN_END else right)
                for left, right in original["box_spans"](chords, line, fill_rule)]

    def eight_crossings(chords, line):
        return original["box_crossings"](chords, line)[:8]

    def add_wrapping(key, value, operation):
        if operation == model.ADD:
            return (key + value) & 1023
        return original["combine"](key, value, operation)

    def fill_rules_swapped(chords, line, fill_rule):
        return original["box_spans"](chords, line, 1 - fill_rule)

    def keys_swapped(key_a, key_b):
        return original["pack_pairs"](key_b, key_a)

    return [
        ("crossing column rounds half up", None, {"crossing_column": crossing_half_up}),
        ("sorter places a crossing before an equal one", None, {"box_crossings": insert_before_equal}),
        ("first line from (yl + 4) >> 3", None, {"chord_fields": first_rounded}),
        ("slope rounded, not truncated", None, {"chord_fields": slope_rounded}),
        ("slope wraps instead of saturating",
         "a chord moves at most 6,144 units in x, so a saturated slope needs |dy| = 1, which crosses one line "
         "at its low end and never uses the slope", {"chord_fields": slope_unsaturated}),
        ("x_first shift truncates toward zero", None, {"chord_fields": x_first_truncated}),
        ("x_first wraps instead of sat20",
         "x_first lies between the chord's end points, at most 16 x 32767 in size", {"chord_fields": x_first_wrapped}),
        ("curve points truncated, not rounded", None, {"segment_points": points_truncated}),
        ("ramp distance to xr, not xr - 1", None, {"coverage": distance_inclusive}),
        ("softness codes above 10 wrap", None, {"decode_attributes": softness_unclamped}),
        ("add wraps instead of saturating", None, {"combine": add_wrapping}),
        ("fill rules swapped", None, {"box_spans": fill_rules_swapped}),
        ("key A and key B swapped", None, {"pack_pairs": keys_swapped}),
        ("zero-width spans dropped", "a zero-width span keys no column", {"box_spans": zero_width_dropped}),
        ("open span closed at 1920", "a closed outline leaves no span open", {"box_spans": open_span_at_edge}),
        ("sorter holds 8 crossings", None, {"box_crossings": eight_crossings}),
    ]


def main():
    failures = []
    for name, check in (("stepping", check_stepping), ("chords", check_chords)):
        problem = check()
        print(f"{name}: {'ok' if problem is None else problem}")
        if problem:
            failures.append(name)

    sets = all_sets()
    baseline = keys(sets)
    print("rule sensitivity of the case sets:")
    for name, hidden, patch in variants():
        saved = {attribute: getattr(model, attribute) for attribute in patch}
        for attribute, replacement in patch.items():
            setattr(model, attribute, replacement)
        try:
            changed = keys(sets)
        finally:
            for attribute, value in saved.items():
                setattr(model, attribute, value)
        exposed = sorted(set_name for set_name in sets if changed[set_name] != baseline[set_name])
        if exposed:
            print(f"  exposed   {name}: {', '.join(exposed)}")
        elif hidden:
            print(f"  hidden    {name}: {hidden}")
        else:
            print(f"  MISSED    {name}")
            failures.append(name)
    if failures:
        print(f"check_model: {len(failures)} failed: {', '.join(failures)}")
        return 1
    print("check_model: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
