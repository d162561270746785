#!/usr/bin/env python3
"""Heaven-ESS reference model.

Builds the count and subsequence tables, unranks and ranks shaping indexes,
and gives the east beats that ess_top drives for a west stream in shaped and
bypass mode. Run with --self-test to check the model against itself.
"""

import argparse
import random
import sys
from functools import lru_cache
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


def self_test():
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

    log("MODEL %s" % ("FAIL" if failed else "PASS"))
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Heaven-ESS reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model and exit")
    parser.add_argument("--unrank", type=lambda text: int(text, 0), help="print the block of one index")
    arguments = parser.parse_args()
    if arguments.unrank is not None:
        for segment, value in enumerate(unrank_arith(arguments.unrank)):
            shell = subsequence_rank()[value] // SHELL_SIZE
            amplitudes = [AMPLITUDES[code] for code in unpack_subsequence(value)]
            print("segment %d  shell %d  %03x  %s" % (segment, shell, value, amplitudes))
        return 0
    if arguments.self_test:
        try:
            return 0 if self_test() else 1
        except Exception as error:
            log("self-test crashed: %r" % error)
            log("MODEL FAIL")
            return 1
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
