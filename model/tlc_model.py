"""Transmit leakage canceller reference model."""

import collections
import functools

TABLE = (
    25, 75, 126, 176, 226, 275, 325, 375, 424, 473, 522, 570, 618, 666, 713, 760,
    807, 852, 898, 943, 987, 1031, 1074, 1116, 1158, 1199, 1239, 1279, 1318, 1356, 1393, 1430,
    1465, 1500, 1533, 1566, 1598, 1629, 1659, 1688, 1716, 1743, 1769, 1793, 1817, 1840, 1861, 1881,
    1901, 1919, 1936, 1951, 1966, 1979, 1992, 2003, 2012, 2021, 2028, 2035, 2039, 2043, 2046, 2047,
)
HALFBAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
CIC_BITS = 34
SLOT_LINES = 16
LATENCY_LINES = 2

# Field codes of configuration words
CHANNEL, NCO_WORD, STEP, DELAY, ENABLE, CLEAR = range(6)
GROUPS = 40

# Check modes of one clk_div4 cycle at the east pins
IGNORE, IDLE, SAMPLE, ZERO, TIMING = range(5)

ZERO_WORD = (0, 0, 0, 0)

Cycle = collections.namedtuple(
    "Cycle", "reset_low reset_offset shift rx_valid rx_type rx_i rx_q refs")
Reference = collections.namedtuple("Reference", "a_valid a_i a_q b_valid b_i b_q")


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits=CIC_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def oscillator(phase):
    index = phase >> 12
    quadrant = index >> 6
    low = TABLE[index & 63]
    high = TABLE[63 - (index & 63)]

    # Apply the quadrant rule as (sin, cos)
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


@functools.lru_cache(maxsize=1 << 16)
def terms(xi, xq):
    power = (xi * xi + xq * xq) >> 16
    third = (saturate((xi * power) >> 15, 16), saturate((xq * power) >> 15, 16))
    fifth = (saturate((third[0] * power) >> 15, 16), saturate((third[1] * power) >> 15, 16))
    return (xi, xq), third, fifth


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def decode(rx_i, rx_q):
    code = unsigned(rx_i, 12) >> 8
    data = (unsigned(rx_i, 8) << 12) | unsigned(rx_q, 12)
    return code, data


class FrontEnd:
    def __init__(self):
        self.restart(0)

    def restart(self, word):
        self.word = word
        self.count = 0
        self.integrators = [[0] * 5 for _ in range(4)]
        self.combs = [[0] * 5 for _ in range(4)]
        self.decimated = [[] for _ in range(4)]

    def sample(self, reference):
        phase = (self.count * self.word) & 0xFFFFF
        sine, cosine = oscillator(phase)

        # Mix both chains to the channel
        a_i = reference.a_i if reference.a_valid else 0
        a_q = reference.a_q if reference.a_valid else 0
        b_i = reference.b_i if reference.b_valid else 0
        b_q = reference.b_q if reference.b_valid else 0
        mixed = (
            (a_i * cosine + a_q * sine) >> 11,
            (a_q * cosine - a_i * sine) >> 11,
            (b_i * cosine + b_q * sine) >> 11,
            (b_q * cosine - b_i * sine) >> 11,
        )

        # Integrate with 34-bit wrap
        for part, value in enumerate(mixed):
            stages = self.integrators[part]
            for k in range(5):
                value = wrap(stages[k] + value)
                stages[k] = value
        self.count += 1

        # Comb at every sixteenth sample
        if self.count % 16 == 0:
            for part in range(4):
                value = self.integrators[part][4]
                previous = self.combs[part]
                for k in range(5):
                    value, previous[k] = wrap(value - previous[k]), value
                self.decimated[part] = (self.decimated[part] + [value >> 18])[-len(HALFBAND):]

    def halfband(self):
        word = []
        for part in range(4):
            history = self.decimated[part][::-1]
            total = sum(tap * value for tap, value in zip(HALFBAND, history))
            word.append(saturate(total >> 9, 16))
        return tuple(word)


class Trace:
    def __init__(self):
        self.samples = []
        self.slots = []
        self.saturation = collections.Counter()


