#!/usr/bin/env python3
# generated here: every file in tests/cases/ (the .hex case files and README.rst)
# rerun after a change to the model or to this script, and commit the output with it

import random
import sys
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

from zbs_model import (
    BUS_PHASES, CHECKSUM_ROW, LANES, LANE_ROWS, REGISTER_CTRL, REGISTER_FAULT, REGISTER_TOL,
    ROW_WORDS, RECIPROCAL_SATURATED, S_WORD, FAULT_BADIDX, FAULT_LOST, FAULT_LANES, ENTRY_MASK,
    Solver, complex_carry_save, complex_product, lmem_address, load_update, pack_complex,
    reciprocal, resolve_carry_save, set_point_word, sign_extend, zmem_address,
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

def run_case(init, records, lane_mults=4):
    solver = Solver(lane_mults)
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
        result = solver.step(record.during)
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


def converge_case():
    rng, z, v0, s, y = feeder_case(3003, 400)
    records = [
        Step(tolerance=0x0010, during=scaled_set_points(rng, s, 10, 0.5, 1.5)),
        Step(tolerance=0x0010),
        Step(tolerance=0x0010),
        AhbWrite(REGISTER_CTRL, 1),
        Step(tolerance=0x0004),
    ]
    purpose = ("Convergence below the cap: a flat step, a step with changed set points, a step with "
               "nothing changed that starts from the converged solution and converges in iteration 1, "
               "and a flat step at a tighter tolerance.")
    return Case("converge", purpose, init_writes(z, v0, y, s), records)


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


def saturate_case():
    rng = random.Random(6006)
    z = [[(0, 0)] * BUS_PHASES for _ in range(BUS_PHASES)]
    feeder = feeder_impedance(list(range(8)))
    for row in range(24):
        z[row][:24] = feeder[row][:24]
    v0 = [NO_LOAD[k % 3] for k in range(BUS_PHASES)]
    s, y = feeder_loads(rng, 300)
    roles = {}

    # constant currents: Z row zero, V0 fixed and Y extreme, so each current is at or near a rail
    constant = {
        24: ((V_SCALE, 0), (32767, 0)),
        25: ((V_SCALE, 0), (-32768, -32768)),
        26: ((0, V_SCALE), (32767, 0)),
        27: ((-V_SCALE, V_SCALE), (32767, 32767)),
        28: ((8192, -8192), (12000, 20000)),
        29: ((-V_SCALE, 0), (-32768, 0)),
    }
    for k, (voltage, admittance) in constant.items():
        v0[k] = voltage
        y[k] = admittance
        s[k] = (0, 0)
        roles[k] = "constant current"
    constant_currents = {k: load_update(*v0[k], *y[k], *s[k]) for k in constant}

    # zero voltage: I = 0 whatever Y and S are
    for k in (30, 31):
        v0[k] = (0, 0)
        roles[k] = "zero voltage"

    # |V|^2 from 1 LSB (saturated reciprocal) up to 8
    magnitudes = {32: (1, 0), 33: (0, -1), 34: (-2, 3), 35: (40, -30), 36: (1000, -1000), 37: (2000, 0),
            38: (-32768, -32768)}
    for k, voltage in magnitudes.items():
        v0[k] = voltage
        roles[k] = "small or large voltage magnitude"

    # rows of extreme products that cancel, so their sum stays in range; they leave out bus-phase 29,
    # whose current changes in the last step
    for k in range(39, 44):
        while True:
            row = {c: (rng.choice((-32768, -32767, 32767, rng.randint(-32768, 32767))),
                       rng.choice((-32768, 32767, rng.randint(-32768, 32767))))
                   for c in range(24, 29)}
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

    # rows that saturate; row 46 swings from one rail to the other in the last step
    z[44][24] = (32767, 0)
    z[45][25] = (32767, 0)
    z[46][29] = (32767, 0)
    v0[46] = (0, 0)
    z[47][28] = (1000, 0)
    v0[47] = (30000, 0)
    for k in range(44, 48):
        roles[k] = "saturating row"

    records = [
        Step(tolerance=0x0010),
        Step(tolerance=0x0010,
             before=[set_point_word(33, -32768, 32767), set_point_word(30, 32767, -32768),
                     set_point_word(36, -12000, -4000), set_point_word(9, s[9][0] * 2, s[9][1] * 2)]),
        AhbWrite(lmem_address(29, 0), pack_complex(32767, -32768)),
        Step(tolerance=0x0010),
    ]
    purpose = ("A short feeder (buses 0 to 7) beside bus-phases built to reach the limits: constant "
               "currents at the rails, zero voltages, squared voltage magnitudes from 1 LSB to 8, rows of extreme products "
               "that cancel (the carry-save sign case), and rows whose results saturate.")
    return Case("saturate", purpose, init_writes(z, v0, y, s), records, roles)


CASES = (smoke_case, workload_case, converge_case, saturate_case, fault_case, setpoints_case)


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
        for step in steps:
            flags = {k: step.beats[k] >> 40 & 1 for k in range(BUS_PHASES)}
            if any(flags[k] != (case.roles.get(k) == "saturating row") for k in range(BUS_PHASES)):
                problems.append("saturation flags differ from the rows built to saturate")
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
    if case.name != "saturate":
        lowest = min(abs(complex(*solver.voltage(k))) for k in range(BUS_PHASES)) / V_SCALE
        notes = f"Lowest voltage magnitude after the last step: {lowest:.3f} per unit."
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
    return (f"Bus-phases 0 to 23 are the feeder; the others are built for the limits ({listing}). "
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
