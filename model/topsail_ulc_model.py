from dataclasses import dataclass, field

from model.prototype import BRANCHES, coefficient_table, twiddle

REMOTES = 4
SECTORS = 2
CHANNELS = 64
SLOTS = 64
SLOT_CYCLES = 4
ROUND_CYCLES = SLOTS * SLOT_CYCLES
FRAME_WRITE_DELAY = 4
PROCESSING_START = 194

COEFFICIENT_SHIFT = 14
TWIDDLE_SHIFT = 14
POWER_SHIFT = 14
LEAK = 4
ACCUMULATOR_LIMIT = (1 << 20) - 1
COUNTER_LIMIT = 0xFFFF
EXPONENT_LIMIT = 15
PEAK_RISE = 16384
PEAK_FALL = 4096

ID_BASE = 0x554C_0000


def sat16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rotl8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def bitrev6(position):
    return int(f"{position:06b}"[::-1], 2)


def count_up(counter, amount=1):
    return min(COUNTER_LIMIT, counter + amount)


# slot schedule

def start_cycle(sync):
    """First cycle in which remote_sync is high, or None; valids before it are ignored."""
    for cycle, high in enumerate(sync):
        if high:
            return cycle
    return None


def slot_samples(valid, samples, slots):
    """One sample per slot: the first valid's sample, 0 + j0 for a slot without one.

    valid and samples are indexed by cycle from the start cycle.
    """
    taken = []
    for slot in range(slots):
        sample = (0, 0)
        for cycle in range(slot * SLOT_CYCLES, (slot + 1) * SLOT_CYCLES):
            if cycle < len(valid) and valid[cycle]:
                sample = samples[cycle]
                break
        taken.append(sample)
    return taken


def slot_counts(valid, slots):
    """Missing slots and dropped second valids of one remote, both saturating."""
    missing = 0
    extra = 0
    for slot in range(slots):
        window = valid[slot * SLOT_CYCLES:(slot + 1) * SLOT_CYCLES]
        hits = sum(1 for bit in window if bit)
        if hits == 0:
            missing = count_up(missing)
        else:
            extra = count_up(extra, hits - 1)
    return missing, extra


# frame buffer addressing

def frame_read_address(step, processing_round):
    return rotl8(step, 2 * (processing_round % 4))


def frame_write_address(arrival, input_round):
    return rotl8(arrival, 2 * ((input_round + 3) % 4))


def frame_write_cycle(remote, slot, input_round):
    return ROUND_CYCLES * input_round + SLOT_CYCLES * slot + FRAME_WRITE_DELAY + remote


def frame_read_cycle(step, processing_round, start=PROCESSING_START):
    return ROUND_CYCLES * processing_round + start + step


# polyphase filter bank

class PolyphaseFilter:
    def __init__(self, taps):
        self.taps = taps
        self.table = coefficient_table(taps)
        self.history = []

    def reset(self):
        self.history = []

    def process(self, round_samples):
        """round_samples[r][b] is the sample of remote r, slot b. Returns v[r][b]."""
        self.history.insert(0, round_samples)
        del self.history[self.taps:]

        outputs = []
        for remote in range(REMOTES):
            row = []
            for branch in range(BRANCHES):
                real = 0
                imaginary = 0
                # rounds before the reset are absent, so their banks read as zero
                for tap, samples in enumerate(self.history):
                    coefficient = self.table[tap][branch]
                    sample = samples[remote][branch]
                    real += coefficient * sample[0]
                    imaginary += coefficient * sample[1]
                row.append((round_shift(real, COEFFICIENT_SHIFT),
                            round_shift(imaginary, COEFFICIENT_SHIFT)))
            outputs.append(row)
        return outputs


# fft

TWIDDLES = [twiddle(m) for m in range(64)]


