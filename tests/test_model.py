# ---------------------------------------------------------------------
# test_model.py: unit tests of the reference model
# ---------------------------------------------------------------------

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import msm_model as m  # noqa: E402

# ---------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------


def test_delta_line_by_hand():
    # A single 1.0 at x = 0 spreads c0 + 2 c5 back to itself at n = 5
    coefs = [1024, 512, 256, 128, 64, 32]
    assert m.fir_line([2048, 0, 0, 0, 0], coefs) == [1088, 576, 384, 384, 576]


def test_delta_level_by_hand():
    sizes = (5, 5, 5)
    charge = m.new_grid(sizes)
    charge[0][0][0] = 2048
    cx = [1024, 512, 256, 128, 64, 32]
    half = [1024, 0, 0, 0, 0, 0]
    potential = m.run_level(charge, sizes, [([cx, half, half], 0x1000)])
    assert potential[0][0] == [544, 288, 192, 192, 288]
    rest = [potential[z][y][x] for z in range(5) for y in range(5) for x in range(5)
            if (y, z) != (0, 0)]
    assert rest == [0] * len(rest)


def test_wrap_at_three():
    # Taps -5..5 on three points: v0 sees c0 + 2 c3, v1 and v2 see c1 + c2 + c4 + c5
    coefs = [100, 200, 300, 400, 500, 600]
    assert m.fir_line([2048, 0, 0], coefs) == [900, 1600, 1600]
    assert m.fir_line([0, 2048, 0], coefs) == [1600, 900, 1600]


def test_wrap_at_four():
    coefs = [100, 200, 300, 400, 500, 600]
    # Output i takes v0 through every tap k with (i + k) mod 4 = 0
    assert m.fir_line([2048, 0, 0, 0], coefs) == [100 + 2 * 500,
                                                  200 + 400 + 600,
                                                  2 * 300,
                                                  200 + 400 + 600]


