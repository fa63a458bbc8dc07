import math

FARROW_COEFFICIENTS = {
    4: (
        (-107, 323, -16, -200),
        (6, 209, -501, 286),
        (102, -233, 217, -86),
    ),
    5: (
        (83, -151, 307, -54, -185),
        (-61, 39, 190, -444, 276),
        (-23, 114, -230, 228, -89),
    ),
    6: (
        (54, -122, 239, -16, -231, 76),
        (-26, 4, 244, -460, 331, -93),
        (-29, 120, -243, 235, -99, 16),
    ),
}

SINE_TABLE = tuple(math.floor(127 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(65))


def tap_offsets(taps):
    lowest = -math.ceil(taps / 2)
    return list(range(lowest, taps + lowest))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def farrow(window, fraction, taps=4):
    # window holds x[n - D + i] for every tap offset i, lowest first
    c1, c2, c3 = FARROW_COEFFICIENTS[taps]
    centre = math.ceil(taps / 2)
    branch0 = 256 * window[centre]
    branch1 = sum(coefficient * sample for coefficient, sample in zip(c1, window))
    branch2 = sum(coefficient * sample for coefficient, sample in zip(c2, window))
    branch3 = sum(coefficient * sample for coefficient, sample in zip(c3, window))

    value = branch3
    value = branch2 + ((fraction * value) >> 8)
    value = branch1 + ((fraction * value) >> 8)
    value = branch0 + ((fraction * value) >> 8)
    return value


def phasor(angle):
    quadrant = angle >> 6
    step = angle & 63
    if quadrant == 0:
        return SINE_TABLE[step], SINE_TABLE[64 - step]
    if quadrant == 1:
        return SINE_TABLE[64 - step], -SINE_TABLE[step]
    if quadrant == 2:
        return -SINE_TABLE[step], -SINE_TABLE[64 - step]
    return -SINE_TABLE[64 - step], SINE_TABLE[step]


def rotate(value_i, value_q, phase):
    sine, cosine = phasor((phase >> 24) & 255)
    rotated_i = value_i * cosine + value_q * sine
    rotated_q = value_q * cosine - value_i * sine
    output_i = saturate((rotated_i + (1 << 13)) >> 14, 8)
    output_q = saturate((rotated_q + (1 << 13)) >> 14, 8)
    return output_i, output_q


def channel_output(samples_i, samples_q, sample, delay, phase, taps=4):
    whole = delay >> 24
    fraction = (delay >> 16) & 255
    base = sample - whole
    offsets = tap_offsets(taps)
    if base + offsets[0] < 0:
        raise ValueError("sample %d at delay %d reads before the first sample" % (sample, whole))
    window_i = [samples_i[base + offset] for offset in offsets]
    window_q = [samples_q[base + offset] for offset in offsets]
    value_i = farrow(window_i, fraction, taps)
    value_q = farrow(window_q, fraction, taps)
    return rotate(value_i, value_q, phase)


class ChannelTrack:
    """Samples and switch history of one channel since the last core reset."""

    def __init__(self, taps=4):
        self.taps = taps
        self.offsets = tap_offsets(taps)
        self.samples_i = []
        self.samples_q = []
        self.active = [0]  # nonzero samples before each index
        self.switches = []  # (switch sample, (d0, drate, pacc0, prate) or None)

    def add_sample(self, sample_i, sample_q):
        self.samples_i.append(sample_i)
        self.samples_q.append(sample_q)
        self.active.append(self.active[-1] + (1 if sample_i or sample_q else 0))

    def pad(self, count):
        """Stand-in zeros for samples that no checked output reads."""
        for _ in range(count):
            self.add_sample(0, 0)

    def silent(self, first, last):
        first = max(first, 0)
        last = min(last, len(self.samples_i) - 1)
        return last < first or self.active[last + 1] == self.active[first]

    def switch(self, sample, result):
        # result is None for a channel whose calibration word was never written
        self.switches.append((sample, result))

    def accumulators(self, sample):
        """Delay and phase for a sample, or None when they are unknown."""
        current = None
        for entry in self.switches:
            if entry[0] <= sample:
                current = entry
        if current is None:
            return 0, 0
        start, result = current
        if result is None:
            return None
        d0, drate, pacc0, prate = result
        steps = min(sample - start, 1024)
        delay = d0 + steps * drate
        phase = (pacc0 + steps * prate) % (1 << 32)
        return delay, phase

    def output(self, sample):
        state = self.accumulators(sample)
        if state is None:
            if not self.silent(sample - 224 - math.ceil(self.taps / 2), sample + self.taps):
                raise ValueError("sample %d of a channel with unknown calibration is not silent" % sample)
            return 0, 0
        base = sample - (state[0] >> 24)
        if self.silent(base + self.offsets[0], base + self.offsets[-1]):
            return 0, 0
        return channel_output(self.samples_i, self.samples_q, sample, state[0], state[1], self.taps)
