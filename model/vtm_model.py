#!/usr/bin/env python3
"""Reference model of the Paonia-VTM lane function: pattern, flips, codes,
histograms, flip bitmaps and readout records of one die's wordlines."""

import argparse
import sys

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
WINDOW = 128
STEPS = 64
RECORD_BEATS = 448
PATTERN_KEYS = (0x243F6A88, 0x85A308D3, 0x13198A2E, 0x03707344)
PATTERN_SALT = 0x9E3779B9


def rotl32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def pattern_half(seed, column, half):
    x = seed ^ ((half << 12) | column) ^ PATTERN_SALT
    for key in PATTERN_KEYS:
        x = ((x + rotl32(x, 5)) & MASK32) ^ rotl32(x, 17) ^ key
    return x


def page_bits(seed, column):
    return pattern_half(seed, column, 0) | (pattern_half(seed, column, 1) << 32)


def gray_state(upper, middle, lower):
    return (upper << 2) | ((upper ^ middle) << 1) | (upper ^ middle ^ lower)


def cell_states(seeds, column):
    lower = page_bits(seeds[0], column)
    middle = page_bits(seeds[1], column)
    upper = page_bits(seeds[2], column)
    return [gray_state((upper >> c) & 1, (middle >> c) & 1, (lower >> c) & 1)
            for c in range(64)]


class Config:
    """One die's set: window base, page seeds (lower, middle, upper) and tag."""

    def __init__(self, base=0, seeds=(0, 0, 0), tag=0):
        self.base = base & 0xFFF
        self.seeds = tuple(seed & MASK32 for seed in seeds)
        self.tag = tag & 1


class Word:
    def __init__(self, die, step, column, last, data):
        self.die = die
        self.step = step
        self.column = column
        self.last = last
        self.data = data & MASK64


class Die:
    """State of one die of one lane. Bank contents survive a wordline end;
    the written mask makes stale entries read as zero."""

    def __init__(self, cells_per_word=64):
        assert cells_per_word in (32, 64)
        self.cells_per_word = cells_per_word
        self.prev = [0] * WINDOW
        self.flag = [0] * WINDOW
        self.codes = [[0] * 64 for _ in range(WINDOW)]
        self.written = [False] * WINDOW
        self.hist = [[0] * 8 for _ in range(STEPS)]
        self.active = Config()
        self.in_wordline = False
        self.window_drops = 0
        self.beats = []
        self.records = []

    def pop(self, word, shadow):
        """Process one popped FIFO entry. A word with data None is a tag-only
        entry from the FIFO."""
        if not self.in_wordline:
            self.active = shadow
            self.written = [False] * WINDOW
            self.in_wordline = True

        offset = (word.column - self.active.base) % 4096
        tag_only = word.data is None or offset >= WINDOW
        if word.data is not None and offset >= WINDOW and not word.last:
            self.window_drops += 1
        if not tag_only:
            self.process(word, offset)

        if word.last:
            self.records.append(self.readout())
            self.in_wordline = False

    def process(self, word, offset):
        written = self.written[offset]
        prev = self.prev[offset] if written else 0
        flag = self.flag[offset] if written else 0
        codes = list(self.codes[offset]) if written else [0] * 64
        states = cell_states(self.active.seeds, word.column)

        # flip and codes, W cells at a time
        flip = 0
        for low in range(0, 64, self.cells_per_word):
            part = ((1 << self.cells_per_word) - 1) << low
            if word.step == 0:
                part_flip = 0
                part_flag = 0
            else:
                part_flip = (word.data ^ prev) & part
                part_flag = (flag | part_flip) & part
            first = part_flip & ~flag & part
            counts = [0] * 8
            for c in range(low, low + self.cells_per_word):
                if word.step == 0:
                    codes[c] = 0
                elif (first >> c) & 1:
                    codes[c] = word.step
                    counts[states[c]] += 1
            for state in range(8):
                bin_sum = self.hist[word.step][state] + counts[state]
                self.hist[word.step][state] = bin_sum & 0xFFFF
            flip |= part_flip
            flag = (flag & ~part) | part_flag

        self.prev[offset] = word.data
        self.flag[offset] = flag
        self.codes[offset] = codes
        if word.step == 0:
            self.written[offset] = True
        self.beats.append((word.step, word.column, int(word.last), flip))

    def readout(self):
        beats = []
        for entry in range(WINDOW):
            packed = 0
            if self.written[entry]:
                for c in range(64):
                    packed |= self.codes[entry][c] << (6 * c)
            for bank in range(3):
                beats.append((packed >> (128 * bank)) & ((1 << 128) - 1))
        for step in range(STEPS):
            value = 0
            for state in range(8):
                value |= self.hist[step][state] << (16 * state)
            beats.append(value)
            self.hist[step] = [0] * 8
        assert len(beats) == RECORD_BEATS
        return beats


