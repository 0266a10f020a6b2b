from dataclasses import dataclass, field

LANES = 3
BUS_PHASES = 48
LANE_ROWS = 16
CHECKSUM_ROW = 16
ROW_WORDS = 24
ITERATION_CAP = 6
ACC_WIDTH = 40
RECIPROCAL_SATURATED = (1 << 24) - 1
ENTRY_MASK = 0xFFFFFFFF

# register map
REGISTER_ID = 0x000
REGISTER_CTRL = 0x004
REGISTER_TOL = 0x008
REGISTER_STATUS = 0x00C
REGISTER_FAULT = 0x010
REGISTER_ITERATIONS = 0x01C
REGISTER_PENDING0 = 0x024
REGISTER_PENDING1 = 0x028
ID_VALUE = 0x5A425331
TOL_RESET = 0x0010

# fault bits
FAULT_LANES = 0x07
FAULT_BADIDX = 1 << 4
FAULT_LOST = 1 << 5
FAULT_OVERRUN = 1 << 6
FAULT_WRITABLE = FAULT_LANES | FAULT_BADIDX | FAULT_LOST | FAULT_OVERRUN

# memory regions
ZMEM_BASE = (0x1000, 0x2000, 0x3000)
IMEM_BASE = (0x4000, 0x4400)
VMEM_BASE = 0x5000
LMEM_BASE = 0x6000
S_WORD = 64
ZMEM_WORDS = 512
IMEM_WORDS = 64
VMEM_WORDS = 64
LMEM_WORDS = 256


