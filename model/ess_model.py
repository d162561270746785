#!/usr/bin/env python3
"""Heaven-ESS reference model."""

import argparse
import random
import sys
from bisect import bisect_right
from collections import namedtuple
from functools import lru_cache, partial
from itertools import product

AMPLITUDES = (1, 3, 5, 7)
POSITIONS = 6
SEGMENTS = 5
SHELLS = 5
SHELL_SIZE = 256
SUBSEQUENCES = SHELLS * SHELL_SIZE
E_MAX = 6
INDEX_BITS = 48

COUNT_WORDS = 64
COUNT_FIELD_BITS = 49
COUNT_DATA_BITS = 245
COUNT_PARITY_BITS = 11
SUBSEQ_WORDS = 256
SUBSEQ_DATA_BITS = 60
SUBSEQ_PARITY_BITS = 4

LANES = 4
ENGINES = 8
BEATS = 5
LABELS = 192
WORD_BITS = 576
SHAPED_LATENCY = 30
BYPASS_LATENCY = 5
GRID = 5
HOLD_OFF = 15

OFF, RAMP, SETTLE, CLOCK, RELEASE, ON, ISOLATE, RESET, STOP, DISCHARGE = range(10)
STATE_NAMES = ("OFF", "RAMP", "SETTLE", "CLOCK", "RELEASE", "ON", "ISOLATE", "RESET", "STOP", "DISCHARGE")
STATE_OUTPUTS = (  # pwr_vdds_en, isolation, lane reset, lane clock enable
    (0, 1, 1, 0), (1, 1, 1, 0), (1, 1, 1, 0), (1, 1, 1, 1), (1, 1, 0, 1),
    (1, 0, 0, 1), (1, 1, 0, 1), (1, 1, 1, 1), (1, 1, 1, 0), (0, 1, 1, 0))
DWELL = {SETTLE: 64, CLOCK: 16, RELEASE: 8, ISOLATE: 4, RESET: 16, STOP: 4}
DISCHARGE_MIN = 8
RAMP_UNIT = 1 << 14
DISCHARGE_UNIT = 1 << 16
RAMP_LIMIT_RESET = 180
DISCHARGE_LIMIT_RESET = 255
SUPPLY_LOST = 1 << 2
RAMP_TIMEOUT = 1 << 3
DISCHARGE_TIMEOUT = 1 << 4
CLAMP_OFFSET = 6
FOREVER = float("inf")


def energy(codes):
    return sum(AMPLITUDES[code] ** 2 for code in codes)


def pack_subsequence(codes):
    return sum(code << (2 * position) for position, code in enumerate(codes))


def unpack_subsequence(value):
    return tuple((value >> (2 * position)) & 3 for position in range(POSITIONS))


@lru_cache(maxsize=None)
def subsequence_order():
    # sort by energy, then lexicographically with a_0 most significant
    candidates = product(range(len(AMPLITUDES)), repeat=POSITIONS)
    ordered = sorted(candidates, key=lambda codes: (energy(codes), codes))
    return tuple(ordered[:SUBSEQUENCES])


@lru_cache(maxsize=None)
def subsequence_rank():
    return {pack_subsequence(codes): rank for rank, codes in enumerate(subsequence_order())}


@lru_cache(maxsize=None)
def block_count(segments, budget):
    if budget < 0:
        return 0
    if segments == 0:
        return 1
    return sum(SHELL_SIZE * block_count(segments - 1, budget - shell) for shell in range(SHELLS))


@lru_cache(maxsize=None)
def prefix_count(segment, budget, shell):
    if segment == SEGMENTS - 1:
        return SHELL_SIZE * shell
    rest = SEGMENTS - 1 - segment
    return sum(SHELL_SIZE * block_count(rest, budget - lower) for lower in range(shell))


@lru_cache(maxsize=None)
def segment_total(segment, budget):
    if segment == SEGMENTS - 1:
        return SHELL_SIZE * min(budget + 1, SHELLS) if budget >= 0 else 0
    return block_count(SEGMENTS - segment, budget)


def parity_bits(data, data_bits, width):
    parity = 0
    for bit in range(data_bits):
        if (data >> bit) & 1:
            parity ^= 1 << (bit % width)
    return parity


def with_parity(data, data_bits, width):
    return data | (parity_bits(data, data_bits, width) << data_bits)


def count_parity_good(word):
    data = word & ((1 << COUNT_DATA_BITS) - 1)
    return word >> COUNT_DATA_BITS == parity_bits(data, COUNT_DATA_BITS, COUNT_PARITY_BITS)


def subseq_parity_good(word):
    data = word & ((1 << SUBSEQ_DATA_BITS) - 1)
    return word >> SUBSEQ_DATA_BITS == parity_bits(data, SUBSEQ_DATA_BITS, SUBSEQ_PARITY_BITS)


def count_address(segment, budget):
    return (segment << 4) | (budget & 15)


def count_fields(word):
    mask = (1 << COUNT_FIELD_BITS) - 1
    return [(word >> (COUNT_FIELD_BITS * field)) & mask for field in range(5)]


