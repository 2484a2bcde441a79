# Bukhara-TRE reference model

import math

# register addresses
ID = 0x00
TIMING_STEP = 0x01
FREQ_STEP = 0x02
SCRATCH = 0x03
BURSTS = 0x10
SAMPLE_DROPS = 0x11
SETS_EMPTY = 0x12
SETS_WAITED = 0x13
SETS_SHORT = 0x14
SETS_LONG = 0x15
POSTERIOR_DROPS = 0x16
ITERATIONS = 0x17

ID_VALUE = 0x54524531
COUNTER_MAX = 65535
COUNTERS = [BURSTS, SAMPLE_DROPS, SETS_EMPTY, SETS_WAITED, SETS_SHORT, SETS_LONG, POSTERIOR_DROPS, ITERATIONS]
REGISTER_MASKS = {TIMING_STEP: 0x7F, FREQ_STEP: 0xFFFF, SCRATCH: 0xFFFFFFFF}

# burst and grid sizes
BEATS_MAX = 1024
HYPOTHESES = 12
SEARCH_LEAD = 2
PAD = 8

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


# number helpers
def round_half_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# expected-symbol table, indexed by the signed LLR
EXPECTED_TABLE = {llr: round_half_away(127 * math.tanh(llr / 8)) for llr in range(-32, 32)}

# sine and cosine table
COS_TABLE = [round_half_away(511 * math.cos(2 * math.pi * index / 256)) for index in range(256)]
SIN_TABLE = [round_half_away(511 * math.sin(2 * math.pi * index / 256)) for index in range(256)]


# cubic Catmull-Rom Farrow interpolator, result at twice scale
def interpolate(x_m1, x_0, x_1, x_2, mu):
    c1 = x_1 - x_m1
    c2 = 2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    h1 = ((c3 * mu) >> 7) + c2
    h2 = ((h1 * mu) >> 7) + c1
    return ((h2 * mu) >> 7) + 2 * x_0


# vectoring CORDIC, returns magnitude and angle in 2^-16 turn
def cordic(corr_i, corr_q):
    x = corr_i >> 10
    y = corr_q >> 10
    assert -(1 << 23) <= x < (1 << 23) and -(1 << 23) <= y < (1 << 23)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return x, z % 65536


# hypothesis h around an estimate
def hypothesis(h, tau, freq, timing_step, freq_step, shift):
    timing_index = h // 4
    freq_index = h % 4
    step_t = timing_step >> shift
    half_f = freq_step >> (shift + 1)
    tau_h = tau + (timing_index - 1) * step_t
    freq_h = saturate(freq + (2 * freq_index - 3) * half_f, -32768, 32767)
    return tau_h, freq_h


# unpack beats into zero-padded I and Q sample lists
def unpack_samples(beats):
    samples_i = [0] * PAD
    samples_q = [0] * PAD
    for beat in beats:
        for half in range(2):
            samples_i.append(to_signed(beat >> (16 * half), 8))
            samples_q.append(to_signed(beat >> (16 * half + 8), 8))
    samples_i.extend([0] * PAD)
    samples_q.extend([0] * PAD)
    return samples_i, samples_q


# soft symbols of one pass at one hypothesis
def soft_symbols(samples_i, samples_q, count, tau_h, freq_h, phase_h):
    assert -383 <= tau_h <= 382
    q = tau_h >> 7
    mu = tau_h & 127
    result = []
    for k in range(count):
        m = 2 * k + q + PAD
        y_i = interpolate(samples_i[m - 1], samples_i[m], samples_i[m + 1], samples_i[m + 2], mu)
        y_q = interpolate(samples_q[m - 1], samples_q[m], samples_q[m + 1], samples_q[m + 2], mu)
        accumulator = (phase_h * 16 + k * freq_h) % (1 << 20)
        index = accumulator >> 12
        cos_k = COS_TABLE[index]
        sin_k = SIN_TABLE[index]
        z_i = y_i * cos_k + y_q * sin_k
        z_q = y_q * cos_k - y_i * sin_k
        result.append((saturate(z_i >> 7, -2048, 2047), saturate(z_q >> 7, -2048, 2047)))
    return result