def test_symmetric_taps_match_direct_sum():
    coefs = [-2048, 2047, -1000, 5, 900, -7]
    line = [8388607, -8388608, 12345, -1, 0, 777, -4096]
    expected = []
    for i in range(len(line)):
        total = sum(coefs[abs(k)] * line[(i + k) % len(line)] for k in range(-5, 6))
        expected.append(max(-(1 << 23), min((1 << 23) - 1, (total + 1024) // 2048)))
    assert m.fir_line(line, coefs) == expected


@pytest.mark.parametrize("value, expected", [
    (1024, 1),        # +0.5 rounds up
    (1023, 0),
    (-1, 0),
    (-1024, 0),       # -0.5 rounds up, towards plus infinity
    (-1025, -1),
    (-3072, -1),      # -1.5 gives -1
    (-3073, -2),
    (-2048 * 5 - 1024, -5),
])
def test_rounding_of_negative_values(value, expected):
    assert m.round_shift(value) == expected


def test_negative_line_rounds_towards_plus_infinity():
    assert m.fir_line([-1, 0, 0], [1024, 0, 0, 0, 0, 0]) == [0, 0, 0]
    assert m.fir_line([-3, 0, 0], [1024, 0, 0, 0, 0, 0]) == [-1, 0, 0]
    assert m.fir_line([-5, 0, 0, 0, 0, 0], [1024, 0, 0, 0, 0, 0])[0] == -2


def test_saturation_of_a_pass():
    top = [2047] * 6
    assert m.fir_line([m.VALUE_MAX] * 24, top) == [m.VALUE_MAX] * 24
    assert m.fir_line([m.VALUE_MIN] * 24, top) == [m.VALUE_MIN] * 24
    assert m.fir_line([m.VALUE_MAX] * 24, [-2048] * 6) == [m.VALUE_MIN] * 24


def test_saturation_of_weight_and_accumulation():
    sizes = (3, 3, 3)
    charge = m.new_grid(sizes, m.VALUE_MAX)
    top = [2047] * 6
    one = [1024, 0, 0, 0, 0, 0]
    # The passes saturate, then the weight and then the sum of two terms
    level = m.run_level(charge, sizes, [([top, top, top], 32767), ([one, one, one], 0x7FFF)])
    assert {v for plane in level for row in plane for v in row} == {m.VALUE_MAX}
    level = m.run_level(charge, sizes, [([top, top, top], -32768), ([top, top, top], 32767)])
    assert {v for plane in level for row in plane for v in row} == {-1}


def test_intermediate_saturation_is_visible():
    # Without saturation after the x pass the second pass would cancel
    sizes = (3, 3, 3)
    charge = m.new_grid(sizes, m.VALUE_MAX)
    top = [2047] * 6
    minus_half = [-1024, 0, 0, 0, 0, 0]
    level = m.run_level(charge, sizes, [([top, minus_half, one_tap(2047)], 0x0800)])
    expected = m.round_shift(m.round_shift(m.VALUE_MAX * -1024) * 2047)
    expected = m.sat24(m.round_shift(expected * 0x0800))
    assert level[1][2][0] == expected


def one_tap(value):
    return [value, 0, 0, 0, 0, 0]


# ---------------------------------------------------------------------
# Streams and registers
# ---------------------------------------------------------------------


def test_word_packing():
    values = [-1, 0, 1, m.VALUE_MAX, m.VALUE_MIN, 5, -6, 7]
    word = m.pack_word(values)
    assert word & 0xFFFFFF == 0xFFFFFF
    assert word >> 96 & 0xFFFFFF == 0x800000
    assert m.unpack_word(word) == values


def test_beat_order():
    sizes = (10, 2, 3)
    grid = [[[1000 * z + 100 * y + x for x in range(10)] for y in range(2)] for z in range(3)]
    beats = m.charge_beats(grid, sizes, filler=lambda x: 99)
    assert len(beats) == 3 * 2 * 2
    assert m.unpack_word(beats[1]) == [8, 9, 99, 99, 99, 99, 99, 99]
    assert m.unpack_word(beats[2])[0] == 100
    assert m.unpack_word(beats[4])[0] == 1000
    out = m.potential_beats(grid, sizes)
    assert len(out) == 10 * 2 * 1
    assert m.unpack_word(out[0]) == [0, 1000, 2000, 0, 0, 0, 0, 0]
    assert m.unpack_word(out[1]) == [100, 1100, 2100, 0, 0, 0, 0, 0]
    assert m.unpack_word(out[2]) == [1, 1001, 2001, 0, 0, 0, 0, 0]


def test_reset_values():
    engine = m.MsmEngine()
    assert engine.read(m.ADDR_ID) == (0x4D534D01, m.OKAY)
    assert engine.read(m.ADDR_GRID) == (0x00181818, m.OKAY)
    assert engine.read(m.ADDR_TERMS) == (1, m.OKAY)
    assert engine.read(m.weight_address(3)) == (0x0800, m.OKAY)
    assert engine.read(m.coef_address(3, 2, 5)) == (0, m.OKAY)
    assert engine.read(m.ADDR_STATUS) == (m.STATUS_READY, m.OKAY)


def test_strobes_and_illegal_values():
    engine = m.MsmEngine()
    assert engine.write(m.ADDR_GRID, 0x00000005, 0b0001) == m.OKAY
    assert engine.read(m.ADDR_GRID)[0] == 0x00181805
    assert engine.write(m.ADDR_GRID, 0x00000002, 0b0001) == m.SLVERR
    assert engine.write(m.ADDR_GRID, 0x00190000, 0b0100) == m.SLVERR
    assert engine.read(m.ADDR_GRID)[0] == 0x00181805
    assert engine.write(m.ADDR_GRID, 0x00190518, 0b0011) == m.OKAY
    assert engine.read(m.ADDR_GRID)[0] == 0x00180518
    assert engine.write(m.ADDR_GRID, 0xFFE3E3E3, 0b0111) == m.OKAY
    assert engine.read(m.ADDR_GRID)[0] == 0x00030303
    assert engine.write(m.ADDR_TERMS, 0, 0xF) == m.SLVERR
    assert engine.write(m.ADDR_TERMS, 5, 0xF) == m.SLVERR
    assert engine.write(m.ADDR_TERMS, 0xFF04, 0xF) == m.OKAY
    assert engine.read(m.ADDR_TERMS)[0] == 4
    assert engine.write(m.coef_address(1, 2, 3) | 3, 0xFFFF_F8FF, 0b0010) == m.OKAY
    assert engine.read(m.coef_address(1, 2, 3))[0] == 0x800
    assert engine.write(m.weight_address(2), 0xABCD_1234, 0b0001) == m.OKAY
    assert engine.read(m.weight_address(2))[0] == 0x0834


@pytest.mark.parametrize("address", [0x018, 0x01C, 0x030, 0x0FC, 0x118, 0x11C, 0x27C,
                                     0x280, 0xFFC])
def test_unmapped_addresses(address):
    engine = m.MsmEngine()
    assert engine.read(address) == (0, m.SLVERR)
    assert engine.write(address, 0xFFFFFFFF) == m.SLVERR


def test_level_through_the_ports():
    sizes = (4, 3, 9)
    engine = m.MsmEngine()
    coefs = [[300, -200, 100, 50, -25, 12]] * 3
    assert engine.write(m.ADDR_GRID, 4 | 3 << 8 | 9 << 16) == m.OKAY
    for axis in range(3):
        for tap in range(6):
            engine.write(m.coef_address(0, axis, tap), coefs[axis][tap] & 0xFFF)
    engine.write(m.weight_address(0), 0xF000)
    assert engine.write(m.ADDR_CTRL, 1) == m.OKAY
    assert engine.read(m.ADDR_STATUS)[0] & m.STATUS_START_ERR
    engine.write(m.ADDR_STATUS, m.STATUS_START_ERR, 0b0010)
    charge = [[[x - 7 * y + 1000 * z for x in range(4)] for y in range(3)] for z in range(9)]
    beats = m.charge_beats(charge, sizes)
    for i, word in enumerate(beats):
        engine.charge_beat(word, i == 0)
    assert engine.read(m.ADDR_STATUS)[0] & m.STATUS_TLAST_ERR
    engine.write(m.ADDR_GRID, 0x00030303)
    engine.write(m.ADDR_IRQ_ENABLE, 1)
    engine.write(m.ADDR_CTRL, 1)
    out = []
    while engine.unload:
        out.append(engine.potential_beat())
    expected = m.run_level(charge, sizes, [(coefs, -0x1000)])
    assert [word for word, _ in out] == m.potential_beats(expected, sizes)
    assert [last for _, last in out] == [False] * (len(out) - 1) + [True]
    assert engine.irq
    engine.write(m.ADDR_STATUS, m.STATUS_DONE, 0b0001)
    assert engine.irq
    engine.write(m.ADDR_STATUS, m.STATUS_DONE, 0b0010)
    assert not engine.irq


def test_committed_cases_are_current(tmp_path):
    m.write_cases(tmp_path, seed=1)
    committed = ROOT / "tests" / "cases"
    for path in sorted(tmp_path.iterdir()):
        assert (committed / path.name).read_text() == path.read_text(), path.name
