import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pfe_model import (  # noqa: E402
    ACCEPTED,
    CTRL,
    ERROR,
    ID,
    LATE,
    MASK,
    OKAY,
    SHIFT,
    STATUS,
    AmbiguousTiming,
    Config,
    Encoder,
    Registers,
    WeightMemory,
    column_from_beats,
    encode_point,
    offset_feature,
    requantize,
    rne_shift,
    sat8,
    weight_address,
)


def identity_weights():
    """Channel 3n+f passes input 3n+f straight through, with unit scale."""
    words = [0] * 64
    for k in range(24):
        words[k] |= 1 << (8 * k)
    for channel in range(64):
        words[56 + channel // 16] |= 1 << (16 * (channel % 16))
    return WeightMemory(words)


# rounding

@pytest.mark.parametrize("value, shift, expected", [
    (5, 1, 2),
    (7, 1, 4),
    (-5, 1, -2),
    (-7, 1, -4),
    (6, 2, 2),
    (10, 2, 2),
    (14, 2, 4),
    (-6, 2, -2),
    (-10, 2, -2),
    (9, 2, 2),
    (11, 2, 3),
    (-9, 2, -2),
    (-11, 2, -3),
    (3, 0, 3),
    (-3, 0, -3),
    (1 << 40, 31, 512),
    ((3 << 30), 31, 2),
    ((1 << 30), 31, 0),
    (-(1 << 30), 31, 0),
    (-(3 << 30), 31, -2),
])
def test_round_to_nearest_even(value, shift, expected):
    assert rne_shift(value, shift) == expected


@pytest.mark.parametrize("value, expected", [
    (127, 127), (128, 127), (40000, 127), (-128, -128), (-129, -128), (-65535, -128), (0, 0),
])
def test_saturation(value, expected):
    assert sat8(value) == expected


def test_offset_saturates_after_rounding():
    assert offset_feature(300, 0, 1) == 127
    assert offset_feature(0, 255, 1) == -128
    assert offset_feature(0, 255, 0) == -128
    assert offset_feature(254, 0, 1) == 127
    assert offset_feature(255, 0, 1) == 127
    assert offset_feature(3, 0, 1) == 2
    assert offset_feature(1, 0, 1) == 0


def test_requantize_relu_and_saturation():
    assert requantize(100, 0, 1, 0) == 100
    assert requantize(200, 0, 1, 0) == 127
    assert requantize(-5, 0, 1, 0) == 0
    assert requantize(3, 0, 1, 1) == 2
    assert requantize(5, 0, 1, 1) == 2
    assert requantize(10, -7, 0xFFFF, 17) == 1
    assert requantize(-(1 << 23), -(1 << 23), 0xFFFF, 31) == 0
    assert requantize((1 << 23) - 1, (1 << 23) - 1, 0xFFFF, 31) == 127
    assert requantize(1, 0, 3, 1) == 2


# window classes

def session(config=None):
    return Encoder(identity_weights(), config or Config())


def test_window_distance_classes():
    encoder = session()
    encoder.push(encode_point(100, 1, 0, 1000))
    assert encoder.push(encode_point(100, 1, 0, 1031)) == "binned"
    assert encoder.push(encode_point(100, 1, 1, 1032)) == "binned"
    assert encoder.push(encode_point(100, 1, 2, 1032 + 40000)) == "late"
    assert encoder.push(encode_point(100, 1, 2, 1032 + 32768 + 100)) == "late"
    assert encoder.push(encode_point(100, 1, 2, 1032 + 32 + 32000)) == "binned"
    assert encoder.counters.late == 2


def test_closed_pair_is_late():
    encoder = session()
    encoder.push(encode_point(100, 1, 0, 100))
    encoder.push(encode_point(100, 1, 0, 103))
    assert encoder.push(encode_point(100, 1, 1, 102)) == "binned"
    assert encoder.push(encode_point(100, 1, 1, 101)) == "late"
    assert encoder.push(encode_point(100, 1, 1, 100)) == "late"
    encoder.push(encode_point(100, 1, 0, 104))
    assert encoder.push(encode_point(100, 1, 2, 103)) == "binned"
    assert encoder.push(encode_point(100, 1, 2, 102)) == "binned"


def test_wrap_is_in_window():
    encoder = session()
    encoder.push(encode_point(100, 1, 0, 65534))
    assert encoder.push(encode_point(100, 1, 0, 1)) == "binned"
    encoder.flush()
    assert [p.column for p in encoder.points] == [65534, 1]


def test_ambiguous_half_distance_is_refused():
    encoder = session()
    encoder.push(encode_point(100, 1, 0, 0))
    encoder.push(encode_point(100, 1, 0, 20))
    with pytest.raises(AmbiguousTiming):
        encoder.push(encode_point(100, 1, 0, 20 + 32768 - 10))


def test_masked_points_do_not_set_base():
    encoder = session(Config(mask=0b0101))
    assert encoder.push(encode_point(100, 1, 0, 5000, tag=1)) == "masked"
    assert encoder.push(encode_point(0, 1, 0, 6000, tag=0)) == "masked"
    assert encoder.push(encode_point(100, 1, 0, 10, tag=2)) == "binned"
    assert encoder.push(encode_point(100, 1, 0, 40, tag=0)) == "binned"
    assert encoder.counters.masked == 2


# depth test

def test_nearest_return_and_ties():
    encoder = session()
    encoder.push(encode_point(500, 10, 3, 7))
    encoder.push(encode_point(400, 20, 3, 7))
    encoder.push(encode_point(400, 30, 3, 7))
    encoder.push(encode_point(450, 40, 3, 7))
    encoder.push(encode_point(0, 50, 3, 7, tag=1))
    encoder.push(encode_point(400, 25, 4, 7), last=True)
    assert [(p.ring, p.range) for p in encoder.points] == [(3, 400), (4, 400)]
    assert encoder.points[1].inputs[3:6] == [0, -5, 1]
    assert encoder.counters.masked == 1


# neighbor rules

def test_neighbor_inputs_and_order():
    encoder = session(Config(range_shift=1, intensity_shift=0))
    encoder.push(encode_point(100, 50, 5, 11))
    encoder.push(encode_point(90, 60, 4, 10))
    encoder.push(encode_point(107, 40, 5, 12))
    encoder.push(encode_point(103, 45, 6, 12), last=True)
    order = [(p.ring, p.column) for p in encoder.points]
    assert order == [(4, 10), (5, 11), (5, 12), (6, 12)]
    center = encoder.points[1]
    assert center.inputs[0:3] == [-5, 10, 1]
    assert center.inputs[3:6] == [0, 0, 0]
    assert center.inputs[12:15] == [4, -10, 1]
    assert center.inputs[21:24] == [2, -5, 1]
    assert sum(center.inputs[6:12]) == 0
    assert sum(center.inputs[15:21]) == 0
    assert center.features[0:3] == [0, 10, 1]


def test_ring_edges_are_missing():
    encoder = session()
    encoder.push(encode_point(100, 50, 0, 20))
    encoder.push(encode_point(100, 50, 127, 20))
    encoder.push(encode_point(100, 50, 1, 20))
    encoder.push(encode_point(100, 50, 126, 20), last=True)
    by_ring = {p.ring: p.inputs for p in encoder.points}
    assert by_ring[0][0:9] == [0] * 9
    assert by_ring[0][18:21] == [0, 0, 1]
    assert by_ring[127][15:24] == [0] * 9
    assert by_ring[127][3:6] == [0, 0, 1]


def test_frame_end_separates_neighbors():
    encoder = session()
    encoder.push(encode_point(100, 50, 9, 40), last=True)
    encoder.push(encode_point(100, 50, 9, 41), last=True)
    assert [p.inputs[9:15] for p in encoder.points] == [[0] * 6, [0] * 6]


def test_left_neighbor_after_empty_pair():
    encoder = session()
    encoder.push(encode_point(100, 50, 2, 0))
    encoder.push(encode_point(100, 50, 2, 4))
    encoder.push(encode_point(100, 50, 2, 5))
    encoder.push(encode_point(100, 50, 2, 35))
    encoder.push(encode_point(100, 50, 2, 36), last=True)
    points = {p.column: p for p in encoder.points}
    assert points[4].inputs[9:12] == [0, 0, 0]
    assert points[35].inputs[9:12] == [0, 0, 0]
    assert points[35].inputs[12:15] == [0, 0, 1]
    assert points[36].inputs[9:12] == [0, 0, 1]


# output beats

def test_beats_carry_column_high_bits_on_beat_one():
    encoder = session()
    encoder.push(encode_point(0x1234, 50, 77, 0xABCD), last=True)
    beats = encoder.beats()
    assert [b[2] for b in beats] == [0, 0, 0, 1]
    users = [b[1] for b in beats]
    assert users[0] & 0x7F == 77
    assert users[0] >> 16 == 0x1234
    assert (users[1] >> 7) & 0x1FF == 0xABCD >> 9
    assert (users[2] >> 7) & 0x1FF == 0xABCD & 0x1FF
    assert column_from_beats(users[0], users[1]) == 0xABCD


def test_jump_fixes_the_tail():
    encoder = session()
    encoder.push(encode_point(100, 1, 0, 1000))
    encoder.push(encode_point(100, 1, 0, 1044))
    assert encoder.tail_known == 1042
    assert encoder.push(encode_point(100, 1, 1, 1042 + 32767)) == "binned"
    assert encoder.tail_known == 1042 + 32766
    encoder.push(encode_point(100, 1, 0, 1042 + 32769))
    assert encoder.tail_known is None


# register map

def test_id_reads_release_1_2():
    assert Registers().transfer(False, ID) == (OKAY, 0x50460014)


def test_other_sizes_are_refused():
    registers = Registers()
    for size in (0, 1, 3, 4, 5, 6, 7):
        assert registers.transfer(True, CTRL, 1, size) == (ERROR, 0)
    assert registers.transfer(False, CTRL) == (OKAY, 0)


@pytest.mark.parametrize("address", [
    CTRL, SHIFT, MASK, STATUS, ACCEPTED, LATE, ID, 0x024, 0x7FC,
    weight_address(5, 0), weight_address(5, 3), weight_address(63, 7),
])
@pytest.mark.parametrize("offset", [1, 2, 3])
@pytest.mark.parametrize("write", [False, True])
def test_unaligned_transfer_is_refused(address, offset, write):
    registers = Registers(list(range(64)))
    registers.counters.late = 7
    before = registers.state()
    assert registers.transfer(write, address | offset, 0xFFFFFFFF) == (ERROR, 0)
    assert registers.state() == before
    assert registers.transfer(write, address, 0xFFFFFFFF)[0] == OKAY


def test_unaligned_part_seven_does_not_commit():
    old = 0x1111 << 200
    new = sum((0xA0 + part) << (32 * part) for part in range(8))
    registers = Registers([old] * 64)
    for part in range(7):
        assert registers.transfer(True, weight_address(9, part), 0xA0 + part)[0] == OKAY
    for part in range(7):
        assert registers.transfer(True, weight_address(9, part) | 1 + part % 3, 0)[0] == ERROR
    assert registers.transfer(True, weight_address(9, 7) | 1, 0xA7)[0] == ERROR
    assert registers.memory.words[9] == old
    assert registers.transfer(True, weight_address(9, 7), 0xA7)[0] == OKAY
    assert registers.memory.words[9] == new
    assert registers.memory.words[8] == old


def test_shift_and_mask_locked_while_enabled():
    registers = Registers()
    assert registers.transfer(True, SHIFT, 0x0012_0A05)[0] == OKAY
    assert registers.transfer(True, CTRL, 1)[0] == OKAY
    assert registers.transfer(True, MASK, 0x3)[0] == ERROR
    assert registers.transfer(True, weight_address(0, 0), 0)[0] == ERROR
    assert registers.transfer(True, CTRL | 2, 0)[0] == ERROR
    assert registers.transfer(False, CTRL) == (OKAY, 1)
    assert registers.transfer(False, SHIFT) == (OKAY, 0x0012_0A05)
    assert registers.transfer(False, MASK) == (OKAY, 0xF)
