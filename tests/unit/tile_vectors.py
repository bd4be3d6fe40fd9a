#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tile_vectors.py : frame streams and expected results for one tile
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import kitale_model as model  # noqa: E402

SIZE = 16
FLUSH_SPACING = 12


def header(frame_valid, group, next_valid, next_group, k, flush=0, flush_group=0):
    return (frame_valid
            | group << 1
            | next_valid << 7
            | next_group << 8
            | k << 14
            | flush << 18
            | flush_group << 19)


def element_word(re, im):
    return ((im & 0x3FFFFF) << 22) | (re & 0x3FFFFF)


# ----------------------------------------------------------------------------
# Group sequence
# ----------------------------------------------------------------------------

def group_sequence(rng, frames, groups):
    """Frame groups (None for an empty frame) obeying the group switch rule."""
    sequence = [None, None]
    while len(sequence) < frames:
        choice = rng.random()
        if choice < 0.1:
            sequence.append(None)
            continue
        group = rng.choice(groups)
        run = 1 if choice < 0.25 else rng.choice([2, 2, 3, 4])
        # A run of one between two other groups needs an empty frame after it
        sequence.extend([group] * run)
        if run == 1:
            sequence.append(None)
    return sequence[:frames]


def dense_sequence(rng, frames, groups):
    """Back-to-back runs of two, each switching group, and now and then a run
    of one followed by the empty frame that the switch rule needs."""
    sequence = [None, None]
    previous = None
    while len(sequence) < frames:
        group = rng.choice([g for g in groups if g != previous])
        if rng.random() < 0.2:
            sequence.extend([group, None])
        else:
            sequence.extend([group, group])
        previous = group
    return sequence[:frames]


def fix_switches(sequence):
    """Insert an empty frame wherever a one-frame run sits between two groups."""
    result = []
    for group in sequence:
        if (group is not None and len(result) >= 2 and result[-1] is not None
                and result[-1] != group and result[-2] is not None
                and result[-2] != result[-1]):
            result.append(None)
        result.append(group)
    return result


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

class Row:
    def __init__(self, index):
        self.index = index
        self.entries = {}

    def state(self, group):
        if group not in self.entries:
            self.entries[group] = [0] + [(0, 0)] * (SIZE - 1 - self.index)
        return self.entries[group]


def build_stream(rng, row, sequence, flushes):
    """Frames of one row: (header, elements) and the expected outgoing elements.

    flushes maps a frame index to a group whose flush request that frame carries.
    Returns the frames, the expected outputs and, for each flush, the row's
    entries of the group at that point.
    """
    frames = []
    outputs = []
    flushed = []
    count = SIZE - row.index
    for n, group in enumerate(sequence):
        following = sequence[n + 1] if n + 1 < len(sequence) else None
        k = rng.randint(model.K_MIN, model.K_MAX)
        flush_group = flushes.get(n)
        word = header(int(group is not None), group or 0,
                      int(following is not None), following or 0, k,
                      int(flush_group is not None), flush_group or 0)
        elements = [(0, 0)] * SIZE
        if flush_group is not None:
            flushed.append([list(row.state(flush_group))])
        if group is not None:
            limit = rng.choice([1 << 13, 1 << 16, 1 << 18])
            elements = [(rng.randrange(-limit, limit), rng.randrange(-limit, limit))
                        for _ in range(SIZE)]
            entries, outgoing = model.row_update(row.state(group), elements[row.index:], k)
            row.entries[group] = entries
            outputs.extend(outgoing)
        frames.append((word, elements))
    return frames, outputs, flushed


