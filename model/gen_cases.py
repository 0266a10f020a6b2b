#!/usr/bin/env python3
# generated here: every file in tests/cases/ (the .hex case files and README.rst)
# rerun after a change to the model or to this script, and commit the output with it

import random
import sys
import textwrap
from dataclasses import dataclass, field
from math import cos, isqrt, pi, sin
from pathlib import Path

from zbs_model import (
    BUS_PHASES, CHECKSUM_ROW, LANES, LANE_ROWS, REGISTER_CTRL, REGISTER_FAULT, REGISTER_TOL,
    ROW_WORDS, RECIPROCAL_SATURATED, SAT, S_WORD, FAULT_BADIDX, FAULT_LOST, FAULT_LANES, ENTRY_MASK,
    Solver, complex_carry_save, complex_product, lmem_address, load_update, pack_complex,
    reciprocal, resolve_carry_save, set_point_word, sign_extend, unpack_complex, zmem_address,
    zmem_image,
)

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
END_MARKER = 0xFFFFFFFFFFFFFFFF
STEP_RECORD = 0x01
AHB_RECORD = 0x03
FLAG_RESET = 0x01


@dataclass
class Step:
    tolerance: int
    before: list = field(default_factory=list)
    during: list = field(default_factory=list)
    reset: bool = False
    iterations: int = 0
    fault: int = 0
    converged: bool = False
    saturated: bool = False
    beats: list = field(default_factory=list)
    flat: bool = False
    max_changes: list = field(default_factory=list)
    fault_register: int = 0
    differences: list = field(default_factory=list)
    loads: list = field(default_factory=list)


@dataclass
class AhbWrite:
    address: int
    data: int


@dataclass
class Case:
    name: str
    purpose: str
    init: list
    records: list
    roles: dict = field(default_factory=dict)
    saturating: list = field(default_factory=list)


# file format

def encode_step(step):
    flags_in = FLAG_RESET if step.reset else 0
    flags_out = int(step.converged) | (int(step.saturated) << 1)
    header = ((STEP_RECORD << 56) | (len(step.before) << 48) | (len(step.during) << 40)
              | (flags_in << 32) | (step.tolerance << 16) | (step.iterations << 12)
              | (step.fault << 8) | flags_out)
    return [header] + list(step.before) + list(step.during) + list(step.beats)


def encode_records(records):
    words = []
    for record in records:
        if isinstance(record, Step):
            words += encode_step(record)
        else:
            words.append((AHB_RECORD << 56) | (record.address << 32) | record.data)
    return words + [END_MARKER]


def encode_init(writes):
    return [(address << 32) | data for address, data in writes] + [END_MARKER]


def write_hex(path, words):
    path.write_text("".join(f"{word:016X}\n" for word in words))


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def parse_init(words):
    writes = []
    for word in words:
        if word == END_MARKER:
            return writes
        if word >> 48:
            raise ValueError(f"init word {word:016X} has bits above the address")
        writes.append(((word >> 32) & 0xFFFF, word & ENTRY_MASK))
    raise ValueError("init file has no end marker")


def parse_records(words):
    records = []
    position = 0
    while True:
        word = words[position]
        position += 1
        if word == END_MARKER:
            if position != len(words):
                raise ValueError("words after the end marker")
            return records
        kind = word >> 56
        if kind == AHB_RECORD:
            records.append(AhbWrite((word >> 32) & 0xFFFF, word & ENTRY_MASK))
            continue
        if kind != STEP_RECORD:
            raise ValueError(f"unknown record {word:016X}")
        before_count = (word >> 48) & 0xFF
        during_count = (word >> 40) & 0xFF
        step = Step(tolerance=(word >> 16) & 0xFFFF,
                    reset=bool((word >> 32) & FLAG_RESET),
                    iterations=(word >> 12) & 0xF,
                    fault=(word >> 8) & 0xF,
                    converged=bool(word & 1),
                    saturated=bool(word & 2))
        step.before = words[position:position + before_count]
        position += before_count
        step.during = words[position:position + during_count]
        position += during_count
        step.beats = words[position:position + BUS_PHASES]
        position += BUS_PHASES
        if len(step.beats) != BUS_PHASES:
            raise ValueError("step record cut short")
        records.append(step)


# running a case through the model

class TracingSolver(Solver):
    # keeps, for each iteration, every row's change (new minus old V) and, for each load update, the
    # iteration it ran in (0 for the initial pass), k, |V|^2 and S
    def __init__(self, lane_mults=4):
        super().__init__(lane_mults)
        self.differences = []
        self.loads = []
        self.iteration_number = 0

    def initial_pass(self, flat):
        self.iteration_number = 0
        super().initial_pass(flat)

    def iteration(self, number):
        self.iteration_number = number
        before = [self.voltage(k) for k in range(BUS_PHASES)]
        result = super().iteration(number)
        self.differences.append([(new[0] - old[0], new[1] - old[1])
                                 for new, old in zip((self.voltage(k) for k in range(BUS_PHASES)), before)])
        return result

    def load_current(self, k, v):
        self.loads.append((self.iteration_number, k, v[0] * v[0] + v[1] * v[1], self.power(k)))
        return super().load_current(k, v)


