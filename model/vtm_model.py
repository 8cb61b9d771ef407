#!/usr/bin/env python3
"""Reference model of the Paonia-VTM lane function: pattern, flips, codes,
histograms, flip bitmaps and readout records of one die's wordlines, and the
pending and committed sets of a lane's ring registers."""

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


class LaneRegisters:
    """Ring side of a lane's sets. Writes go into the pending set, and a write
    to COMMIT_d copies die d's whole pending set into its committed set, which
    is the set that the die's next wordline start takes."""

    FIELDS = 5
    COMMIT = 5

    def __init__(self):
        self.pending = [[0] * self.FIELDS for _ in range(2)]
        self.committed = [Config(), Config()]

    def write(self, register, data):
        die, field = divmod(register, 8)
        if die > 1:
            return
        if field == self.COMMIT:
            base, lower, middle, upper, tag = self.pending[die]
            self.committed[die] = Config(base, (lower, middle, upper), tag)
        elif field < self.FIELDS:
            masks = (0xFFF, MASK32, MASK32, MASK32, 1)
            self.pending[die][field] = data & masks[field]

    def read(self, register):
        die, field = divmod(register, 8)
        if die > 1 or field >= self.FIELDS:
            return 0
        return self.pending[die][field]

    def write_set(self, die, config, fields=range(FIELDS)):
        values = (config.base,) + config.seeds + (config.tag,)
        for field in fields:
            self.write(8 * die + field, values[field])

    def commit(self, die):
        self.write(8 * die + self.COMMIT, 1)


class Word:
    def __init__(self, die, step, column, last, data):
        self.die = die
        self.step = step
        self.column = column
        self.last = last
        self.data = data & MASK64


class Die:
    """State of one die of one lane. Bank contents survive a wordline end, and
    the written mask keeps a word from using an entry that step 0 of its own
    wordline did not write."""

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

    def abandon(self):
        """rx reset: an open wordline ends with no record and zero bins. A die
        whose wordline has ended keeps its bins for the record."""
        if self.in_wordline:
            self.hist = [[0] * 8 for _ in range(STEPS)]
            self.in_wordline = False

    def process(self, word, offset):
        # A later step on an entry that step 0 did not write gives no flips and
        # leaves the entry as it is
        if word.step != 0 and not self.written[offset]:
            self.beats.append((word.step, word.column, int(word.last), 0))
            return

        prev = self.prev[offset]
        flag = self.flag[offset]
        codes = list(self.codes[offset])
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

    # An entry that no step-0 word wrote gives zero flips and no counts
    words = [Word(0, 3, 100, 0, 0x5), Word(0, 4, 100, 1, 0x5)]
    die = run_die([(config, words)])
    check("flips of an unwritten entry", [beat[3] for beat in die.beats], [0, 0])
    check("unwritten entry reads zero", die.records[0][0:3], [0, 0, 0])
    check("no counts from an unwritten entry", sum(die.records[0][384:]), 0)

    # The same holds when the bank still has an earlier wordline's data
    first = [Word(0, 0, 120, 0, 0x00), Word(0, 0, 121, 0, 0x00),
             Word(0, 6, 120, 0, 0xF0), Word(0, 6, 121, 1, 0x0F)]
    second = [Word(0, 0, 121, 0, 0x0F), Word(0, 8, 120, 0, 0xFF),
              Word(0, 8, 121, 1, 0xFF)]
    die = run_die([(config, first), (config, second)])
    check("flips over stale bank data", [beat[3] for beat in die.beats[4:]], [0, 0, 0xF0])
    codes = die.records[1][3 * 21] | (die.records[1][3 * 21 + 1] << 128)
    check("codes of the written entry, cells 0 to 7",
          [(codes >> (6 * c)) & 63 for c in range(8)], [0, 0, 0, 0, 8, 8, 8, 8])
    check("stale entry reads zero", die.records[1][3 * 20:3 * 20 + 3], [0, 0, 0])
    check("step 8 first flips of the second wordline",
          sum((die.records[1][384 + 8] >> (16 * s)) & 0xFFFF for s in range(8)), 4)

    # A step-0 word that comes after a later step sets the mask from then on
    words = [Word(0, 5, 110, 0, 0x3), Word(0, 0, 110, 0, 0x1), Word(0, 9, 110, 1, 0x7)]
    die = run_die([(config, words)])
    check("flips around a late step 0", [beat[3] for beat in die.beats], [0, 0, 0x6])

    # A last word outside the window is a tag-only entry and ends the wordline
    words = [Word(0, 0, 100, 0, 1), Word(0, 0, 99, 0, 1), Word(0, 0, 228, 1, 1)]
    die = run_die([(config, words)])
    check("beats with a tag-only last", len(die.beats), 1)
    check("records with a tag-only last", len(die.records), 1)
    check("window drops", die.window_drops, 1)

    # An rx reset abandons the open wordline, and the next one starts from zero
    # bins and an empty written mask
    other = Config(base=30, seeds=(7, 8, 9), tag=1)
    opened = [Word(0, 0, 105, 0, 0x0F), Word(0, 7, 105, 0, 0x3F)]
    after = [Word(0, 0, 40, 0, 0x01), Word(0, 3, 40, 0, 0x07), Word(0, 5, 105, 1, 0xFF)]
    die = Die()
    for word in opened:
        die.pop(word, config)
    die.abandon()
    for word in after:
        die.pop(word, other)
    alone = run_die([(other, after)])
    check("records after an abandoned wordline", len(die.records), 1)
    check("record after an abandoned wordline", die.records[0] == alone.records[0], True)
    check("beats after an abandoned wordline", die.beats[2:], alone.beats)

    # An rx reset after a wordline's end changes nothing
    die = Die()
    for word in words:
        die.pop(word, config)
    die.abandon()
    for word in after:
        die.pop(word, other)
    plain = run_die([(config, words), (other, after)])
    check("records with an rx reset between wordlines", die.records == plain.records, True)
    check("beats with an rx reset between wordlines", die.beats == plain.beats, True)

    # Writes change only the pending set, and COMMIT_d copies it whole
    registers = LaneRegisters()
    target = Config(base=0xABC, seeds=(0x11, 0x22, 0x33), tag=1)
    registers.write_set(0, target, fields=(0, 1))
    check("committed base before COMMIT_0", registers.committed[0].base, 0)
    check("pending base read back", registers.read(0), 0xABC)
    registers.write_set(0, target, fields=(2, 3, 4))
    registers.commit(0)
    check("committed set after COMMIT_0",
          vars(registers.committed[0]), vars(target))
    check("COMMIT_0 reads zero", registers.read(5), 0)
    check("die 1 keeps its set", vars(registers.committed[1]), vars(Config()))
    registers.write(8, 0x1FFF)
    registers.write(13, 0)
    check("BASE_1 keeps 12 bits", registers.committed[1].base, 0xFFF)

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
