import random
from fractions import Fraction

import pytest

import gen_cases
from zbs_model import (
    ACC_WIDTH, BUS_PHASES, FAULT_BADIDX, FAULT_LOST, LANE_ROWS, RECIPROCAL_SATURATED,
    REGISTER_CTRL, REGISTER_FAULT, REGISTER_PENDING0, REGISTER_PENDING1, RNE, S_WORD, SAT, SEED, USAT,
    Solver, accumulate, carry_save_multiply, checksum_mismatch, checksum_share, complex_carry_save,
    complex_product, finalise_row, lmem_address, load_update, pack_complex, reciprocal,
    resolve_carry_save, row_accumulate, set_point_word, sign_extend, to_signed,
)

EXTREMES = (-32768, -32767, -16384, -1, 0, 1, 16384, 32766, 32767)


# rounding and saturation

@pytest.mark.parametrize("x, n, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2),
    (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
    (1536, 10, 2), (2560, 10, 2), (-1536, 10, -2), (-2560, 10, -2),
])
def test_rne_points(x, n, expected):
    assert RNE(x, n) == expected


def test_rne_matches_exact_rounding_and_is_symmetric():
    generator = random.Random(1)
    for _ in range(20000):
        n = generator.randint(1, 20)
        x = generator.randint(-2 ** 40, 2 ** 40)
        assert RNE(x, n) == round(Fraction(x, 2 ** n))
        assert RNE(-x, n) == -RNE(x, n)


def test_saturation():
    assert SAT(32767, 16) == 32767
    assert SAT(32768, 16) == 32767
    assert SAT(-32768, 16) == -32768
    assert SAT(-32769, 16) == -32768
    assert SAT(12345, 16) == 12345
    assert USAT(-1, 24) == 0
    assert USAT(2 ** 24, 24) == 2 ** 24 - 1
    assert USAT(2 ** 24 - 1, 24) == 2 ** 24 - 1


# reciprocal

def test_seed_table():
    assert len(SEED) == 64
    assert SEED[0] == 65028
    assert SEED[63] == 32897
    for i, seed in enumerate(SEED):
        exact = Fraction(2 ** 23, 129 + 2 * i)
        assert exact - Fraction(1, 2) < seed < exact + Fraction(1, 2)
        assert exact.denominator != 2


def test_reciprocal_at_zero_and_tiny():
    assert reciprocal(0) == RECIPROCAL_SATURATED
    for m in (1, 2, 3, 255, 2 ** 19, 2 ** 20 - 1):
        assert reciprocal(m) == RECIPROCAL_SATURATED
    assert reciprocal(2 ** 20) < RECIPROCAL_SATURATED


def test_reciprocal_near_eight():
    assert reciprocal(2 ** 31) == 8192
    for m in (2 ** 31 - 1, 2 * 32767 ** 2, 2 ** 31 - 2 ** 20, 2 ** 30 + 1):
        assert abs(reciprocal(m) - 2 ** 44 / m) <= 1


def test_reciprocal_relative_error():
    # every m up to 2^31 (|V|^2 = 8) that does not saturate, 4096 points per octave
    worst = 0.0
    for position in range(20, 32):
        for step in range(4096):
            m = (1 << position) + (step << position) // 4096
            if m > 2 ** 31:
                break
            scale = reciprocal(m)
            if scale == RECIPROCAL_SATURATED:
                continue
            exact = 2 ** 44 / m
            worst = max(worst, abs(scale - exact) / exact)
    assert worst < 2 ** -13


def newton_step_ranges(seeds):
    # t and r1 of the Newton step for every mantissa, as the reciprocal forms them
    t_high = 0
    r1_low = r1_high = None
    for mantissa in range(1 << 15, 1 << 16):
        seed = seeds[(mantissa >> 9) & 0x3F]
        product = RNE(mantissa * seed, 16)
        refined = RNE(seed * ((1 << 16) - product), 15)
        t_high = max(t_high, product)
        r1_low = refined if r1_low is None else min(r1_low, refined)
        r1_high = refined if r1_high is None else max(r1_high, refined)
    return t_high, r1_low, r1_high


def newton_step_in_range(seeds):
    t_high, r1_low, r1_high = newton_step_ranges(seeds)
    return t_high < 1 << 16 and 1 << 15 <= r1_low and r1_high < 1 << 16