def count_table():
    words = [0] * COUNT_WORDS
    for segment in range(SEGMENTS - 1):
        for budget in range(E_MAX + 1):
            fields = [prefix_count(segment, budget, shell) for shell in range(1, SHELLS)]
            fields.append(segment_total(segment, budget))
            for value in fields:
                assert value < 1 << COUNT_FIELD_BITS, "count exceeds 49 bits"
            data = sum(value << (COUNT_FIELD_BITS * field) for field, value in enumerate(fields))
            words[count_address(segment, budget)] = with_parity(data, COUNT_DATA_BITS, COUNT_PARITY_BITS)
    return words


def subseq_table():
    order = subsequence_order()
    words = []
    for word in range(SUBSEQ_WORDS):
        data = 0
        for shell in range(SHELLS):
            data |= pack_subsequence(order[SHELL_SIZE * shell + word]) << (12 * shell)
        words.append(with_parity(data, SUBSEQ_DATA_BITS, SUBSEQ_PARITY_BITS))
    return words


class Unranked:
    def __init__(self, segments, shells, bound_err, parity_err):
        self.segments = segments
        self.shells = shells
        self.bound_err = bound_err
        self.parity_err = parity_err


def unrank(index, count_words, subseq_words):
    """Unrank one index the way an engine does, from the table words."""
    remainder = index
    budget = E_MAX
    segments = []
    shells = []
    bound_err = False
    parity_err = False
    for segment in range(SEGMENTS):
        # read prefix counts and total
        if segment < SEGMENTS - 1:
            word = count_words[count_address(segment, budget)]
            if not count_parity_good(word):
                parity_err = True
            fields = count_fields(word)
            prefixes = [0] + fields[:4]
            total = fields[4]
        else:
            prefixes = [SHELL_SIZE * shell for shell in range(SHELLS)]
            total = SHELL_SIZE * min(budget + 1, SHELLS)

        # decide the shell and check the bound
        shell = sum(1 for value in prefixes[1:] if value <= remainder)
        if remainder >= total or shell > budget:
            bound_err = True
        difference = remainder - prefixes[shell]
        rank = difference & (SHELL_SIZE - 1)
        remainder = difference >> 8
        budget -= shell

        # select the subsequence
        word = subseq_words[rank]
        if not subseq_parity_good(word):
            parity_err = True
        segments.append((word >> (12 * shell)) & 0xFFF)
        shells.append(shell)
    return Unranked(segments, shells, bound_err, parity_err)


def unrank_arith(index):
    """Unrank one index from the arithmetic definition, no tables."""
    if not 0 <= index < 1 << INDEX_BITS:
        raise ValueError("index out of range")
    order = subsequence_order()
    remainder = index
    budget = E_MAX
    segments = []
    for segment in range(SEGMENTS):
        total = segment_total(segment, budget)
        shell = sum(1 for upper in range(1, SHELLS) if prefix_count(segment, budget, upper) <= remainder)
        if remainder >= total or shell > budget:
            raise ValueError("index %#x has no block" % index)
        difference = remainder - prefix_count(segment, budget, shell)
        remainder = difference >> 8
        budget -= shell
        segments.append(pack_subsequence(order[SHELL_SIZE * shell + (difference & 0xFF)]))
    return segments


def rank(segments):
    """Index of a block of five 12-bit segments."""
    ranks = subsequence_rank()
    shells = []
    offsets = []
    budgets = []
    budget = E_MAX
    for value in segments:
        if value not in ranks:
            raise ValueError("segment %#05x is not in the table" % value)
        shell, offset = divmod(ranks[value], SHELL_SIZE)
        if shell > budget:
            raise ValueError("block exceeds the energy budget")
        shells.append(shell)
        offsets.append(offset)
        budgets.append(budget)
        budget -= shell

    index = 0
    for segment in reversed(range(SEGMENTS)):
        index = prefix_count(segment, budgets[segment], shells[segment]) + offsets[segment] + SHELL_SIZE * index
    if index >= 1 << INDEX_BITS:
        raise ValueError("block has no 48-bit index")
    return index


def boundary_indexes(deepest=SEGMENTS - 1):
    """First and last index of every shell interval, down to a segment."""
    found = set()
    for segment in range(deepest + 1):
        for prefix in product(range(SHELLS), repeat=segment):
            if sum(prefix) > E_MAX:
                continue
            budget = E_MAX - sum(prefix)
            for fill in (0, SHELL_SIZE - 1):
                # remainder contributed by the segments above
                base = 0
                scale = 1
                level = E_MAX
                for upper, shell in enumerate(prefix):
                    base += scale * (prefix_count(upper, level, shell) + fill)
                    scale *= SHELL_SIZE
                    level -= shell
                for shell in range(min(budget, SHELLS - 1) + 1):
                    first = prefix_count(segment, budget, shell)
                    if shell < SHELLS - 1:
                        last = prefix_count(segment, budget, shell + 1) - 1
                    else:
                        last = segment_total(segment, budget) - 1
                    for remainder in (first, last):
                        index = base + scale * remainder
                        if index < 1 << INDEX_BITS:
                            found.add(index)
    return sorted(found)


