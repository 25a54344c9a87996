"""Bit-accurate reference model of Kootenay-SRS (Kootenay-SRS specification).
A configuration and a raw element stream go in, the exact sequence of 64-bit reports comes out."""

import math
import sys

SEQ_LEN_RESET = 816
CONTROL_RESET = 0x28
USERS = 48
UE_WORDS = 256
POINTS = 1024
STAGES = 10
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


# Arithmetic conventions

def rhe(x, n):
    if n == 0:
        return x
    q = x >> n
    r = x - (q << n)
    h = 1 << (n - 1)
    if r > h or (r == h and q & 1):
        q += 1
    return q


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def sat16(x):
    return clamp(x, -32768, 32767)


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def to_unsigned(x, bits):
    return x & ((1 << bits) - 1)


def bitrev10(n):
    return int(format(n & 1023, "010b")[::-1], 2)


def unpack_point(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def pack_point(point):
    return to_unsigned(point[1], 16) << 16 | to_unsigned(point[0], 16)


# Ingest

def sequence_value(sequence_words, k):
    field = sequence_words[k >> 2] >> (24 * (k & 3))
    return to_signed(field, 12), to_signed(field >> 12, 12)


def pack_sequence_words(sequence):
    words = [0] * ((len(sequence) + 3) // 4)
    for k, (r_i, r_q) in enumerate(sequence):
        field = to_unsigned(r_q, 12) << 12 | to_unsigned(r_i, 12)
        words[k >> 2] |= field << (24 * (k & 3))
    return words


def despread(x, r):
    x_i, x_q = x
    r_i, r_q = r
    y_i = sat16(rhe(x_i * r_i + x_q * r_q, 11))
    y_q = sat16(rhe(x_q * r_i - x_i * r_q, 11))
    return y_i, y_q


def peak_flags(points):
    flag13 = False
    flag14 = False
    for point in points:
        for v in point:
            if v < -8192 or v > 8191:
                flag13 = True
            if v < -16384 or v > 16383:
                flag14 = True
    return flag13, flag14


def zero_fill(bins, length):
    return list(bins[:length]) + [(0, 0)] * (POINTS - length)


# Banks and bank map

def bank_map(i):
    parity = bin(i >> 2 & 0xFF).count("1") & 1
    return parity << 2 | (i & 3), i >> 3


# Engine

def schedule_pair(s, q):
    h = 512 >> s
    low = q & (h - 1)
    i = (q - low) << 1 | low
    t = low << s
    return i, i + h, t


def schedule_cycle(s, c, lanes):
    half = lanes // 2
    return [schedule_pair(s, half * c + l) for l in range(half)]


def transform_cycles(lanes):
    p = POINTS // lanes
    return 9 * (p + 8) + p + 9


def twiddle(t):
    angle = 2 * math.pi * t / POINTS
    w_i = math.floor(8192 * math.cos(angle) + 0.5)
    w_q = math.floor(8192 * math.sin(angle) + 0.5)
    return clamp(w_i, -8192, 8191), clamp(w_q, -8192, 8191)


TWIDDLES = [twiddle(t) for t in range(POINTS)]


def butterfly(a, b, w, shift):
    a_out = (sat16(rhe(a[0] + b[0], shift)), sat16(rhe(a[1] + b[1], shift)))
    d_i = a[0] - b[0]
    d_q = a[1] - b[1]
    p_i = d_i * w[0] - d_q * w[1]
    p_q = d_i * w[1] + d_q * w[0]
    b_out = (sat16(rhe(p_i, 13 + shift)), sat16(rhe(p_q, 13 + shift)))
    return a_out, b_out


def exponent_shift(flags):
    flag13, flag14 = flags
    return 2 if flag14 else 1 if flag13 else 0


def ifft_pass(points, s, shift, lanes=8):
    out = list(points)
    for c in range(POINTS // lanes):
        for i, j, t in schedule_cycle(s, c, lanes):
            out[i], out[j] = butterfly(points[i], points[j], TWIDDLES[t], shift)
    return out


def ifft_bfp_detail(points, first_flags, lanes=8):
    flags = first_flags
    shifts = []
    for s in range(STAGES):
        shift = exponent_shift(flags)
        shifts.append(shift)
        points = ifft_pass(points, s, shift, lanes)
        flags = peak_flags(points)
    return points, sum(shifts), shifts


def ifft_bfp(points, first_flags, lanes=8):
    taps, exponent, _ = ifft_bfp_detail(points, first_flags, lanes)
    return taps, exponent


# Window unit

def align(point, shift):
    return rhe(point[0], shift), rhe(point[1], shift)


def tap_terms(a, b, d, half_length):
    a_i, a_q = a
    b_i, b_q = b
    power = a_i * a_i + a_q * a_q + b_i * b_i + b_q * b_q
    w_i, w_q = TWIDDLES[(4 * (d - half_length)) % POINTS]
    slope_i = rhe(power * w_i, 13)
    slope_q = rhe(power * w_q, 13)
    offset_i = b_i * a_i + b_q * a_q
    offset_q = b_q * a_i - b_i * a_q
    return power, slope_i, slope_q, offset_i, offset_q


def window_sums(taps_a, taps_b, exponent_a, exponent_b, start, length):
    """Five 48-bit window sums at scale 2^(2e) and the aligned exponent e."""
    e = max(exponent_a, exponent_b)
    half_length = length >> 1
    sums = [0] * 5
    for d in range(length):
        index = bitrev10((start + d) % POINTS)
        a = align(taps_a[index], e - exponent_a)
        b = align(taps_b[index], e - exponent_b)
        for k, term in enumerate(tap_terms(a, b, d, half_length)):
            sums[k] += term
    for value in sums:
        assert -(1 << 47) <= value < (1 << 47), "window accumulator beyond 48 bits"
    return sums, e


def fits18(values):
    return all(-(1 << 17) <= v < (1 << 17) for v in values)


def normalize(sums, e):
    r = 0
    while not fits18([v >> r for v in sums]):
        r += 1
    return [v >> r for v in sums], 2 * e + r


def ue_add(stored, stored_exponent, mantissas, exponent):
    y = max(stored_exponent, exponent)
    total = [(m_s >> (y - stored_exponent)) + (m >> (y - exponent))
             for m_s, m in zip(stored, mantissas)]
    if not fits18(total):
        total = [v >> 1 for v in total]
        y += 1
    assert y < 64, "shared exponent beyond 6 bits"
    return total, y


# UE word

def pack_ue_word(mantissas, exponent, residual, frequency):
    word = 0
    for k, m in enumerate(mantissas):
        word |= to_unsigned(m, 18) << (18 * k)
    word |= exponent << 90
    word |= to_unsigned(residual, 16) << 96
    word |= to_unsigned(frequency, 16) << 112
    return word


def unpack_ue_word(word):
    mantissas = [to_signed(word >> (18 * k), 18) for k in range(5)]
    exponent = word >> 90 & 63
    residual = to_signed(word >> 96, 16)
    frequency = to_signed(word >> 112, 16)
    return mantissas, exponent, residual, frequency


# Estimator

def cordic(i, q):
    if i == 0 and q == 0:
        return 0
    if i < 0:
        x, y, z = -i, -q, 0x8000
    else:
        x, y, z = i, q, 0
    for step in range(14):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + ATAN[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - ATAN[step]
        x = to_signed(x, 21)
        y = to_signed(y, 21)
    return z % 65536


def timing_loop(residual, slope_angle, gain):
    v = residual + (to_signed(slope_angle, 16) >> gain)
    step = clamp(rhe(v, 13), -31, 32)
    return step + 31, sat16(v - step * 8192)


def frequency_loop(state, offset_angle, gain):
    diff = to_signed(offset_angle - state, 16)
    return to_signed(state + (diff >> gain), 16)


def pack_report(ue, comb, ta, frequency, slope_angle, exponent, power):
    return (ue & 0xFF
            | (comb & 3) << 8
            | (ta & 63) << 10
            | to_unsigned(frequency, 16) << 16
            | to_unsigned(slope_angle, 16) << 32
            | (exponent & 63) << 48
            | (power >> 8 & 0x3FF) << 54)


def unpack_report(report):
    return {
        "ue": report & 0xFF,
        "comb": report >> 8 & 3,
        "ta": report >> 10 & 63,
        "frequency": to_signed(report >> 16, 16),
        "slope_angle": report >> 32 & 0xFFFF,
        "exponent": report >> 48 & 63,
        "power": report >> 54 & 0x3FF,
    }


def estimate(word, ue, comb, timing_gain, frequency_gain):
    """One estimator step on a UE word: returns the written-back word and the report."""
    mantissas, exponent, residual, frequency = unpack_ue_word(word)
    slope_angle = cordic(mantissas[1], mantissas[2])
    offset_angle = cordic(mantissas[3], mantissas[4])
    ta, residual = timing_loop(residual, slope_angle, timing_gain)
    frequency = frequency_loop(frequency, offset_angle, frequency_gain)
    report = pack_report(ue, comb, ta, frequency, slope_angle, exponent, mantissas[0])
    return pack_ue_word(mantissas, exponent, residual, frequency), report


# Registers

def user_entry(entry):
    return {
        "ue": entry & 0xFF,
        "comb": entry >> 8 & 3,
        "start": entry >> 10 & 1023,
        "length": (entry >> 20 & 127) + 1,
        "enable": entry >> 31 & 1,
    }


def make_user_entry(ue, comb, start, length, enable=1):
    return enable << 31 | (length - 1) << 20 | start << 10 | comb << 8 | ue


class Registers:
    def __init__(self):
        self.control = CONTROL_RESET
        self.seq_len = SEQ_LEN_RESET
        self.sequence_words = [0] * 256
        self.staging = [0] * USERS
        self.committed = [0] * USERS
        self.commit_pending = False
        self.ue_words = [0] * UE_WORDS
        self.held_sequence = [0] * 3
        self.held_ue = [0] * 4

    def write(self, address, data):
        """Ring write at the slot boundary; returns False where the block answers NACK."""
        data &= 0xFFFFFFFF
        if address == 0x0001:
            self.control = data & 0x3D
        elif address == 0x0002:
            if not 1 <= (data & 0x7FF) <= 1024:
                return False
            self.seq_len = data & 0x7FF
        elif address == 0x0003:
            self.commit_pending = True
        elif 0x0100 <= address < 0x0100 + USERS:
            if self.commit_pending:
                return False
            self.staging[address - 0x0100] = data
        elif 0x4000 <= address < 0x4400:
            word, part = (address - 0x4000) >> 2, address & 3
            if part == 3:
                return False
            self.held_sequence[part] = data
            if part == 2:
                self.sequence_words[word] = (self.held_sequence[2] << 64
                                             | self.held_sequence[1] << 32
                                             | self.held_sequence[0])
        elif 0x8000 <= address < 0x8400:
            word, part = (address - 0x8000) >> 2, address & 3
            self.held_ue[part] = data
            if part == 3:
                self.ue_words[word] = sum(v << (32 * j) for j, v in enumerate(self.held_ue))
        else:
            return False
        return True

    def commit(self):
        if self.commit_pending:
            self.committed = list(self.staging)
            self.commit_pending = False

    def enabled_users(self, comb):
        users = [user_entry(entry) for entry in self.committed]
        return [u for u in users if u["enable"] and u["comb"] == comb]


# Slot sequencing and order checking

def expected_tuser(pass_index, half):
    comb = pass_index // 16
    pair = pass_index // 8 % 2
    antenna = pass_index % 8
    return antenna | (2 * pair + half) << 3 | comb << 5


class Block:
    """The core from its reset: takes accepted elements one at a time and collects reports."""

    def __init__(self, registers, lanes=8):
        self.registers = registers
        self.lanes = lanes
        self.reports = []
        self.order_errors = 0
        self.slots = 0
        self.transform_cycles = 0
        self.discarded = 0
        self.exponents = {comb: [] for comb in range(4)}
        self.shifts = []
        self.at_boundary = True
        self.aligned = True
        self.begin_pass(0)

    def begin_pass(self, pass_index):
        self.pass_index = pass_index
        self.half = 0
        self.k = 0
        self.symbols = ([], [])

    def start_slot(self):
        self.registers.commit()
        self.length = self.registers.seq_len
        self.at_boundary = False
        self.begin_pass(0)

    def element(self, tdata, tuser, tlast):
        if not self.registers.control & 1:
            raise ValueError("element stream is not ready while CONTROL.enable is clear")
        if self.at_boundary:
            if not (self.aligned and tuser == 0):
                self.discarded += 1
                self.aligned = bool(tlast)
                return
            self.start_slot()

        last = self.k == self.length - 1
        if tuser != expected_tuser(self.pass_index, self.half) or bool(tlast) != last:
            self.order_errors = min(self.order_errors + 1, 0xFFFF)
            self.discarded += 1
            self.at_boundary = True
            self.aligned = bool(tlast)
            return
        self.aligned = bool(tlast)

        r = sequence_value(self.registers.sequence_words, self.k)
        self.symbols[self.half].append(despread(unpack_point(tdata), r))
        self.k += 1
        if not last:
            return
        if self.half == 0:
            self.half = 1
            self.k = 0
            return
        self.run_pass()

    def run_pass(self):
        comb = self.pass_index // 16
        transforms = []
        for symbol in self.symbols:
            points = zero_fill(symbol, self.length)
            taps, exponent, shifts = ifft_bfp_detail(points, peak_flags(symbol), self.lanes)
            transforms.append((taps, exponent))
            self.shifts.append((self.pass_index, shifts))
            self.transform_cycles = transform_cycles(self.lanes)
        (taps_a, exponent_a), (taps_b, exponent_b) = transforms
        self.exponents[comb].append((exponent_a, exponent_b))

        first = self.pass_index % 16 == 0
        for user in self.registers.enabled_users(comb):
            sums, e = window_sums(taps_a, taps_b, exponent_a, exponent_b,
                                  user["start"], user["length"])
            mantissas, x = normalize(sums, e)
            stored, stored_exponent, residual, frequency = unpack_ue_word(
                self.registers.ue_words[user["ue"]])
            if first:
                stored, stored_exponent = [0] * 5, 0
            total, y = ue_add(stored, stored_exponent, mantissas, x)
            self.registers.ue_words[user["ue"]] = pack_ue_word(total, y, residual, frequency)

        if self.pass_index % 16 == 15:
            self.run_estimator(comb)
        if self.pass_index == 63:
            self.slots = (self.slots + 1) & 0xFFFF
            self.at_boundary = True
            self.begin_pass(0)
        else:
            self.begin_pass(self.pass_index + 1)

    def run_estimator(self, comb):
        control = self.registers.control
        timing_gain = control >> 2 & 3
        frequency_gain = control >> 4 & 3
        for user in self.registers.enabled_users(comb):
            word = self.registers.ue_words[user["ue"]]
            word, report = estimate(word, user["ue"], comb, timing_gain, frequency_gain)
            self.registers.ue_words[user["ue"]] = word
            self.reports.append(report)


def run(writes, elements, lanes=8):
    """Configuration writes (address, data) then elements (tdata, tuser, tlast); returns the Block."""
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    block = Block(registers, lanes)
    for tdata, tuser, tlast in elements:
        block.element(tdata, tuser, tlast)
    return block



def slot_cycles_estimate(length, window_taps_by_comb, lanes=8, overhead=30, window_latency=8):
    """Cycles of one slot's 64 passes: two ingests, two transforms and the window phase."""
    total = 0
    for comb in range(4):
        per_pass = 2 * length + 2 * transform_cycles(lanes) + window_taps_by_comb[comb]
        total += 16 * (per_pass + window_latency + overhead)
    return total


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def run_case(folder, lanes=8):
    """Runs config.hex and elements.hex of a case folder; returns the Block and the expected reports."""
    writes = [(word >> 32 & 0xFFFF, word & 0xFFFFFFFF)
              for word in read_hex(f"{folder}/config.hex")]
    elements = []
    for word in read_hex(f"{folder}/elements.hex"):
        if word >> 40 & 1:
            break
        elements.append((word & 0xFFFFFFFF, word >> 32 & 0x7F, word >> 39 & 1))
    return run(writes, elements, lanes), read_hex(f"{folder}/reports.hex")


def main(arguments):
    failed = False
    for folder in arguments:
        block, expected = run_case(folder)
        match = block.reports == expected
        failed = failed or not match
        print(f"{folder}: {len(block.reports)} reports ({'match' if match else 'DIFFER from'} "
              f"reports.hex), ORDER_ERRORS {block.order_errors}, SLOTS {block.slots}, "
              f"TRANSFORM_CYCLES {block.transform_cycles}")
    return 1 if failed or not arguments else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