def RNE(x, n):
    quotient = x >> n
    remainder = x - (quotient << n)
    half = 1 << (n - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def SAT(x, width):
    return min(max(x, -(1 << (width - 1))), (1 << (width - 1)) - 1)


def USAT(x, width):
    return min(max(x, 0), (1 << width) - 1)


def to_signed(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def pack_complex(real, imaginary):
    return ((real & 0xFFFF) << 16) | (imaginary & 0xFFFF)


def unpack_complex(entry):
    return to_signed(entry >> 16, 16), to_signed(entry, 16)


# reciprocal seed table: 1 / (1 + (i + 0.5) / 64) in UQ0.16, rounded to nearest
SEED = tuple((2 ** 24 + (129 + 2 * i)) // (2 * (129 + 2 * i)) for i in range(64))


def reciprocal(m):
    if m == 0:
        return RECIPROCAL_SATURATED
    position = m.bit_length() - 1
    mantissa = ((m << (31 - position)) & 0xFFFFFFFF) >> 16
    seed = SEED[(mantissa >> 9) & 0x3F]
    product = RNE(mantissa * seed, 16)
    difference = (1 << 16) - product
    refined = RNE(seed * difference, 15)
    exponent = 28 - position
    if exponent >= 0:
        return USAT(refined << exponent, 24)
    return RNE(refined, -exponent)


def load_update(v_re, v_im, y_re, y_im, s_re, s_im):
    m = v_re * v_re + v_im * v_im
    scale = reciprocal(m)
    yeff_re = SAT(y_re + RNE(s_re * scale, 16), 16)
    yeff_im = SAT(y_im - RNE(s_im * scale, 16), 16)
    i_re = SAT(RNE(v_re * yeff_re - v_im * yeff_im, 14), 16)
    i_im = SAT(RNE(v_re * yeff_im + v_im * yeff_re, 14), 16)
    return i_re, i_im


def complex_product(z_re, z_im, i_re, i_im, lane_mults=4):
    if lane_mults == 4:
        return z_re * i_re - z_im * i_im, z_re * i_im + z_im * i_re
    if lane_mults == 3:
        first = i_re * (z_re + z_im)
        second = z_re * (i_im - i_re)
        third = z_im * (i_re + i_im)
        return first - third, first + second
    raise ValueError(f"LANE_MULTS must be 3 or 4, not {lane_mults}")


def row_accumulate(entries, currents, lane_mults=4):
    acc_re = 0
    acc_im = 0
    for (z_re, z_im), (i_re, i_im) in zip(entries, currents):
        product_re, product_im = complex_product(z_re, z_im, i_re, i_im, lane_mults)
        acc_re = to_signed(acc_re + product_re, ACC_WIDTH)
        acc_im = to_signed(acc_im + product_im, ACC_WIDTH)
    return acc_re, acc_im


def finalise_row(acc_re, acc_im, v0_re, v0_im):
    rounded_re = RNE(acc_re + (v0_re << 10), 10)
    rounded_im = RNE(acc_im + (v0_im << 10), 10)
    v_re = SAT(rounded_re, 16)
    v_im = SAT(rounded_im, 16)
    return v_re, v_im, int(v_re != rounded_re or v_im != rounded_im)


def voltage_change(new, old):
    return max(abs(new[0] - old[0]), abs(new[1] - old[1]))


# carry-save forms

def partial_products(multiplicand, multiplier, multiplier_width, width):
    # the sign bit of the multiplier has negative weight
    mask = (1 << width) - 1
    rows = []
    for bit in range(multiplier_width):
        if (multiplier >> bit) & 1:
            weight = -(1 << bit) if bit == multiplier_width - 1 else 1 << bit
            rows.append((multiplicand * weight) & mask)
    return rows


def compress(rows, width):
    mask = (1 << width) - 1
    rows = list(rows) + [0, 0]
    while len(rows) > 2:
        a, b, c = rows.pop(), rows.pop(), rows.pop()
        rows.insert(0, a ^ b ^ c)
        rows.insert(0, (((a & b) | (a & c) | (b & c)) << 1) & mask)
    return rows[0], rows[1]


def carry_save_multiply(a, b, width=ACC_WIDTH, b_width=16):
    return compress(partial_products(a, b, b_width, width), width)


def complex_carry_save(z_re, z_im, i_re, i_im, width=ACC_WIDTH):
    real_rows = partial_products(z_re, i_re, 16, width) + partial_products(-z_im, i_im, 16, width)
    imaginary_rows = partial_products(z_re, i_im, 16, width) + partial_products(z_im, i_re, 16, width)
    return compress(real_rows, width) + compress(imaginary_rows, width)


def resolve_carry_save(sum_term, carry_term, width=ACC_WIDTH):
    return to_signed(sum_term + carry_term, width)


def sign_extend(value, from_width, to_width):
    return to_signed(value, from_width) & ((1 << to_width) - 1)


def accumulate(acc, sum_term, carry_term, clear):
    base = 0 if clear else acc
    return (base + sum_term + carry_term) & ((1 << ACC_WIDTH) - 1)


# checksum

def checksum_share(rows):
    share = []
    for column in range(BUS_PHASES):
        total_re = sum(row[column][0] for row in rows)
        total_im = sum(row[column][1] for row in rows)
        share.append((to_signed(total_re, 16), to_signed(total_im, 16)))
    return share


def checksum_mismatch(data_accumulators, checksum_accumulator):
    total_re = sum(acc[0] for acc in data_accumulators) & 0xFFFF
    total_im = sum(acc[1] for acc in data_accumulators) & 0xFFFF
    return (total_re != checksum_accumulator[0] & 0xFFFF
            or total_im != checksum_accumulator[1] & 0xFFFF)


# memory layout

def lane_rows(z, lane):
    return [z[3 * j + lane] for j in range(LANE_ROWS)]


def zmem_image(z, lane):
    rows = lane_rows(z, lane) + [checksum_share(lane_rows(z, lane))]
    words = [0] * ZMEM_WORDS
    for j, row in enumerate(rows):
        for column, entry in enumerate(row):
            word = j * ROW_WORDS + column // 2
            words[word] |= pack_complex(*entry) << (32 * (column & 1))
    return words


def zmem_address(lane, word, half):
    return ZMEM_BASE[lane] + 8 * word + 4 * half


def lmem_address(word, half):
    return LMEM_BASE + 8 * word + 4 * half


def set_point_word(k, s_re, s_im, ignored=0):
    return (ignored << 40) | ((k & 0xFF) << 32) | pack_complex(s_re, s_im)


@dataclass
class StepResult:
    beats: list
    iterations: int
    converged: bool
    saturated: bool
    fault: int
    flat: bool
    max_changes: list = field(default_factory=list)


class Solver:
    def __init__(self, lane_mults=4):
        self.lane_mults = lane_mults
        self.zmem = [[0] * ZMEM_WORDS for _ in range(LANES)]
        self.imem = [[0] * IMEM_WORDS for _ in range(2)]
        self.vmem = [0] * VMEM_WORDS
        self.lmem = [0] * LMEM_WORDS
        self.pending = 0
        self.fault = 0
        self.compute_reset()

    def compute_reset(self):
        lost = FAULT_LOST if self.pending else 0
        self.fault = (self.fault & FAULT_LOST) | lost
        self.pending = 0
        self.flat = 1
        self.tolerance = TOL_RESET
        self.converged = False
        self.saturated = False
        self.iterations = 0

    # host side

    def memory_region(self, address):
        for lane, base in enumerate(ZMEM_BASE):
            if base <= address < base + 8 * ZMEM_WORDS:
                return self.zmem[lane], address - base
        for buffer, base in enumerate(IMEM_BASE):
            if base <= address < base + 8 * IMEM_WORDS:
                return self.imem[buffer], address - base
        if VMEM_BASE <= address < VMEM_BASE + 8 * VMEM_WORDS:
            return self.vmem, address - VMEM_BASE
        if LMEM_BASE <= address < LMEM_BASE + 8 * LMEM_WORDS:
            return self.lmem, address - LMEM_BASE
        raise ValueError(f"address {address:#06x} answers ERROR")

    def ahb_write(self, address, data):
        if address & 3:
            raise ValueError(f"misaligned word write at {address:#06x}")
        data &= ENTRY_MASK
        if address < 0x1000:
            if address == REGISTER_CTRL:
                self.flat = data & 1
            elif address == REGISTER_TOL:
                self.tolerance = data & 0xFFFF
            elif address == REGISTER_FAULT:
                self.fault &= ~(data & FAULT_WRITABLE)
            return
        memory, offset = self.memory_region(address)
        word = offset >> 3
        shift = 32 * ((offset >> 2) & 1)
        memory[word] = (memory[word] & ~(ENTRY_MASK << shift)) | (data << shift)

    def ahb_read(self, address):
        if address < 0x1000:
            status = (int(self.converged) << 1) | (int(self.saturated) << 2) | (self.iterations << 4)
            registers = {
                REGISTER_ID: ID_VALUE,
                REGISTER_CTRL: self.flat,
                REGISTER_TOL: self.tolerance,
                REGISTER_STATUS: status,
                REGISTER_FAULT: self.fault,
                REGISTER_ITERATIONS: self.iterations,
                REGISTER_PENDING0: self.pending & 0xFFFFFFFF,
                REGISTER_PENDING1: self.pending >> 32,
            }
            return registers.get(address, 0)
        memory, offset = self.memory_region(address)
        return (memory[offset >> 3] >> (32 * ((offset >> 2) & 1))) & ENTRY_MASK

    def set_point(self, data, busy):
        k = (data >> 32) & 0xFF
        entry = data & ENTRY_MASK
        if k >= BUS_PHASES:
            self.fault |= FAULT_BADIDX
            return
        word = self.lmem[S_WORD + k]
        if busy:
            self.lmem[S_WORD + k] = (word & ENTRY_MASK) | (entry << 32)
            self.pending |= 1 << k
        else:
            self.lmem[S_WORD + k] = (word & ~ENTRY_MASK) | entry
            self.pending &= ~(1 << k)

    # memory views

    def z_entry(self, lane, j, column):
        word = self.zmem[lane][j * ROW_WORDS + column // 2]
        return unpack_complex(word >> (32 * (column & 1)))

    def current(self, buffer, k):
        return unpack_complex(self.imem[buffer][k // 2] >> (32 * (k & 1)))

    def write_current(self, buffer, k, value):
        shift = 32 * (k & 1)
        word = self.imem[buffer][k // 2]
        self.imem[buffer][k // 2] = (word & ~(ENTRY_MASK << shift)) | (pack_complex(*value) << shift)

    def voltage(self, k):
        return unpack_complex(self.vmem[k])

    def admittance(self, k):
        return unpack_complex(self.lmem[k])

    def no_load_voltage(self, k):
        return unpack_complex(self.lmem[k] >> 32)

    def power(self, k):
        return unpack_complex(self.lmem[S_WORD + k])

    def load_current(self, k, v):
        return load_update(*v, *self.admittance(k), *self.power(k))

    # step

    def initial_pass(self, flat):
        for k in range(BUS_PHASES):
            if self.pending >> k & 1:
                word = self.lmem[S_WORD + k]
                self.lmem[S_WORD + k] = (word & ~ENTRY_MASK) | (word >> 32)
                self.pending &= ~(1 << k)
            if flat:
                self.vmem[k] = (self.lmem[k] >> 32) & ENTRY_MASK
            self.write_current(0, k, self.load_current(k, self.voltage(k)))

    def iteration(self, number):
        source = (number - 1) % 2
        target = 1 - source
        currents = [self.current(source, c) for c in range(BUS_PHASES)]
        data_accumulators = [[] for _ in range(LANES)]
        max_change = 0
        for j in range(LANE_ROWS):
            for lane in range(LANES):
                k = 3 * j + lane
                entries = [self.z_entry(lane, j, c) for c in range(BUS_PHASES)]
                acc = row_accumulate(entries, currents, self.lane_mults)
                data_accumulators[lane].append(acc)
                v_re, v_im, saturated = finalise_row(*acc, *self.no_load_voltage(k))
                max_change = max(max_change, voltage_change((v_re, v_im), self.voltage(k)))
                self.vmem[k] = (saturated << 32) | pack_complex(v_re, v_im)
                self.write_current(target, k, self.load_current(k, (v_re, v_im)))
        failed = 0
        for lane in range(LANES):
            entries = [self.z_entry(lane, CHECKSUM_ROW, c) for c in range(BUS_PHASES)]
            checksum_acc = row_accumulate(entries, currents, self.lane_mults)
            if checksum_mismatch(data_accumulators[lane], checksum_acc):
                failed |= 1 << lane
        return max_change, failed

    def step(self, during=()):
        tolerance = self.tolerance
        flat = bool(self.flat)
        self.flat = 0
        self.converged = False
        self.initial_pass(flat)

        # set points sent during the step are written after the initial pass
        for data in during:
            self.set_point(data, busy=True)
        max_changes = []
        for number in range(1, ITERATION_CAP + 1):
            max_change, failed = self.iteration(number)
            self.fault |= failed
            max_changes.append(max_change)
            if max_change <= tolerance:
                self.converged = True
                break
        self.iterations = number
        self.saturated = any(self.vmem[k] >> 32 & 1 for k in range(BUS_PHASES))
        fault_flag = int(bool(self.fault & FAULT_LANES))
        flags = (int(self.converged) << 41) | (fault_flag << 42) | (number << 43)
        beats = [self.output_beat(k) | flags for k in range(BUS_PHASES)]
        return StepResult(beats=beats, iterations=number, converged=self.converged,
                          saturated=self.saturated, fault=self.fault & FAULT_LANES, flat=flat,
                          max_changes=max_changes)

    def output_beat(self, k):
        word = self.vmem[k]
        return (word & ENTRY_MASK) | (k << 32) | (((word >> 32) & 1) << 40)
