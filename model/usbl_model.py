import math

import numpy as np

# SIZES
TAPS = 8
PROMPT = TAPS // 2
EARLY = PROMPT - 2
LATE = PROMPT + 2
ELEMENTS = 8
TRANSPONDERS = 12
CHANNELS = ELEMENTS * TRANSPONDERS
CHIP_SAMPLES = 200
CODE_LENGTH = 511
BUFFER_DEPTH = 512
SAMPLE_RATE = 1.0e6
CORE_CYCLES_PER_FRAME = 117.5

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# REGISTER AND WINDOW ADDRESSES
STATUS = 0x0002
NCO_STEP = 0x0004
TRACK_EN = 0x0005
INT_COUNT = 0x0006
ADC_GAIN = 0x0007
PLL_SHIFT = 0x0008
KP = 0x0009
KI = 0x000A
DLL_THRESH = 0x000B
KA = 0x000C
KR = 0x000D
KV = 0x000E
KB = 0x000F
CHIPS_SERVED = 0x0015
BUSY_CYCLES = 0x0016
CODE_PHASE_WINDOW = 0x0100
CODE_STORE_WINDOW = 0x1000
STATE_WINDOW = 0x2000
HISTORY_WINDOW = 0x4000

STATUS_RESULTS_READY = 0x01
STATUS_OVERRUN = 0x02
STATUS_HIST_SATURATED = 0x10

# STATE STORE LAYOUT
FILTER_BASE = 384
RESULTS_BASE = 480

QUARTER_TABLE = [
    0, 50, 100, 151, 201, 251, 300, 350, 399, 449, 497, 546, 594, 642, 690, 737, 783, 830,
    875, 920, 965, 1009, 1052, 1095, 1137, 1179, 1219, 1259, 1299, 1337, 1375, 1411,
    1447, 1483, 1517, 1550, 1582, 1614, 1644, 1674, 1702, 1729, 1756, 1781, 1805, 1828,
    1850, 1871, 1891, 1910, 1927, 1944, 1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032,
    2037, 2041, 2045, 2046, 2047,
]


# FIXED-POINT HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed32(value):
    return signed(value, 32)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def mul(a, b):
    return signed32(signed32(a) * signed(b, 16))


def pack(high, low):
    return ((high & MASK32) << 32) | (low & MASK32)


def low_word(entry):
    return signed32(entry)


def high_word(entry):
    return signed32(entry >> 32)


def magnitude(in_phase, quadrature):
    a = abs(in_phase)
    b = abs(quadrature)
    return max(a, b) + (min(a, b) >> 1)


# SINE TABLE
def quarter_formula(index):
    return math.floor(2047 * math.sin(math.pi * index / 128) + 0.5)


def sine(angle, table=QUARTER_TABLE):
    angle &= 255
    quadrant = angle >> 6
    index = angle & 63
    if quadrant == 0:
        return table[index]
    if quadrant == 1:
        return table[64 - index]
    if quadrant == 2:
        return -table[index]
    return -table[64 - index]


def cosine(angle, table=QUARTER_TABLE):
    return sine(angle + 64, table)


SINE = np.array([sine(a) for a in range(256)], dtype=np.int64)
COSINE = np.array([cosine(a) for a in range(256)], dtype=np.int64)


# MIXER
def mix(frames, nco_step):
    """Return I and Q (frames x elements) for ADC frames starting at sample index 0."""
    index = np.arange(len(frames), dtype=np.int64)
    phi = (index * (nco_step & MASK32)) & MASK32
    angle = phi >> 24
    samples = frames.astype(np.int64)
    in_phase = (samples * COSINE[angle][:, None]) >> 15
    quadrature = (samples * -SINE[angle][:, None]) >> 15
    assert in_phase.min() >= -2048 and in_phase.max() <= 2047
    assert quadrature.min() >= -2048 and quadrature.max() <= 2047
    return in_phase, quadrature


# CORRELATOR
def tap_code_bits(c0, c1, c2):
    """Replica code bit of every tap (TAPS x 200) for the three latched chips."""
    offset = np.arange(CHIP_SAMPLES)
    bits = np.zeros((TAPS, CHIP_SAMPLES), dtype=np.int64)
    for tap in range(TAPS):
        if tap < 8:
            bits[tap] = np.where(offset >= 25 * tap, c0, c1)
        else:
            bits[tap] = np.where(offset >= 25 * (tap - 8), c1, c2)
    return bits


