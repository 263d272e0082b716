#!/usr/bin/env python3
"""Sanicle-PGE reference model: gathers and output beats of a walk, from the interface specification.

The revision parameter ("A0" or "A1") selects the read-credit rule and the INT_STATUS bits. Gathers and beats are
the same in both revisions."""

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

# register map
REG_ID = 0x0000
REG_CTRL = 0x0010
REG_STATUS = 0x0014
REG_INT_STATUS = 0x0018
REG_INT_ENABLE = 0x001C
PASS_LIST_BASE = 0x1000
PASS_LIST_END = 0x13FC
MASK_BASE = 0x4000
MASK_END = 0x7FFC

ID_VALUE = 0x5047_4501
CTRL_START = 1 << 0
CTRL_FIRST_SHIFT = 8
CTRL_FIRST_MASK = 0x3F << CTRL_FIRST_SHIFT
STATUS_BUSY = 1 << 0
INT_DONE = 1 << 0
INT_RD_ERR = 1 << 1
INT_UNDERRUN = 1 << 2

REVISIONS = ("A0", "A1")

# geometry
NOZZLES = 64
TILE_COLUMNS = 512
BURST_BYTES = 128
BEATS_PER_BURST = 4
BEAT_BITS = 256
BEATS_PER_TILE = 256
DESCRIPTORS = 64
PASS_LIST_WORDS = 2 * DESCRIPTORS
MASK_BANKS = 4
MASK_WORDS = 256
ADDRESS_BITS = 40
CREDITS = 32
FIRST_GATHER_CREDITS_A1 = 4


def pass_list_address(word, upper):
    """APB address of bits 31:0 (upper false) or 63:32 of pass-list word `word`."""
    return PASS_LIST_BASE + 8 * word + (4 if upper else 0)


def mask_address(bank, word, quarter):
    """APB address of bits 32q+31 to 32q of a mask word."""
    return MASK_BASE + 0x1000 * bank + 16 * word + 4 * quarter


def ctrl_value(first, start=True):
    return (first << CTRL_FIRST_SHIFT) & CTRL_FIRST_MASK | (CTRL_START if start else 0)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Descriptor:
    base: int
    stride: int
    interleave: int
    start: int
    tiles: int
    mask: int
    last: bool

    @classmethod
    def decode(cls, word0, word1):
        return cls(
            base=field(word0, 0, 40) & ~0x7F,
            stride=field(word0, 40, 24),
            interleave=field(word1, 0, 8),
            start=field(word1, 8, 16),
            tiles=field(word1, 24, 12),
            mask=field(word1, 36, 2),
            last=bool(field(word1, 38, 1)),
        )

    def encode(self):
        word0 = (self.base & ((1 << 40) - 1)) | (self.stride & 0xFF_FFFF) << 40
        word1 = (
            (self.interleave & 0xFF)
            | (self.start & 0xFFFF) << 8
            | (self.tiles & 0xFFF) << 24
            | (self.mask & 0x3) << 36
            | int(self.last) << 38
        )
        return word0, word1

    @property
    def tile_count(self):
        return self.tiles + 1

    def gather_address(self, tile, nozzle):
        row = nozzle * self.interleave * self.stride
        return ((self.base & ~0x7F) + BURST_BYTES * (row + self.start + tile)) % (1 << ADDRESS_BITS)


def walk_descriptors(pass_list, first):
    """Descriptors of a walk from entry `first`, up to the first with LAST set or entry 63."""
    if len(pass_list) != PASS_LIST_WORDS:
        raise ValueError(f"pass list needs {PASS_LIST_WORDS} words, got {len(pass_list)}")
    walk = []
    for entry in range(first, DESCRIPTORS):
        descriptor = Descriptor.decode(pass_list[2 * entry], pass_list[2 * entry + 1])
        walk.append(descriptor)
        if descriptor.last:
            break
    return walk


def gather_addresses(pass_list, first):
    """ARADDR of every burst of a walk, in issue order."""
    for descriptor in walk_descriptors(pass_list, first):
        for tile in range(descriptor.tile_count):
            for nozzle in range(NOZZLES):
                yield descriptor.gather_address(tile, nozzle)


def burst_pixels(data):
    """2-bit pixels of one 128-byte burst, column 4i + k at bits 2k+1:2k of byte i."""
    raw = np.frombuffer(bytes(data), dtype=np.uint8)
    if raw.size != BURST_BYTES:
        raise ValueError(f"a burst is {BURST_BYTES} bytes, got {raw.size}")
    return ((raw[:, None] >> np.array([0, 2, 4, 6], dtype=np.uint8)) & 3).reshape(TILE_COLUMNS)