# streams

def labels_word(signs, segment_codes):
    data = 0
    for label in range(LABELS):
        sign = (signs >> label) & 1
        data |= ((sign << 2) | segment_codes[label]) << (3 * label)
    return data


def frame_grid(west):
    """Frames the distributor accepts complete, and its framing decisions.

    west is a list of (valid, frame, data). Returns the beat-0 cycles of the
    complete frames and a list of (cycle, text) events.
    """
    locked = False
    phase = 0
    beat = None
    start = None
    last_start = None
    complete = []
    events = []
    for cycle, (valid, frame, _) in enumerate(west):
        marker = valid and frame

        # beats 1 to 4 of an accepted frame
        if beat is not None:
            if not valid or frame:
                reason = "no valid" if not valid else "marker"
                events.append((cycle, "framing error: %s in beat %d, frame at %d dropped" % (reason, beat, start)))
                beat = None
                locked = False
            elif beat == BEATS - 1:
                complete.append(start)
                beat = None
            else:
                beat += 1
            continue

        if not marker:
            continue

        # marker while no frame is in progress
        if locked:
            if (cycle - phase) % GRID:
                events.append((cycle, "framing error: marker off the grid"))
                locked = False
                continue
        else:
            if last_start is not None and cycle - last_start < HOLD_OFF:
                wait = cycle - last_start
                events.append((cycle, "marker refused, %d cycles after beat 0 at %d" % (wait, last_start)))
                continue
            locked = True
            phase = cycle % GRID
        start = cycle
        last_start = cycle
        beat = 1
    return complete, events


def shaped_east(west, count_words=None, subseq_words=None, engines=ENGINES):
    """East beats in shaped mode, one per cycle of west, grid unlocked at cycle 0."""
    if count_words is None:
        count_words = count_table()
    if subseq_words is None:
        subseq_words = subseq_table()
    east = [(0, 0, 0)] * len(west)
    complete, _ = frame_grid(west)
    for start in complete:
        codes = [[0] * LABELS for _ in range(SEGMENTS)]
        for lane in range(LANES):
            indexes = west[start + lane][2] >> LABELS
            for engine in range(engines):
                index = (indexes >> (INDEX_BITS * engine)) & ((1 << INDEX_BITS) - 1)
                result = unrank(index, count_words, subseq_words)
                if result.bound_err or result.parity_err:
                    raise ValueError("table error on index %#x at cycle %d" % (index, start + lane))
                for segment, value in enumerate(result.segments):
                    for position in range(POSITIONS):
                        codes[segment][48 * lane + 6 * engine + position] = (value >> (2 * position)) & 3
        for beat in range(BEATS):
            cycle = start + SHAPED_LATENCY + beat
            if cycle >= len(east):
                raise ValueError("west stream too short for the frame at %d" % start)
            signs = west[start + beat][2] & ((1 << LABELS) - 1)
            east[cycle] = (1, int(beat == 0), labels_word(signs, codes[beat]))
    return east


def bypass_east(west):
    """East beats in bypass mode, one per cycle of west."""
    east = [(0, 0, 0)] * len(west)
    for cycle, (valid, frame, data) in enumerate(west):
        if not valid:
            continue
        if cycle + BYPASS_LATENCY >= len(east):
            raise ValueError("west stream too short for the beat at %d" % cycle)
        east[cycle + BYPASS_LATENCY] = (1, frame, data)
    return east


def beat_hex(beat):
    valid, frame, data = beat
    return "%0145x" % ((valid << (WORD_BITS + 1)) | (frame << WORD_BITS) | data)


def loss_east(west, fall, count_words=None, subseq_words=None, late=False, clamp_offset=CLAMP_OFFSET):
    """East beats of a shaped stream when pwr_vdds_good falls in cycle fall.

    The stream starts in shaped mode with the grid unlocked. MODE.shaped reads
    0 from fall + 3 (fall + 4 when late). Returns the east beats and DROPS.
    """
    complete, events = frame_grid(west)
    cleared = fall + (4 if late else 3)
    if any(abs(cycle - cleared) < 2 * BEATS for cycle, _ in events):
        raise ValueError("framing event near the change at %d" % cleared)

    # change at the next frame boundary, drain behind the last shaped frame
    # A marker sampled in the first cycle of MODE.shaped = 0 is taken as bypass.
    change = cleared
    for start in complete:
        if start < cleared < start + BEATS:
            change = start + BEATS
    shaped = [start for start in complete if start < change]
    first_pass = max([change] + [start + SHAPED_LATENCY for start in shaped[-1:]])
    drops = sum(valid and frame for valid, frame, _ in west[change:first_pass])

    east = shaped_east(west[:change] + [(0, 0, 0)] * (len(west) - change), count_words, subseq_words)
    bypass = bypass_east([(0, 0, 0)] * first_pass + west[first_pass:])

    # clamp each lane's amplitude codes from its own cycle on
    for cycle, (valid, frame, data) in enumerate(east):
        if not valid:
            east[cycle] = bypass[cycle]
            continue
        for lane in range(LANES):
            if cycle >= fall + clamp_offset - lane:
                data &= ~sum(3 << (3 * label) for label in range(48 * lane, 48 * lane + 48))
        east[cycle] = (valid, frame, data)
        if bypass[cycle][0]:
            raise ValueError("bypass beat overlaps a shaped beat at %d" % cycle)
    return east, min(drops, 0xFFFF)