def run_case(init, records, lane_mults=4):
    solver = TracingSolver(lane_mults)
    for address, data in init:
        solver.ahb_write(address, data)
    for record in records:
        if isinstance(record, AhbWrite):
            solver.ahb_write(record.address, record.data)
            continue
        if record.reset:
            solver.compute_reset()
        for data in record.before:
            solver.set_point(data, busy=False)
        solver.ahb_write(REGISTER_TOL, record.tolerance)
        solver.differences = []
        solver.loads = []
        result = solver.step(record.during)
        record.differences = solver.differences
        record.loads = solver.loads
        record.iterations = result.iterations
        record.fault = result.fault
        record.converged = result.converged
        record.saturated = result.saturated
        record.beats = result.beats
        record.flat = result.flat
        record.max_changes = result.max_changes
        record.fault_register = solver.fault
    return solver


# memory image as AHB writes

def init_writes(z, v0, y, s):
    writes = []
    for lane in range(LANES):
        image = zmem_image(z, lane)
        for word in range((CHECKSUM_ROW + 1) * ROW_WORDS):
            writes.append((zmem_address(lane, word, 0), image[word] & ENTRY_MASK))
            writes.append((zmem_address(lane, word, 1), image[word] >> 32))
    for k in range(BUS_PHASES):
        writes.append((lmem_address(k, 0), pack_complex(*y[k])))
        writes.append((lmem_address(k, 1), pack_complex(*v0[k])))
    for k in range(BUS_PHASES):
        writes.append((lmem_address(S_WORD + k, 0), pack_complex(*s[k])))
    return writes


# synthetic feeder: 12.47 kV, 10 MVA base, 16 buses below the substation

BASE_POWER = 10.0e6
BASE_IMPEDANCE = 12.47e3 ** 2 / BASE_POWER
Z_SCALE = 4096
V_SCALE = 16384

# parent of each bus (-1 is the substation); buses 0 to 7 form the trunk
PARENT = (-1, 0, 1, 2, 3, 4, 5, 6, 2, 8, 9, 4, 11, 6, 13, 14)
LENGTH_KM = (1.2, 0.8, 0.9, 0.7, 0.8, 0.6, 0.9, 0.7, 0.6, 0.5, 0.7, 0.8, 0.6, 0.5, 0.6, 0.4)

# phase impedance matrices in ohm per km (self on the diagonal, mutual off it)
TRUNK_LINE = (
    (complex(0.284, 0.670), complex(0.097, 0.312), complex(0.098, 0.263)),
    (complex(0.097, 0.312), complex(0.290, 0.653), complex(0.095, 0.239)),
    (complex(0.098, 0.263), complex(0.095, 0.239), complex(0.287, 0.662)),
)
LATERAL_LINE = (
    (complex(0.462, 0.781), complex(0.094, 0.301), complex(0.095, 0.254)),
    (complex(0.094, 0.301), complex(0.469, 0.768), complex(0.093, 0.231)),
    (complex(0.095, 0.254), complex(0.093, 0.231), complex(0.465, 0.775)),
)

# substation transformer and source, per unit, equal sequence impedances
SOURCE_IMPEDANCE = complex(0.004, 0.045)