def test_newton_step_range():
    # the load-update unit's stage 7 keeps 16 bits of r1 and saturates R below lead 20; both rest on this
    assert newton_step_in_range(SEED)
    # a seed table one entry off fails the check
    wrong = list(SEED)
    wrong[63] = SEED[63] // 2
    assert not newton_step_in_range(wrong)


# load update

def test_zero_voltage_gives_zero_current():
    for y in EXTREMES:
        for s in EXTREMES:
            assert load_update(0, 0, y, -y, s, s) == (0, 0)


def test_load_update_constant_power():
    # 1.0 per unit, S = -0.5 - 0.25j injected, Y = 0: I = conj(S) / conj(V) = -0.5 + 0.25j
    assert load_update(16384, 0, 0, 0, -2048, -1024) == (-2048, 1024)


# multiply-accumulate

def test_lane_mults_forms_equal():
    generator = random.Random(2)
    cases = [(a, b, c, d) for a in EXTREMES for b in EXTREMES for c in EXTREMES[::2] for d in EXTREMES[::2]]
    cases += [tuple(generator.randint(-32768, 32767) for _ in range(4)) for _ in range(20000)]
    for operands in cases:
        assert complex_product(*operands, lane_mults=3) == complex_product(*operands, lane_mults=4)


def test_lane_mults_rejects_other_counts():
    with pytest.raises(ValueError):
        complex_product(1, 2, 3, 4, lane_mults=2)


def test_carry_save_sign_case():
    # the pair resolves to 1 at 32 bits; sign-extended term by term it is off by 2^32
    sum_term, carry_term = 0x80000000, 0x80000001
    assert resolve_carry_save(sum_term, carry_term, width=32) == 1
    extended = resolve_carry_save(sign_extend(sum_term, 32, 40), sign_extend(carry_term, 32, 40))
    assert extended == 1 - 2 ** 32
    assert resolve_carry_save(sum_term, carry_term) == 2 ** 32 + 1


def test_carry_save_formed_at_40_bits_is_exact():
    wrong_at_32 = 0
    for a in EXTREMES:
        for b in EXTREMES:
            assert resolve_carry_save(*carry_save_multiply(a, b)) == a * b
            narrow = carry_save_multiply(a, b, width=32)
            extended = resolve_carry_save(sign_extend(narrow[0], 32, 40), sign_extend(narrow[1], 32, 40))
            wrong_at_32 += extended != a * b
    assert wrong_at_32 > 0


def test_carry_save_accumulate_matches_row():
    generator = random.Random(3)
    entries = [(generator.choice(EXTREMES), generator.choice(EXTREMES)) for _ in range(BUS_PHASES)]
    currents = [(generator.choice(EXTREMES), generator.choice(EXTREMES)) for _ in range(BUS_PHASES)]
    acc_re = acc_im = generator.getrandbits(ACC_WIDTH)
    for column, (entry, current) in enumerate(zip(entries, currents)):
        re_sum, re_carry, im_sum, im_carry = complex_carry_save(*entry, *current)
        acc_re = accumulate(acc_re, re_sum, re_carry, clear=column == 0)
        acc_im = accumulate(acc_im, im_sum, im_carry, clear=column == 0)
    expected = row_accumulate(entries, currents)
    assert (to_signed(acc_re, ACC_WIDTH), to_signed(acc_im, ACC_WIDTH)) == expected


# row finalise

def test_finalise_row():
    assert finalise_row(0, 0, 16384, -8192) == (16384, -8192, 0)
    assert finalise_row(512, -512, 0, 0) == (0, 0, 0)
    assert finalise_row(1536, -1536, 0, 0) == (2, -2, 0)
    assert finalise_row(2 ** 30, 0, 0, 0) == (32767, 0, 1)
    assert finalise_row(0, -2 ** 30, 0, 0) == (0, -32768, 1)
    assert finalise_row(1024, 0, 32767, 0) == (32767, 0, 1)


# checksum

def random_rows(generator):
    return [[(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
             for _ in range(BUS_PHASES)] for _ in range(LANE_ROWS)]


def test_checksum_invariant_holds():
    generator = random.Random(4)
    for _ in range(20):
        rows = random_rows(generator)
        currents = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                    for _ in range(BUS_PHASES)]
        data = [row_accumulate(row, currents) for row in rows]
        checksum = row_accumulate(checksum_share(rows), currents)
        assert not checksum_mismatch(data, checksum)


