#!/usr/bin/env python3
"""Write the bench's case files into tests/cases/ from tests/cases/cases.json."""

import argparse
import json
import pathlib
import sys

import shapes
import trough_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
DESCRIPTION = CASES / "cases.json"

CONTROL = 0x800
STATUS = 0x801
FRAME_COUNT = 0x802
LINE_CYCLES = 0x803

FLATTENING = 1 << 0
HOLD_TAKEN = 1 << 1
CHORDS_VALID = 1 << 2
LATE_LINE = 1 << 3
OVERRUN = 1 << 4
STICKY = (LATE_LINE, OVERRUN)

DOMAINS = {"core": 0, "pix": 1, "ctl": 2}
COMBINE = {"union": model.UNION, "intersect": model.INTERSECT, "subtract": model.SUBTRACT, "add": model.ADD}
FILL = {"evenodd": 0, "nonzero": 1}

# timing assumptions, in clk_pix cycles after a strobe, or in lines
PIXEL_NS = 13.468
LINE_PERIOD = 1100
LOAD_DONE_MIN = 999
LOAD_DONE_MAX = 1006
RUN_LINES = 20
FLATTENING_SEEN = 100
CHORDS_CLEARED = 500
SPANS_WRITTEN = 600
OUTPUT_DONE = 980
LINE_OUTPUT = 968
EVENT_SEEN = 60

# bench operations
(END, WRITE, READ, MASK, POLL, WAIT, DEADLINE, RESET, AFTER_RESET, HOLD_REQ, START_VIDEO,
 LINE_CYCLES_READ, KEY_LATENCY, VIDEO_END, SWEEP, ANCHOR, STOP) = range(17)
AFTER_VIDEO = 0xFFFFF

EXACT, OR_ZERO, SKIP, EITHER = range(4)

PROGRAM_BASE = 0x10
MEMORY_WORDS = 1 << 17

# a release of rst_pix_n 2 to 16 clk_pix edges before the next strobe, after at least 4 clk of
# reset, with an operation code clear of the later levels' 17 to 23
STROBE_RESET = 24
STROBE_EDGES = 16
STROBE_RESET_CLK = 4

# register bridge runs, with operation codes clear of the A1 stepping's probe (17). clk_core
# stops at most 16 of its edges after the bridge request, within 200 ns of the group's start,
# and the access after an rst_ctl_n pulse is launched within 400 ns of the release.
GIVE_UP = 18
BRIDGE_STOP = 19
BRIDGE_STOP_EDGES = 16
BRIDGE_STOP_LEAD = 200
BRIDGE_RELAUNCH = 400


def operation(code, address=0, argument=0, data=0):
    return code << 56 | (address & 0xFFF) << 44 | (argument & 0xFFF) << 32 | (data & 0xFFFFFFFF)


class CaseError(Exception):
    pass


def box_descriptor(box):
    """Twelve 48-bit descriptor words of one box description."""
    keys = box.get("keys", "a")
    value = model.attributes(
        enable=box.get("enable", True),
        fill_rule=FILL[box.get("fill", "evenodd")],
        combine=COMBINE[box.get("combine", "union")],
        key_a="a" in keys,
        key_b="b" in keys,
        softness=box.get("softness", 0),
        reserved=box.get("reserved", 0),
    )
    spare = box.get("spare", [0] * model.WORDS_PER_BOX)
    return model.box_words(shapes.outline(box["shape"]), value, spare)


def box_set(boxes):
    """Descriptor words of a set, None for a box that the set leaves unused. Boxes after BOXES are only stored."""
    if not model.BOXES <= len(boxes) <= model.STORED_BOXES:
        raise CaseError(f"a set needs {model.BOXES} to {model.STORED_BOXES} boxes")
    return [None if box is None else box_descriptor(box) for box in boxes]