def quantise(value, scale):
    return int((value * scale + 0.5) // 1)


def path_to_source(bus):
    path = set()
    while bus >= 0:
        path.add(bus)
        bus = PARENT[bus]
    return path


def feeder_impedance(buses):
    # entry (i, j) sums the phase impedances of the branches common to the paths of i and j
    paths = {bus: path_to_source(bus) for bus in buses}
    size = 3 * len(buses)
    z = [[(0, 0)] * BUS_PHASES for _ in range(BUS_PHASES)]
    for row in range(size):
        for column in range(size):
            bus_row, phase_row = divmod(row, 3)
            bus_column, phase_column = divmod(column, 3)
            total = SOURCE_IMPEDANCE * BASE_IMPEDANCE if phase_row == phase_column else 0
            for branch in sorted(paths[buses[bus_row]] & paths[buses[bus_column]]):
                line = TRUNK_LINE if branch < 8 else LATERAL_LINE
                total += LENGTH_KM[branch] * line[phase_row][phase_column]
            total /= BASE_IMPEDANCE
            z[row][column] = (quantise(total.real, Z_SCALE), quantise(total.imag, Z_SCALE))
    return z


# no-load voltages at 0, -120 and +120 degrees, magnitude 1.0
SQRT3_HALF = 3 ** 0.5 / 2
NO_LOAD = ((V_SCALE, 0),
           (-V_SCALE // 2, -quantise(SQRT3_HALF, V_SCALE)),
           (-V_SCALE // 2, quantise(SQRT3_HALF, V_SCALE)))

# reactive to active power ratios of the loads (power factor 0.98 to 0.85 lagging)
REACTIVE_RATIOS = (0.20, 0.33, 0.48, 0.62)


def power_to_injection(active_kw, reactive_kvar):
    # loads draw power, so the injected S and Y are the negated load values
    scale = 1e3 / BASE_POWER * Z_SCALE
    return -quantise(active_kw * scale, 1), -quantise(reactive_kvar * scale, 1)


def feeder_loads(rng, level_kw):
    s = []
    y = []
    for k in range(BUS_PHASES):
        active = rng.randint(level_kw // 4, level_kw) if rng.random() > 0.1 else 0
        ratio = rng.choice(REACTIVE_RATIOS)
        constant_impedance = rng.choice((0.0, 0.2, 0.3, 0.4))
        constant_power = active * (1 - constant_impedance)
        s.append(power_to_injection(constant_power, constant_power * ratio))
        # Y = conj(S_load) / |V|^2 at 1.0 per unit, negated
        real, imaginary = power_to_injection(active * constant_impedance, active * constant_impedance * ratio)
        y.append((real, -imaginary))

    # 300 kvar capacitor bank per phase at buses 5 and 12: Y_load = +jB, so Y = -jB
    susceptance = quantise(300e3 / BASE_POWER, Z_SCALE)
    for bus in (5, 12):
        for phase in range(3):
            real, imaginary = y[3 * bus + phase]
            y[3 * bus + phase] = (real, imaginary - susceptance)
    return s, y


def scaled_set_points(rng, s, count, low, high):
    words = []
    for k in sorted(rng.sample(range(BUS_PHASES), count)):
        factor = rng.uniform(low, high)
        words.append(set_point_word(k, quantise(s[k][0] * factor, 1), quantise(s[k][1] * factor, 1)))
    return words


def feeder_case(seed, level_kw):
    rng = random.Random(seed)
    z = feeder_impedance(list(range(16)))
    v0 = [NO_LOAD[k % 3] for k in range(BUS_PHASES)]
    s, y = feeder_loads(rng, level_kw)
    return rng, z, v0, s, y


# cases

def smoke_case():
    rng, z, v0, s, y = feeder_case(1001, 120)
    records = [Step(tolerance=0x0010)]
    return Case("smoke", "One flat step on the feeder at normal load.", init_writes(z, v0, y, s), records)


def workload_case():
    rng, z, v0, s, y = feeder_case(2002, 800)
    records = []
    for number in range(5):
        during = scaled_set_points(rng, s, 24, 0.2, 1.8) if number < 4 else []
        records.append(Step(tolerance=0, during=during))
    purpose = ("Five back-to-back steps at the iteration cap (TOL = 0) on a heavily loaded feeder. "
               "Set points are sent only during steps, so each step can start as soon as the last beat "
               "of the one before is accepted.")
    return Case("workload", purpose, init_writes(z, v0, y, s), records)


# bus-phases cut off from the converge feeder: their Z rows and columns are zero, so each V equals its V0 and a
# V0 written between steps sets the change of the next step's first iteration exactly
ISOLATED = (0, 1, 46, 47)

# (TOL, {k: change of V0}) for each step after the feeder has converged
TOLERANCE_STEPS = (
    # largest change at TOL and at TOL + 1, from negative and positive real and imaginary differences,
    # in the first rows and in the last
    (16, {0: (-16, 0)}),
    (16, {47: (0, -16)}),
    (16, {46: (-17, 0)}),
    (16, {1: (0, -17)}),
    (32, {0: (0, -32), 47: (-32, 0)}),
    (32, {1: (32, 0), 46: (0, 32)}),
    (33, {0: (34, 0)}),
    (33, {47: (0, 34)}),

    # large changes whose bits below 13, 14 and 15 are within TOL
    (16, {46: (0x2005, 0)}),
    (16, {1: (0, -0x2005)}),
    (16, {0: (-0x4005, 0)}),
    (16, {47: (0, 0x4005)}),
    (32, {46: (0x800B, 0)}),
    (32, {47: (0, -0x800B)}),

    # the full swing, 65535, against TOL = 65534; the first also takes the imaginary part of 1 to 32767
    (65534, {46: (-65535, 0), 1: (0, 55170)}),
    (65534, {1: (0, -65535)}),
)


def converge_case():
    rng, z, v0, s, y = feeder_case(3003, 400)
    for k in ISOLATED:
        z[k] = [(0, 0)] * BUS_PHASES
        for row in z:
            row[k] = (0, 0)
        s[k] = (0, 0)
        y[k] = (0, 0)
    records = [
        Step(tolerance=0x0010, during=scaled_set_points(rng, s, 10, 0.5, 1.5)),
        Step(tolerance=0x0010),
        Step(tolerance=0x0010),
        AhbWrite(REGISTER_CTRL, 1),
        Step(tolerance=0x0004),
    ]
    voltages = {k: list(v0[k]) for k in ISOLATED}
    for tolerance, changes in TOLERANCE_STEPS:
        for k, change in changes.items():
            for part in range(2):
                voltages[k][part] += change[part]
                if not -32768 <= voltages[k][part] <= 32767:
                    raise ValueError(f"converge: V0 of {k} leaves the 16-bit range")
            records.append(AhbWrite(lmem_address(k, 1), pack_complex(*voltages[k])))
        records.append(Step(tolerance=tolerance))

    # the case may be played again after a compute reset that restores only S, so V0 is put back
    for k in ISOLATED:
        records.append(AhbWrite(lmem_address(k, 1), pack_complex(*v0[k])))
    roles = {k: "isolated" for k in ISOLATED}
    purpose = ("Convergence below the cap: a flat step, a step with changed set points, a step with "
               "nothing changed that starts from the converged solution and converges in iteration 1, "
               "and a flat step at a tighter tolerance. Bus-phases "
               f"{', '.join(str(k) for k in ISOLATED)} have zero Z rows and columns, so their V is V0; "
               "the steps after the fourth each follow a write to one or two of these V0 and set the "
               "largest change exactly: equal to TOL (converged) and TOL + 1 (not converged), from "
               "negative and positive real and imaginary differences; changes above 8192 whose bits "
               "below bit 13, 14 or 15 are within TOL; and the full swing of 65535 against TOL = 65534. "
               "The last records write the initial V0 back, so the case can be played again from a compute "
               "reset.")
    return Case("converge", purpose, init_writes(z, v0, y, s), records, roles)


def fault_case():
    rng, z, v0, s, y = feeder_case(4004, 150)
    images = [zmem_image(z, lane) for lane in range(LANES)]
    records = [Step(tolerance=0x0010)]
    targets = []
    for lane in range(LANES):
        j = 3 + 4 * lane
        column = 7 + 11 * lane
        targets.append((lane, j * ROW_WORDS + column // 2, column & 1, 4 + lane))
    for lane in range(LANES):
        column = 20 + 9 * lane
        targets.append((lane, CHECKSUM_ROW * ROW_WORDS + column // 2, column & 1, 18 + lane))
    for lane, word, half, bit in targets:
        clean = (images[lane][word] >> (32 * half)) & ENTRY_MASK
        address = zmem_address(lane, word, half)
        records.append(AhbWrite(address, clean ^ (1 << bit)))
        records.append(Step(tolerance=0x0010, before=scaled_set_points(rng, s, 2, 0.5, 1.5)))
        records.append(AhbWrite(address, clean))
        records.append(AhbWrite(REGISTER_FAULT, FAULT_LANES))
    places = ", ".join(f"lane {lane} word {word} bit {32 * half + bit}" for lane, word, half, bit in targets)
    purpose = ("A clean step, then one corrupted Z word in lanes 0, 1 and 2 in turn, then one corrupted "
               "checksum-share word in each lane, each with a single bit flipped "
               f"({places}). Each corrupted word is restored and FAULT cleared (write one to clear) "
               "after its step.")
    return Case("fault", purpose, init_writes(z, v0, y, s), records)


def setpoints_case():
    rng, z, v0, s, y = feeder_case(5005, 150)

    def point(k, factor, ignored=0):
        base = s[k % BUS_PHASES]
        return set_point_word(k, quantise(base[0] * factor, 1), quantise(base[1] * factor, 1), ignored)

    records = [
        # same index twice while idle, bad indices (64 and 112 would alias to 0 and 48 in six bits)
        Step(tolerance=0x0010,
             before=[point(5, 2.0), point(5, 0.5), point(48, 3.0), point(64, 3.0), point(7, 1.8, 0xA5A5A5),
                     point(112, 3.0), point(255, 3.0)],
             during=[point(10, 2.5), point(10, 0.2), point(20, 2.0), point(50, 2.0), point(33, 1.7)]),
        # an idle set point overrides the one left pending for index 20
        Step(tolerance=0x0010,
             before=[point(20, 0.1)],
             during=[point(30, 2.2), point(31, 2.4), point(0, 1.9)]),
        # compute reset with three pending set points: they are lost and the step starts flat
        Step(tolerance=0x0010, reset=True, before=[point(12, 1.6)]),
        Step(tolerance=0x0010, before=[point(31, 0.4)]),
    ]
    purpose = ("Set points before and during steps, one index twice (the later wins), indices above 47 "
               "(dropped, FAULT.BADIDX), an idle set point after a pending one for the same index, and a "
               "compute reset with set points pending (lost, FAULT.LOST, next step flat).")
    return Case("setpoints", purpose, init_writes(z, v0, y, s), records)


def lead_voltage(rng, position):
    # a V whose |V|^2 has its leading one at the given bit
    if position == 31:
        return (-32768, -32768)
    low = 1 << position
    high = (1 << (position + 1)) - 1
    while True:
        real = rng.randint(-min(isqrt(high), 32768), min(isqrt(high), 32767))
        least = max(0, low - real * real)
        smallest = isqrt(least) + (isqrt(least) ** 2 < least)
        largest = min(isqrt(high - real * real), 32767)
        if smallest <= largest:
            imaginary = rng.randint(smallest, largest) * rng.choice((-1, 1))
            return real, imaginary


def reciprocal_power(rng, voltage):
    # S that puts Y_eff near 20000 LSBs (12000 for |V| above 0.5), at a random angle
    magnitude = voltage[0] ** 2 + voltage[1] ** 2
    target = 12000 if magnitude >= 1 << 26 else 20000
    angle = rng.uniform(0, 2 * pi)
    scale = reciprocal(magnitude)
    return tuple(SAT(round(target * part * 65536 / scale), 16) for part in (cos(angle), sin(angle)))


# rail rows in each lane: A rows (Z = 1024 - 1024j) and B rows (Z = -1024 + 1024j) in column 12, whose
# current is 32767, add (32767, -32767) and (-32767, 32767) to V0; V0 for each state, with r, a and b
# drawn from 1 to 2047 and o from 2 to 2047
RAIL_STATES = (
    ("the real part one LSB beyond its rail (A high, B low)", lambda r, a, b, o: ((1, r), (-2, -r))),
    ("the imaginary part one LSB beyond its rail (A low, B high)", lambda r, a, b, o: ((-r, -2), (r, 1))),
    ("both parts at their rails", lambda r, a, b, o: ((0, -1), (-1, 0))),
    ("both parts 1 to 2047 LSBs inside their rails", lambda r, a, b, o: ((-a, b), (a, -b))),
    ("one part 2 to 2047 LSBs beyond its rail (A imaginary low, B real low)",
     lambda r, a, b, o: ((-r, -1 - o), (-1 - o, -r))),
)
RAIL_SATURATES = (True, True, False, False, True)
RAIL_A_ROWS = (39, 40, 41)
RAIL_B_ROWS = (42, 43, 44)
RECIPROCAL_SOURCES = tuple(range(20, 27))
RECIPROCAL_OBSERVERS = tuple(range(27, 34))
SATURATE_STEPS = 5


def saturate_case():
    rng = random.Random(6006)
    z = [[(0, 0)] * BUS_PHASES for _ in range(BUS_PHASES)]
    feeder = feeder_impedance(list(range(4)))
    for row in range(12):
        z[row][:12] = feeder[row][:12]
    v0 = [NO_LOAD[k % 3] for k in range(BUS_PHASES)]
    s, y = feeder_loads(rng, 300)
    roles = {}

    # constant currents: Z row zero, V0 fixed and Y extreme, so each current is at or near a rail
    constant = {
        12: ((V_SCALE, 0), (32767, 0)),
        13: ((V_SCALE, 0), (-32768, -32768)),
        14: ((0, V_SCALE), (32767, 0)),
        15: ((-V_SCALE, V_SCALE), (32767, 32767)),
        16: ((8192, -8192), (12000, 20000)),
        17: ((-V_SCALE, 0), (-32768, 0)),
    }
    for k, (voltage, admittance) in constant.items():
        v0[k] = voltage
        y[k] = admittance
        s[k] = (0, 0)
        roles[k] = "constant current"
    constant_currents = {k: load_update(*v0[k], *y[k], *s[k]) for k in constant}

    # zero voltage: I = 0 whatever Y and S are
    for k in (18, 19):
        v0[k] = (0, 0)
        roles[k] = "zero voltage"

    # reciprocal sources (Z row zero, Y zero) and the rows that show their currents: Z = 1024 in the source's
    # column and V0 = 0 give V = I of the source in the iteration before; |V|^2 of the sources sweeps the
    # leading-one positions 0 to 31 over the steps
    positions = list(range(32)) + [0, 1, 2]
    source_voltages = []
    for number in range(SATURATE_STEPS):
        voltages = {}
        for index, k in enumerate(RECIPROCAL_SOURCES):
            voltages[k] = lead_voltage(rng, positions[len(RECIPROCAL_SOURCES) * number + index])
        source_voltages.append(voltages)
    for source, observer in zip(RECIPROCAL_SOURCES, RECIPROCAL_OBSERVERS):
        v0[source] = source_voltages[0][source]
        y[source] = (0, 0)
        s[source] = reciprocal_power(rng, v0[source])
        z[observer][source] = (1024, 0)
        v0[observer] = (0, 0)
        y[observer] = (0, 0)
        s[observer] = (0, 0)
        roles[source] = "reciprocal source"
        roles[observer] = "current shown"

    # rows of extreme products that cancel, so their sum stays in range; they leave out bus-phase 17,
    # whose current changes in the last step
    for k in range(34, 39):
        while True:
            row = {c: (rng.choice((-32768, -32767, 32767, rng.randint(-32768, 32767))),
                       rng.choice((-32768, 32767, rng.randint(-32768, 32767))))
                   for c in range(12, 17)}
            total_re = 0
            total_im = 0
            for c, entry in row.items():
                product = complex_product(*entry, *constant_currents[c])
                total_re += product[0]
                total_im += product[1]
            if abs(total_re) < 2 ** 23 and abs(total_im) < 2 ** 23:
                break
        for c, entry in row.items():
            z[k][c] = entry
        v0[k] = (rng.randint(-8000, 8000), rng.randint(-8000, 8000))
        roles[k] = "extreme products"

    # rail rows: lane l takes state (number + l) mod 5 in step number, so each lane passes every state
    rail_voltages = []
    for number in range(SATURATE_STEPS):
        voltages = {}
        for lane, (row_a, row_b) in enumerate(zip(RAIL_A_ROWS, RAIL_B_ROWS)):
            state = (number + lane) % len(RAIL_STATES)
            draws = [rng.randint(1, 2047) for _ in range(3)] + [rng.randint(2, 2047)]
            voltages[row_a], voltages[row_b] = RAIL_STATES[state][1](*draws)
        rail_voltages.append(voltages)
    for row_a, row_b in zip(RAIL_A_ROWS, RAIL_B_ROWS):
        z[row_a][12] = (1024, -1024)
        z[row_b][12] = (-1024, 1024)
        for k in (row_a, row_b):
            v0[k] = rail_voltages[0][k]
            roles[k] = "rail row"

    # rows that saturate far beyond the rails; row 47 swings from one rail to the other in the last step
    z[45][12] = (32767, 0)
    z[46][13] = (32767, 0)
    z[47][17] = (32767, 0)
    v0[47] = (0, 0)
    for k in range(45, 48):
        roles[k] = "saturating row"

    records = [Step(tolerance=0x0010)]
    for number in range(1, SATURATE_STEPS):
        before = []
        for k, voltage in list(source_voltages[number].items()) + list(rail_voltages[number].items()):
            records.append(AhbWrite(lmem_address(k, 1), pack_complex(*voltage)))
        for k, voltage in source_voltages[number].items():
            before.append(set_point_word(k, *reciprocal_power(rng, voltage)))
        if number == 1:
            # an extreme S on a source and on a zero voltage, and a doubled feeder load
            before[0] = set_point_word(RECIPROCAL_SOURCES[0], -32768, 32767)
            before += [set_point_word(18, 32767, -32768), set_point_word(9, s[9][0] * 2, s[9][1] * 2)]
        if number == SATURATE_STEPS - 1:
            records.append(AhbWrite(lmem_address(17, 0), pack_complex(32767, -32768)))
        records.append(Step(tolerance=0x0010, before=before))

    expected = []
    for number in range(SATURATE_STEPS):
        rows = {45, 46, 47}
        for lane, (row_a, row_b) in enumerate(zip(RAIL_A_ROWS, RAIL_B_ROWS)):
            if RAIL_SATURATES[(number + lane) % len(RAIL_STATES)]:
                rows |= {row_a, row_b}
        expected.append(rows)
    purpose = ("A short feeder (buses 0 to 3) beside bus-phases built to reach the limits: constant "
               "currents at the rails, zero voltages, sources whose squared voltage magnitudes have their "
               "leading one at every bit from 0 to 31 over the steps, each with a row that shows its current, "
               "rows of extreme products that cancel (the carry-save sign case), rows in each lane that end "
               "one LSB and up to 2047 LSBs beyond each of the four rails (real and imaginary, high and low) "
               "or at and just inside them, and rows that saturate far beyond the rails. V0 of the sources "
               "and rail rows is written before each step after the first, and S of the sources is sent as "
               "idle set points.")
    return Case("saturate", purpose, init_writes(z, v0, y, s), records, roles, expected)


CASES = (smoke_case, workload_case, converge_case, saturate_case, fault_case, setpoints_case)


# properties of the converge and saturate cases

PARTS = ("re", "im")
RAILS = (("re", "high"), ("re", "low"), ("im", "high"), ("im", "low"))
RAIL_VALUES = {"high": 32767, "low": -32768}
NEAR_RAIL = 2048


def decisive_change(step, number):
    # the one row part whose change is the iteration's largest, as (k, part, difference), or None when tied
    largest = step.max_changes[number]
    found = [(k, PARTS[part], difference[part]) for k, difference in enumerate(step.differences[number])
             for part in range(2) if abs(difference[part]) == largest]
    return found[0] if len(found) == 1 else None


def tolerance_edges(steps):
    # (at or above, part, sign) of iterations whose largest change is TOL or TOL + 1, from a single row part
    edges = set()
    for step in steps:
        for number, change in enumerate(step.max_changes):
            relation = {step.tolerance: "at", step.tolerance + 1: "above"}.get(change)
            decisive = decisive_change(step, number)
            if relation and decisive:
                edges.add((relation, decisive[1], "negative" if decisive[2] < 0 else "positive"))
    return edges


def high_bit_changes(steps):
    # (bit, part) of iterations not converged whose largest change would be within TOL without that bit
    found = set()
    for step in steps:
        for number, change in enumerate(step.max_changes):
            decisive = decisive_change(step, number)
            for bit in (13, 14, 15):
                if decisive and change > step.tolerance and change >> bit & 1 and change - (1 << bit) <= step.tolerance:
                    found.add((bit, decisive[1]))
    return found


def rail_rows(steps):
    # (lane, part, rail, kind) seen in the beats: kind is "saturated" when only that part is at a rail
    # and the flag is set, "inside" for a part within 2048 LSBs of the rail with the flag clear, "at" for a
    # part at the rail with the flag clear
    found = set()
    for step in steps:
        for k, beat in enumerate(step.beats):
            values = dict(zip(PARTS, unpack_complex(beat & ENTRY_MASK)))
            saturated = beat >> 40 & 1
            for part, rail in RAILS:
                value = values[part]
                other = values[PARTS[1 - PARTS.index(part)]]
                distance = abs(value - RAIL_VALUES[rail])
                if saturated and distance == 0 and other not in RAIL_VALUES.values():
                    found.add((k % 3, part, rail, "saturated"))
                if not saturated and distance < NEAR_RAIL:
                    found.add((k % 3, part, rail, "inside"))
                    if distance == 0:
                        found.add((k % 3, part, rail, "at"))
    return found


def reciprocal_positions(steps, solver):
    # leading-one positions of |V|^2 in load updates whose current a later iteration uses (not the last
    # iteration's), whose S is not zero, and whose column of Z has an entry in a data row
    used_columns = {c for lane in range(LANES) for j in range(LANE_ROWS) for c in range(BUS_PHASES)
                    if solver.z_entry(lane, j, c) != (0, 0)}
    positions = set()
    for step in steps:
        for number, k, magnitude, power in step.loads:
            if number < step.iterations and power != (0, 0) and k in used_columns and magnitude:
                positions.add(magnitude.bit_length() - 1)
    return positions


# checks and summary

def carry_save_sign_cases(solver):
    # products with both current buffers that a 32-bit pair, sign-extended term by term, gets wrong
    count = 0
    for buffer in range(2):
        currents = [solver.current(buffer, c) for c in range(BUS_PHASES)]
        for lane in range(LANES):
            for j in range(LANE_ROWS):
                for c in range(BUS_PHASES):
                    entry = solver.z_entry(lane, j, c)
                    exact = complex_product(*entry, *currents[c])
                    terms = complex_carry_save(*entry, *currents[c], width=32)
                    extended = [sign_extend(term, 32, 40) for term in terms]
                    real = resolve_carry_save(extended[0], extended[1])
                    imaginary = resolve_carry_save(extended[2], extended[3])
                    if (real, imaginary) != exact:
                        count += 1
    return count


def check_case(case, solver):
    steps = [record for record in case.records if isinstance(record, Step)]
    problems = []
    if case.name == "workload":
        if any(step.iterations != 6 for step in steps):
            problems.append("a workload step ended before the cap")
    if case.name == "converge":
        counts = [step.iterations for step in steps]
        if 1 not in counts or any(count > 5 for count in counts):
            problems.append(f"converge iterations {counts}")
        if not all(step.converged for step in steps):
            problems.append("a converge step did not converge")
        edges = {(relation, part, "negative") for relation in ("at", "above") for part in PARTS}
        if not edges <= tolerance_edges(steps):
            problems.append(f"changes at TOL and TOL + 1 missing: {sorted(edges - tolerance_edges(steps))}")
        bits = {(bit, part) for bit in (13, 14, 15) for part in PARTS}
        if not bits <= high_bit_changes(steps):
            problems.append(f"large changes missing: {sorted(bits - high_bit_changes(steps))}")
        if not any(65535 in step.max_changes and step.tolerance == 65534 for step in steps):
            problems.append("no change of 65535 against TOL = 65534")
        initial = Solver()
        for address, data in case.init:
            initial.ahb_write(address, data)
        if initial.zmem != solver.zmem or initial.lmem[:S_WORD] != solver.lmem[:S_WORD]:
            problems.append("Z, Y or V0 differ from the initial image after the last record")
    if case.name == "fault":
        expected = [0] + [1 << lane for lane in range(LANES)] * 2
        if [step.fault for step in steps] != expected:
            problems.append(f"fault pattern {[step.fault for step in steps]}")
    elif any(step.fault for step in steps):
        problems.append("checksum fault in a clean case")
    if case.name == "setpoints":
        if not steps[0].fault_register & FAULT_BADIDX or not steps[2].fault_register & FAULT_LOST:
            problems.append("BADIDX or LOST not seen")
        if not steps[2].flat:
            problems.append("step after the reset was not flat")
    if case.name == "saturate":
        for step, rows in zip(steps, case.saturating):
            if {k for k in range(BUS_PHASES) if step.beats[k] >> 40 & 1} != rows:
                problems.append("saturation flags differ from the rows built to saturate")
        kinds = {(lane, part, rail, kind) for lane in range(LANES) for part, rail in RAILS
                 for kind in ("saturated", "inside", "at")}
        if not kinds <= rail_rows(steps):
            problems.append(f"rail rows missing: {sorted(kinds - rail_rows(steps))}")
        if reciprocal_positions(steps, solver) != set(range(32)):
            problems.append(f"leading-one positions missing: "
                            f"{sorted(set(range(32)) - reciprocal_positions(steps, solver))}")
        if carry_save_sign_cases(solver) == 0:
            problems.append("no carry-save sign case")
    return problems


def step_notes(step):
    notes = []
    if step.reset:
        notes.append("reset")
    if step.flat:
        notes.append("flat")
    if step.before:
        notes.append(f"{len(step.before)} before")
    if step.during:
        notes.append(f"{len(step.during)} during")
    return ", ".join(notes) or "-"


def summary_table(case):
    rows = [("step", "start", "TOL", "iterations", "max dV per iteration", "converged", "saturated",
             "FAULT[2:0]")]
    number = 0
    for record in case.records:
        if not isinstance(record, Step):
            continue
        number += 1
        rows.append((str(number), step_notes(record), str(record.tolerance), str(record.iterations),
                     " ".join(str(change) for change in record.max_changes),
                     "yes" if record.converged else "no", "yes" if record.saturated else "no",
                     f"{record.fault:03b}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def case_notes(case, solver):
    steps = [record for record in case.records if isinstance(record, Step)]
    if case.name != "saturate":
        feeder = [k for k in range(BUS_PHASES) if k not in case.roles]
        lowest = min(abs(complex(*solver.voltage(k))) for k in feeder) / V_SCALE
        notes = f"Lowest voltage magnitude of the feeder after the last step: {lowest:.3f} per unit."
        if case.name == "converge":
            at = sum(step.max_changes[-1] == step.tolerance for step in steps)
            above = sum(change == step.tolerance + 1 for step in steps for change in step.max_changes)
            notes += (f" The largest change of the last iteration equals TOL in {at} steps, and that of an "
                      f"iteration equals TOL + 1 in {above}.")
        if case.name == "setpoints":
            notes += (f" FAULT after the last step is {solver.fault:#04x} (LOST set by the reset, BADIDX "
                      f"cleared by it); pending after the last step {solver.pending:#014x}.")
        return notes
    groups = {}
    for k, role in sorted(case.roles.items()):
        groups.setdefault(role, []).append(str(k))
    listing = "; ".join(f"{role}: {', '.join(members)}" for role, members in groups.items())
    currents = [solver.current(0, c) for c in range(BUS_PHASES)]
    zero = sum(1 for k in range(BUS_PHASES) if solver.voltage(k) == (0, 0))
    scales = [reciprocal(solver.voltage(k)[0] ** 2 + solver.voltage(k)[1] ** 2) for k in range(BUS_PHASES)]
    saturated_reciprocal = sum(1 for scale in scales if scale == RECIPROCAL_SATURATED)
    saturated_rows = sum(solver.vmem[k] >> 32 & 1 for k in range(BUS_PHASES))
    rail_currents = sum(1 for current in currents if 32767 in current or -32768 in current)
    states = "; ".join(f"{number}, {state[0]}" for number, state in enumerate(RAIL_STATES))
    return (f"Bus-phases 0 to 11 are the feeder; the others are built for the limits ({listing}). "
            f"The rail rows are A rows ({', '.join(str(k) for k in RAIL_A_ROWS)}, Z = 1024 - 1024j) and "
            f"B rows ({', '.join(str(k) for k in RAIL_B_ROWS)}, Z = -1024 + 1024j), in column 12, whose "
            f"current of 32767 adds 32767 to one part and -32767 to the other. In step n the rows of lane l "
            f"are in state (n - 1 + l) mod 5, the other part kept in range: {states}. "
            f"Over the case, the squared voltage magnitude in load updates whose currents are used has its "
            f"leading one at {len(reciprocal_positions(steps, solver))} of the 32 bit positions. "
            f"In the last step {saturated_rows} rows saturate, {zero} bus-phases have V = 0, "
            f"{saturated_reciprocal} have a saturated reciprocal and {rail_currents} currents sit at a rail. "
            f"{carry_save_sign_cases(solver)} complex products with the last two current vectors would be "
            f"off by 2^32 if their carry-save pairs were formed at 32 bits and sign-extended term by term.")


README_HEAD = """\
Test cases
==========

Every file in this folder is generated by ``model/gen_cases.py`` from the bit-exact model
``model/zbs_model.py``, this file included. Do not edit them by hand. To regenerate them, run
``python3 model/gen_cases.py`` from the repository root and commit the result with the change to the
model or the generator. The generator is deterministic, and ``python3 -m pytest model -q`` fails when
the committed files differ from what it writes.

Each case is a pair of ``$readmemh`` files of 64-bit words without comments, ending in the marker
``FFFFFFFFFFFFFFFF``. ``<case>.init.hex`` holds the AHB word writes made before the first step (address
in bits 47:32, data in bits 31:0): all 408 used words of each Z memory, Y and V0 of every bus-phase,
and the active S of every bus-phase. ``<case>.steps.hex`` holds the step records and AHB write records
in the order the testbench plays them. A step record is followed by its set points sent while idle,
its set points sent during the step, and the 48 expected voltage beats. The testbench pulses ``rst_n``
first when the record asks for it, then sends the idle set points, writes TOL, and starts the step.
FAULT[2:0] in a step record is the register's value after the step. The tables below also give the
model's largest voltage change in each iteration (Q2.14 LSBs), which is not seen at the ports.

The feeder is synthetic: 16 buses on a radial three-phase feeder at 12.47 kV with mutual coupling
between phases, Z in Q4.12 and no-load voltages of 1.0 at 0, -120 and +120 degrees in Q2.14. Loads are
constant power plus constant impedance, with two capacitor banks. Values are per unit on a 10 MVA base,
which puts the largest Z entry at {largest} LSBs and keeps a bus-phase's S at tens to hundreds of LSBs
(a larger base would sharpen Z and coarsen S). S and Y are stored with the sign of an injection (a
load's values negated), so V = V0 + Z I with Z the positive-resistance Z-bus matrix.

Cases
-----
"""


def readme_text(cases, solvers):
    feeder = feeder_impedance(list(range(16)))
    largest = max(max(abs(part) for part in entry) for row in feeder for entry in row)
    lines = [README_HEAD.format(largest=f"{largest:,}")]
    for case in cases:
        solver = solvers[case.name]
        steps = sum(1 for record in case.records if isinstance(record, Step))
        writes = sum(1 for record in case.records if isinstance(record, AhbWrite))
        lines.append(f"``{case.name}``")
        lines.append("~" * (len(case.name) + 4))
        lines.append("")
        paragraph = (f"{case.purpose} Initial writes: {len(case.init)}. Steps: {steps}. "
                     f"AHB write records: {writes}. {case_notes(case, solver)}")
        lines.append(textwrap.fill(paragraph, width=100))
        lines.append("")
        lines += summary_table(case)
        lines.append("")
    return "\n".join(lines)


def generate(directory=CASES_DIRECTORY):
    directory.mkdir(parents=True, exist_ok=True)
    cases = []
    solvers = {}
    failures = []
    for build in CASES:
        case = build()
        solver = run_case(case.init, case.records)
        failures += [f"{case.name}: {problem}" for problem in check_case(case, solver)]
        write_hex(directory / f"{case.name}.init.hex", encode_init(case.init))
        write_hex(directory / f"{case.name}.steps.hex", encode_records(case.records))
        cases.append(case)
        solvers[case.name] = solver
    text = readme_text(cases, solvers)
    (directory / "README.rst").write_text(text)
    return cases, text, failures


def main():
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES_DIRECTORY
    cases, text, failures = generate(directory)
    for case in cases:
        print(case.name)
        print("\n".join(summary_table(case)))
        print()
    for failure in failures:
        print(f"error: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