def record_words(t, forward_entries, backward_entries):
    slots = [0] * 32
    for n in range(SIZE - 1 - t):
        slots[2 * n] = forward_entries[1 + n][0]
        slots[2 * n + 1] = forward_entries[1 + n][1]
    slots[30 - 2 * t] = forward_entries[0]
    slots[31 - 2 * t] = backward_entries[0]
    for n in range(t):
        slots[32 - 2 * t + 2 * n] = backward_entries[1 + n][0]
        slots[33 - 2 * t + 2 * n] = backward_entries[1 + n][1]
    words = [0] * 4
    for s, value in enumerate(slots):
        words[s // 8] |= (value & 0xFFFF) << (16 * (s % 8))
    return words


def write_frames(path, frames):
    with open(path, "w") as handle:
        for word, elements in frames:
            value = word
            for re, im in elements:
                value = (value << 44) | element_word(re, im)
            handle.write("%0184x\n" % value)


def write_elements(path, outputs):
    with open(path, "w") as handle:
        for re, im in outputs:
            handle.write("%011x\n" % element_word(re, im))
        handle.write("%011x\n" % 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=80)
    parser.add_argument("--pattern", choices=["random", "dense"], default="random")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    t = arguments.tile
    rng = random.Random(arguments.seed * 8 + t)
    os.makedirs(arguments.out, exist_ok=True)

    # Both rows see the same number of frames, each with its own groups. A
    # flush of every group follows the traffic, FLUSH_SPACING frames apart.
    groups = [3, 17, 40, 63, 21]
    if arguments.pattern == "dense":
        forward_sequence = dense_sequence(rng, arguments.frames, groups)
        backward_sequence = dense_sequence(rng, arguments.frames, groups)
    else:
        forward_sequence = fix_switches(group_sequence(rng, arguments.frames, groups))
        backward_sequence = fix_switches(group_sequence(rng, arguments.frames, groups))
    length = max(len(forward_sequence), len(backward_sequence)) + 2
    forward_sequence += [None] * (length - len(forward_sequence))
    backward_sequence += [None] * (length - len(backward_sequence))

    # Readouts in mid-traffic: the flushed group is the one that the forward
    # row has just used, and neither row uses it again until the readout is
    # over.
    flushes = {}
    for n in range(30, length - FLUSH_SPACING, 40):
        g = forward_sequence[n - 1]
        if g is None:
            continue
        flushes[n] = g
        for m in range(n, n + FLUSH_SPACING):
            for sequence in (forward_sequence, backward_sequence):
                if sequence[m] == g:
                    sequence[m] = None

    used = sorted(set(g for g in forward_sequence + backward_sequence if g is not None))
    for g in used:
        flushes[len(forward_sequence)] = g
        forward_sequence += [None] * FLUSH_SPACING
        backward_sequence += [None] * FLUSH_SPACING
    forward_sequence += [None] * 4
    backward_sequence += [None] * 4

    forward_row = Row(t)
    backward_row = Row(SIZE - 1 - t)
    forward_frames, forward_outputs, forward_flushed = build_stream(
        rng, forward_row, forward_sequence, flushes)
    backward_frames, backward_outputs, backward_flushed = build_stream(
        rng, backward_row, backward_sequence, flushes)

    write_frames(os.path.join(arguments.out, "forward_frames.hex"), forward_frames)
    write_frames(os.path.join(arguments.out, "backward_frames.hex"), backward_frames)
    write_elements(os.path.join(arguments.out, "forward_elements.hex"), forward_outputs)
    write_elements(os.path.join(arguments.out, "backward_elements.hex"), backward_outputs)

    with open(os.path.join(arguments.out, "readout.hex"), "w") as handle:
        for (forward_entries,), (backward_entries,) in zip(forward_flushed, backward_flushed):
            for word in record_words(t, forward_entries, backward_entries):
                handle.write("%032x\n" % word)

    with open(os.path.join(arguments.out, "counts.txt"), "w") as handle:
        handle.write("%d %d %d %d\n" % (len(forward_frames), len(forward_outputs),
                                         len(backward_outputs), len(flushes)))
    valid = sum(1 for g in forward_sequence if g is not None)
    print("tile %d: %d frames, %d forward and %d backward updates, %d readouts"
          % (t, len(forward_frames), valid,
             sum(1 for g in backward_sequence if g is not None), len(flushes)))


if __name__ == "__main__":
    main()