def correlate(window_i, window_q, c0, c1, c2):
    """Tap sums (I, Q) of one 200-sample chip window."""
    sign = 1 - 2 * tap_code_bits(c0, c1, c2)
    sums_i = sign @ np.asarray(window_i, dtype=np.int64)
    sums_q = sign @ np.asarray(window_q, dtype=np.int64)
    limit = 1 << 19
    assert np.all(np.abs(sums_i) < limit) and np.all(np.abs(sums_q) < limit)
    return [(int(a), int(b)) for a, b in zip(sums_i, sums_q)]


# HISTORY ADDRESSING
def history_location(channel, tap):
    return channel // 32, (channel % 32) * 16 + tap


def rotate(sum_i, sum_q, angle):
    c = cosine(angle)
    s = sine(angle)
    y_i = (sum_i * c + sum_q * s) >> 11
    y_q = (sum_q * c - sum_i * s) >> 11
    return y_i, y_q


class ChannelEntry:
    def __init__(self):
        self.phase = 0
        self.chip = 0
        self.ready = False
        self.adjust = 0
        self.adjust_tag = 0


class Chip:
    """Datapath of the core seen from its registers, windows and ADC frames.

    Time is counted in frames (sample index n). Every job is taken to finish
    before the next completion of its own channel, which the scheduling
    estimate in estimate_schedule() confirms for a given scene.
    """

    # Releases 1.1 to 1.3 take Q_P with the sign of I_P. Their benches read
    # the cases that this rule gives, release 1.4's those of the current one.
    carrier_sign_of_i = False

    def __init__(self):
        self.registers = {INT_COUNT: 2}
        self.code_store = [0] * 256
        self.table = [ChannelEntry() for _ in range(CHANNELS)]
        self.state = {}
        self.history = [[None] * 512 for _ in range(3)]
        self.held_high = 0
        self.status = 0
        self.results_ready = False
        self.window_open = False
        self.copied = set()
        self.window_tick = None
        self.jobs = []
        self.kalman_updates = {t: [] for t in range(TRANSPONDERS)}
        self.result_sets = []
        self.entry_values = {}
        self.adjust_log = []
        self.adjust_arriving = []

    # REGISTERS
    def register(self, address):
        return self.registers.get(address, 0)

    def gain(self, address):
        return signed(self.register(address), 16)

    def int_count(self):
        return max(self.register(INT_COUNT) & 0x7FF, 2)

    def active(self, channel):
        return (self.register(TRACK_EN) >> (channel // ELEMENTS)) & 1

    def active_transponders(self):
        return {t for t in range(TRANSPONDERS) if (self.register(TRACK_EN) >> t) & 1}

    # STATE AND HISTORY ACCESS
    def read_state(self, entry):
        if entry not in self.state:
            raise KeyError("state store entry %d read before it was written" % entry)
        return self.state[entry]

    def write_state(self, entry, value):
        self.state[entry] = value & MASK64
        self.entry_values.setdefault(("state", entry), []).append(value & MASK64)

    def read_history(self, channel, tap):
        bank, address = history_location(channel, tap)
        value = self.history[bank][address]
        if value is None:
            raise KeyError("history of channel %d tap %d read before it was written" % (channel, tap))
        return value

    def write_history(self, channel, tap, value):
        bank, address = history_location(channel, tap)
        self.history[bank][address] = value & MASK64
        self.entry_values.setdefault(("history", channel, tap), []).append(value & MASK64)

    def code_bit(self, transponder, chip):
        word = self.code_store[16 * transponder + chip // 32]
        return (word >> (chip % 32)) & 1

    # HOST WRITES
    def host_write(self, address, data):
        data &= MASK32
        if address == STATUS:
            self.status &= ~data
            if data & STATUS_RESULTS_READY:
                self.results_ready = False
        elif address < 0x0100:
            self.registers[address] = data
        elif CODE_PHASE_WINDOW <= address < CODE_PHASE_WINDOW + CHANNELS:
            entry = self.table[address - CODE_PHASE_WINDOW]
            entry.phase = data & 0xFF
            entry.chip = (data >> 16) & 0x1FF
            entry.ready = False
            entry.adjust = 0
            assert entry.phase < CHIP_SAMPLES and entry.chip < CODE_LENGTH
        elif CODE_STORE_WINDOW <= address < CODE_STORE_WINDOW + 256:
            self.code_store[address - CODE_STORE_WINDOW] = data
        elif STATE_WINDOW <= address < STATE_WINDOW + 1024:
            entry, half = divmod(address - STATE_WINDOW, 2)
            if half:
                self.held_high = data
            else:
                self.write_state(entry, pack(self.held_high, data))
        elif HISTORY_WINDOW <= address < HISTORY_WINDOW + 3 * 0x400:
            bank, rest = divmod(address - HISTORY_WINDOW, 0x400)
            entry, half = divmod(rest, 2)
            if half:
                self.held_high = data
            else:
                channel, tap = divmod(entry, 16)
                self.write_history(32 * bank + channel, tap, pack(self.held_high, data))
        else:
            raise ValueError("host write to unmodelled address 0x%04x" % address)

    # FRAME STEP
    def frame(self, n, in_phase, quadrature):
        """Run the tick, the completion sweep and the jobs of frame n."""
        if n % CHIP_SAMPLES == 0 and not self.results_ready:
            self.window_open = True
            self.copied = set()
            self.window_tick = n
        self.close_window(n)
        completions = []
        for channel in range(CHANNELS):
            entry = self.table[channel]
            if self.active(channel) and entry.phase == (n + 1) % CHIP_SAMPLES:
                chip = entry.chip
                entry.chip = (chip + 1) % CODE_LENGTH
                completions.append((channel, chip))
            elif entry.adjust and entry.adjust_tag == ((entry.chip - 1) % CODE_LENGTH) & 3:
                entry.phase = (entry.phase + entry.adjust) % CHIP_SAMPLES
                entry.adjust = 0
        self.deliver_adjustments()
        for channel, chip in completions:
            self.job(n, channel, chip, in_phase, quadrature)

    # The history takes a job's sums only after a sweep has ended since the
    # job started, and that sweep has applied any adjustment due at the job's
    # chip, also when frames stop. An adjustment that meets a pending one
    # breaks that rule and would move the replica out of step with code_offset.
    def deliver_adjustments(self):
        for channel, delta, tag in self.adjust_arriving:
            entry = self.table[channel]
            if entry.adjust:
                raise ValueError("adjustment of channel %d would replace a pending one" % channel)
            entry.adjust = delta
            entry.adjust_tag = tag
        self.adjust_arriving = []

    def close_window(self, n):
        if not self.window_open or not self.active_transponders() <= self.copied:
            return
        self.window_open = False
        self.results_ready = True
        self.status |= STATUS_RESULTS_READY
        active = sorted(self.active_transponders())
        values = {t: (self.state[RESULTS_BASE + 2 * t], self.state[RESULTS_BASE + 2 * t + 1]) for t in active}
        self.result_sets.append({"tick": self.window_tick, "closed": n, "values": values})

    # ONE JOB: CORRELATOR, HISTORY, LOOP, KALMAN
    def job(self, n, channel, chip, in_phase, quadrature):
        transponder, element = divmod(channel, ELEMENTS)
        if n < CHIP_SAMPLES - 1:
            raise ValueError("channel %d completed at frame %d before the buffer held a chip" % (channel, n))
        c0 = self.code_bit(transponder, chip)
        c1 = self.code_bit(transponder, (chip - 1) % CODE_LENGTH)
        c2 = self.code_bit(transponder, (chip - 2) % CODE_LENGTH)
        window = slice(n - CHIP_SAMPLES + 1, n + 1)
        sums = correlate(in_phase[window, element], quadrature[window, element], c0, c1, c2)
        record = {"frame": n, "channel": channel, "chip": chip, "sums": sums}
        loop_runs = self.history_job(channel, sums)
        record["loop"] = loop_runs
        record["rotated"] = self.rotated
        record["count"] = self.rotated_count
        if loop_runs:
            self.loop_job(channel, chip)
        if element == 0:
            self.kalman_job(transponder, n)
        self.jobs.append(record)

    def history_job(self, channel, sums):
        word0 = self.read_state(4 * channel)
        word1 = self.read_state(4 * channel + 1)
        phase = low_word(word0)
        freq = high_word(word0)
        count = word1 & MASK16
        code_offset = high_word(word1)
        angle = (phase >> 24) & 0xFF
        self.rotated = []
        self.rotated_count = count
        for tap, (sum_i, sum_q) in enumerate(sums):
            y_i, y_q = rotate(sum_i, sum_q, angle)
            self.rotated.append((y_i, y_q))
            if count == 0:
                new_i, new_q = y_i, y_q
            else:
                old = self.read_history(channel, tap)
                total_i = low_word(old) + y_i
                total_q = high_word(old) + y_q
                new_i = saturate(total_i, 32)
                new_q = saturate(total_q, 32)
                if new_i != total_i or new_q != total_q:
                    self.status |= STATUS_HIST_SATURATED
            self.write_history(channel, tap, pack(new_q, new_i))
        self.write_state(4 * channel, pack(freq, phase + freq))
        complete = count + 1 >= self.int_count()
        new_count = 0 if complete else count + 1
        self.write_state(4 * channel + 1, pack(code_offset, new_count))
        return complete

    def loop_job(self, channel, chip):
        transponder, element = divmod(channel, ELEMENTS)
        word0 = self.read_state(4 * channel)
        word1 = self.read_state(4 * channel + 1)
        phase = low_word(word0)
        freq = high_word(word0)
        code_offset = high_word(word1)
        taps = {}
        for tap in (EARLY, PROMPT, LATE):
            entry = self.read_history(channel, tap)
            taps[tap] = (low_word(entry), high_word(entry))
        prompt_i, prompt_q = taps[PROMPT]
        if prompt_i >= 0:
            error_phase = signed32(prompt_q)
        elif self.carrier_sign_of_i:
            error_phase = signed32(-prompt_q)
        elif prompt_q < 0:
            error_phase = signed32(min(prompt_i, prompt_q))
        else:
            error_phase = signed32(max(~prompt_i, prompt_q))
        error16 = saturate(error_phase >> (self.register(PLL_SHIFT) & 0x1F), 16)
        phase = signed32(phase + mul(error16, self.gain(KP)))
        freq = signed32(freq + mul(error16, self.gain(KI)))
        error_code = magnitude(*taps[EARLY]) - magnitude(*taps[LATE])
        threshold = self.register(DLL_THRESH) & MASK32
        if error_code > threshold:
            delta = -1
        elif error_code < -threshold:
            delta = 1
        else:
            delta = 0
        code_offset = signed32(code_offset + delta)
        if delta:
            self.adjust_arriving.append((channel, delta, ((chip + 2) % CODE_LENGTH) & 3))
            self.adjust_log.append((channel, chip, delta))
        if element != 0:
            filter1 = self.read_state(FILTER_BASE + 8 * transponder + 1)
            array_phase = high_word(filter1)
            bearing = low_word(filter1)
            phase0 = low_word(self.read_state(4 * (ELEMENTS * transponder)))
            difference = signed32(phase - phase0 - mul(array_phase, element))
            array_phase = signed32(array_phase + mul(saturate(difference >> 16, 16), self.gain(KA)))
            self.write_state(FILTER_BASE + 8 * transponder + 1, pack(array_phase, bearing))
        self.write_state(4 * channel, pack(freq, phase))
        self.write_state(4 * channel + 1, pack(code_offset, word1 & MASK16))
        self.write_state(4 * channel + 2, pack(saturate(error_code, 32), error_phase))

    def kalman_job(self, transponder, n):
        filter0 = self.read_state(FILTER_BASE + 8 * transponder)
        filter1 = self.read_state(FILTER_BASE + 8 * transponder + 1)
        range_ = low_word(filter0)
        rate = high_word(filter0)
        bearing = low_word(filter1)
        array_phase = high_word(filter1)
        code_offset = high_word(self.read_state(4 * ELEMENTS * transponder + 1))
        measurement = signed32(code_offset << 16)
        predicted = signed32(range_ + rate)
        residual = signed32(measurement - predicted) >> 16
        range_ = signed32(predicted + mul(residual, self.gain(KR)))
        rate = signed32(rate + mul(residual, self.gain(KV)))
        bearing = signed32(bearing + mul(signed32(array_phase - bearing) >> 16, self.gain(KB)))
        self.write_state(FILTER_BASE + 8 * transponder, pack(rate, range_))
        self.write_state(FILTER_BASE + 8 * transponder + 1, pack(array_phase, bearing))
        self.kalman_updates[transponder].append((n, pack(rate, range_), pack(0, bearing)))
        if self.window_open and transponder in self.active_transponders() and transponder not in self.copied:
            self.write_state(RESULTS_BASE + 2 * transponder, pack(rate, range_))
            self.write_state(RESULTS_BASE + 2 * transponder + 1, pack(0, bearing))
            self.copied.add(transponder)
            self.close_window(n)


def run(setup, events, frames, nco_frames=None):
    """Run the chip model.

    setup: host writes before the first ADC frame, as (address, data).
    events: host writes at frames, as (frame, address, data), applied before
    that frame's tick and sweep.
    frames: ADC frames (count x 8, int16).
    """
    chip = Chip()
    for address, data in setup:
        chip.host_write(address, data)
    in_phase, quadrature = mix(frames, chip.register(NCO_STEP))
    pending = sorted(events, key=lambda event: event[0])
    position = 0
    for n in range(len(frames)):
        while position < len(pending) and pending[position][0] <= n:
            chip.host_write(pending[position][1], pending[position][2])
            position += 1
        chip.frame(n, in_phase, quadrature)
    return chip


# SCHEDULING ESTIMATE
def estimate_schedule(jobs, history_cycles=80, loop_cycles=110, kalman_cycles=80):
    """Rough core-cycle times of every job, used only to keep a scene away from races.

    The correlator takes a 4-cycle switch, 200 reads, about two bubbles and
    the pipeline; group B times are generous guesses.
    """
    correlator_free = 0.0
    holding_taken = 0.0
    group_b_free = 0.0
    times = []
    for job in jobs:
        ready = job["frame"] * CORE_CYCLES_PER_FRAME + 8 + 96 + 4
        start = max(ready, correlator_free)
        sums_done = start + 4 + 200 + 3 + 4
        holding_in = max(sums_done, holding_taken)
        correlator_free = holding_in
        holding_taken = max(holding_in, group_b_free)
        duration = history_cycles
        if job["loop"]:
            duration += loop_cycles
        if job["channel"] % ELEMENTS == 0:
            duration += kalman_cycles
        group_b_free = holding_taken + duration
        times.append({"ready": ready, "start": start, "done": group_b_free})
    return times


def frame_time(n):
    return n * CORE_CYCLES_PER_FRAME


def check_schedule(chip, ticks_used, margin_frames=6):
    """Confirm that the frame-ordered model equals any timing of the jobs.

    Raises when a Kalman update that the model places before a chip tick may
    finish after it, when a job may not finish before the next completion of
    its channel, or when the correlator queue grows past 313 frames.
    """
    times = estimate_schedule(chip.jobs)
    margin = margin_frames * CORE_CYCLES_PER_FRAME
    next_completion = {}
    for job, time in reversed(list(zip(chip.jobs, times))):
        channel = job["channel"]
        if channel in next_completion:
            if time["done"] + margin > frame_time(next_completion[channel]):
                raise ValueError("job of channel %d at frame %d may not finish before its next completion" % (channel, job["frame"]))
        next_completion[channel] = job["frame"]
        if time["done"] > frame_time(job["frame"]) + 300 * CORE_CYCLES_PER_FRAME:
            raise ValueError("job of channel %d at frame %d waits too long" % (channel, job["frame"]))
    for job, time in zip(chip.jobs, times):
        if job["channel"] % ELEMENTS:
            continue
        for tick in ticks_used:
            if job["frame"] < tick and time["done"] + margin > frame_time(tick):
                raise ValueError("Kalman update of frame %d is too close to the chip tick %d" % (job["frame"], tick))
    return times


# STIMULUS
def gold_codes(count):
    """Gold codes of length 511 from the preferred pair x^9+x^4+1, x^9+x^6+x^4+x^3+1."""

    def m_sequence(taps):
        register = [1] * 9
        out = []
        for _ in range(CODE_LENGTH):
            out.append(register[-1])
            feedback = 0
            for tap in taps:
                feedback ^= register[tap - 1]
            register = [feedback] + register[:-1]
        return np.array(out, dtype=np.int64)

    first = m_sequence([9, 4])
    second = m_sequence([9, 6, 4, 3])
    codes = []
    for index in range(count):
        codes.append(first ^ np.roll(second, -(37 * index + 11)))
    return codes


def code_words(code):
    words = []
    for word in range(16):
        value = 0
        for bit in range(32):
            chip = 32 * word + bit
            if chip < CODE_LENGTH and code[chip]:
                value |= 1 << bit
        words.append(value)
    return words


class Scene:
    """Transponders seen by the array: code, delay, Doppler, carrier and array phase."""

    def __init__(self, seed, carrier_hz=25000.0, noise=300.0):
        self.rng = np.random.default_rng(seed)
        self.carrier_hz = carrier_hz
        self.noise = noise
        self.codes = gold_codes(TRANSPONDERS)
        self.amplitude = np.zeros(TRANSPONDERS)
        self.doppler_hz = np.zeros(TRANSPONDERS)
        self.delay = np.zeros(TRANSPONDERS)
        self.carrier_phase = np.zeros(TRANSPONDERS)
        self.array_phase = np.zeros(TRANSPONDERS)

    def nco_step(self):
        return int(round(self.carrier_hz / SAMPLE_RATE * 2 ** 32)) & MASK32

    def delay_at(self, transponder, n):
        return self.delay[transponder] - self.doppler_hz[transponder] / self.carrier_hz * n

    def frames(self, count, transponders=None):
        if transponders is None:
            transponders = range(TRANSPONDERS)
        n = np.arange(count, dtype=np.float64)
        signal = np.zeros((count, ELEMENTS))
        for t in transponders:
            delay = self.delay_at(t, n)
            chip = np.floor((n - delay) / CHIP_SAMPLES).astype(np.int64) % CODE_LENGTH
            sign = 1.0 - 2.0 * self.codes[t][chip]
            carrier = 2 * np.pi * (self.carrier_hz + self.doppler_hz[t]) * n / SAMPLE_RATE + self.carrier_phase[t]
            for e in range(ELEMENTS):
                signal[:, e] += self.amplitude[t] * sign * np.cos(carrier + e * self.array_phase[t])
        signal += self.rng.normal(0.0, self.noise, signal.shape)
        return np.clip(np.round(signal), -32768, 32767).astype(np.int64)

    def baseband_phase(self, transponder, element, n):
        """Carrier phase of the chip sums at frame n, in 2^32 units."""
        angle = 2 * np.pi * self.doppler_hz[transponder] * n / SAMPLE_RATE
        angle += self.carrier_phase[transponder] + element * self.array_phase[transponder]
        return int(round(angle / (2 * np.pi) * 2 ** 32)) & MASK32

    def frequency_step(self, transponder):
        """Carrier phase step per chip, in 2^32 units."""
        return int(round(self.doppler_hz[transponder] * CHIP_SAMPLES / SAMPLE_RATE * 2 ** 32))

    def array_step(self, transponder):
        return int(round(self.array_phase[transponder] / (2 * np.pi) * 2 ** 32))

    def prompt_phase(self, transponder, n=0):
        """Code-phase value that puts the signal on the prompt tap."""
        return int(math.floor(self.delay_at(transponder, n) + 50 + 0.5)) % CHIP_SAMPLES

    def chip_at_completion(self, transponder, completion_frame):
        """Chip index whose prompt window ends at completion_frame."""
        start = completion_frame - 49
        return int(round((start - self.delay_at(transponder, completion_frame)) / CHIP_SAMPLES)) % CODE_LENGTH


def first_completion(phase, not_before):
    n = not_before
    while (n + 1) % CHIP_SAMPLES != phase:
        n += 1
    return n
