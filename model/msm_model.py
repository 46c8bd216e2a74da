#!/usr/bin/env python3
# ---------------------------------------------------------------------
# msm_model.py: bit-exact reference model of msm_engine
# ---------------------------------------------------------------------

import argparse
import math
import pathlib
import random
import sys

# ---------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------

VALUE_BITS = 24
VALUE_MIN = -(1 << (VALUE_BITS - 1))
VALUE_MAX = (1 << (VALUE_BITS - 1)) - 1
FRACTION_BITS = 11
ROUNDING = 1 << (FRACTION_BITS - 1)
TAPS = 6
MIN_SIZE = 3
MAX_SIZE = 24
MAX_TERMS = 4
VALUES_PER_WORD = 8


def sat24(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


def round_shift(value):
    # Python's >> on int is an arithmetic shift (towards minus infinity)
    return (value + ROUNDING) >> FRACTION_BITS


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fir_line(line, coefs):
    size = len(line)
    result = []
    for i in range(size):
        total = 0
        for k in range(-(TAPS - 1), TAPS):
            total += coefs[abs(k)] * line[(i + k) % size]
        result.append(sat24(round_shift(total)))
    return result


# Grids are lists indexed [z][y][x]
def new_grid(sizes, value=0):
    nx, ny, nz = sizes
    return [[[value] * nx for _ in range(ny)] for _ in range(nz)]


def pass_x(grid, sizes, coefs):
    nx, ny, nz = sizes
    out = new_grid(sizes)
    for z in range(nz):
        for y in range(ny):
            out[z][y] = fir_line(grid[z][y], coefs)
    return out


def pass_y(grid, sizes, coefs):
    nx, ny, nz = sizes
    out = new_grid(sizes)
    for z in range(nz):
        for x in range(nx):
            line = fir_line([grid[z][y][x] for y in range(ny)], coefs)
            for y in range(ny):
                out[z][y][x] = line[y]
    return out


def pass_z(grid, sizes, coefs):
    nx, ny, nz = sizes
    out = new_grid(sizes)
    for y in range(ny):
        for x in range(nx):
            line = fir_line([grid[z][y][x] for z in range(nz)], coefs)
            for z in range(nz):
                out[z][y][x] = line[z]
    return out


def run_term(charge, sizes, coefs, weight):
    after_x = pass_x(charge, sizes, coefs[0])
    after_y = pass_y(after_x, sizes, coefs[1])
    after_z = pass_z(after_y, sizes, coefs[2])
    nx, ny, nz = sizes
    return [[[sat24(round_shift(after_z[z][y][x] * weight))
              for x in range(nx)] for y in range(ny)] for z in range(nz)]


def run_level(charge, sizes, terms):
    """terms is a list of (coefs, weight), coefs being [cx, cy, cz]."""
    nx, ny, nz = sizes
    potential = None
    for coefs, weight in terms:
        term = run_term(charge, sizes, coefs, weight)
        if potential is None:
            potential = term
        else:
            potential = [[[sat24(potential[z][y][x] + term[z][y][x])
                           for x in range(nx)] for y in range(ny)]
                         for z in range(nz)]
    return potential


# ---------------------------------------------------------------------
# Stream words
# ---------------------------------------------------------------------

def pack_word(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFFFFF) << (VALUE_BITS * k)
    return word


def unpack_word(word):
    return [signed(word >> (VALUE_BITS * k), VALUE_BITS)
            for k in range(VALUES_PER_WORD)]


def words_along(size):
    return (size + VALUES_PER_WORD - 1) // VALUES_PER_WORD


def charge_beats(charge, sizes, filler=None):
    """Beats in z-major order. filler(x) gives the value sent for x >= nx."""
    nx, ny, nz = sizes
    beats = []
    for z in range(nz):
        for y in range(ny):
            for w in range(words_along(nx)):
                values = []
                for k in range(VALUES_PER_WORD):
                    x = VALUES_PER_WORD * w + k
                    if x < nx:
                        values.append(charge[z][y][x])
                    else:
                        values.append(filler(x) if filler else 0)
                beats.append(pack_word(values))
    return beats


def potential_beats(potential, sizes):
    """Beats in x-major order, zero at z >= nz."""
    nx, ny, nz = sizes
    beats = []
    for x in range(nx):
        for y in range(ny):
            for w in range(words_along(nz)):
                values = []
                for k in range(VALUES_PER_WORD):
                    z = VALUES_PER_WORD * w + k
                    values.append(potential[z][y][x] if z < nz else 0)
                beats.append(pack_word(values))
    return beats


# ---------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------

ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_IRQ_ENABLE = 0x008
ADDR_ID = 0x00C
ADDR_GRID = 0x010
ADDR_TERMS = 0x014
ADDR_WEIGHT = 0x020
ADDR_COEF = 0x100
ADDR_COEF_END = ADDR_COEF + 0x60 * MAX_TERMS

ID_VALUE = 0x4D534D01
GRID_RESET = 0x00181818
WEIGHT_RESET = 0x0800

STATUS_BUSY = 1 << 0
STATUS_UNLOAD = 1 << 1
STATUS_CHARGE_VALID = 1 << 2
STATUS_LOADING = 1 << 3
STATUS_READY = 1 << 4
STATUS_DONE = 1 << 8
STATUS_START_ERR = 1 << 9
STATUS_TLAST_ERR = 1 << 10
STATUS_STICKY = STATUS_DONE | STATUS_START_ERR | STATUS_TLAST_ERR

OKAY = 0
SLVERR = 2


def weight_address(term):
    return ADDR_WEIGHT + 4 * term


def coef_address(term, axis, tap):
    return ADDR_COEF + 0x60 * term + 0x20 * axis + 4 * tap


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def grid_fields(value):
    return value & 0x1F, value >> 8 & 0x1F, value >> 16 & 0x1F


# ---------------------------------------------------------------------
# Engine at its ports, untimed
# ---------------------------------------------------------------------

class MsmEngine:
    """Registers, charge stream in and potential stream out.

    The model is untimed: a START that is accepted computes the level at
    once and queues its potential beats, so BUSY is never seen set, and
    UNLOAD stays set until the last queued beat has been taken.
    """

    def __init__(self):
        self.charge = new_grid((MAX_SIZE, MAX_SIZE, MAX_SIZE))
        self.reset_registers()
        self.reset_core()

    # Resets
    def reset_registers(self):
        self.irq_enable = 0
        self.grid = GRID_RESET
        self.terms = 1
        self.weights = [WEIGHT_RESET] * MAX_TERMS
        self.coefs = [[[0] * TAPS for _ in range(3)] for _ in range(MAX_TERMS)]
        self.sticky = 0

    def reset_core(self):
        # Grid buffers are kept, everything else of the clk domain clears
        self.loading = False
        self.charge_valid = False
        self.load_sizes = None
        self.load_beats = 0
        self.level_sizes = None
        self.unload = []

    # Register access
    def decode(self, address):
        address &= 0xFFC
        if address in (ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_ENABLE, ADDR_ID,
                       ADDR_GRID, ADDR_TERMS):
            return (address,)
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + 4 * MAX_TERMS:
            return ("weight", (address - ADDR_WEIGHT) // 4)
        if ADDR_COEF <= address < ADDR_COEF_END:
            offset = address - ADDR_COEF
            term, offset = divmod(offset, 0x60)
            axis, offset = divmod(offset, 0x20)
            tap = offset // 4
            if tap < TAPS:
                return ("coef", term, axis, tap)
        return None

    def status(self):
        value = self.sticky | STATUS_READY
        if self.unload:
            value |= STATUS_UNLOAD
        if self.charge_valid:
            value |= STATUS_CHARGE_VALID
        if self.loading:
            value |= STATUS_LOADING
        return value

    @property
    def irq(self):
        return bool(self.sticky & STATUS_DONE) and bool(self.irq_enable & 1)

    def read(self, address):
        target = self.decode(address)
        if target is None:
            return 0, SLVERR
        if target[0] == "weight":
            return self.weights[target[1]], OKAY
        if target[0] == "coef":
            _, term, axis, tap = target
            return self.coefs[term][axis][tap], OKAY
        value = {
            ADDR_CTRL: 0,
            ADDR_STATUS: self.status(),
            ADDR_IRQ_ENABLE: self.irq_enable,
            ADDR_ID: ID_VALUE,
            ADDR_GRID: self.grid,
            ADDR_TERMS: self.terms,
        }[target[0]]
        return value, OKAY

    def write(self, address, data, strobe=0xF):
        target = self.decode(address)
        if target is None:
            return SLVERR
        mask = strobe_mask(strobe)

        def merge(old, used):
            return (old & ~mask | data & mask) & used

        if target[0] == "weight":
            self.weights[target[1]] = merge(self.weights[target[1]], 0xFFFF)
        elif target[0] == "coef":
            _, term, axis, tap = target
            self.coefs[term][axis][tap] = merge(self.coefs[term][axis][tap], 0xFFF)
        elif target[0] == ADDR_CTRL:
            if strobe & 1 and data & 1:
                self.start()
        elif target[0] == ADDR_STATUS:
            if strobe & 2:
                self.sticky &= ~(data & STATUS_STICKY)
        elif target[0] == ADDR_IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, 0x1)
        elif target[0] == ADDR_GRID:
            value = merge(self.grid, 0x1F1F1F)
            if any(not MIN_SIZE <= size <= MAX_SIZE for size in grid_fields(value)):
                return SLVERR
            self.grid = value
        elif target[0] == ADDR_TERMS:
            value = merge(self.terms, 0x7)
            if not 1 <= value <= MAX_TERMS:
                return SLVERR
            self.terms = value
        return OKAY

    # Level
    def configuration(self):
        terms = []
        for term in range(self.terms):
            coefs = [[signed(c, 12) for c in axis] for axis in self.coefs[term]]
            terms.append((coefs, signed(self.weights[term], 16)))
        return terms

    def start(self):
        if not self.charge_valid or self.unload:
            self.sticky |= STATUS_START_ERR
            return False
        sizes = self.level_sizes
        nx, ny, nz = sizes
        charge = [[row[:nx] for row in plane[:ny]] for plane in self.charge[:nz]]
        potential = run_level(charge, sizes, self.configuration())
        beats = potential_beats(potential, sizes)
        self.unload = [(word, i == len(beats) - 1) for i, word in enumerate(beats)]
        return True

    # Streams
    def charge_beat(self, word, last):
        if not self.loading:
            self.load_sizes = grid_fields(self.grid)
            self.loading = True
            self.charge_valid = False
            self.load_beats = 0
        nx, ny, nz = self.load_sizes
        per_row = words_along(nx)
        total = nz * ny * per_row
        z, rest = divmod(self.load_beats, ny * per_row)
        y, w = divmod(rest, per_row)
        for k, value in enumerate(unpack_word(word)):
            x = VALUES_PER_WORD * w + k
            if x < nx:
                self.charge[z][y][x] = value
        self.load_beats += 1
        if bool(last) != (self.load_beats == total):
            self.sticky |= STATUS_TLAST_ERR
        if self.load_beats == total:
            self.loading = False
            self.charge_valid = True
            self.level_sizes = self.load_sizes
        return True

    def potential_beat(self):
        word, last = self.unload.pop(0)
        if last:
            self.sticky |= STATUS_DONE
        return word, last


# ---------------------------------------------------------------------
# Test cases for the testbench
# ---------------------------------------------------------------------

def gaussian_taps(width, scale=0.96):
    return [round(2047 * scale * math.exp(-(k / width) ** 2)) for k in range(TAPS)]


def random_charge(rng, sizes, limit):
    nx, ny, nz = sizes
    return [[[rng.randint(-limit, limit - 1) for _ in range(nx)]
             for _ in range(ny)] for _ in range(nz)]


def case_full_size(rng):
    sizes = (24, 24, 24)
    coefs = [gaussian_taps(1.6), gaussian_taps(2.1), gaussian_taps(1.3)]
    coefs[1][5] = -37
    return sizes, [(coefs, 0x1a40)], random_charge(rng, sizes, 1 << 20)


def case_odd_sizes(rng):
    sizes = (13, 7, 19)
    terms = []
    for _ in range(MAX_TERMS):
        coefs = [[rng.randint(-2048, 2047) for _ in range(TAPS)] for _ in range(3)]
        terms.append((coefs, rng.randint(-32768, 32767)))
    return sizes, terms, random_charge(rng, sizes, 1 << 23)


def case_small_wrap(rng):
    sizes = (3, 4, 5)
    terms = [([gaussian_taps(2.5), gaussian_taps(0.8), [-900, 1200, -300, 77, -5, 2047]],
              0x0800),
             ([[rng.randint(-2048, 2047) for _ in range(TAPS)] for _ in range(3)],
              -0x1234)]
    return sizes, terms, random_charge(rng, sizes, 1 << 21)


def case_extremes(rng):
    sizes = (5, 6, 4)
    top = [2047] * TAPS
    bottom = [-2048] * TAPS
    terms = [([top, top, top], 32767),
             ([bottom, top, bottom], -32768),
             ([top, bottom, top], 32767),
             ([bottom, bottom, top], 0x0800)]
    nx, ny, nz = sizes
    charge = [[[(VALUE_MAX, VALUE_MIN, 1, -1)[(x + y + z) % 4] if (x * y + z) % 3 else
                rng.choice((VALUE_MAX, VALUE_MIN))
                for x in range(nx)] for y in range(ny)] for z in range(nz)]
    return sizes, terms, charge


CASES = {
    "level_24x24x24_t1": case_full_size,
    "level_13x7x19_t4": case_odd_sizes,
    "level_3x4x5_t2": case_small_wrap,
    "level_5x6x4_t4_extreme": case_extremes,
}


def register_writes(sizes, terms):
    nx, ny, nz = sizes
    writes = [(ADDR_GRID, nx | ny << 8 | nz << 16), (ADDR_TERMS, len(terms))]
    for term, (coefs, weight) in enumerate(terms):
        writes.append((weight_address(term), weight & 0xFFFF))
        for axis in range(3):
            for tap in range(TAPS):
                writes.append((coef_address(term, axis, tap), coefs[axis][tap] & 0xFFF))
    return writes


def build_case(name, seed):
    """Runs one case through the port-level model and returns its files."""
    rng = random.Random(f"{name}:{seed}")
    sizes, terms, charge = CASES[name](rng)
    engine = MsmEngine()
    writes = register_writes(sizes, terms)
    for address, data in writes:
        assert engine.write(address, data) == OKAY
    beats = charge_beats(charge, sizes, filler=lambda x: rng.randint(VALUE_MIN, VALUE_MAX))
    for i, word in enumerate(beats):
        engine.charge_beat(word, i == len(beats) - 1)
    assert engine.status() & STATUS_CHARGE_VALID
    assert engine.write(ADDR_CTRL, 1) == OKAY
    assert not engine.status() & STATUS_START_ERR
    expected = []
    while engine.unload:
        expected.append(engine.potential_beat()[0])
    assert engine.status() & STATUS_DONE

    # Register writes: strobes [47:44], address [43:32], data [31:0].
    # A word with no strobe ends the list.
    config = [f"f_{address:03x}_{data:08x}" for address, data in writes]
    config.append("0_000_00000000")
    return {
        "config": config,
        "charge": [f"{word:048x}" for word in beats],
        "potential": [f"{word:048x}" for word in expected],
    }


def write_cases(out_dir, seed):
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in CASES:
        files = build_case(name, seed)
        for kind, lines in files.items():
            path = out_dir / f"{name}.{kind}.hex"
            header = (f"// {path.name}: {kind} of case {name}, generated by "
                      f"model/msm_model.py cases --seed {seed}, do not edit\n")
            path.write_text(header + "\n".join(lines) + "\n")
            print(f"wrote {path} ({len(lines)} words)")


def main(argv=None):
    parser = argparse.ArgumentParser(description="MSM engine reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write the test cases of the testbench")
    cases.add_argument("--out", default="tests/cases")
    cases.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    if args.command == "cases":
        write_cases(args.out, args.seed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