def tile_pixels(memory, descriptor, tile):
    """Pixels of one tile as a 64 by 512 array, nozzle by column."""
    rows = [burst_pixels(memory(descriptor.gather_address(tile, n), BURST_BYTES)) for n in range(NOZZLES)]
    return np.stack(rows)


def mask_bits(bank):
    """Mask bank as a 512 by 64 array of 0 and 1, column by nozzle."""
    if len(bank) != MASK_WORDS:
        raise ValueError(f"a mask bank has {MASK_WORDS} words, got {len(bank)}")
    columns = []
    for word in bank:
        columns.append([(word >> n) & 1 for n in range(NOZZLES)])
        columns.append([(word >> (64 + n)) & 1 for n in range(NOZZLES)])
    return np.array(columns, dtype=np.uint8)


def tile_beats(pixels, bank):
    """out_data of the 256 beats of one tile, with the mask applied."""
    columns = pixels.T * mask_bits(bank)
    weights = np.array([1, 4, 16, 64], dtype=np.uint32)
    packed = (columns.reshape(TILE_COLUMNS, NOZZLES // 4, 4).astype(np.uint32) @ weights).astype(np.uint8)
    beats = packed.reshape(BEATS_PER_TILE, 2 * NOZZLES // 4)
    return [int.from_bytes(beat.tobytes(), "little") for beat in beats]


def output_beats(memory, pass_list, masks, first):
    """(out_data, out_last) of every output beat of a walk."""
    if len(masks) != MASK_BANKS:
        raise ValueError(f"{MASK_BANKS} mask banks expected, got {len(masks)}")
    for descriptor in walk_descriptors(pass_list, first):
        for tile in range(descriptor.tile_count):
            data = tile_beats(tile_pixels(memory, descriptor, tile), masks[descriptor.mask])
            last_tile = tile == descriptor.tiles
            for j, beat in enumerate(data):
                yield beat, last_tile and j == BEATS_PER_TILE - 1


@dataclass
class Walk:
    gathers: list
    beats: list


def run_walk(memory, pass_list, masks, first):
    gathers = list(gather_addresses(pass_list, first))
    beats = list(output_beats(memory, pass_list, masks, first))
    return Walk(gathers, beats)


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision must be one of {REVISIONS}, got {revision!r}")


# read credits

def credits_needed(first, revision="A0"):
    """Free credits that a gather needs to issue; in A1 the first gather of a tile needs four."""
    check_revision(revision)
    return FIRST_GATHER_CREDITS_A1 if revision == "A1" and first else 1


def may_issue(free, first, revision="A0"):
    return free >= credits_needed(first, revision)


def burst_schedule(firsts, latency, revision="A0", credits=CREDITS):
    """(issue cycle, cycle of the first beat) of each gather. Gathers issue in order, at most one a cycle. The
    memory returns bursts in issue order, one beat a cycle, the first beat at least `latency` cycles after the
    issue, and a credit comes back with the burst's last beat and may be issued again in that cycle."""
    schedule = []
    cycle = 0
    beat_free = 0
    for first in firsts:
        while True:
            returned = sum(1 for _, start in schedule if start + BEATS_PER_BURST - 1 <= cycle)
            if may_issue(credits - len(schedule) + returned, first, revision):
                break
            cycle += 1
        start = max(cycle + latency, beat_free)
        schedule.append((cycle, start))
        beat_free = start + BEATS_PER_BURST
        cycle += 1
    return schedule


# output underrun

def underrun_cycles(trace, revision="A0"):
    """Cycles of one run in which INT_STATUS.UNDERRUN sets, from (out_valid, out_ready) of every clk cycle from
    the start to the moment the engine is idle again. A0 has no such bit."""
    check_revision(revision)
    if revision == "A0":
        return []
    beats = sum(1 for valid, ready in trace if valid and ready)
    given = 0
    cycles = []
    for cycle, (valid, ready) in enumerate(trace):
        # from the first tile's beat 255 to the second tile's first beat
        pause = given == BEATS_PER_TILE and beats > BEATS_PER_TILE
        if ready and not valid and 0 < given < beats and not pause:
            cycles.append(cycle)
        if valid and ready:
            given += 1
    return cycles


class InterruptRegisters:
    """INT_STATUS and INT_ENABLE in the core domain, one clk cycle at a time."""

    def __init__(self, revision="A0"):
        check_revision(revision)
        self.revision = revision
        self.status = 0
        self.enable = 0

    @property
    def status_bits(self):
        return INT_DONE | INT_RD_ERR | (INT_UNDERRUN if self.revision == "A1" else 0)

    # UNDERRUN has no enable, so it never raises irq
    enable_bits = INT_DONE | INT_RD_ERR

    def reset(self):
        self.status = 0
        self.enable = 0

    def clock(self, done=False, read_error=False, underrun=False, clear=0):
        """One cycle; `clear` is the value written to INT_STATUS in it. A set in the same cycle wins."""
        sets = (INT_DONE if done else 0) | (INT_RD_ERR if read_error else 0) | (INT_UNDERRUN if underrun else 0)
        self.status = (self.status & ~clear | sets) & self.status_bits

    def write_enable(self, value):
        self.enable = value & self.enable_bits

    @property
    def irq(self):
        return bool(self.status & self.enable)


def pattern_byte(address):
    """Band byte used by the test cases: bits 63:56 of address * 0x9E3779B97F4A7C15 mod 2^64."""
    return ((address * 0x9E37_79B9_7F4A_7C15) & ((1 << 64) - 1)) >> 56


def pattern_memory(address, count):
    return bytes(pattern_byte(address + i) for i in range(count))


def empty_pass_list():
    return [0] * PASS_LIST_WORDS


def place(pass_list, entry, descriptor):
    pass_list[2 * entry], pass_list[2 * entry + 1] = descriptor.encode()


def random_masks(rng, density):
    """Four banks whose bits are set with probability `density`; bank 0 is all ones."""
    banks = [[(1 << 128) - 1] * MASK_WORDS]
    for _ in range(MASK_BANKS - 1):
        bank = []
        for _ in range(MASK_WORDS):
            word = 0
            for bit in range(128):
                if rng.random() < density:
                    word |= 1 << bit
            bank.append(word)
        banks.append(bank)
    return banks


def default_case():
    """Three passes from entry 5: interleave 0, 1 and 3, two tiles in the middle pass, three mask banks."""
    rng = random.Random(1)
    pass_list = empty_pass_list()
    for entry in range(DESCRIPTORS):
        place(pass_list, entry, Descriptor(0x7F_0000_0000, 1, 1, 0, 0, 0, True))
    place(pass_list, 5, Descriptor(0x00_0010_0000, 3, 0, 1, 0, 1, False))
    place(pass_list, 6, Descriptor(0x00_0020_0080, 40, 1, 7, 1, 0, False))
    place(pass_list, 7, Descriptor(0x00_0040_0000, 6, 3, 2, 0, 3, True))
    masks = random_masks(rng, 0.75)
    return pass_list, masks, 5


def write_hex(path, width_bits, values, comment):
    digits = (width_bits + 3) // 4
    with open(path, "w") as out:
        for line in comment:
            out.write(f"// {line}\n")
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def write_case(directory, pass_list, masks, first, beat_limit=None):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    walk = run_walk(pattern_memory, pass_list, masks, first)
    beats = walk.beats if beat_limit is None else walk.beats[:beat_limit]
    memory_note = "band memory: byte at address a is bits 63:56 of a * 64'h9E3779B97F4A7C15 (mod 2^64)"

    write_hex(directory / "header.hex", 32, [first, len(walk.gathers), len(beats)],
              ["CTRL.FIRST, number of gathers, number of beats in beats.hex", memory_note])
    write_hex(directory / "pass_list.hex", 64, pass_list,
              ["pass-list words 0 to 127, descriptor e in words 2e and 2e + 1"])
    write_hex(directory / "masks.hex", 128, [word for bank in masks for word in bank],
              ["mask bank k, word w at line 256k + w"])
    write_hex(directory / "gathers.hex", ADDRESS_BITS, walk.gathers,
              ["ARADDR of every burst in issue order", memory_note])
    write_hex(directory / "beats.hex", BEAT_BITS + 1, [data | int(last) << BEAT_BITS for data, last in beats],
              ["{out_last, out_data} of every output beat in order", memory_note])
    return walk


def main(argv):
    parser = argparse.ArgumentParser(description="Sanicle-PGE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case", help="write the default test case in $readmemh files")
    case.add_argument("directory", nargs="?", default="tests/cases/walk_three_passes")
    case.add_argument("--beats", type=int, default=None, help="write only the first N beats")
    arguments = parser.parse_args(argv)

    if arguments.command == "case":
        pass_list, masks, first = default_case()
        walk = write_case(arguments.directory, pass_list, masks, first, arguments.beats)
        print(f"{arguments.directory}: {len(walk.gathers)} gathers, {len(walk.beats)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