# complex correlation with the expected symbols
def correlate(soft, expected):
    corr_i = 0
    corr_q = 0
    for (soft_i, soft_q), (exp_i, exp_q) in zip(soft, expected):
        corr_i += soft_i * exp_i + soft_q * exp_q
        corr_q += soft_q * exp_i - soft_i * exp_q
    assert -(1 << 31) <= corr_i < (1 << 31) and -(1 << 31) <= corr_q < (1 << 31)
    return corr_i, corr_q


# re-demodulation lead from the timing estimate
def redemodulation_lead(tau):
    return ((tau >> 7) + 2) >> 1


# estimate word layout
def estimate_word(tau, freq, phase, bank, last_iteration, winner):
    word = to_unsigned(tau, 10)
    word |= to_unsigned(freq, 16) << 10
    word |= to_unsigned(phase, 16) << 26
    word |= (bank & 1) << 42
    word |= (last_iteration & 1) << 43
    word |= (winner & 15) << 44
    return word


# soft-symbol word layout
def symbol_word(soft_i, soft_q, last):
    return to_unsigned(soft_i, 12) | (to_unsigned(soft_q, 12) << 12) | ((last & 1) << 24)


# one iteration: estimate in, estimate word and soft symbols out
def run_iteration(beats, estimate, llrs, shift, timing_step, freq_step):
    count = len(beats)
    tau, freq, phase = estimate
    samples_i, samples_q = unpack_samples(beats)

    # expected symbols, zero beyond the set
    expected = []
    for k in range(count):
        if k < len(llrs):
            expected.append((EXPECTED_TABLE[llrs[k][0]], EXPECTED_TABLE[llrs[k][1]]))
        else:
            expected.append((0, 0))

    # search passes
    magnitudes = []
    angles = []
    hypotheses = []
    for h in range(HYPOTHESES):
        tau_h, freq_h = hypothesis(h, tau, freq, timing_step, freq_step, shift)
        soft = soft_symbols(samples_i, samples_q, count, tau_h, freq_h, phase)
        magnitude, angle = cordic(*correlate(soft, expected))
        magnitudes.append(magnitude)
        angles.append(angle)
        hypotheses.append((tau_h, freq_h))

    # argmax, ties to the lowest index
    winner = 0
    for h in range(1, HYPOTHESES):
        if magnitudes[h] > magnitudes[winner]:
            winner = h

    # estimate update
    new_tau = saturate(hypotheses[winner][0], -256, 255)
    new_freq = hypotheses[winner][1]
    new_phase = (phase + angles[winner]) % 65536

    # re-demodulation pass
    soft = soft_symbols(samples_i, samples_q, count, new_tau, new_freq, new_phase)
    return {
        "estimate": (new_tau, new_freq, new_phase),
        "winner": winner,
        "magnitudes": magnitudes,
        "angles": angles,
        "hypotheses": hypotheses,
        "soft": soft,
    }


# sample bank state
class SampleBank:
    def __init__(self):
        self.state = "empty"
        self.beats = []
        self.estimate = (0, 0, 0)