def fault_words(faults):
    """(box, chord): word for the chord words that the testbench writes over the flattener's.
    Each column becomes a vertical chord that crosses lines first to last there."""
    words = {}
    for fault in faults:
        box, chord = fault["box"], fault["chord"]
        if not 0 <= box < model.BOXES or not 0 <= fault["first"] <= fault["last"] <= 2047:
            raise CaseError(f"fault {fault}: box or lines out of range")
        for step, column in enumerate(fault["columns"]):
            if not -4096 <= column < 4096 or not 0 <= chord + step < model.CHORDS_PER_BOX:
                raise CaseError(f"fault {fault}: column {column} or chord {chord + step} out of range")
            if (box, chord + step) in words:
                raise CaseError(f"fault {fault}: chord {chord + step} of box {box} is written twice")
            fields = {"dir": 1 - step % 2, "first": fault["first"], "last": fault["last"], "x_first": column << 7,
                      "slope": 0}
            words[box, chord + step] = model.chord_word(fields)
    return words


class Unsettled:
    """A run that read descriptors while they were being written: lines inside the rows
    that the written boxes can reach are unknown, the rest as after the writes."""

    def __init__(self, chords, low, high):
        self.chords = chords
        self.low = low
        self.high = high

    def pairs(self, line):
        return "unknown" if self.low <= line <= self.high else self.chords.pairs(line)


def changed_rows(before, after):
    """Lines that boxes differing between two descriptor images can reach."""
    rows = []
    for box in range(model.BOXES):
        span = slice(model.WORDS_PER_BOX * box, model.WORDS_PER_BOX * (box + 1))
        if before[span] == after[span]:
            continue
        for word in list(before[span]) + list(after[span]):
            rows.append(model.word_point(word or 0)[1])
    if not rows:
        return 0, -1
    return (min(rows) >> 3) - 1, (max(rows) >> 3) + 1


class Run:
    def __init__(self, index, offset, old, result):
        self.start = index
        self.offset = offset
        self.old = old
        self.result = result
        self.known_done = False
        self.writes = 0
        self.words = None

    def window_end(self):
        """First entry whose strobe certainly comes after the run's end."""
        return self.start + RUN_LINES + (1 if self.offset else 0)