def run_die(wordlines, cells_per_word=64):
    """Run one die through a list of (Config, [Word]) wordlines in order, with
    every word accepted. Returns the die with its beats and records."""
    die = Die(cells_per_word)
    for config, words in wordlines:
        for word in words:
            die.pop(word, config)
    return die


def self_test():
    failures = 0

    def show(value):
        return f"{value:#x}" if isinstance(value, int) and not isinstance(value, bool) else repr(value)

    def check(name, seen, expected):
        nonlocal failures
        status = "ok" if seen == expected else "FAIL"
        if seen != expected:
            failures += 1
        print(f"{status:4} {name}: {show(seen)} (expected {show(expected)})")

    # Gray decode, including the example {U, M, L} = 3'b111 -> state 5
    gray_table = {(0, 0, 0): 0, (0, 0, 1): 1, (0, 1, 1): 2, (0, 1, 0): 3,
                  (1, 1, 0): 4, (1, 1, 1): 5, (1, 0, 1): 6, (1, 0, 0): 7}
    for (upper, middle, lower), state in gray_table.items():
        check(f"gray {upper}{middle}{lower}", gray_state(upper, middle, lower), state)

    # Pattern, worked by hand from the definition for S = 0, C = 0, h = 0
    check("rotl(9E3779B9, 5)", rotl32(0x9E3779B9, 5), 0xC6EF3733)
    check("rotl(9E3779B9, 17)", rotl32(0x9E3779B9, 17), 0xF3733C6E)
    x = PATTERN_SALT
    x = ((x + rotl32(x, 5)) & MASK32) ^ rotl32(x, 17) ^ PATTERN_KEYS[0]
    check("H(0, 0, 0) after round 0", x, 0xB26AE60A)
    check("H(0, 0, 0)", pattern_half(0, 0, 0), 0x8FE9CCAA)

    # With all three seeds equal, U = M = L, so every cell is state 0 or 5
    states = cell_states((0, 0, 0), 0)
    check("state of cell 0, seeds 0, column 0", states[0], 0)
    check("state of cell 1, seeds 0, column 0", states[1], 5)

    # Flip and codes on one entry: step 0, then two later steps
    config = Config(base=100, seeds=(1, 2, 3))
    words = [Word(0, 0, 105, 0, 0x0F),
             Word(0, 7, 105, 0, 0x3F),
             Word(0, 9, 105, 0, 0x1F),
             Word(0, 12, 105, 1, 0xFF)]
    die = run_die([(config, words)])
    check("flips", [beat[3] for beat in die.beats], [0, 0x30, 0x20, 0xE0])
    record = die.records[0]
    codes = record[15] | (record[16] << 128) | (record[17] << 256)
    check("codes of entry 5, cells 0 to 7",
          [(codes >> (6 * c)) & 63 for c in range(8)], [0, 0, 0, 0, 7, 7, 12, 12])
    check("entry 4 reads zero", record[12:15], [0, 0, 0])
    check("step 7 first flips", sum((record[384 + 7] >> (16 * s)) & 0xFFFF for s in range(8)), 2)
    check("step 9 first flips", sum((record[384 + 9] >> (16 * s)) & 0xFFFF for s in range(8)), 0)
    check("step 12 first flips", sum((record[384 + 12] >> (16 * s)) & 0xFFFF for s in range(8)), 2)

    # An entry that no step-0 word wrote reads prev, flag and code as zero
    words = [Word(0, 3, 100, 0, 0x5), Word(0, 4, 100, 1, 0x5)]
    die = run_die([(config, words)])
    check("flips of an unwritten entry", [beat[3] for beat in die.beats], [0x5, 0x5])
    check("unwritten entry reads zero", die.records[0][0:3], [0, 0, 0])

    # A last word outside the window is a tag-only entry and ends the wordline
    words = [Word(0, 0, 100, 0, 1), Word(0, 0, 99, 0, 1), Word(0, 0, 228, 1, 1)]
    die = run_die([(config, words)])
    check("beats with a tag-only last", len(die.beats), 1)
    check("records with a tag-only last", len(die.records), 1)
    check("window drops", die.window_drops, 1)

    # Both widths give the same beats and records
    config = Config(base=4090, seeds=(0x12345678, 0x9ABCDEF0, 0x0F1E2D3C), tag=1)
    words = []
    value = 0x0123456789ABCDEF
    for step in (0, 5, 9, 63):
        for column in (4090, 4095, 0, 50):
            value = (value * 6364136223846793005 + 1442695040888963407) & MASK64
            words.append(Word(1, step, column, 0, value))
    words[-1].last = 1
    wide = run_die([(config, words)], 64)
    narrow = run_die([(config, words)], 32)
    check("W = 32 beats equal W = 64", narrow.beats == wide.beats, True)
    check("W = 32 records equal W = 64", narrow.records == wide.records, True)

    print("model self-test:", "PASS" if failures == 0 else f"FAIL ({failures})")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="check hand-worked values")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