# power sequencer

Power = namedtuple("Power", "state vdds_en isolation lane_reset clock_enable lanes_on ready on status "
                            "ramp_limit discharge_limit")


class Sequencer:
    """Power sequencer registers, stepped one clk_core cycle at a time."""

    def __init__(self, ramp_unit=RAMP_UNIT, discharge_unit=DISCHARGE_UNIT):
        self.ramp_unit = ramp_unit
        self.discharge_unit = discharge_unit
        self.reset()

    def reset(self):
        self.state = DISCHARGE
        self.age = 0
        self.from_reset = True
        self.on = 0
        self.ramp_limit = RAMP_LIMIT_RESET
        self.discharge_limit = DISCHARGE_LIMIT_RESET
        self.status = 0

    def record(self, good):
        lanes_on = int(self.state == ON)
        return Power(self.state, *STATE_OUTPUTS[self.state], lanes_on, int(lanes_on and good), self.on,
                     self.status, self.ramp_limit, self.discharge_limit)

    def blocked(self):
        return self.status & (SUPPLY_LOST | RAMP_TIMEOUT)

    def time_left(self):
        """Cycles before the last one of this visit to RAMP or DISCHARGE, None without a time-out."""
        if self.state == RAMP:
            end = self.ramp_limit * self.ramp_unit
        elif self.state == DISCHARGE:
            end = self.discharge_limit * self.discharge_unit
        else:
            return None
        return end - 1 - self.age if end > self.age else None

    def quiet(self, good):
        """Cycles from now in which, without writes, only the age moves."""
        state = self.state
        if SETTLE <= state <= STOP and not good:
            return 0
        if state == OFF:
            return 0 if self.on and not self.blocked() else FOREVER
        if state == ON:
            return FOREVER if self.on else 0
        if state in DWELL:
            return DWELL[state] - 1 - self.age
        if state == RAMP and good:
            return 0
        waits = [self.time_left()]
        if state == DISCHARGE and not good:
            waits.append(0 if self.from_reset else max(0, DISCHARGE_MIN - 1 - self.age))
        return min((wait for wait in waits if wait is not None), default=FOREVER)

    def step(self, good, power=None, clear=0):
        """Record of this cycle, then the registers after its closing edge."""
        record = self.record(good)
        state = self.state
        after = state
        event = 0
        if SETTLE <= state <= STOP and not good:
            after, event = DISCHARGE, SUPPLY_LOST
        elif state == OFF:
            if self.on and not self.blocked():
                after = RAMP
        elif state == RAMP:
            if good:
                after = SETTLE
            elif self.time_left() == 0:
                after, event = DISCHARGE, RAMP_TIMEOUT
        elif state == ON:
            if not self.on:
                after = ISOLATE
        elif state == DISCHARGE:
            if not good and (self.from_reset or self.age >= DISCHARGE_MIN - 1):
                after = OFF
            elif self.time_left() == 0:
                event = DISCHARGE_TIMEOUT
        elif self.age == DWELL[state] - 1:
            after = state + 1

        # let an event win over a write in the same cycle
        self.status &= ~clear
        if power is not None:
            self.on, self.ramp_limit, self.discharge_limit = power
        self.status |= event
        if event & (SUPPLY_LOST | RAMP_TIMEOUT):
            self.on = 0
        self.age = self.age + 1 if after == state else 0
        self.from_reset = self.from_reset and after == state
        self.state = after
        return record


class Trace:
    """Per-cycle records, kept as the cycles in which they change."""

    def __init__(self):
        self.cycles = []
        self.records = []

    def add(self, cycle, record):
        if not self.records or record != self.records[-1]:
            self.cycles.append(cycle)
            self.records.append(record)

    def __getitem__(self, cycle):
        return self.records[bisect_right(self.cycles, cycle) - 1]

    def first(self, test, start=0):
        """First cycle from start whose record passes test, None if none."""
        index = bisect_right(self.cycles, start) - 1
        for cycle, record in zip(self.cycles[index:], self.records[index:]):
            if test(record):
                return max(cycle, start)
        return None

    def changes(self, field):
        """(cycle, value) of one field wherever it changes."""
        found = []
        for cycle, record in zip(self.cycles, self.records):
            value = getattr(record, field)
            if not found or value != found[-1][1]:
                found.append((cycle, value))
        return found