class Case:
    def __init__(self, name, spec, sets):
        self.name = name
        self.spec = spec
        self.sets = sets
        self.program = []
        self.entries = []
        self.line_offsets = {}
        self.line_words = []
        self.snapshots = {}
        self.sweeps = []
        self.sweep_ends = set()
        self.overwritten = fault_words(spec.get("faults", []))
        self.masked_bits = 0

        self.descriptor = [None] * model.DESCRIPTOR_WORDS
        self.hold = 1
        self.hold_fresh = True
        self.run = None
        self.chords = [None]
        self.frame_count = 0
        self.count_known = True
        self.sticky = {LATE_LINE: 0, OVERRUN: 0}
        self.events = {}
        self.pending = None
        self.reset_fresh = True
        self.index = -1
        self.frame_number = 0
        self.group_end = 0
        self.straddle = None
        self.hold_cleared = None
        self.stopped_ns = 0
        self.stop_entry = None
        self.core_reset = None
        self.core_held = 0
        self.sweep_until = -1
        self.zero_offset = self.line_offset(model.ZERO_LINE)

    def fault(self, text):
        raise CaseError(f"{self.name}: {text}")

    # expected lines

    def line_offset(self, pairs):
        if pairs not in self.line_offsets:
            self.line_offsets[pairs] = len(self.line_words)
            for value, count in model.run_lengths(pairs):
                self.line_words.append(count << 40 | value)
        return self.line_offsets[pairs]

    def snapshot(self):
        if any(self.descriptor[model.WORDS_PER_BOX * box] is None for box in range(model.BOXES)):
            self.fault("a run can start before every box's attributes are written")
        words = tuple(word or 0 for word in self.descriptor[:model.BOXES * model.WORDS_PER_BOX])
        if words not in self.snapshots:
            self.snapshots[words] = model.Chords(list(words), self.overwritten)
        return self.snapshots[words]

    def check_faults(self, states, line):
        """The flattener's chords of a box lie within the lines that the box covers, so a fault word
        may cross only lines that its box's own chords cross in every run that the lanes read."""
        for state in states:
            chords = state.chords if isinstance(state, Unsettled) else state
            if chords is None:
                continue
            for fault in self.spec.get("faults", []):
                lines = chords.lines[fault["box"]]
                if fault["first"] <= line <= fault["last"] and not (lines and lines[0] <= line <= lines[1]):
                    self.fault(f"fault on box {fault['box']} at chord {fault['chord']} crosses line {line}, "
                               f"outside the lines {lines} that the box covers in a run that the lanes read")

    def render(self, states, line):
        found = set()
        for state in states:
            found.add(model.ZERO_LINE if state is None else state.pairs(line))
        return found

    # bench program

    def emit(self, code, address=0, argument=0, data=0):
        self.program.append(operation(code, address, argument, data))

    # flattener and status state

    def event(self, bit, index):
        self.sticky[bit] = 1
        self.events.setdefault(index, set()).add(bit)

    def active(self):
        return self.run is not None and not self.run.known_done

    def finish_run(self):
        if not self.run.known_done and self.count_known:
            self.frame_count += 1
        self.chords = self.run.result
        self.run = None

    def frame_start(self, index, offset):
        if self.hold:
            return
        if self.run is not None:
            if self.run.known_done:
                self.fault("a frame starts while the last run's window is still open")
            self.event(OVERRUN, index)
            old = self.run.old
        else:
            old = self.chords
        self.run = Run(index, offset, old, [self.snapshot()])
        self.run.words = list(self.descriptor)
        if self.straddle is not None:
            self.run.result = [Unsettled(self.snapshot(), *changed_rows(self.straddle, self.descriptor))]
            self.straddle = None
        if offset and self.pending is not None and self.pending["kind"] == "line" and offset < SPANS_WRITTEN:
            self.pending["states"] = list(self.pending["states"]) + [None]

    def lane_states(self, index):
        run = self.run
        if run is None:
            return list(self.chords)
        if index == run.start and run.offset == 0:
            return list(run.old) + [None]
        if index == run.start:
            return list(run.old)
        return [None] + list(run.result)

    # video

    def add_entry(self, line, period, frame_flag, extra, extra_length):
        index = len(self.entries)
        self.index = index
        previous = self.entries[-1] if self.entries else None
        if self.run is not None and index >= self.run.window_end():
            self.finish_run()
        if frame_flag:
            self.frame_start(index, 0)

        pending = self.pending
        mode = None
        if pending is None or pending["kind"] != "line" or pending["line"] != line:
            alternatives = {model.ZERO_LINE}
        elif previous["period"] < LOAD_DONE_MIN and self.stop_entry == index - 1:
            self.fault("a clock stop in a short line leaves the next line's load undecided")
        elif previous["period"] < LOAD_DONE_MIN:
            alternatives = {model.ZERO_LINE}
            self.event(LATE_LINE, index)
        elif previous["period"] <= LOAD_DONE_MAX:
            self.fault(f"a period of {previous['period']} leaves the next line's load undecided")
        else:
            alternatives = self.render(pending["states"], line)
            if pending.get("late_possible"):
                self.sticky[LATE_LINE] = None
                alternatives.add(model.ZERO_LINE)
        self.pending = {"kind": "line", "line": (line + 1) % 2048, "states": self.lane_states(index)}
        self.check_faults(self.pending["states"], self.pending["line"])
        if index in self.sweep_ends:
            for bit in STICKY:
                self.sticky[bit] = 0

        if len(alternatives) > 1 and not self.spec.get("uncertain_lines", False):
            self.fault(f"entry {index} (line {line}) has more than one possible key")
        # the next strobe cuts this line short, and the tail of its pairs runs into that line
        if period < LINE_OUTPUT or (previous is not None and previous["period"] < LINE_OUTPUT):
            mode = SKIP
        self.entries.append({"line": line, "frame": frame_flag, "period": period, "extra": extra,
                             "extra_length": extra_length, "alternatives": alternatives, "mode": mode,
                             "frame_number": self.frame_number})
        return index

    def entry_words(self, entry):
        alternatives = entry["alternatives"]
        ref_a = ref_b = self.zero_offset
        if entry["mode"] == SKIP or "unknown" in alternatives or len(alternatives) > 2:
            mode = SKIP
        elif len(alternatives) == 1:
            mode = EXACT
            ref_a = self.line_offset(next(iter(alternatives)))
        elif model.ZERO_LINE in alternatives:
            mode = OR_ZERO
            ref_a = self.line_offset(next(pairs for pairs in alternatives if pairs != model.ZERO_LINE))
        else:
            mode = EITHER
            first, second = sorted(alternatives)
            ref_a, ref_b = self.line_offset(first), self.line_offset(second)
        entry["final_mode"] = mode
        cut = entry["mode"] == SKIP
        word = (entry["line"] | int(entry["frame"]) << 11 | entry["period"] << 12 | mode << 24
                | entry["extra"] << 26 | entry["extra_length"] << 38 | (entry["frame_number"] & 0xFFF) << 46
                | int(cut) << 58)
        return word, ref_a | ref_b << 32

    # status expectations

    def status_expectation(self, offset):
        index = self.index
        run = self.run
        fresh = self.events.get(index, set()) if offset < EVENT_SEEN else set()
        if run is None or run.known_done:
            flattening = 0
            if run is not None or None not in self.chords:
                chords_valid = 1
            elif all(state is None for state in self.chords):
                chords_valid = 0
            else:
                chords_valid = None
        elif index == run.start and offset >= run.offset + FLATTENING_SEEN:
            flattening = 1
            chords_valid = 0 if offset >= run.offset + CHORDS_CLEARED else None
        else:
            flattening = chords_valid = None
        if self.hold_fresh:
            hold_taken = None
        elif self.hold == 0:
            hold_taken = 0
        else:
            hold_taken = None if flattening is None else 1 - flattening
        if self.core_held:
            # flattening and chords_valid read 0 and hold_taken 1 while rst_core_n is asserted
            if self.core_held > 2:
                self.fault("more status reads inside an rst_core_n pulse than it surely lasts")
            self.core_held += 1
            flattening = chords_valid = 0
            hold_taken = 1
        if self.reset_fresh:
            flattening = chords_valid = hold_taken = None

        fields = {FLATTENING: flattening, HOLD_TAKEN: hold_taken, CHORDS_VALID: chords_valid}
        for bit in STICKY:
            fields[bit] = None if bit in fresh else self.sticky[bit]
        value = 0
        mask = 0xFFFFFFFF
        for bit, known in fields.items():
            if known is None:
                mask &= ~bit
                self.masked_bits += 1
            elif known:
                value |= bit
        for bit in STICKY:
            self.sticky[bit] = None if bit in fresh else 0
        self.hold_fresh = False
        self.reset_fresh = False
        return value, mask

    def read_frame_count(self):
        if self.count_known and not self.active():
            self.emit(MASK, data=0xFFFFFFFF)
            self.emit(READ, FRAME_COUNT, data=self.frame_count & 0xFFFF)
        else:
            self.masked_bits += 16
            self.emit(MASK, data=0xFFFF0000)
            self.emit(READ, FRAME_COUNT, data=0)

    def strobe_reset(self, offset, edge):
        """rst_pix_n from the group's offset until the release that puts the next strobe on the given edge."""
        index = self.index
        if index < 0:
            self.fault("strobe_reset needs a line in progress")
        period = self.entries[index]["period"]
        if not 2 <= edge <= STROBE_EDGES:
            self.fault(f"strobe_reset places the strobe 2 to {STROBE_EDGES} clk_pix edges after the release")
        if offset + STROBE_RESET_CLK > period - edge + 1:
            self.fault(f"strobe_reset at clk {offset} leaves less than {STROBE_RESET_CLK} clk of reset "
                       f"before its release in a line of {period} clk")
        if offset < OUTPUT_DONE:
            self.entries[index]["mode"] = SKIP
        self.pending = {"kind": "after_pix_reset"}
        self.strobe_resets.append(index)

    # descriptors

    def write_word(self, word_index, word, halves=(0, 1)):
        if self.active():
            self.run.writes += 1
        old = self.descriptor[word_index] or 0
        if 0 in halves:
            self.emit(WRITE, 2 * word_index, data=word & 0xFFFFFFFF)
            old = (old & ~0xFFFFFFFF) | (word & 0xFFFFFFFF)
        if 1 in halves:
            self.emit(WRITE, 2 * word_index + 1, data=word >> 32 & 0xFFFF)
            old = (old & 0xFFFFFFFF) | (word & 0xFFFF00000000)
        self.descriptor[word_index] = old

    def load(self, set_name, boxes=None, points=True):
        """Attributes of every box first (0 for an unused one), then the points."""
        words = self.sets[set_name]
        boxes = range(len(words)) if boxes is None else boxes
        for box in boxes:
            value = 0 if words[box] is None else words[box][0]
            self.write_word(model.WORDS_PER_BOX * box, value, halves=(1,))
        for box in boxes:
            if words[box] is None or not points:
                continue
            for index, word in enumerate(words[box]):
                self.write_word(model.WORDS_PER_BOX * box + index, word, halves=(0,) if index == 0 else (0, 1))
        self.racing()

    def racing(self):
        """A write during an active run: the run may take the old or the new words, or a mix."""
        run = self.run
        if run is None or run.known_done or not run.writes:
            return
        fresh = self.snapshot()
        if run.writes == 1:
            if fresh not in run.result:
                run.result = run.result + [fresh]
        else:
            run.result = [Unsettled(fresh, *changed_rows(run.words, self.descriptor))]

    # actions

    def action(self, item, offset):
        kind, *args = item
        if kind in ("load", "attributes", "readback", "read_word", "enable", "disable") and self.core_held:
            # a descriptor access waits for the release of rst_core_n
            self.core_held = 0
            self.reset_fresh = True
        if kind == "load":
            self.load(args[0], args[1] if len(args) > 1 else None)
        elif kind == "attributes":
            self.load(args[0], args[1] if len(args) > 1 else None, points=False)
        elif kind == "readback":
            words = self.sets[args[0]]
            self.emit(MASK, data=0xFFFFFFFF)
            for box in args[1] if len(args) > 1 else range(model.BOXES):
                for index, word in enumerate(words[box]):
                    address = 2 * (model.WORDS_PER_BOX * box + index)
                    self.emit(READ, address, data=word & 0xFFFFFFFF)
                    self.emit(READ, address + 1, data=word >> 32 & 0xFFFF)
        elif kind == "read_word":
            set_name, box, index, half = args
            word = self.sets[set_name][box][index]
            self.emit(MASK, data=0xFFFFFFFF)
            address = 2 * (model.WORDS_PER_BOX * box + index) + half
            self.emit(READ, address, data=(word >> 32 & 0xFFFF) if half else word & 0xFFFFFFFF)
        elif kind in ("enable", "disable"):
            box = args[0]
            value = self.descriptor[model.WORDS_PER_BOX * box] >> 32 & 0xFFFF
            value = value | 1 if kind == "enable" else value & ~1
            self.write_word(model.WORDS_PER_BOX * box, value << 32, halves=(1,))
            self.racing()
        elif kind == "straddle":
            self.straddle = list(self.descriptor)
        elif kind == "deadline":
            self.group_end = self.index + args[0]
        elif kind == "hold":
            value = args[0]
            if value & 1 and self.hold == 0 and self.hold_cleared == self.index:
                self.fault("flatten_hold set again before hold_taken was seen low")
            if not value & 1 and self.hold:
                self.hold_cleared = self.index
            self.hold = value & 1
            self.hold_fresh = True
            self.emit(WRITE, CONTROL, data=value)
        elif kind == "wait_hold_taken":
            if self.hold != 1:
                self.fault("waiting for hold_taken with flatten_hold clear")
            self.emit(MASK, data=HOLD_TAKEN)
            self.emit(POLL, STATUS, argument=400, data=HOLD_TAKEN)
            self.polled()
            if self.active():
                if self.count_known:
                    self.frame_count += 1
                self.run.known_done = True
        elif kind == "wait_hold_released":
            if self.hold != 0:
                self.fault("waiting for hold_taken low with flatten_hold set")
            self.emit(MASK, data=HOLD_TAKEN)
            self.emit(POLL, STATUS, argument=100, data=0)
            self.polled()
            self.hold_cleared = None
        elif kind == "wait_flattening":
            self.emit(MASK, data=FLATTENING)
            self.emit(POLL, STATUS, argument=100, data=FLATTENING)
            self.polled()
        elif kind == "status":
            value, mask = self.status_expectation(offset)
            self.emit(MASK, data=mask)
            self.emit(READ, STATUS, data=value)
        elif kind == "frame_count":
            self.read_frame_count()
        elif kind == "read":
            address, expected, mask = args
            self.emit(MASK, data=mask)
            self.emit(READ, address, data=expected)
        elif kind == "write":
            address, data = args
            if address < 2 * model.WORDS_PER_BOX * model.BOXES:
                self.fault("box words are written by load, attributes, enable or disable")
            if address == CONTROL:
                self.fault("flatten_hold is written by hold")
            self.emit(WRITE, address, data=data)
        elif kind == "reset":
            domain, delay_ns, duration_ns = args
            self.reset(domain, offset, delay_ns, duration_ns)
            self.emit(RESET, argument=DOMAINS[domain], data=delay_ns << 16 | duration_ns)
        elif kind == "strobe_reset":
            self.strobe_reset(offset, args[0])
            self.emit(STROBE_RESET, argument=args[0])
        elif kind == "stop":
            domain, delay_ns, duration_ns = args
            if domain == "core":
                # clk_core stops just before an rst_core_n pulse of the same group and runs again
                # before its release, so the reset lands with no clock and nothing else changes
                window = self.core_reset
                if window is None or window[0] != (self.index, offset) or not (
                        delay_ns <= window[1] < delay_ns + duration_ns < window[2]):
                    self.fault("clk_core stops only across the assertion of rst_core_n in the same group")
            elif domain == "pix":
                self.stop_entry = self.index
                self.stopped_ns += delay_ns + duration_ns
            else:
                self.fault("clk_ctl is never stopped")
            self.emit(STOP, argument=DOMAINS[domain], data=delay_ns << 16 | duration_ns)
        elif kind == "bridge_stop":
            edges, duration_ns = args
            if not 1 <= edges <= BRIDGE_STOP_EDGES:
                self.fault(f"a bridge stop counts 1 to {BRIDGE_STOP_EDGES} clk_core edges")
            # a local access first, so that an earlier descriptor access's acknowledge has fallen
            # and the next access raises its bridge request on the second clk_ctl edge
            last = ([0] + self.program)[-1]
            if last >> 56 not in (READ, WRITE) or last >> 44 & 0xFFF < 0x200:
                self.fault("a bridge stop follows a read or write of a register at 0x200 or above")
            self.stopped_ns += duration_ns
            self.emit(BRIDGE_STOP, argument=edges, data=duration_ns)
        elif kind == "give_up":
            # the given-up access meets a clk_core stop aimed at it and an rst_ctl_n pulse inside
            # that stop, and the access after it is launched before clk_core runs again
            stop, reset = ([0, 0] + self.program)[-2:]
            if stop >> 56 != BRIDGE_STOP or reset >> 56 != RESET or reset >> 32 & 0xFFF != DOMAINS["ctl"]:
                self.fault("give_up follows a bridge_stop and an rst_ctl_n reset")
            delay_ns, duration_ns = reset >> 16 & 0xFFFF, reset & 0xFFFF
            if delay_ns < BRIDGE_STOP_LEAD or delay_ns + duration_ns + BRIDGE_RELAUNCH > stop & 0xFFFFFFFF:
                self.fault("the rst_ctl_n pulse must start after clk_core stops and end well before it runs again")
            self.emit(GIVE_UP)
        elif kind == "after_reset":
            self.core_held = 0
            self.reset_fresh = True
            self.emit(AFTER_RESET, argument=DOMAINS[args[0]])
        elif kind == "hold_req":
            self.emit(HOLD_REQ, argument=args[0])
        elif kind == "sweep":
            self.sweep(*args)
        elif kind == "line_cycles":
            figure = args[0] if args else 1
            limit = args[1] if len(args) > 1 else 656
            self.emit(LINE_CYCLES_READ, argument=figure, data=limit)
        elif kind == "line_cycles_clear":
            self.emit(MASK, data=0xFFFFFFFF)
            self.emit(READ, LINE_CYCLES, data=0)
        elif kind == "key_latency":
            self.emit(KEY_LATENCY, data=args[0] if args else 8)
        else:
            self.fault(f"unknown action {kind}")

    def polled(self):
        """Poll reads clear the sticky bits at times the model does not know."""
        for bit in STICKY:
            self.sticky[bit] = None
        self.hold_fresh = False
        self.reset_fresh = False

    def reset(self, domain, offset, delay_ns, duration_ns):
        index = self.index
        start = offset + delay_ns / PIXEL_NS
        end = start + duration_ns / PIXEL_NS
        if index >= 0 and end >= self.entries[index]["period"] - 20:
            self.fault("a reset must end inside the line where it starts")
        if domain == "core":
            self.core_reset = ((index, offset), delay_ns, delay_ns + duration_ns)
            self.core_held = 1 if duration_ns >= 1000 else 0
            if self.active() and (index != self.run.start or start < self.run.offset):
                self.count_known = False
            self.run = None
            self.chords = [None]
            if self.pending is not None and self.pending["kind"] == "line" and start < SPANS_WRITTEN:
                self.pending["states"] = list(self.pending["states"]) + [None]
                self.pending["late_possible"] = True
            self.reset_fresh = True
        elif domain == "pix":
            if index >= 0 and start < OUTPUT_DONE:
                self.entries[index]["mode"] = SKIP
            self.pending = {"kind": "after_pix_reset"}
        else:
            if self.active():
                self.fault("a clk_ctl reset during a run would take its events")
            self.hold = 1
            self.hold_fresh = True
            self.hold_cleared = None
            self.sticky = {LATE_LINE: 0, OVERRUN: 0}
            self.frame_count = 0
            self.count_known = True
            self.reset_fresh = True

    def sweep(self, name, lines):
        """Read a register back to back until the video is lines further on, counting nonzero reads."""
        end = self.index + lines
        if name == "line_cycles":
            self.emit(MASK, data=0)
            self.emit(READ, LINE_CYCLES)
            self.sweeps.append((len(self.program) + 1, None, self.index, end))
            self.emit(MASK, data=0xFFFF)
            self.emit(SWEEP, LINE_CYCLES, data=end)
        else:
            bit = {"late_line": LATE_LINE, "overrun": OVERRUN}[name]
            self.sweeps.append((len(self.program) + 1, bit, self.index, end))
            self.sweep_ends.add(end)
            self.emit(MASK, data=bit)
            self.emit(SWEEP, STATUS, data=end)
        self.group_end = max(self.group_end, end + 1)
        self.sweep_until = end

    # whole case

    def build(self):
        spec = self.spec
        self.strobe_resets = []
        for item in spec.get("before", []):
            self.action(item, 0)
        self.emit(START_VIDEO)

        frames = []
        for frame in spec["frames"]:
            frames += [frame] * frame.get("repeat", 1)
        ends = []
        total = 0
        for frame in frames:
            total += frame["lines"]
            ends.append(total)

        for number, frame in enumerate(frames):
            self.frame_number = number
            periods = {int(key): value for key, value in frame.get("periods", {}).items()}
            extras = {int(key): value for key, value in frame.get("vid_frame_at", {}).items()}
            groups = {}
            for line, offset, actions in frame.get("at", []):
                groups.setdefault(line, []).append((offset, actions))
            for line in range(frame["lines"]):
                flag = line == 0 and frame.get("vid_frame", True)
                extra, length = extras.get(line, (0, 0))
                index = self.add_entry((frame.get("first_line", 0) + line) % 2048, periods.get(line, self.spec.get("period", LINE_PERIOD)),
                                       flag, extra, length)
                events = [(offset, 1, actions) for offset, actions in groups.get(line, [])]
                if extra and not (flag and extra == 1):
                    events.append((extra, 0, None))
                for offset, _, actions in sorted(events, key=lambda event: event[:2]):
                    if actions is None:
                        self.frame_start(index, offset)
                        continue
                    if index < self.sweep_until:
                        self.fault(f"a group at entry {index} would wait for a sweep that runs to entry {self.sweep_until}")
                    self.hold_fresh = False
                    self.core_held = 0
                    self.group_end = ends[number]
                    self.emit(ANCHOR, data=index)
                    self.emit(WAIT, data=index | offset << 20)
                    for item in actions:
                        self.action(item, offset)
                    self.emit(DEADLINE, data=self.group_end)
        if any(index == len(self.entries) - 1 for index in self.strobe_resets):
            self.fault("strobe_reset in the last line has no strobe to place")
        self.emit(VIDEO_END)

        self.index = len(self.entries) + RUN_LINES
        if self.run is not None:
            self.finish_run()
        self.hold_fresh = False
        self.emit(ANCHOR, data=AFTER_VIDEO)
        for item in spec.get("after", []):
            self.action(item, self.spec.get("period", LINE_PERIOD))
        self.emit(END)

    def fix_sweeps(self):
        """Put each sweep's expected count in, now that every event is known."""
        for position, bit, start, end in self.sweeps:
            if bit is None:
                count = end - start - 1
                self.program[position] = operation(SWEEP, LINE_CYCLES, data=end | count << 20)
                continue
            for index in (start, end):
                if bit in self.events.get(index, set()):
                    self.fault("a sweep starts or ends on an entry with an event")
            count = sum(1 for index in range(start + 1, end) if bit in self.events.get(index, set()))
            self.program[position] = operation(SWEEP, STATUS, data=end | count << 20)

    def write(self, folder):
        self.fix_sweeps()
        video_base = PROGRAM_BASE + len(self.program)
        entry_words = []
        for entry in self.entries:
            entry_words.extend(self.entry_words(entry))
        keys_base = video_base + len(entry_words)
        faults_base = keys_base + len(self.line_words)
        fault_table = []
        for (box, chord), word in sorted(self.overwritten.items()):
            lane, bank, address = model.chord_location(box, chord)
            fault_table += [lane << 9 | bank << 8 | address, word]
        total = faults_base + len(fault_table)
        if total > MEMORY_WORDS:
            self.fault(f"{total} words do not fit the bench memory")
        video_ns = sum(entry["period"] for entry in self.entries) * PIXEL_NS
        watchdog_us = int((video_ns + self.stopped_ns) / 1000 * 1.5 + self.spec.get("extra_us", 2000))
        header = [PROGRAM_BASE, video_base, len(self.entries), keys_base, watchdog_us, len(self.program),
                  faults_base if fault_table else 0, len(self.overwritten)]
        text = [f"// generated by model/make_cases.py from tests/cases/cases.json, case {self.name}", "@0"]
        text += [f"{word:016x}" for word in header]
        text.append(f"@{PROGRAM_BASE:x}")
        text += [f"{word:016x}" for word in self.program + entry_words + self.line_words + fault_table]
        (folder / f"{self.name}.hex").write_text("\n".join(text) + "\n")
        modes = [entry["final_mode"] for entry in self.entries]
        return {
            "entries": len(self.entries),
            "exact": modes.count(EXACT),
            "or_zero": modes.count(OR_ZERO),
            "either": modes.count(EITHER),
            "skip": modes.count(SKIP),
            "keyed": sum(1 for entry in self.entries if entry["alternatives"] != {model.ZERO_LINE}),
            "unique_lines": len(self.line_offsets),
            "words": total,
            "video_ms": round(video_ns / 1e6, 3),
            "masked_status_bits": self.masked_bits,
            "operations": len(self.program),
            "fault_words": len(self.overwritten),
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    parser.add_argument("--summary", action="store_true", help="print each case's line and register counts")
    options = parser.parse_args()
    description = json.loads(DESCRIPTION.read_text())
    failed = False
    try:
        sets = {name: box_set(boxes) for name, boxes in description["sets"].items()}
    except CaseError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for name, spec in description["cases"].items():
        if options.names and name not in options.names:
            continue
        try:
            case = Case(name, spec, sets)
            case.build()
            summary = case.write(options.out)
        except CaseError as error:
            print(f"error: {error}", file=sys.stderr)
            failed = True
            continue
        if options.summary:
            print(name, json.dumps(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
