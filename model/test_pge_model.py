"""Hand-worked cases for the reference model."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pge_model as pge  # noqa: E402

ALL_ONES = (1 << 128) - 1
FIVES = int("55" * 16, 16)


def full_masks():
    return [[ALL_ONES] * pge.MASK_WORDS for _ in range(pge.MASK_BANKS)]


def one_pass(descriptor, entry=0):
    pass_list = pge.empty_pass_list()
    pge.place(pass_list, entry, descriptor)
    return pass_list


def low_byte_memory(address, count):
    return bytes((address + i) & 0xFF for i in range(count))


def burst_number_memory(address, count):
    return bytes(((address + i) >> 7) & 0xFF for i in range(count))


# one tile, interleave 0

def test_interleave_zero_reads_row_zero_for_every_nozzle():
    pass_list = one_pass(pge.Descriptor(0x1000, 5, 0, 0, 0, 0, True))
    walk = pge.run_walk(low_byte_memory, pass_list, full_masks(), 0)

    assert walk.gathers == [0x1000] * 64
    assert len(walk.beats) == 256

    # burst bytes are 0x00 to 0x7F, the same for all nozzles
    assert walk.beats[0] == (0, False)
    assert walk.beats[1] == (0, False)
    assert walk.beats[2] == (FIVES, False)
    assert walk.beats[3] == (0, False)
    assert walk.beats[255] == (FIVES << 128 | ALL_ONES, True)
    assert [last for _, last in walk.beats].count(True) == 1


# interleave 3

def test_interleave_three_addresses():
    pass_list = one_pass(pge.Descriptor(0, 2, 3, 0, 0, 0, True))
    gathers = list(pge.gather_addresses(pass_list, 0))

    assert gathers[0] == 0
    assert gathers[1] == 0x300
    assert gathers[2] == 0x600
    assert gathers[63] == 0xBD00


def test_interleave_three_beats():
    pass_list = one_pass(pge.Descriptor(0, 2, 3, 0, 0, 0, True))
    beats = list(pge.output_beats(burst_number_memory, pass_list, full_masks(), 0))

    # nozzle n sees every byte equal to 6n mod 256
    data, _ = beats[0]
    assert data & 0xFF == 0x88
    assert (data >> 128) & 0xFF == 0x34

    # nozzle 63: 378 mod 256 = 0x7A gives columns 2 and 3 as 3 and 1
    data, _ = beats[1]
    assert (data >> 126) & 3 == 3
    assert (data >> 254) & 3 == 1


# START and TILES

def test_start_and_tiles_order():
    pass_list = one_pass(pge.Descriptor(0x10000, 1, 1, 2, 1, 0, True))
    walk = pge.run_walk(low_byte_memory, pass_list, full_masks(), 0)

    assert len(walk.gathers) == 128
    assert walk.gathers[0] == 0x10100
    assert walk.gathers[1] == 0x10180
    assert walk.gathers[63] == 0x12080
    assert walk.gathers[64] == 0x10180
    assert walk.gathers[127] == 0x12100

    assert len(walk.beats) == 512
    assert [index for index, (_, last) in enumerate(walk.beats) if last] == [511]


# mask bits

def test_mask_clears_drops_and_bank_is_selected():
    masks = full_masks()
    masks[2] = [0] * pge.MASK_WORDS
    masks[2][7] = 1 | 1 << 127
    pass_list = one_pass(pge.Descriptor(0x2000, 1, 0, 0, 0, 2, True))

    def all_threes(address, count):
        return bytes([0xFF] * count)

    beats = list(pge.output_beats(all_threes, pass_list, masks, 0))

    # bit 0: nozzle 0 in column 14, bit 127: nozzle 63 in column 15
    assert beats[7][0] == 3 | 3 << 254
    assert all(data == 0 for index, (data, _) in enumerate(beats) if index != 7)


def test_full_mask_passes_every_drop():
    pass_list = one_pass(pge.Descriptor(0x2000, 1, 0, 0, 0, 1, True))

    def all_threes(address, count):
        return bytes([0xFF] * count)

    beats = list(pge.output_beats(all_threes, pass_list, full_masks(), 0))
    assert all(data == (1 << 256) - 1 for data, _ in beats)


# LAST and entry 63

def test_walk_stops_after_entry_63():
    pass_list = pge.empty_pass_list()
    pge.place(pass_list, 62, pge.Descriptor(0x1000, 1, 1, 0, 0, 0, False))
    pge.place(pass_list, 63, pge.Descriptor(0x8000, 1, 1, 0, 2, 0, False))
    walk = pge.run_walk(low_byte_memory, pass_list, full_masks(), 62)

    assert len(walk.gathers) == 64 + 3 * 64
    assert walk.gathers[64] == 0x8000
    assert [index for index, (_, last) in enumerate(walk.beats) if last] == [255, 1023]


def test_walk_stops_after_last():
    pass_list = pge.empty_pass_list()
    for entry in range(pge.DESCRIPTORS):
        pge.place(pass_list, entry, pge.Descriptor(0x100000 * entry, 1, 1, 0, 0, 0, False))
    pge.place(pass_list, 11, pge.Descriptor(0xB00000, 1, 1, 0, 0, 0, True))
    walked = pge.walk_descriptors(pass_list, 10)

    assert [descriptor.base for descriptor in walked] == [0xA00000, 0xB00000]


# descriptor fields

def test_base_low_bits_ignored_and_address_wraps():
    word0 = 0xFF_FFFF_FFFF | 1 << 40
    word1 = 1 << 24 | 1 << 38
    pass_list = pge.empty_pass_list()
    pass_list[126], pass_list[127] = word0, word1
    gathers = list(pge.gather_addresses(pass_list, 63))

    assert gathers[0] == 0xFF_FFFF_FF80
    assert gathers[64] == 0


def test_descriptor_fields_round_trip():
    descriptor = pge.Descriptor(0xAB_CDEF_0080, 0xFF_FFFF, 0xFF, 0xFFFF, 0xFFF, 3, True)
    word0, word1 = descriptor.encode()

    assert word0 == 0xFF_FFFF_AB_CDEF_0080
    assert word1 == 0x7F_FFFF_FFFF
    assert pge.Descriptor.decode(word0, word1 | 0xFFFF_FF80 << 32) == descriptor


def test_register_map():
    assert pge.pass_list_address(127, True) == pge.PASS_LIST_END
    assert pge.mask_address(3, 255, 3) == pge.MASK_END
    assert pge.mask_address(1, 2, 1) == 0x5024
    assert pge.ctrl_value(63) == 0x3F01


# pixel format

def test_beat_column_layout():
    data = bytearray(128)
    data[32] = 0x03
    data[33] = 0x80
    pixels = pge.burst_pixels(data)

    # beat 1 holds columns 128 to 255
    assert pixels[128] == 3
    assert pixels[135] == 2
    assert pixels.sum() == 5


# every drop of a walk against the formats, one at a time

def test_beats_against_drop_formula():
    pass_list, masks, first = pge.default_case()
    walk = pge.run_walk(pge.pattern_memory, pass_list, masks, first)

    index = 0
    for descriptor in pge.walk_descriptors(pass_list, first):
        bank = masks[descriptor.mask]
        for tile in range(descriptor.tile_count):
            for j in range(0, 256, 17):
                data, _ = walk.beats[index + j]
                for n in range(0, 64, 5):
                    address = descriptor.gather_address(tile, n)
                    for half, column in enumerate((2 * j, 2 * j + 1)):
                        drop = (pge.pattern_byte(address + column // 4) >> 2 * (column % 4)) & 3
                        if not (bank[j] >> (64 * half + n)) & 1:
                            drop = 0
                        assert (data >> (128 * half + 2 * n)) & 3 == drop
            index += 256
    assert index == len(walk.beats)


# test case files

def test_case_files(tmp_path):
    pass_list, masks, first = pge.default_case()
    walk = pge.write_case(tmp_path, pass_list, masks, first)

    header_lines = (tmp_path / "header.hex").read_text().splitlines()
    header = [int(line, 16) for line in header_lines if not line.startswith("//")]
    assert header == [5, len(walk.gathers), len(walk.beats)]

    lines = [line for line in (tmp_path / "beats.hex").read_text().splitlines() if not line.startswith("//")]
    assert len(lines) == len(walk.beats) == 4 * 256
    assert all(len(line) == 65 for line in lines)
    data, last = walk.beats[-1]
    assert int(lines[-1], 16) == data | 1 << 256
    assert last


@pytest.mark.parametrize("count", [0, 129])
def test_pass_list_size_checked(count):
    with pytest.raises(ValueError):
        pge.walk_descriptors([0] * count, 0)


# A1: four free credits for the first gather of a tile

@pytest.mark.parametrize("revision, free, first, expected", [
    ("A0", 1, True, True),
    ("A0", 0, False, False),
    ("A1", 3, True, False),
    ("A1", 4, True, True),
    ("A1", 1, False, True),
    ("A1", 0, False, False),
])
def test_credit_rule(revision, free, first, expected):
    assert pge.may_issue(free, first, revision) == expected


def test_first_gather_waits_for_four_credits():
    # two tiles of four gathers on four credits, 10 cycles of latency, bursts back in order at a beat a cycle:
    # the first four bursts return their credits at cycles 13, 17, 21 and 25
    firsts = [True, False, False, False] * 2
    a0 = [issue for issue, _ in pge.burst_schedule(firsts, 10, "A0", credits=4)]
    a1 = [issue for issue, _ in pge.burst_schedule(firsts, 10, "A1", credits=4)]

    assert a0 == [0, 1, 2, 3, 13, 17, 21, 25]
    assert a1 == [0, 1, 2, 3, 25, 26, 27, 28]


def test_four_credit_rule_keeps_the_rate_at_32_credits():
    # at 100 cycles of latency 32 credits cover the bursts in flight with room to spare, so the first gather's
    # wait for four credits never leaves a gap in the returned data
    firsts = ([True] + [False] * 63) * 4
    for revision in pge.REVISIONS:
        starts = [start for _, start in pge.burst_schedule(firsts, 100, revision)]
        assert starts == list(range(100, 100 + 4 * len(firsts), 4))


def test_revision_is_checked():
    with pytest.raises(ValueError):
        pge.credits_needed(True, "B0")


# A1: INT_STATUS.UNDERRUN

def stream(*parts):
    """(out_valid, out_ready) per cycle: ("beats", n) given at once, ("gap", n) with the sink ready,
    ("stall", n) with the sink not ready and no beat, ("held", n) with a beat held by the sink."""
    trace = []
    for kind, count in parts:
        trace += [{"beats": (1, 1), "gap": (0, 1), "stall": (0, 0), "held": (1, 0)}[kind]] * count
    return trace


def test_no_underrun_after_a_start_from_idle():
    # latency before the first beat, 16 cycles of start-up pause, then two more tiles and the drain
    trace = stream(("gap", 120), ("beats", 256), ("gap", 16), ("beats", 512), ("gap", 3))

    assert pge.underrun_cycles(trace, "A1") == []


def test_no_underrun_while_the_sink_is_not_ready():
    trace = stream(("gap", 10), ("beats", 256), ("gap", 16), ("beats", 300), ("stall", 5), ("held", 4),
                   ("beats", 212), ("gap", 2))

    assert pge.underrun_cycles(trace, "A1") == []


def test_one_cycle_gap_sets():
    trace = stream(("gap", 10), ("beats", 256), ("gap", 16), ("beats", 100), ("gap", 1), ("beats", 156))

    assert pge.underrun_cycles(trace, "A1") == [10 + 256 + 16 + 100]


def test_gap_in_the_first_tile_sets():
    trace = stream(("gap", 10), ("beats", 5), ("gap", 1), ("beats", 251), ("gap", 16), ("beats", 256))

    assert pge.underrun_cycles(trace, "A1") == [15]


def test_late_third_tile_sets_but_late_second_tile_does_not():
    # the second tile 40 cycles late only lengthens the start-up pause; the third 10 cycles late leaves a gap
    trace = stream(("gap", 10), ("beats", 256), ("gap", 56), ("beats", 256), ("gap", 10), ("beats", 256))

    assert pge.underrun_cycles(trace, "A1") == list(range(10 + 256 + 56 + 256, 10 + 256 + 56 + 256 + 10))


def test_no_pause_in_a_run_of_one_tile():
    trace = stream(("gap", 10), ("beats", 256), ("gap", 4))

    assert pge.underrun_cycles(trace, "A1") == []
    assert pge.underrun_cycles(stream(("gap", 3), ("beats", 100), ("gap", 2), ("beats", 156)), "A1") == [103, 104]


def test_a0_has_no_underrun():
    trace = stream(("gap", 10), ("beats", 100), ("gap", 1), ("beats", 156))

    assert pge.underrun_cycles(trace, "A0") == []


def test_underrun_bit_is_sticky_and_cleared_by_writing_one():
    registers = pge.InterruptRegisters("A1")
    registers.write_enable(0xFFFF_FFFF)
    registers.clock(underrun=True)
    registers.clock()

    assert registers.status == pge.INT_UNDERRUN
    assert registers.enable == pge.INT_DONE | pge.INT_RD_ERR
    assert not registers.irq

    registers.clock(clear=pge.INT_DONE | pge.INT_RD_ERR)
    assert registers.status == pge.INT_UNDERRUN

    registers.clock(underrun=True, clear=pge.INT_UNDERRUN)
    assert registers.status == pge.INT_UNDERRUN

    registers.clock(clear=0xFFFF_FFFF)
    assert registers.status == 0

    registers.clock(done=True, underrun=True)
    assert registers.irq
    registers.reset()
    assert registers.status == 0


def test_a0_int_status_has_no_bit_2():
    registers = pge.InterruptRegisters("A0")
    registers.clock(done=True, underrun=True)

    assert registers.status == pge.INT_DONE