def run_sequencer(length, events, sequencer=None):
    """Sequencer records for cycles 0 to length - 1, starting as after a core reset.

    events holds (cycle, name, value). "good" (the synchronized pwr_vdds_good)
    and "reset" (the core reset) are levels from that cycle on, 0 until set.
    "power" (on, ramp_limit, discharge_limit) and "status" (the bits written
    1) are writes that take effect at the end of that cycle.
    """
    sequencer = sequencer or Sequencer()
    inputs = {}
    for cycle, name, value in events:
        inputs.setdefault(cycle, {})[name] = value
    marks = sorted(cycle for cycle in inputs if cycle < length) + [length]
    good = reset = 0
    trace = Trace()
    cycle = 0
    while cycle < length:
        now = inputs.get(cycle, {})
        good = now.get("good", good)
        reset = now.get("reset", reset)
        span = marks[bisect_right(marks, cycle)] - cycle
        if reset:
            sequencer.reset()
            trace.add(cycle, sequencer.record(good))
        elif "power" in now or "status" in now or not sequencer.quiet(good):
            trace.add(cycle, sequencer.step(good, now.get("power"), now.get("status", 0)))
            span = 1
        else:
            # skip the cycles in which only the age moves
            span = min(span, sequencer.quiet(good))
            trace.add(cycle, sequencer.record(good))
            sequencer.age += span
        cycle += span
    return trace


# self-test

def log(text):
    print(text, flush=True)


def round_trip_failures(indexes, count_words, subseq_words):
    # ignore parity here, so that this check stands on its own
    failures = 0
    for index in indexes:
        result = unrank(index, count_words, subseq_words)
        if result.bound_err:
            failures += 1
            continue
        try:
            if rank(result.segments) != index:
                failures += 1
        except ValueError:
            failures += 1
    return failures


def check_tables(count_words, subseq_words, indexes):
    """Parity of every word and rank after unrank; returns a list of faults."""
    faults = []
    bad = [address for address, word in enumerate(count_words) if not count_parity_good(word)]
    if bad:
        faults.append("count parity bad at words %s" % bad)
    bad = [address for address, word in enumerate(subseq_words) if not subseq_parity_good(word)]
    if bad:
        faults.append("subsequence parity bad at words %s" % bad)
    failures = round_trip_failures(indexes, count_words, subseq_words)
    if failures:
        faults.append("rank after unrank wrong for %d of %d indexes" % (failures, len(indexes)))
    return faults


def power_up_events(limits=(180, 255)):
    # reset, on = 1 at 20, pwr_vdds_good seen at 100: RAMP 22, SETTLE 101, ON 189
    return [(0, "reset", 1), (4, "reset", 0), (20, "power", (1,) + limits), (100, "good", 1)]