# transaction-level block model
class Model:
    def __init__(self):
        self.registers = {TIMING_STEP: 64, FREQ_STEP: 512, SCRATCH: 0}
        self.counters = {address: 0 for address in COUNTERS}
        self.banks = [SampleBank(), SampleBank()]
        self.next_bank = 0
        self.open_burst = None
        self.open_set = None
        self.pending_last = [False, False]
        self.wait_counted = False
        self.estimate_words = []
        self.symbol_words = []
        self.set_log = []
        self.iteration_log = []

    # register ring
    def ring_write(self, address, data):
        if address in REGISTER_MASKS:
            self.registers[address] = data & REGISTER_MASKS[address]

    def ring_read(self, address):
        if address == ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address in self.counters:
            return self.counters[address]
        return 0

    def count(self, address):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + 1)

    # sample writer, returns False while the beat must wait
    def sample_beat(self, data, first, last):
        if first and self.open_burst is not None:
            self.close_burst()
        if self.open_burst is None:
            if not first:
                self.count(SAMPLE_DROPS)
                return True
            bank = self.banks[self.next_bank]
            if bank.state != "empty":
                return False
            bank.state = "writing"
            bank.beats = []
            bank.estimate = (0, 0, 0)
            self.open_burst = self.next_bank
            self.next_bank ^= 1
            self.count(BURSTS)
        bank = self.banks[self.open_burst]
        bank.beats.append(data & 0xFFFFFFFF)
        if last or len(bank.beats) == BEATS_MAX:
            self.close_burst()
        return True

    def close_burst(self):
        self.banks[self.open_burst].state = "full"
        self.open_burst = None

    # posterior writer, returns False while the beat must wait
    def posterior_beat(self, data, first, last):
        if first and self.open_set is not None:
            self.complete_set()
        if self.open_set is None:
            if not first:
                self.count(POSTERIOR_DROPS)
                return True
            sample_bank = (data >> 12) & 1
            last_iteration = (data >> 13) & 1
            shift = (data >> 14) & 3

            # set rules in order
            if self.pending_last[sample_bank]:
                return False
            state = self.banks[sample_bank].state
            if state == "writing":
                if not self.wait_counted:
                    self.count(SETS_WAITED)
                    self.wait_counted = True
                return False
            if state == "empty":
                self.count(SETS_EMPTY)
                outcome = "empty"
            elif self.wait_counted:
                outcome = "waited"
            else:
                outcome = "full"
            self.wait_counted = False
            self.set_log.append(outcome)
            self.open_set = {
                "discard": outcome == "empty",
                "bank": sample_bank,
                "last": last_iteration,
                "shift": shift,
                "llrs": [],
                "beats": 0,
            }
            if outcome != "empty" and last_iteration:
                self.pending_last[sample_bank] = True

        # store the beat
        current = self.open_set
        current["beats"] += 1
        if len(current["llrs"]) < BEATS_MAX:
            current["llrs"].append((to_signed(data, 6), to_signed(data >> 6, 6)))
        if last:
            self.complete_set()
        return True

    # complete set, iterations run at once in arrival order
    def complete_set(self):
        current = self.open_set
        self.open_set = None
        if current["discard"]:
            return
        bank_index = current["bank"]
        bank = self.banks[bank_index]
        length = len(bank.beats)
        if current["beats"] < length:
            self.count(SETS_SHORT)
        elif current["beats"] > length:
            self.count(SETS_LONG)
        result = run_iteration(bank.beats, bank.estimate, current["llrs"], current["shift"],
                               self.registers[TIMING_STEP], self.registers[FREQ_STEP])
        bank.estimate = result["estimate"]
        tau, freq, phase = bank.estimate
        self.estimate_words.append(estimate_word(tau, freq, phase, bank_index, current["last"], result["winner"]))
        for k, (soft_i, soft_q) in enumerate(result["soft"]):
            self.symbol_words.append(symbol_word(soft_i, soft_q, k == length - 1))
        result["bank"] = bank_index
        result["length"] = length
        result["shift"] = current["shift"]
        result["last"] = current["last"]
        self.iteration_log.append(result)
        self.count(ITERATIONS)

        # release after the last iteration
        if current["last"]:
            bank.state = "empty"
            self.pending_last[bank_index] = False

    # drive both links in a logical order; a waiting link lets the other go on
    def run(self, sample_beats, posterior_beats, order):
        sequence = {"smp": [], "llr": []}
        for position, link in enumerate(order):
            sequence[link].append(position)
        assert len(sequence["smp"]) == len(sample_beats) and len(sequence["llr"]) == len(posterior_beats)
        beats = {"smp": sample_beats, "llr": posterior_beats}
        handlers = {"smp": self.sample_beat, "llr": self.posterior_beat}
        heads = {"smp": 0, "llr": 0}
        while True:
            candidates = [link for link in ("smp", "llr") if heads[link] < len(beats[link])]
            if not candidates:
                return
            candidates.sort(key=lambda link: sequence[link][heads[link]])
            progressed = False
            for link in candidates:
                data, first, last = beats[link][heads[link]]
                if handlers[link](data, first, last):
                    heads[link] += 1
                    progressed = True
                    break
            if not progressed:
                raise RuntimeError("both links wait: sample beat %d, posterior beat %d" % (heads["smp"], heads["llr"]))

    # expected status registers
    def status(self):
        addresses = [ID, TIMING_STEP, FREQ_STEP, SCRATCH] + COUNTERS
        return [(address, self.ring_read(address)) for address in addresses]