def test_checksum_detects_one_bit():
    generator = random.Random(5)
    rows = random_rows(generator)
    share = checksum_share(rows)
    currents = [(generator.randint(-16384, 16383) * 2 + 1, generator.randint(-32768, 32767))
                for _ in range(BUS_PHASES)]
    for bit in range(16):
        row, column = generator.randrange(LANE_ROWS), generator.randrange(BUS_PHASES)
        corrupted = [list(entries) for entries in rows]
        real, imaginary = corrupted[row][column]
        corrupted[row][column] = (to_signed(real ^ (1 << bit), 16), imaginary)
        data = [row_accumulate(entries, currents) for entries in corrupted]
        assert checksum_mismatch(data, row_accumulate(share, currents))
        bad_share = list(share)
        bad_share[column] = (share[column][0], to_signed(share[column][1] ^ (1 << bit), 16))
        clean = [row_accumulate(entries, currents) for entries in rows]
        assert checksum_mismatch(clean, row_accumulate(bad_share, currents))


# solver behaviour at the registers and streams

def smoke_solver(lane_mults=4):
    case = gen_cases.smoke_case()
    solver = Solver(lane_mults)
    for address, data in case.init:
        solver.ahb_write(address, data)
    return solver


def test_set_point_banks_and_pending():
    solver = smoke_solver()
    solver.set_point(set_point_word(5, 100, -200), busy=False)
    assert solver.power(5) == (100, -200)
    solver.set_point(set_point_word(5, 300, 400), busy=True)
    solver.set_point(set_point_word(5, 500, 600), busy=True)
    solver.set_point(set_point_word(40, 1, 2, ignored=0xFFFF), busy=True)
    assert solver.power(5) == (100, -200)
    assert solver.ahb_read(REGISTER_PENDING0) == 1 << 5
    assert solver.ahb_read(REGISTER_PENDING1) == 1 << 8
    solver.set_point(set_point_word(40, 7, 8), busy=False)
    assert solver.ahb_read(REGISTER_PENDING1) == 0
    solver.step()
    assert solver.power(5) == (500, 600)
    assert solver.power(40) == (7, 8)
    assert solver.pending == 0


def test_bad_index_dropped():
    solver = smoke_solver()
    image = list(solver.lmem)
    for k in (48, 64, 112, 255):
        solver.set_point(set_point_word(k, 1000, 1000), busy=False)
    assert solver.lmem == image
    assert solver.fault == FAULT_BADIDX
    solver.ahb_write(REGISTER_FAULT, FAULT_BADIDX)
    assert solver.fault == 0


def test_compute_reset_loses_pending_and_starts_flat():
    solver = smoke_solver()
    solver.step()
    assert solver.ahb_read(REGISTER_CTRL) == 0
    solver.set_point(set_point_word(9, 123, 456), busy=True)
    active = solver.power(9)
    solver.compute_reset()
    assert solver.fault == FAULT_LOST
    assert solver.ahb_read(REGISTER_CTRL) == 1
    result = solver.step()
    assert result.flat
    assert solver.power(9) == active
    solver.compute_reset()
    assert solver.fault == FAULT_LOST


def test_step_beats_and_flags():
    solver = smoke_solver()
    result = solver.step()
    assert [beat >> 32 & 0xFF for beat in result.beats] == list(range(BUS_PHASES))
    for k, beat in enumerate(result.beats):
        assert beat >> 47 == 0
        assert beat >> 43 & 0xF == result.iterations
        assert beat >> 41 & 1 == result.converged
        assert beat >> 42 & 1 == 0
        assert (to_signed(beat >> 16, 16), to_signed(beat, 16)) == solver.voltage(k)


def test_flat_start_writes_no_load_voltage_first():
    solver = smoke_solver()
    solver.ahb_write(0x5000 + 8 * 3, pack_complex(-5000, 5000))
    solver.initial_pass(flat=True)
    assert solver.voltage(3) == solver.no_load_voltage(3)
    assert solver.vmem[3] >> 32 == 0


def test_lane_mults_three_gives_same_step():
    assert smoke_solver(3).step().beats == smoke_solver(4).step().beats