def fft_twiddle_exponent(index, half):
    quarter = half // 2
    k1 = index // (2 * quarter)
    k2 = (index // quarter) % 2
    n = index % quarter
    return n * (k1 + 2 * k2) * 64 // (4 * quarter)


def twiddle_product(value, factor):
    a, b = value
    c, d, c_plus_d = factor
    shared = a * c_plus_d
    e = shared - d * (a + b)
    f = shared - c * (a - b)
    return sat16(round_shift(e, TWIDDLE_SHIFT)), sat16(round_shift(f, TWIDDLE_SHIFT))


def butterfly_type_one(x, half):
    for block in range(0, 64, 2 * half):
        for i in range(block, block + half):
            a, b = x[i], x[i + half]
            x[i] = (sat16(a[0] + b[0]), sat16(a[1] + b[1]))
            x[i + half] = (sat16(a[0] - b[0]), sat16(a[1] - b[1]))


def butterfly_type_two(x, half):
    quarter = half // 2
    for block in range(0, 64, 2 * half):
        for i in range(block, block + quarter):
            a, b = x[i], x[i + quarter]
            x[i] = (sat16(a[0] + b[0]), sat16(a[1] + b[1]))
            x[i + quarter] = (sat16(a[0] - b[0]), sat16(a[1] - b[1]))

        # -j folded into the adders, so -32768 is never negated alone
        for i in range(block + half, block + half + quarter):
            a, b = x[i], x[i + quarter]
            x[i] = (sat16(a[0] + b[1]), sat16(a[1] - b[0]))
            x[i + quarter] = (sat16(a[0] - b[1]), sat16(a[1] + b[0]))


def apply_twiddles(x, half):
    for block in range(0, 64, 2 * half):
        for index in range(2 * half):
            m = fft_twiddle_exponent(index, half)
            x[block + index] = twiddle_product(x[block + index], TWIDDLES[m])


def fft64(values):
    """Output position p holds bin bitrev6(p)."""
    x = list(values)
    for half in (32, 8, 2):
        butterfly_type_one(x, half)
        butterfly_type_two(x, half)
        if half != 2:
            apply_twiddles(x, half)
    return x


def fft64_bins(values):
    positions = fft64(values)
    return [positions[bitrev6(k)] for k in range(64)]


# energy detection

def scaled_power(value):
    power = value[0] * value[0] + value[1] * value[1]
    return min(power >> POWER_SHIFT, 0xFFFF)


class EnergyDetector:
    def __init__(self, taps, accumulator=None, gate=None):
        # the energy SRAM's contents at power-up are arbitrary, so either can be given
        self.start_round = taps - 1
        self.accumulator = accumulator or [[0] * CHANNELS for _ in range(REMOTES)]
        self.gate = gate or [[False] * CHANNELS for _ in range(REMOTES)]

    def started(self, processing_round):
        return processing_round >= self.start_round

    def evaluate(self, processing_round, remote, channel, power, on, off):
        """Update one channel with its scaled power and return the detector's gate."""
        if processing_round < self.start_round:
            return False

        if processing_round == self.start_round:
            accumulator = power << LEAK
            gate = power >= on
        else:
            old = self.accumulator[remote][channel]
            accumulator = old + power - (old >> LEAK)
            level = accumulator >> LEAK
            gate = self.gate[remote][channel]
            if level >= on:
                gate = True
            elif level < off:
                gate = False

        assert accumulator <= ACCUMULATOR_LIMIT
        self.accumulator[remote][channel] = accumulator
        self.gate[remote][channel] = gate
        return gate

    def level(self, remote, channel):
        return self.accumulator[remote][channel] >> LEAK


def effective_gate(detector_gate, force_on, force_off):
    if force_off:
        return False
    if force_on:
        return True
    return detector_gate


# summing crossbar and block floating point

@dataclass
class SectorRound:
    exponent: int
    sums: list
    peak: int
    saturations: int


class Sector:
    def __init__(self):
        self.exponent = 0
        self.saturation_count = 0

    def next_exponent(self, exponent, peak, saturated):
        if saturated or peak >= PEAK_RISE:
            return min(EXPONENT_LIMIT, exponent + 1)
        if peak < PEAK_FALL:
            return max(0, exponent - 1)
        return exponent

    def accumulate(self, contributions, manual=None):
        """contributions[r][k] is the gated FFT output X, or None when not routed or gated off.

        manual is the manual exponent for the round, or None in automatic mode.
        """
        exponent = self.exponent if manual is None else manual
        sums = [(0, 0)] * CHANNELS
        peak = 0
        saturations = 0

        for remote, row in enumerate(contributions):
            for channel in range(CHANNELS):
                value = row[channel]
                shifted = (0, 0) if value is None else (value[0] >> exponent, value[1] >> exponent)
                if remote == 0:
                    written = shifted
                else:
                    old = sums[channel]
                    exact = (old[0] + shifted[0], old[1] + shifted[1])
                    written = (sat16(exact[0]), sat16(exact[1]))
                    if written != exact:
                        saturations += 1
                        self.saturation_count = count_up(self.saturation_count)
                sums[channel] = written
                peak = max(peak, abs(written[0]), abs(written[1]))

        self.exponent = self.next_exponent(exponent, peak, saturations > 0)
        return SectorRound(exponent, sums, peak, saturations)


# registers

@dataclass
class Registers:
    taps: int
    routing: int = 0xFF
    exponent_control: int = 0
    threshold: list = field(default_factory=lambda: [0] * REMOTES)
    missing: list = field(default_factory=lambda: [0] * REMOTES)
    extra: list = field(default_factory=lambda: [0] * REMOTES)
    force_on: list = field(default_factory=lambda: [0] * REMOTES)
    force_off: list = field(default_factory=lambda: [0] * REMOTES)

    def threshold_on(self, remote):
        return self.threshold[remote] & 0xFFFF

    def threshold_off(self, remote):
        return self.threshold[remote] >> 16

    def routed(self, remote, sector):
        return bool(self.routing >> (4 * sector + remote) & 1)

    def manual_exponent(self, sector):
        field_bits = self.exponent_control >> (8 * sector)
        if field_bits & 0x10:
            return field_bits & 0xF
        return None

    def forced_on(self, remote, channel):
        return bool(self.force_on[remote] >> channel & 1)

    def forced_off(self, remote, channel):
        return bool(self.force_off[remote] >> channel & 1)


def mask_word(masks, remote, word):
    return masks[remote] >> (32 * word) & 0xFFFF_FFFF


def set_mask_word(masks, remote, word, data):
    keep = masks[remote] & ~(0xFFFF_FFFF << (32 * word))
    masks[remote] = keep | (data & 0xFFFF_FFFF) << (32 * word)


# top level

@dataclass
class RoundOutput:
    processing_round: int
    sectors: list
    fft: list
    detector_gate: list
    gate: list


class TopsailUlc:
    def __init__(self, taps=6):
        if taps not in (5, 6, 7):
            raise ValueError("TAPS must be 5, 6 or 7")
        self.taps = taps
        self.reset()

    def reset(self):
        """Reset of the clk domain: registers, counters, filter history, detector, exponents."""
        self.registers = Registers(self.taps)
        self.filter = PolyphaseFilter(self.taps)
        self.detector = EnergyDetector(self.taps)
        self.sectors = [Sector() for _ in range(SECTORS)]
        self.processing_round = 0
        self.running = False

    # register access

    def write(self, address, data):
        """Returns False where the access would complete with pslverr."""
        address &= 0xFFC
        data &= 0xFFFF_FFFF
        registers = self.registers

        if address == 0x008:
            registers.routing = data & 0xFF
        elif address == 0x00C:
            registers.exponent_control = data & 0x1F1F
        elif 0x010 <= address < 0x020:
            registers.threshold[(address - 0x010) // 4] = data
        elif 0x020 <= address < 0x030:
            registers.missing[(address - 0x020) // 4] = 0
        elif 0x030 <= address < 0x040:
            registers.extra[(address - 0x030) // 4] = 0
        elif 0x040 <= address < 0x048:
            self.sectors[(address - 0x040) // 4].saturation_count = 0
        elif 0x100 <= address < 0x120:
            set_mask_word(registers.force_on, (address - 0x100) // 8, (address >> 2) & 1, data)
        elif 0x180 <= address < 0x1A0:
            set_mask_word(registers.force_off, (address - 0x180) // 8, (address >> 2) & 1, data)
        else:
            return False
        return True

    def read(self, address):
        """Returns (data, ok)."""
        address &= 0xFFC
        registers = self.registers

        if address == 0x000:
            return ID_BASE + self.taps, True
        if address == 0x004:
            started = self.processing_round > self.detector.start_round
            return int(self.running) | int(started) << 1, True
        if address == 0x008:
            return registers.routing, True
        if address == 0x00C:
            return registers.exponent_control, True
        if 0x010 <= address < 0x020:
            return registers.threshold[(address - 0x010) // 4], True
        if 0x020 <= address < 0x030:
            return registers.missing[(address - 0x020) // 4], True
        if 0x030 <= address < 0x040:
            return registers.extra[(address - 0x030) // 4], True
        if 0x040 <= address < 0x048:
            return self.sectors[(address - 0x040) // 4].saturation_count, True
        if 0x048 <= address < 0x050:
            sector = (address - 0x048) // 4
            manual = registers.manual_exponent(sector)
            return self.sectors[sector].exponent if manual is None else manual, True
        if 0x100 <= address < 0x120:
            return mask_word(registers.force_on, (address - 0x100) // 8, (address >> 2) & 1), True
        if 0x180 <= address < 0x1A0:
            return mask_word(registers.force_off, (address - 0x180) // 8, (address >> 2) & 1), True
        return 0, False

    # sample input

    def count_slots(self, valids):
        """Count missing and extra samples of one round of per-cycle valids from the start cycle."""
        for remote, valid in enumerate(valids):
            missing, extra = slot_counts(valid, SLOTS)
            self.registers.missing[remote] = count_up(self.registers.missing[remote], missing)
            self.registers.extra[remote] = count_up(self.registers.extra[remote], extra)

    def run_cycles(self, valids, samples):
        """Run one round given per-cycle valids[r][c] and samples[r][c] of 256 cycles."""
        self.count_slots(valids)
        round_samples = [slot_samples(valids[remote], samples[remote], SLOTS)
                         for remote in range(REMOTES)]
        return self.run_round(round_samples)

    # one round

    def run_round(self, round_samples):
        """round_samples[r][s] is the sample (I, Q) of remote r in slot s."""
        self.running = True
        registers = self.registers
        processing_round = self.processing_round

        filtered = self.filter.process(round_samples)
        spectra = [fft64_bins(filtered[remote]) for remote in range(REMOTES)]

        detector_gates = []
        gates = []
        for remote in range(REMOTES):
            on = registers.threshold_on(remote)
            off = registers.threshold_off(remote)
            detector_row = []
            gate_row = []
            for channel in range(CHANNELS):
                power = scaled_power(spectra[remote][channel])
                detector_gate = self.detector.evaluate(processing_round, remote, channel,
                                                       power, on, off)
                detector_row.append(detector_gate)
                gate_row.append(effective_gate(detector_gate,
                                               registers.forced_on(remote, channel),
                                               registers.forced_off(remote, channel)))
            detector_gates.append(detector_row)
            gates.append(gate_row)

        sector_rounds = []
        for sector_index, sector in enumerate(self.sectors):
            contributions = []
            for remote in range(REMOTES):
                routed = registers.routed(remote, sector_index)
                contributions.append([spectra[remote][channel]
                                      if routed and gates[remote][channel] else None
                                      for channel in range(CHANNELS)])
            sector_rounds.append(sector.accumulate(contributions,
                                                   registers.manual_exponent(sector_index)))

        self.processing_round += 1
        return RoundOutput(processing_round, sector_rounds, spectra, detector_gates, gates)

    def run(self, rounds, before_round=None):
        """Run rounds of samples. before_round(index, model) may write registers between rounds."""
        outputs = []
        for index, round_samples in enumerate(rounds):
            if before_round is not None:
                before_round(index, self)
            outputs.append(self.run_round(round_samples))
        return outputs