def sequencer_checks(make=Sequencer):
    """Sequencer runs against cycle counts taken from the interface; returns (name, good, detail)."""
    results = []

    def check(name, good, detail=""):
        results.append((name, bool(good), detail))

    # walk up and down once
    events = power_up_events() + [(300, "power", (0, 180, 255)), (400, "good", 0)]
    trace = run_sequencer(500, events, make())
    states = trace.changes("state")
    want = [(0, 9), (5, 0), (22, 1), (101, 2), (165, 3), (181, 4), (189, 5), (302, 6), (306, 7), (322, 8),
            (326, 9), (401, 0)]
    check("power-up and power-down states", states == want, str(states))
    outputs = {field: trace.changes(field) for field in ("vdds_en", "clock_enable", "lane_reset", "isolation", "lanes_on")}
    want = {"vdds_en": [(0, 0), (22, 1), (326, 0)], "clock_enable": [(0, 0), (165, 1), (322, 0)],
            "lane_reset": [(0, 1), (181, 0), (306, 1)], "isolation": [(0, 1), (189, 0), (302, 1)],
            "lanes_on": [(0, 0), (189, 1), (302, 0)]}
    check("power-up and power-down outputs", outputs == want, str(outputs))

    # time out RAMP at the reset value, then stay OFF until ramp_timeout is cleared
    timeout = 22 + 180 * 16384
    events = [(0, "reset", 1), (4, "reset", 0), (20, "power", (1, 180, 255)),
              (timeout + 20, "power", (1, 180, 255)), (timeout + 100, "status", RAMP_TIMEOUT)]
    trace = run_sequencer(timeout + 200, events, make())
    check("reset values 180 and 255", trace[4][9:] == (180, 255), str(trace[4][9:]))
    at = trace.first(lambda record: record.state == DISCHARGE, 22)
    check("RAMP time-out 180 x 2^14 cycles after entry",
          at == timeout and trace[at].status == RAMP_TIMEOUT and not trace[at].on and not trace[at].vdds_en,
          "DISCHARGE at %s, expected %d" % (at, timeout))
    states = trace.changes("state")[-3:]
    check("ramp_timeout keeps OFF", states == [(timeout, 9), (timeout + 8, 0), (timeout + 102, 1)]
          and trace[timeout + 21].on, "states %s" % states)

    # time out RAMP at 3 units, and never at limit 0
    trace = run_sequencer(22 + 400 * 16384, [(0, "reset", 1), (4, "reset", 0), (20, "power", (1, 3, 0))], make())
    at = trace.first(lambda record: record.state == DISCHARGE, 22)
    check("RAMP time-out 3 x 2^14 cycles after entry", at == 22 + 3 * 16384, "at %s" % at)
    trace = run_sequencer(22 + 400 * 16384, [(0, "reset", 1), (4, "reset", 0), (20, "power", (1, 0, 0))], make())
    check("no RAMP time-out at limit 0", trace.first(lambda record: record.state != RAMP, 22) is None)

    # time out DISCHARGE at 3 units, written during the visit
    events = [(0, "reset", 1), (0, "good", 1), (4, "reset", 0), (10, "power", (0, 180, 3))]
    trace = run_sequencer(4 + 400 * 65536, events, make())
    at = trace.first(lambda record: record.status, 4)
    check("DISCHARGE time-out 3 x 2^16 after entry",
          at == 4 + 3 * 65536 and trace[at].status == DISCHARGE_TIMEOUT and trace[at].state == DISCHARGE,
          "at %s" % at)

    # write a limit at or below the elapsed units
    events = [(0, "reset", 1), (0, "good", 1), (4, "reset", 0), (4 + 2 * 65536, "power", (0, 180, 2))]
    trace = run_sequencer(4 + 400 * 65536, events, make())
    check("no time-out at a limit already elapsed",
          trace.first(lambda record: record.status, 4) is None)

    # lose the supply in every state from SETTLE to STOP
    entries = {SETTLE: 101, CLOCK: 165, RELEASE: 181, ON: 189, ISOLATE: 302, RESET: 306, STOP: 322}
    for state, entry in entries.items():
        loss = entry + 2
        events = power_up_events() + [(loss, "good", 0), (loss + 20, "power", (1, 180, 255)),
                                      (loss + 40, "status", SUPPLY_LOST), (loss + 50, "good", 1)]
        if state >= ISOLATE:
            events.append((300, "power", (0, 180, 255)))
        if state == ON:
            events.append((loss, "power", (1, 180, 255)))
        trace = run_sequencer(loss + 200, events, make())
        after = Power(DISCHARGE, 0, 1, 1, 0, 0, 0, 0, SUPPLY_LOST, 180, 255)
        good = (trace[loss].state == state and trace[loss + 1] == after and trace[loss + 8].state == DISCHARGE
                and trace[loss + 9].state == OFF and trace[loss + 41].state == OFF and trace[loss + 41].on
                and trace[loss + 42].state == RAMP and trace[loss + 51].state == SETTLE)
        check("supply loss in %s (state %d)" % (STATE_NAMES[state], state), good,
              "states %s" % trace.changes("state")[-7:])
        if state == ON:
            check("loss wins over a POWER write of on = 1", trace[loss + 1].on == 0)
            check("lanes not ready a cycle before lanes_on",
                  trace[loss - 1][5:7] == (1, 1) and trace[loss][5:7] == (1, 0) and trace[loss + 1][5:7] == (0, 0))

    # take low pulses in OFF and DISCHARGE as no fault
    events = [(0, "reset", 1), (0, "good", 1), (4, "reset", 0), (30, "good", 0), (31, "good", 1), (40, "good", 0),
              (41, "good", 1)]
    trace = run_sequencer(100, events, make())
    check("low pulses in DISCHARGE and OFF are no fault",
          trace.changes("state") == [(0, 9), (31, 0)] and not any(record.status for record in trace.records))

    # reset with the lanes on, discharge slowly, power up again
    timeout = 253 + 255 * 65536
    fall = timeout + 1000
    events = power_up_events() + [(250, "reset", 1), (253, "reset", 0), (fall, "good", 0),
                                  (fall + 10, "power", (1, 180, 255)), (fall + 20, "good", 1)]
    trace = run_sequencer(fall + 200, events, make())
    check("core reset with the lanes on",
          trace[249].lanes_on and trace[250] == Power(DISCHARGE, 0, 1, 1, 0, 0, 0, 0, 0, 180, 255))
    check("DISCHARGE time-out 255 x 2^16 after reset",
          trace.first(lambda record: record.status, 250) == timeout and trace[fall].state == DISCHARGE,
          "at %s" % trace.first(lambda record: record.status, 250))
    check("power-up with discharge_timeout set",
          trace.changes("state")[-6:] == [(fall + 1, 0), (fall + 12, 1), (fall + 21, 2), (fall + 85, 3),
                                          (fall + 101, 4), (fall + 109, 5)] and trace[fall + 109].lanes_on and trace[fall + 109].status == DISCHARGE_TIMEOUT,
          str(trace.changes("state")[-6:]))

    # lose a fault seen in the same cycle as a core reset
    events = power_up_events() + [(250, "reset", 1), (250, "good", 0), (253, "reset", 0)]
    trace = run_sequencer(400, events, make())
    check("fault in a reset cycle leaves no cause bit",
          trace.changes("state")[-2:] == [(250, 9), (254, 0)] and not any(record.status for record in trace.records))
    return results