def test_fault_register_sticky_until_cleared():
    solver = smoke_solver()
    address = 0x2000 + 8 * 30
    solver.ahb_write(address, solver.ahb_read(address) ^ 0x10)
    first = solver.step()
    assert first.fault == 0b010
    assert all(beat >> 42 & 1 for beat in first.beats)
    solver.ahb_write(address, solver.ahb_read(address) ^ 0x10)
    assert solver.step().fault == 0b010
    solver.ahb_write(REGISTER_FAULT, 0b010)
    assert solver.step().fault == 0


def test_unmapped_address_is_an_error():
    solver = Solver()
    with pytest.raises(ValueError):
        solver.ahb_write(0x4200, 0)
    with pytest.raises(ValueError):
        solver.ahb_write(0x1002, 0)


def test_lmem_layout():
    solver = Solver()
    solver.ahb_write(lmem_address(S_WORD + 2, 1), pack_complex(-1, 2))
    assert solver.lmem[S_WORD + 2] == pack_complex(-1, 2) << 32


# case files

@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    cases, text, failures = gen_cases.generate(directory)
    return directory, cases, text, failures


def test_generator_checks_pass(generated):
    directory, cases, text, failures = generated
    assert failures == []
    names = {case.name for case in cases}
    assert names == {"smoke", "workload", "converge", "saturate", "fault", "setpoints"}


def test_case_files_round_trip(generated):
    directory, cases, text, failures = generated
    for case in cases:
        init = gen_cases.parse_init(gen_cases.read_hex(directory / f"{case.name}.init.hex"))
        records = gen_cases.parse_records(gen_cases.read_hex(directory / f"{case.name}.steps.hex"))
        assert init == case.init
        assert len(records) == len(case.records)
        for parsed, original in zip(records, case.records):
            if isinstance(original, gen_cases.AhbWrite):
                assert parsed == original
                continue
            for name in ("tolerance", "reset", "before", "during", "iterations", "fault", "converged",
                         "saturated", "beats"):
                assert getattr(parsed, name) == getattr(original, name)


def test_case_files_replay(generated):
    directory, cases, text, failures = generated
    for case in cases:
        init = gen_cases.parse_init(gen_cases.read_hex(directory / f"{case.name}.init.hex"))
        records = gen_cases.parse_records(gen_cases.read_hex(directory / f"{case.name}.steps.hex"))
        expected = [(record.iterations, record.fault, record.converged, record.saturated, record.beats)
                    for record in records if isinstance(record, gen_cases.Step)]
        gen_cases.run_case(init, records, lane_mults=3)
        replayed = [(record.iterations, record.fault, record.converged, record.saturated, record.beats)
                    for record in records if isinstance(record, gen_cases.Step)]
        assert replayed == expected


def test_committed_cases_are_current(generated):
    directory, cases, text, failures = generated
    for path in sorted(directory.iterdir()):
        committed = gen_cases.CASES_DIRECTORY / path.name
        assert committed.exists(), f"{path.name} is not in tests/cases"
        assert committed.read_text() == path.read_text(), f"{path.name} differs; rerun model/gen_cases.py"


# converge and saturate cases: convergence at TOL, the four rails in every lane, reciprocal positions

RAIL_VALUES = (32767, -32768)


def case_steps(cases, name):
    case = next(case for case in cases if case.name == name)
    return case, [record for record in case.records if isinstance(record, gen_cases.Step)]


def single_largest(step, number):
    # (abs, k, part, difference) of the iteration's largest change, or None when two row parts tie
    changes = [(abs(difference[part]), k, part, difference[part])
               for k, difference in enumerate(step.differences[number]) for part in range(2)]
    largest = max(changes)[0]
    assert largest == step.max_changes[number]
    found = [change for change in changes if change[0] == largest]
    return found[0] if len(found) == 1 else None


def test_converge_at_tolerance_and_one_above(generated):
    directory, cases, text, failures = generated
    case, steps = case_steps(cases, "converge")
    at = set()
    above = set()
    for step in steps:
        for number, change in enumerate(step.max_changes):
            largest = single_largest(step, number)
            if largest is None or largest[3] >= 0:
                continue
            if change == step.tolerance:
                assert step.converged and step.iterations == number + 1
                at.add(largest[2])
            if change == step.tolerance + 1:
                assert step.iterations > number + 1
                above.add(largest[2])
    assert at == {0, 1}
    assert above == {0, 1}


