#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_datapath_vectors.py : vectors for the boundary and rotation units
# ----------------------------------------------------------------------------
"""Write the stimulus and expected results of the datapath testbenches."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import kitale_model  # noqa: E402


# ============================================================================
# Stream of cycles
# ============================================================================

# Stimulus lines are 192 bits: opcode in 191:190, then for a cycle the
# boundary input (valid 173, re 172:151, im 150:129, tag 128:101) and the
# rotation input (valid 100, re 99:78, im 77:56, tag 55:28), or for a bank
# write the address {row, j} in 39:32, re in 31:16 and im in 15:0. Expected
# lines are 128 bits: kind 127:126, dropped by a reset 125, cycle 119:96,
# entry re 95:80, entry im 79:64, element re 63:42, element im 41:20. A tag
# holds the result index in 27:12, k in 11:8, row in 7:4 and column j in 3:0.

LATENCY      = 35
WORD_WIDTH   = 22
WORD_MIN     = kitale_model.INTERNAL_MIN
WORD_MAX     = kitale_model.INTERNAL_MAX
ELEMENT_MIN  = kitale_model.ELEMENT_MIN
ELEMENT_MAX  = kitale_model.ELEMENT_MAX

OPCODE_CYCLE = 0
OPCODE_BANK  = 1
OPCODE_END   = 2
OPCODE_RESET = 3

KIND_DIAGONAL = 1
KIND_ELEMENT  = 2


def mask(value, width):
    return value & ((1 << width) - 1)


class Stream:
    def __init__(self):
        self.lines = []
        self.cycle = 0
        self.slots = {}
        self.expected = []
        self.bank = {}
        self.last_issue = {}
        self.rotation_free = 0
        self.boundary_free = 0
        self.rows = 0
        self.elements = 0

    def tag(self, sequence, k, row, j):
        return (sequence << 12) | (k << 8) | (row << 4) | j

    def preload(self, row, diagonal, entries):
        """Bank writes that take effect before the current cycle."""
        assert all(self.cycle > c for c in self.slots), "preload while rows are pending"
        self.bank[(row, row)] = (diagonal, 0)
        for n, entry in enumerate(entries):
            self.bank[(row, row + 1 + n)] = entry
        for j in range(row, 16):
            re, im = self.bank[(row, j)]
            self.lines.append((OPCODE_BANK, ((row << 4 | j) << 32) | mask(re, 16) << 16 | mask(im, 16)))

    def issue(self, start, row, elements, k):
        """Row operation with e_row at the boundary input in cycle start."""
        count = 15 - row
        assert len(elements) == count + 1
        assert start >= self.cycle and start >= self.boundary_free
        assert start >= self.rotation_free, "direction registers still in use"
        assert start >= self.last_issue.get(row, -100) + 20, "diagonal recursion"
        self.last_issue[row] = start
        self.boundary_free = start + 1
        self.rotation_free = start + count

        entries = [self.bank[(row, row)][0]] + [self.bank[(row, j)] for j in range(row + 1, 16)]
        new_entries, new_elements = kitale_model.row_update(entries, elements, k)
        new_diagonal = new_entries.pop(0)
        self.bank[(row, row)] = (new_diagonal, 0)
        for n, entry in enumerate(new_entries):
            self.bank[(row, row + 1 + n)] = entry

        sequence = len(self.expected)
        self.expected.append([KIND_DIAGONAL, start + LATENCY, new_diagonal, 0, 0, 0])
        self.slots.setdefault(start, {})["boundary"] = (elements[0], self.tag(sequence, k, row, row))
        for m in range(1, count + 1):
            sequence = len(self.expected)
            entry = new_entries[m - 1]
            element = new_elements[m - 1]
            self.expected.append([KIND_ELEMENT, start + m + LATENCY, entry[0], entry[1], element[0], element[1]])
            self.slots.setdefault(start + m, {})["rotation"] = (elements[m], self.tag(sequence, k, row, row + m))
        self.rows += 1
        self.elements += count

    def advance(self, until):
        """Emit cycle lines up to, not including, cycle until."""
        while self.cycle < until:
            slot = self.slots.pop(self.cycle, {})
            word = 0
            for name, offset in (("boundary", 101), ("rotation", 28)):
                if name in slot:
                    (re, im), tag = slot[name]
                    word |= (1 << (offset + 72) | mask(re, WORD_WIDTH) << (offset + 50)
                             | mask(im, WORD_WIDTH) << (offset + 28) | tag << offset)
            self.lines.append((OPCODE_CYCLE, word))
            self.cycle += 1

    def drain(self):
        """Idle until every issued result has been written to the bank."""
        pending = [entry[1] + 1 for entry in self.expected if len(entry) == 6]
        self.advance(max([self.cycle] + pending))

    def reset(self, length):
        """Reset asserted from the current cycle, dropping every later result."""
        first = self.cycle
        for entry in self.expected:
            if entry[1] >= first:
                entry.append("dropped")
        self.slots = {}
        self.bank = {}
        self.last_issue = {}
        for _ in range(length):
            self.lines.append((OPCODE_RESET, 0))
            self.cycle += 1
        self.rotation_free = self.cycle
        self.boundary_free = self.cycle

    def write(self, stimulus_path, expected_path):
        with open(stimulus_path, "w") as stimulus:
            for opcode, word in self.lines + [(OPCODE_END, 0)]:
                stimulus.write("%048x\n" % (opcode << 190 | word))
        with open(expected_path, "w") as expected:
            for entry in self.expected:
                kind, cycle, entry_re, entry_im, element_re, element_im = entry[:6]
                dropped = 1 if len(entry) > 6 else 0
                word = (kind << 126 | dropped << 125 | mask(cycle, 24) << 96 | mask(entry_re, 16) << 80
                        | mask(entry_im, 16) << 64 | mask(element_re, WORD_WIDTH) << 42
                        | mask(element_im, WORD_WIDTH) << 20)
                expected.write("%032x\n" % word)


# ============================================================================
# Operands
# ============================================================================

FULL_SCALE = [
    (ELEMENT_MIN, ELEMENT_MIN), (ELEMENT_MAX, ELEMENT_MAX), (ELEMENT_MIN, ELEMENT_MAX),
    (ELEMENT_MAX, ELEMENT_MIN), (ELEMENT_MIN, 0), (0, ELEMENT_MIN), (0, ELEMENT_MAX),
    (ELEMENT_MAX, 0), (0, 0), (-1, -1), (-1, 0), (0, -1),
]


def random_element(generator, style):
    if style == "input":
        # As at the array input: 16-bit samples, Q negated
        sample_i = generator.randint(-32768, 32767)
        sample_q = generator.randint(-32768, 32767)
        return kitale_model.array_input([(sample_i, sample_q)])[0]
    if style == "small":
        return (generator.randint(-64, 63), generator.randint(-64, 63))
    if style == "full":
        return generator.choice(FULL_SCALE)
    return (generator.randint(ELEMENT_MIN, ELEMENT_MAX), generator.randint(ELEMENT_MIN, ELEMENT_MAX))


def random_elements(generator, row):
    style = generator.choice(["input", "wide", "wide", "small", "mixed"])
    elements = []
    for _ in range(16 - row):
        if style == "mixed":
            elements.append(random_element(generator, generator.choice(["input", "wide", "full", "small"])))
        else:
            elements.append(random_element(generator, style))
    return elements


def random_entries(generator, row):
    style = generator.choice(["random", "random", "extreme", "zero", "small"])
    if style == "zero":
        return 0, [(0, 0)] * (15 - row)
    if style == "small":
        return generator.randint(0, 40), [(generator.randint(-40, 40), generator.randint(-40, 40)) for _ in range(15 - row)]
    if style == "extreme":
        values = [-32768, 32767, -32767, 16384, -1, 0]
        return (generator.choice([32767, 16000, 0, 1]),
                [(generator.choice(values), generator.choice(values)) for _ in range(15 - row)])
    return generator.randint(0, 32767), [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                                         for _ in range(15 - row)]


def random_k(generator):
    return generator.choice([4, 10, 4, 10, 5, 6, 7, 8, 9])


def quadrant_elements(generator, row, case):
    """Directed first elements: four quadrants, the axes and full scale."""
    magnitude = generator.randint(1, ELEMENT_MAX)
    other = generator.randint(1, ELEMENT_MAX)
    cases = [
        (magnitude, other), (-magnitude, other), (-magnitude, -other), (magnitude, -other),
        (0, magnitude), (0, -magnitude), (-magnitude, 0), (magnitude, 0),
    ] + FULL_SCALE
    first = cases[case % len(cases)]
    rest = [random_element(generator, generator.choice(["wide", "full", "input"])) for _ in range(15 - row)]
    return [first] + rest


def saturating_row(generator, row):
    """Entries and elements that drive comp16 and compE into saturation."""
    sign = generator.choice([1, -1])
    diagonal = generator.choice([16000, 32767, 30000])
    # About 45 degrees of theta: |e_i| near the scaled diagonal
    first = (11 * diagonal * generator.choice([1, -1]), 11 * diagonal)
    entries = []
    elements = [first]
    for _ in range(15 - row):
        entries.append((generator.choice([32767, -32768]), generator.choice([32767, -32768])))
        elements.append((sign * generator.randint(360000, ELEMENT_MAX), -sign * generator.randint(360000, ELEMENT_MAX)))
    return diagonal, entries, elements


# ============================================================================
# Scenarios
# ============================================================================

def tile_frames(stream, generator, tile, frames, directed):
    """Rows tile and 15 - tile in the schedule of one tile, frame after frame."""
    stream.drain()
    forward, backward = tile, 15 - tile
    for row in (forward, backward):
        diagonal, entries = random_entries(generator, row)
        if directed == "saturate":
            diagonal, entries, _ = saturating_row(generator, row)
        stream.preload(row, diagonal, entries)

    start = stream.cycle
    for frame in range(frames):
        for row, offset in ((forward, 0), (backward, 15 - tile)):
            if directed == "quadrant":
                elements = quadrant_elements(generator, row, frame * 2 + (row == backward))
            elif directed == "saturate" and frame == 0:
                _, _, elements = saturating_row(generator, row)
            else:
                elements = random_elements(generator, row)
            k = random_k(generator) if directed != "k" else (4 if frame % 2 else 10)
            stream.issue(start + 21 * frame + offset, row, elements, k)
        stream.advance(start + 21 * (frame + 1))


def random_schedule(stream, generator, operations, reset_after=None):
    """Rows in random order, packed as tightly as the direction registers allow."""
    stream.drain()
    for row in range(16):
        diagonal, entries = random_entries(generator, row)
        stream.preload(row, diagonal, entries)

    start = stream.cycle
    issued = 0
    while issued < operations:
        row = generator.randrange(16)
        earliest = max(start, stream.boundary_free, stream.rotation_free,
                       stream.last_issue.get(row, -100) + 20)
        if issued:
            start = earliest + generator.choice([0, 0, 0, 0, 1, 2, 5])
        else:
            start = earliest
        stream.issue(start, row, random_elements(generator, row), random_k(generator))
        issued += 1
        if reset_after is not None and issued == reset_after:
            stream.advance(start + generator.randint(1, 40))
            stream.reset(4)
            return
    stream.drain()


# ============================================================================
# Shared arithmetic modules
# ============================================================================

def arithmetic_cases(generator, count):
    """(value, entry, k) triples for the compensation and scale modules."""
    values = [WORD_MIN, WORD_MAX, 0, 1, -1]
    for shift in (16, 20):
        for n in range(-(1 << (WORD_WIDTH - 1 - shift)), 1 << (WORD_WIDTH - 1 - shift)):
            tie = (n << shift) + (1 << (shift - 1))
            values += [tie - 1, tie, tie + 1]
    # The saturation thresholds of compE and comp16 lie near 2^35 / 39797
    for centre in (863376, -863376):
        values += list(range(centre - 40, centre + 41))
    values += [generator.randint(WORD_MIN, WORD_MAX) for _ in range(count)]

    entries = [-32768, 32767, 0, 1, -1, -32767]
    for k in range(5, 11):
        shift = k - 4
        for n in (-100, -3, -2, -1, 0, 1, 2, 3, 100):
            tie = (n << shift) + (1 << (shift - 1))
            entries += [tie - 1, tie, tie + 1]
    entries += [generator.randint(-32768, 32767) for _ in range(count)]

    cases = []
    for n in range(max(len(values), len(entries)) * 2):
        entry = entries[n % len(entries)]
        k = 4 + (n // len(entries) + n) % 7
        cases.append((values[n % len(values)], entry, k))
    return cases


def write_arithmetic(path, cases):
    with open(path, "w") as vectors:
        for value, entry, k in cases:
            word = (1 << 127 | mask(value, WORD_WIDTH) << 102 | mask(entry, 16) << 86 | k << 82
                    | mask(kitale_model.comp22(value), WORD_WIDTH) << 60
                    | mask(kitale_model.compE(value), WORD_WIDTH) << 38
                    | mask(kitale_model.comp16(value), 16) << 22 | mask(kitale_model.scale(entry, k), WORD_WIDTH))
            vectors.write("%032x\n" % word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--operations", type=int, default=400)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    stream = Stream()
    stream.reset(4)

    # Tile schedules, both rows of every tile
    for tile in range(8):
        tile_frames(stream, generator, tile, arguments.frames, None)
    for tile in range(8):
        tile_frames(stream, generator, tile, 10, "quadrant")
    for tile in (0, 3, 7):
        tile_frames(stream, generator, tile, 4, "k")
        tile_frames(stream, generator, tile, 3, "saturate")

    # Tight random order, then resets in mid-traffic
    random_schedule(stream, generator, arguments.operations)
    for _ in range(3):
        random_schedule(stream, generator, 30, reset_after=generator.randint(5, 25))
        random_schedule(stream, generator, 20)

    stream.drain()
    os.makedirs(arguments.out, exist_ok=True)
    cases = arithmetic_cases(generator, 20000)
    write_arithmetic(os.path.join(arguments.out, "arithmetic_vectors.hex"), cases)
    print("arithmetic cases %d" % len(cases))
    stream.write(os.path.join(arguments.out, "datapath_stimulus.hex"),
                 os.path.join(arguments.out, "datapath_expected.hex"))
    dropped = sum(1 for entry in stream.expected if len(entry) > 6)
    entry_limits = sum(1 for entry in stream.expected for part in entry[2:4] if part in (-32768, 32767))
    element_limits = sum(1 for entry in stream.expected for part in entry[4:6] if part in (ELEMENT_MIN, ELEMENT_MAX))
    print("rows %d  elements %d  cycles %d  results %d  dropped by reset %d"
          % (stream.rows, stream.elements, stream.cycle, len(stream.expected), dropped))
    print("entries at the 16-bit limits %d  elements at the compE limits %d" % (entry_limits, element_limits))
    if len(stream.expected) >= 1 << 16:
        sys.exit("too many results for the 16-bit sequence field")


if __name__ == "__main__":
    main()