def loss_checks(west, reference, predict):
    """A loss with the pin falling in cycle 60 of back-to-back frames; returns (name, good, detail)."""
    fall = 60
    east, drops = predict(west, fall)
    valids = [cycle for cycle, beat in enumerate(east) if beat[0]]
    frames = [cycle for cycle, beat in enumerate(east) if beat[1]]
    results = [("loss east valid and frame bits",
                valids == list(range(30, 105)) and frames == list(range(30, 105, 5)), "valid %s" % valids[-12:]),
               ("loss DROPS 5 (markers 65 to 85)", drops == 5, "DROPS %d" % drops)]

    # compare each label with the beat that leaves without the loss
    signs = sum(4 << (3 * label) for label in range(LABELS))
    wrong = []
    for cycle in range(30, 95):
        data = east[cycle][2]
        if (data ^ reference[cycle][2]) & signs:
            wrong.append("signs at %d" % cycle)
        for lane in range(LANES):
            amplitudes = sum(3 << (3 * label) for label in range(48 * lane, 48 * lane + 48))
            want = 0 if cycle >= fall + 6 - lane else reference[cycle][2] & amplitudes
            if data & amplitudes != want:
                wrong.append("lane %d at %d" % (lane, cycle))
    results.append(("loss labels, lane k code 0 from p + 6 - k", not wrong, ", ".join(wrong[:6])))
    bypass = all(east[cycle] == (1,) + tuple(west[cycle - 5][1:]) for cycle in range(95, 105))
    results.append(("loss bypass beats from west 90", bypass, ""))
    late, _ = predict(west, fall, late=True)
    results.append(("loss seen a cycle late leaves the same beats", late == east, ""))
    return results


BREAKS = {
    "ramp-unit": {"make_sequencer": partial(Sequencer, ramp_unit=1 << 13)},
    "lane-offset": {"predict_loss": partial(loss_east, clamp_offset=5)},
}