def test_converge_large_changes_within_tolerance_below_a_high_bit(generated):
    directory, cases, text, failures = generated
    case, steps = case_steps(cases, "converge")
    found = set()
    for step in steps:
        for number, change in enumerate(step.max_changes):
            largest = single_largest(step, number)
            for bit in (13, 14, 15):
                if (largest and change > step.tolerance and change >> bit & 1
                        and change - (1 << bit) <= step.tolerance):
                    assert step.iterations > number + 1
                    found.add((bit, largest[2]))
    assert found == {(bit, part) for bit in (13, 14, 15) for part in range(2)}
    assert any(step.tolerance == 65534 and step.max_changes == [65535, 0] for step in steps)


def test_saturate_rails_in_every_lane(generated):
    directory, cases, text, failures = generated
    case, steps = case_steps(cases, "saturate")
    seen = set()
    for step in steps:
        for k, beat in enumerate(step.beats):
            real, imaginary = to_signed(beat >> 16, 16), to_signed(beat, 16)
            flag = beat >> 40 & 1
            for part, value, other in ((0, real, imaginary), (1, imaginary, real)):
                for rail in RAIL_VALUES:
                    # the other part off the rails did not saturate, so the flag is this part's
                    if flag and value == rail and other not in RAIL_VALUES:
                        seen.add((k % 3, part, rail, "saturated"))
                    if not flag and abs(value - rail) < 2048:
                        seen.add((k % 3, part, rail, "inside"))
                    if not flag and value == rail:
                        seen.add((k % 3, part, rail, "at"))
    assert seen == {(lane, part, rail, kind) for lane in range(3) for part in range(2) for rail in RAIL_VALUES
                    for kind in ("saturated", "inside", "at")}


def test_saturate_rail_rows_one_beyond(generated):
    # the rail rows hold one entry in column 12, whose current is (32767, 0), so their rounded sums follow
    # from V0 alone; in every lane some row ends exactly one LSB beyond each rail
    directory, cases, text, failures = generated
    case, steps = case_steps(cases, "saturate")
    solver = Solver()
    for address, data in case.init:
        solver.ahb_write(address, data)
    current = solver.load_current(12, solver.no_load_voltage(12))
    assert current == (32767, 0)
    rows = [k for k, role in case.roles.items() if role == "rail row"]
    beyond = set()
    number = 0
    for record in case.records:
        if isinstance(record, gen_cases.AhbWrite):
            solver.ahb_write(record.address, record.data)
            continue
        for k in rows:
            entry = solver.z_entry(k % 3, k // 3, 12)
            acc = complex_product(*entry, *current)
            v0 = solver.no_load_voltage(k)
            rounded = (RNE(acc[0] + (v0[0] << 10), 10), RNE(acc[1] + (v0[1] << 10), 10))
            beat = record.beats[k]
            assert (beat & 0x1FFFFFFFFFF) == (k << 32 | finalise_row(*acc, *v0)[2] << 40
                                                | pack_complex(*finalise_row(*acc, *v0)[:2]))
            for part in range(2):
                if rounded[part] in (32768, -32769):
                    assert beat >> 40 & 1
                    beyond.add((k % 3, part, rounded[part]))
        number += 1
    assert number == len(steps)
    assert beyond == {(lane, part, value) for lane in range(3) for part in range(2) for value in (32768, -32769)}


def test_saturate_reciprocal_leading_one_positions(generated):
    directory, cases, text, failures = generated
    case, steps = case_steps(cases, "saturate")
    solver = gen_cases.run_case(case.init, case.records)
    columns = {c for lane in range(3) for j in range(LANE_ROWS) for c in range(BUS_PHASES)
               if solver.z_entry(lane, j, c) != (0, 0)}
    positions = set()
    for step in steps:
        for number, k, magnitude, power in step.loads:
            # the last iteration's currents are not used
            if number < step.iterations and power != (0, 0) and k in columns and magnitude:
                positions.add(magnitude.bit_length() - 1)
    assert positions == set(range(32))

    # each source's current is shown by its row: V of that row equals it
    sources = [k for k, role in sorted(case.roles.items()) if role == "reciprocal source"]
    shown = [k for k, role in sorted(case.roles.items()) if role == "current shown"]
    assert len(sources) == len(shown) == 7
    for source, row in zip(sources, shown):
        assert solver.voltage(row) == solver.load_current(source, solver.voltage(source))