class Canceller:
    def __init__(self, lanes, trace):
        self.taps = 4 * lanes
        self.trace = trace
        self.channel = 0
        self.nco_word = 0
        self.step = 0
        self.delay = 0
        self.enable = 0
        self.first = None
        self.packet = {}
        self.references = []
        self.front_end = FrontEnd()
        self.words = {}
        self.valid_from = 0
        self.tap_line = [ZERO_WORD] * (self.taps + 1)
        self.active = [(0, 0)] * (6 * self.taps)
        self.group = None
        self.store = {}
        self.normalized_step = 0
        self.estimate = (0, 0)

    def clip(self, value, bits, name):
        limited = saturate(value, bits)
        if limited != value:
            self.trace.saturation[name + (" high" if value > 0 else " low")] += 1
        return limited

    def configure(self, rx_i, rx_q):
        code, data = decode(rx_i, rx_q)
        if code == CHANNEL and data & 0x7F < 2 * GROUPS:
            self.packet[CHANNEL] = data & 0x7F
        elif code == NCO_WORD:
            self.packet[NCO_WORD] = data
        elif code == STEP:
            self.packet[STEP] = data & 0xFF
        elif code == DELAY:
            self.packet[DELAY] = data & 0x3F
        elif code == ENABLE:
            self.packet[ENABLE] = data & 1
        elif code == CLEAR and data & 1:
            self.packet[CLEAR] = 1

    def line(self, line, cycle):
        """Take one accepted clk_div4 cycle and return a cleaned sample or None."""
        cleaned = None
        word = (cycle.rx_type, cycle.rx_i, cycle.rx_q) if cycle.rx_valid else None

        # Start the slot grid at the first sample
        if self.first is None:
            if word is None:
                return None
            if word[0] == 1:
                self.configure(word[1], word[2])
                return None
            self.first = line
        offset = (line - self.first) % SLOT_LINES
        slot = (line - self.first) // SLOT_LINES

        # Open a slot or take a word inside one
        if offset == 0:
            sample = word[1:] if word is not None and word[0] == 0 else None
            cleaned = self.open_slot(line, slot, sample)
            if word is not None and word[0] == 1:
                self.configure(word[1], word[2])
        elif word is not None and word[0] == 1:
            self.configure(word[1], word[2])

        # Run the front end over the slot's reference samples
        self.references.extend(cycle.refs)
        if offset == SLOT_LINES - 1:
            for reference in self.references:
                self.front_end.sample(reference)
            self.words[slot] = self.front_end.halfband()
            self.references = []
        return cleaned

    def regressors(self, words):
        chains = []
        for chain in range(2):
            expanded = [terms(word[2 * chain], word[2 * chain + 1]) for word in words]
            for term in range(3):
                chains.extend(taps[term] for taps in expanded)
        return chains

    def update(self, coefficients, scaled, regressors):
        updated = []
        for (ci, cq), (ui, uq) in zip(coefficients, regressors):
            di = (scaled[0] * ui + scaled[1] * uq) >> 15
            dq = (scaled[1] * ui - scaled[0] * uq) >> 15
            updated.append((self.clip(ci + di, 23, "coefficient"), self.clip(cq + dq, 23, "coefficient")))
        return updated

    def load(self, group):
        return list(self.store.get(group, [(0, 0)] * (6 * self.taps)))

    def open_slot(self, line, slot, sample):
        packet, self.packet = self.packet, {}
        record = {"line": line, "slot": slot, "packet": dict(packet)}

        # Apply the packet, all fields at once
        restart = slot == 0 or NCO_WORD in packet
        moved = DELAY in packet
        clear = CLEAR in packet
        new_group = packet[CHANNEL] // 2 if CHANNEL in packet else None
        hop = slot > 0 and new_group is not None and new_group != self.group
        self.channel = packet.get(CHANNEL, self.channel)
        self.nco_word = packet.get(NCO_WORD, self.nco_word)
        self.step = packet.get(STEP, self.step)
        self.delay = packet.get(DELAY, self.delay)
        self.enable = packet.get(ENABLE, self.enable)

        # Take u(n) for this slot's update, then restart the front end and the delay validity
        previous = self.regressors(self.tap_line[:-1])
        if restart:
            self.front_end.restart(self.nco_word)
        if restart or moved:
            self.valid_from = slot
            self.tap_line = [ZERO_WORD] * (self.taps + 1)

        # Subtract the estimate formed in the slot before
        cleaned = None
        error = (0, 0)
        if sample is not None:
            if self.enable:
                cleaned = (self.clip(4 * sample[0] - self.estimate[0], 14, "clean"),
                           self.clip(4 * sample[1] - self.estimate[1], 14, "clean"))
                error = cleaned
            else:
                cleaned = (4 * sample[0], 4 * sample[1])
            self.trace.samples.append({
                "line": line, "slot": slot, "rx": sample, "estimate": self.estimate,
                "clean": cleaned, "enable": self.enable, "group": self.group if slot else self.channel // 2})

        # Shift x(n+1) into the tap lines
        index = slot + 1 - 3 - self.delay
        self.tap_line = [self.words[index] if index >= self.valid_from else ZERO_WORD] + self.tap_line[:-1]
        current = self.regressors(self.tap_line[:-1])
        scaled = ((error[0] * self.normalized_step) >> 10, (error[1] * self.normalized_step) >> 10)

        # Run the pass: first load, clear, hop swap or ordinary update
        # A clear empties the store and then loads as the first pass does.
        # The update with this slot's error is discarded with the old set.
        record["before"] = list(self.active)
        record["old_group"] = self.group
        record["cleared"] = clear
        if clear:
            self.store = {}
        if slot == 0 or clear:
            self.group = self.channel // 2
            self.active = self.load(self.group)
        elif hop:
            self.store[self.group] = self.update(self.active, scaled, previous)
            record["saved"] = self.group
            record["stored"] = list(self.store[self.group])
            self.group = new_group
            self.active = self.load(new_group)
        else:
            self.active = self.update(self.active, scaled, previous)
        record["group"] = self.group
        record["after"] = list(self.active)

        # Form y(n+1) from the exact sum of products
        total_i = 0
        total_q = 0
        for (ci, cq), (ui, uq) in zip(self.active, current):
            total_i += ci * ui - cq * uq
            total_q += ci * uq + cq * ui
        self.estimate = (self.clip((total_i + (1 << 21)) >> 22, 16, "estimate"),
                         self.clip((total_q + (1 << 21)) >> 22, 16, "estimate"))

        # Form the normalized step for the next slot
        energy = sum(((ui * ui + uq * uq) >> 15) for ui, uq in current)
        self.normalized_step = min(65535, (self.step << 24) // (energy + 64))
        record["energy"] = energy
        self.trace.slots.append(record)
        return cleaned


def simulate(cycles, lanes=2):
    """Return the expected (mode, clean_i, clean_q) of every clk_div4 cycle, and a trace."""
    trace = Trace()
    expected = []
    canceller = None
    low = True
    accept_from = None
    timing_only = False
    zero = True
    last = (0, 0)
    due = {}
    for line, cycle in enumerate(cycles):
        mode = IGNORE if line == 0 else None

        # Follow rst_n
        if cycle.reset_low and not low:
            mode = IGNORE
            canceller = None
            accept_from = None
            timing_only = False
            zero = True
            last = (0, 0)
            due.clear()
        if low and not cycle.reset_low:
            accept_from = line + 2
        low = cycle.reset_low

        # Take the word of an accepted cycle
        if accept_from is not None and line >= accept_from:
            if canceller is None:
                canceller = Canceller(lanes, trace)
            if cycle.shift and canceller.first is not None:
                timing_only = True
            cleaned = canceller.line(line, cycle)
            if cleaned is not None:
                due[line + LATENCY_LINES] = cleaned

        # Give the east pins' cycle its check
        value = due.pop(line, None)
        if mode is None:
            if value is not None:
                mode = TIMING if timing_only else SAMPLE
                zero = False
                last = value
            elif zero:
                mode = ZERO
            else:
                mode = IDLE
        expected.append((mode, last[0], last[1]) if mode != ZERO else (ZERO, 0, 0))
    return expected, trace
