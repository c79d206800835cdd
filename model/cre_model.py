"""Bit-exact sample-level model of Bantry-CRE."""

DEFAULT_LAGS = 32

ID_VALUE = 0x435245
MAX_DUMP_LENGTH = 57500
MIN_DELAY = 32
MAX_DELAY = 8160
DELAY_WINDOW = 8192
BLOCK_SAMPLES = 1024
DECISION_OFFSET = 16
ACCUMULATOR_BITS = 23

# Register offsets
ID = 0x000
STATUS = 0x004
ERRORS = 0x008
DROPS = 0x00C
SETTINGS = 0x010
COMMIT = 0x014
BANK = 0x018
DELAY = 0x020
DOPPLER = 0x024
CHANNELS = 0x028
DUMP_LEN = 0x02C
WEIGHT_0 = 0x040
COEF_0 = 0x050
GAIN_DIRECT = 0x070
GAIN_LHCP = 0x074
GAIN_RHCP = 0x078
AGC = 0x07C
DUMP_WINDOW = 0x800

ERROR_RATE = 1
ERROR_OVERFLOW = 2

NCO_COSINE = [127, 125, 117, 106, 90, 71, 49, 25, 0]


def saturate(low, high, value):
    return max(low, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def nco_table():
    cosine = [0] * 32
    sine = [0] * 32
    for p in range(9):
        cosine[p] = NCO_COSINE[p]
        sine[p] = NCO_COSINE[8 - p]
    for p in range(9, 32):
        cosine[p] = -sine[p - 8]
        sine[p] = cosine[p - 8]
    return cosine, sine


def conjugate_product(reflected, tap):
    y_i, y_q = reflected
    t_i, t_q = tap
    return y_i * t_i + y_q * t_q, y_q * t_i - y_i * t_q


def unpack_sample(data):
    fields = []
    for k in range(6):
        fields.append((to_signed(data >> (12 * k), 6), to_signed(data >> (12 * k + 6), 6)))
    return fields[0:4], fields[4], fields[5]


def pack_sample(elements, lhcp, rhcp):
    data = 0
    for k, (i, q) in enumerate(list(elements) + [lhcp, rhcp]):
        assert -32 <= i <= 31 and -32 <= q <= 31
        data |= ((i & 0x3F) | ((q & 0x3F) << 6)) << (12 * k)
    return data


class Settings:
    """One set of dump settings (pending, committed or active)."""

    def __init__(self, lags):
        self.delay = MIN_DELAY
        self.doppler = 0
        self.channel_on = [False, False]
        self.lag_count = [lags, lags]
        self.length = 64

    def copy(self):
        other = Settings(0)
        other.delay = self.delay
        other.doppler = self.doppler
        other.channel_on = list(self.channel_on)
        other.lag_count = list(self.lag_count)
        other.length = self.length
        return other

    @property
    def replica_on(self):
        return self.channel_on[0] or self.channel_on[1]

    def lag_active(self, channel, lag):
        return self.channel_on[channel] and lag < self.lag_count[channel]

    def channels_word(self):
        return (int(self.channel_on[0]) | (int(self.channel_on[1]) << 1)
                | (self.lag_count[0] << 8) | (self.lag_count[1] << 16))


class Beamformer:

    def __init__(self):
        self.weights = [(256, 0), (0, 0), (0, 0), (0, 0)]

    def process(self, elements):
        sum_i = 0
        sum_q = 0
        for (x_i, x_q), (w_i, w_q) in zip(elements, self.weights):
            sum_i += x_i * w_i - x_q * w_q
            sum_q += x_i * w_q + x_q * w_i
        assert -(1 << 18) <= sum_i < (1 << 18) and -(1 << 18) <= sum_q < (1 << 18)
        return (saturate(-128, 127, round_shift(sum_i, 10)),
                saturate(-128, 127, round_shift(sum_q, 10)))


class Fir:

    def __init__(self):
        self.coefficients = [0] * 7 + [256]
        self.history = [(0, 0)] * 16

    def taps(self):
        return self.coefficients + self.coefficients[::-1]

    def process(self, beam):
        self.history = [beam] + self.history[:15]
        taps = self.taps()
        sum_i = sum(h * b[0] for h, b in zip(taps, self.history))
        sum_q = sum(h * b[1] for h, b in zip(taps, self.history))
        return (saturate(-128, 127, round_shift(sum_i, 9)),
                saturate(-128, 127, round_shift(sum_q, 9)))


class Normalizer:
    """Gain, rounding and saturation with block-power adaptation."""

    def __init__(self, output_bits, shift, low, high, gain):
        self.high_limit = (1 << (output_bits - 1)) - 1
        self.low_limit = -(1 << (output_bits - 1))
        self.shift = shift
        self.low = low
        self.high = high
        self.gain = gain
        self.adapt = True
        self.count = 0
        self.power = []
        self.histogram = [0] * (self.high_limit - self.low_limit + 1)

    @staticmethod
    def next_gain(gain, power, low, high):
        if power > high:
            return max(1, gain - gain // 16 - 1)
        if power < low:
            return min(4095, gain + gain // 16 + 1)
        return gain

    def process(self, sample):
        block = self.count // BLOCK_SAMPLES
        if self.count % BLOCK_SAMPLES == 0:
            self.power.append(0)
            if block >= 2 and self.adapt:
                self.gain = self.next_gain(self.gain, self.power[block - 2], self.low, self.high)
        output = tuple(saturate(self.low_limit, self.high_limit, round_shift(x * self.gain, self.shift))
                       for x in sample)
        self.power[block] += output[0] ** 2 + output[1] ** 2
        for value in output:
            self.histogram[value - self.low_limit] += 1
        self.count += 1
        return output


def direct_normalizer():
    return Normalizer(4, 10, 8192, 32768, 1024)


def reflected_normalizer():
    return Normalizer(3, 10, 2048, 8192, 256)


class DelayLine:
    """Replica window of 8,192 samples with the zero rule for unwritten locations."""

    def __init__(self):
        self.memory = [None] * DELAY_WINDOW
        self.run_start = None

    def start_run(self, index):
        self.run_start = index

    def write(self, index, replica):
        self.memory[index % DELAY_WINDOW] = (index, replica)

    def read(self, index, delay):
        wanted = index - delay
        if self.run_start is None or wanted < self.run_start:
            return (0, 0)
        stored_index, replica = self.memory[wanted % DELAY_WINDOW]
        assert stored_index == wanted, "delay line read an overwritten location"
        return replica


class Nco:

    COSINE, SINE = nco_table()

    def __init__(self):
        self.phase = 0

    def rotate(self, sample):
        p = self.phase >> 27
        cosine = self.COSINE[p]
        sine = self.SINE[p]
        q_i, q_q = sample
        return (saturate(-8, 7, round_shift(q_i * cosine - q_q * sine, 7)),
                saturate(-8, 7, round_shift(q_i * sine + q_q * cosine, 7)))

    def advance(self, doppler):
        self.phase = (self.phase + doppler) & 0xFFFFFFFF


class Channel:
    """Tap chain, products and accumulators of one reflected channel."""

    def __init__(self, lags):
        self.lags = lags
        self.normalizer = reflected_normalizer()
        self.taps = [(0, 0)] * lags
        self.sums = [(0, 0)] * lags

    def shift(self, replica, lag_count, first, previous_active):
        old = self.taps
        new = list(old)
        new[0] = replica
        for k in range(1, lag_count):
            if first and not previous_active[k - 1]:
                new[k] = (0, 0)
            else:
                new[k] = old[k - 1]
        self.taps = new

    def accumulate(self, reflected, lag_count, first):
        limit = 1 << (ACCUMULATOR_BITS - 1)
        for k in range(lag_count):
            product = conjugate_product(reflected, self.taps[k])
            if first:
                total = product
            else:
                total = (self.sums[k][0] + product[0], self.sums[k][1] + product[1])
            assert -limit <= total[0] < limit and -limit <= total[1] < limit
            self.sums[k] = total

    def step(self, sample, replica, lag_count, first, previous_active):
        reflected = self.normalizer.process(sample)
        self.shift(replica, lag_count, first, previous_active)
        self.accumulate(reflected, lag_count, first)
        return reflected


def lag_word(sums):
    return (sums[0] & 0xFFFFFF) | ((sums[1] & 0xFFFFFF) << 24)


class Banks:
    """Ping-pong dump banks: writer bank, host bank, drops and hand-overs."""

    def __init__(self, lags, read_dumps):
        self.dump_words = 2 * lags + 1
        self.capacity = 256 // self.dump_words
        self.writer = []
        self.host = None
        self.memory = [[None] * 256, [None] * 256]
        self.writer_index = 0
        self.drops = 0
        self.handovers = 0
        self.serve = True
        self.read_dumps = read_dumps

    def complete(self, words):
        if len(self.writer) >= self.capacity:
            self.drops += 1
            return False
        base = len(self.writer) * self.dump_words
        self.memory[self.writer_index][base:base + self.dump_words] = words
        self.writer.append(words)
        if self.host is None:
            self.swap()
        return True

    def swap(self):
        self.host = self.writer
        self.writer = []
        self.writer_index ^= 1
        self.handovers += 1
        self.service()

    def release(self):
        self.host = None
        if self.writer:
            self.swap()

    def service(self):
        # An instant host stands in for the bench while it serves the banks.
        if self.serve and self.host is not None:
            self.read_dumps.extend(self.host)
            self.release()

    def host_word(self, word):
        return self.memory[self.writer_index ^ 1][word]


class CreModel:
    """The whole block at sample level, with the register view of the host."""

    def __init__(self, lags=DEFAULT_LAGS):
        assert 16 <= lags <= 32
        self.lags = lags
        self.read_dumps = []
        self.core_reset()

    # Core reset
    def core_reset(self):
        lags = self.lags
        self.pending = Settings(lags)
        self.committed = None
        self.active = Settings(lags)
        self.previous = Settings(lags)
        self.armed = False
        self.scheduled = False
        self.settings_count = 0
        self.dump_settings_count = 0
        self.errors = 0
        self.agc = 7
        self.beamformer = Beamformer()
        self.fir = Fir()
        self.direct = direct_normalizer()
        self.delay_line = DelayLine()
        self.nco = Nco()
        self.channels = [Channel(lags), Channel(lags)]
        self.banks = Banks(lags, self.read_dumps)
        self.index = 0
        self.dump_number = -1
        self.dump_start = 0
        self.next_boundary = 0
        self.accepted_last = False
        self.events = []
        self.apply_agc()

    def apply_agc(self):
        self.direct.adapt = bool(self.agc & 1)
        self.channels[0].normalizer.adapt = bool(self.agc & 2)
        self.channels[1].normalizer.adapt = bool(self.agc & 4)

    # Input port and rate check
    def offer(self, gap, data):
        if gap == 0 and self.accepted_last:
            self.accepted_last = False
            self.errors |= ERROR_RATE
            return False
        self.accepted_last = True
        self.process(data)
        return True

    # Dump boundary
    def start_dump(self):
        if self.dump_number >= 0:
            self.capture()
        self.previous = self.active
        if self.scheduled:
            self.active = self.committed.copy()
            self.settings_count += 1
            self.armed = False
            self.scheduled = False
            self.events.append(("commit_taken", self.index))
        self.dump_number += 1
        self.dump_settings_count = self.settings_count
        self.dump_start = self.index
        self.next_boundary = self.index + self.active.length
        self.events.append(("boundary", self.index))
        if self.active.replica_on and not self.previous.replica_on:
            self.delay_line.start_run(self.index)

    def capture(self):
        ended = self.active
        if not ended.replica_on:
            return
        header = ((self.dump_number & 0xFFFF)
                  | ((self.dump_settings_count & 0xFF) << 16)
                  | (ended.length << 24)
                  | (int(ended.channel_on[0]) << 41)
                  | (int(ended.channel_on[1]) << 42))
        words = [header]
        for number, channel in enumerate(self.channels):
            for lag in range(self.lags):
                if ended.lag_active(number, lag):
                    words.append(lag_word(channel.sums[lag]))
                else:
                    words.append(0)
        if not self.banks.complete(words):
            self.errors |= ERROR_OVERFLOW
            self.events.append(("drop", self.index))
        else:
            self.events.append(("dump", self.index))

    # One accepted sample
    def process(self, data):
        if self.index == self.next_boundary:
            self.start_dump()
        first = self.index == self.dump_start
        settings = self.active
        if self.index - self.dump_start == settings.length - DECISION_OFFSET:
            self.events.append(("decision", self.index))
            if self.armed:
                self.scheduled = True
        elements, lhcp, rhcp = unpack_sample(data)

        # Replica path
        replica = (0, 0)
        if settings.replica_on:
            beam = self.beamformer.process(elements)
            filtered = self.fir.process(beam)
            self.delay_line.write(self.index, self.direct.process(filtered))
            delivered = self.delay_line.read(self.index, settings.delay)
            replica = self.nco.rotate(delivered)
            self.nco.advance(settings.doppler)

        # Reflected channels
        for number, sample in enumerate((lhcp, rhcp)):
            if settings.channel_on[number]:
                previous_active = [self.previous.lag_active(number, k) for k in range(self.lags)]
                self.channels[number].step(sample, replica, settings.lag_count[number], first,
                                           previous_active)
        self.index += 1

    # Host register view
    def status(self):
        return (int(self.armed) | (int(self.banks.host is not None) << 1)
                | (int(self.active.replica_on) << 2)
                | (int(self.active.channel_on[0]) << 3) | (int(self.active.channel_on[1]) << 4))

    def gains(self):
        return [self.direct, self.channels[0].normalizer, self.channels[1].normalizer]

    def read(self, address):
        """Returns (data, error). Data is None where the bank word is unknown."""
        address &= 0xFFC
        if address >= DUMP_WINDOW:
            if self.banks.host is None:
                return 0, 1
            word = self.banks.host_word((address - DUMP_WINDOW) >> 3)
            if word is None:
                return None, 0
            return (word & 0xFFFFFFFF) if not address & 4 else (word >> 32), 0
        pending = self.pending
        registers = {
            ID: (ID_VALUE << 8) | self.lags,
            STATUS: self.status(),
            ERRORS: self.errors,
            DROPS: min(self.banks.drops, 0xFFFF),
            SETTINGS: self.settings_count & 0xFF,
            COMMIT: int(self.armed),
            BANK: (len(self.banks.host or []) | (int(self.banks.host is not None) << 4)
                   | ((self.banks.handovers & 0xFF) << 8)),
            DELAY: pending.delay,
            DOPPLER: pending.doppler,
            CHANNELS: pending.channels_word(),
            DUMP_LEN: pending.length,
            GAIN_DIRECT: self.direct.gain,
            GAIN_LHCP: self.channels[0].normalizer.gain,
            GAIN_RHCP: self.channels[1].normalizer.gain,
            AGC: self.agc,
        }
        for k, (w_i, w_q) in enumerate(self.beamformer.weights):
            registers[WEIGHT_0 + 4 * k] = (w_i & 0x3FF) | ((w_q & 0x3FF) << 16)
        for k, c in enumerate(self.fir.coefficients):
            registers[COEF_0 + 4 * k] = c & 0x3FF
        if address not in registers:
            return 0, 1
        return registers[address], 0

    def write(self, address, data):
        """Returns the error flag."""
        address &= 0xFFC
        if address >= DUMP_WINDOW or address in (ID, STATUS, DROPS, SETTINGS):
            return 1
        pending = self.pending
        if address == ERRORS:
            self.errors &= ~(data & 3)
        elif address == COMMIT:
            if data & 1:
                if self.armed:
                    return 1
                self.committed = pending.copy()
                self.armed = True
        elif address == BANK:
            if data & 1:
                if self.banks.host is None:
                    return 1
                self.banks.release()
        elif address == DELAY:
            delay = data & 0x1FFF
            if not MIN_DELAY <= delay <= MAX_DELAY:
                return 1
            pending.delay = delay
        elif address == DOPPLER:
            pending.doppler = data & 0xFFFFFFFF
        elif address == CHANNELS:
            counts = [(data >> 8) & 0x3F, (data >> 16) & 0x3F]
            if not all(1 <= count <= self.lags for count in counts):
                return 1
            pending.channel_on = [bool(data & 1), bool(data & 2)]
            pending.lag_count = counts
        elif address == DUMP_LEN:
            length = data & 0x1FFFF
            if not self.lags + 1 <= length <= MAX_DUMP_LENGTH:
                return 1
            pending.length = length
        elif WEIGHT_0 <= address < WEIGHT_0 + 16:
            self.beamformer.weights[(address - WEIGHT_0) // 4] = (to_signed(data, 10),
                                                                  to_signed(data >> 16, 10))
        elif COEF_0 <= address < COEF_0 + 32:
            self.fir.coefficients[(address - COEF_0) // 4] = to_signed(data, 10)
        elif address in (GAIN_DIRECT, GAIN_LHCP, GAIN_RHCP):
            self.gains()[(address - GAIN_DIRECT) // 4].gain = data & 0xFFF
        elif address == AGC:
            self.agc = data & 7
            self.apply_agc()
        else:
            return 1
        return 0

    # Bench dump service
    def hold(self):
        self.banks.serve = False

    def serve(self):
        self.banks.serve = True
        self.banks.service()