def self_test(make_sequencer=Sequencer, predict_loss=loss_east):
    failed = []

    def check(name, good, detail=""):
        log("%-44s %s%s" % (name, "ok" if good else "FAILED", "  " + detail if detail else ""))
        if not good:
            failed.append(name)

    # check the budget and the counts
    check("W(5,6) = 1.6875 * 2^48", block_count(5, 6) * 16 == 27 * (1 << 48), "W(5,6) = %d" % block_count(5, 6))
    check("W(5,5) < 2^48", block_count(5, 5) < 1 << 48, "W(5,5) = %d" % block_count(5, 5))

    # check the subsequence order
    order = subsequence_order()
    levels = {}
    for codes in order:
        levels[energy(codes)] = levels.get(energy(codes), 0) + 1
    log("subsequences per energy: %s" % ", ".join("%d:%d" % item for item in sorted(levels.items())))
    everything = sorted(product(range(4), repeat=POSITIONS), key=lambda codes: (energy(codes), codes))
    check("1,280 distinct subsequences in order", len(set(order)) == SUBSEQUENCES and list(order) == everything[:SUBSEQUENCES])

    # build and check the tables
    count_words = count_table()
    subseq_words = subseq_table()
    check("count table parity", all(count_parity_good(word) for word in count_words))
    check("subsequence table parity", all(subseq_parity_good(word) for word in subseq_words))
    unused = [count_words[count_address(segment, budget)] for segment in range(4) for budget in range(E_MAX + 1, 16)]
    check("unused count rows are zero", not any(unused))
    widths = max(field.bit_length() for word in count_words for field in count_fields(word))
    check("every count below 2^49", widths <= COUNT_FIELD_BITS, "widest %d bits" % widths)

    # draw the index sets
    generator = random.Random(20240611)
    randoms = [generator.getrandbits(INDEX_BITS) for _ in range(20000)]
    boundaries = boundary_indexes()
    top = [prefix_count(0, E_MAX, shell) for shell in range(SHELLS)] + [segment_total(0, E_MAX)]
    reachable = [shell for shell in range(SHELLS) if top[shell] < 1 << INDEX_BITS]
    log("segment 0 shells reachable by 48-bit indexes: %s" % reachable)
    log("boundary indexes: %d (segment 0: %d)" % (len(boundaries), len(boundary_indexes(0))))
    extremes = [0, (1 << INDEX_BITS) - 1] + boundaries

    # compare rank after unrank, tables against arithmetic
    for name, indexes in (("extreme", extremes), ("random", randoms)):
        mismatches = 0
        for count, index in enumerate(indexes, 1):
            result = unrank(index, count_words, subseq_words)
            if result.bound_err or result.parity_err or result.segments != unrank_arith(index):
                mismatches += 1
            elif sum(result.shells) > E_MAX or rank(result.segments) != index:
                mismatches += 1
            if count % 5000 == 0:
                log("  %s: %d indexes done" % (name, count))
        check("rank(unrank(i)) == i, %d %s indexes" % (len(indexes), name), mismatches == 0, "%d wrong" % mismatches)

    # refuse an index past the last block
    result = unrank(block_count(5, 6), count_words, subseq_words)
    check("index W(5,6) flags a bound error", result.bound_err)

    # catch a flipped count bit
    corrupt = list(count_words)
    address = count_address(0, E_MAX)
    corrupt[address] ^= 1 << 40
    faults = check_tables(corrupt, subseq_words, extremes + randoms)
    for fault in faults:
        log("  corrupted count word %d, bit 40: %s" % (address, fault))
    check("corrupted count table caught", len(faults) == 2, "%d of 2 checks caught it" % len(faults))
    faults = check_tables(count_words, subseq_words, extremes + randoms)
    check("good tables pass the same checks", not faults, "; ".join(faults))

    # map the labels of one shaped frame
    west = []
    indexes = [generator.getrandbits(INDEX_BITS) for _ in range(LANES * ENGINES)]
    for beat in range(BEATS):
        data = generator.getrandbits(LABELS)
        if beat < LANES:
            for engine in range(ENGINES):
                data |= indexes[ENGINES * beat + engine] << (LABELS + INDEX_BITS * engine)
        west.append((1, int(beat == 0), data))
    west += [(0, 0, 0)] * (SHAPED_LATENCY + 1)
    east = shaped_east(west, count_words, subseq_words)
    recovered = []
    for lane in range(LANES):
        for engine in range(ENGINES):
            segments = []
            for beat in range(BEATS):
                data = east[SHAPED_LATENCY + beat][2]
                codes = [(data >> (3 * (48 * lane + 6 * engine + position))) & 3 for position in range(POSITIONS)]
                segments.append(pack_subsequence(codes))
            recovered.append(rank(segments))
    signs = all(
        (east[SHAPED_LATENCY + beat][2] >> (3 * label + 2)) & 1 == (west[beat][2] >> label) & 1
        for beat in range(BEATS) for label in range(LABELS))
    valids = [cycle for cycle, beat in enumerate(east) if beat[0]]
    check("shaped frame: labels, signs and latency", recovered == indexes and signs and valids == list(range(30, 35)))
    east = shaped_east(west, count_words, subseq_words, engines=4)
    unused = all(
        (east[SHAPED_LATENCY + beat][2] >> (3 * (48 * lane + 6 * engine + position))) & 3 == 0
        for beat in range(BEATS) for lane in range(LANES) for engine in range(4, ENGINES) for position in range(POSITIONS))
    check("engines beyond ENGINES give amplitude code 0", unused)

    # run the sequencer
    for name, good, detail in sequencer_checks(make_sequencer):
        check(name, good, "" if good else detail)

    # lose the supply under back-to-back frames
    west = []
    for _ in range(20):
        indexes = [generator.getrandbits(INDEX_BITS) for _ in range(LANES * ENGINES)]
        for beat in range(BEATS):
            data = generator.getrandbits(LABELS)
            if beat < LANES:
                for engine in range(ENGINES):
                    data |= indexes[ENGINES * beat + engine] << (LABELS + INDEX_BITS * engine)
            west.append((1, int(beat == 0), data))
    west += [(0, 0, 0)] * 40
    reference = shaped_east(west, count_words, subseq_words)
    for name, good, detail in loss_checks(west, reference, predict_loss):
        check(name, good, "" if good else detail)

    # catch a wrong RAMP unit and a wrong clamp offset
    for name, results in (
            ("RAMP unit 2^13", sequencer_checks(BREAKS["ramp-unit"]["make_sequencer"])),
            ("clamp offset 5", loss_checks(west, reference, BREAKS["lane-offset"]["predict_loss"]))):
        caught = [result[0] for result in results if not result[1]]
        for caught_name in caught:
            log("  %s: %s fails" % (name, caught_name))
        check("%s caught" % name, caught, "%d of %d checks fail" % (len(caught), len(results)))

    log("MODEL %s" % ("FAIL" if failed else "PASS"))
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Heaven-ESS reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model and exit")
    parser.add_argument("--unrank", type=lambda text: int(text, 0), help="print the block of one index")
    parser.add_argument("--break", dest="broken", choices=sorted(BREAKS),
                        help="run the self-test on a model with this fault, which it must catch")
    arguments = parser.parse_args()
    if arguments.unrank is not None:
        for segment, value in enumerate(unrank_arith(arguments.unrank)):
            shell = subsequence_rank()[value] // SHELL_SIZE
            amplitudes = [AMPLITUDES[code] for code in unpack_subsequence(value)]
            print("segment %d  shell %d  %03x  %s" % (segment, shell, value, amplitudes))
        return 0
    if arguments.self_test:
        try:
            return 0 if self_test(**BREAKS.get(arguments.broken, {})) else 1
        except Exception as error:
            log("self-test crashed: %r" % error)
            log("MODEL FAIL")
            return 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
