from .channel import ChannelTrack
from .geometry import compute, signed

CHANNELS = 4
CLAMP_COUNT = 0x800
APPLY_GAP = 220


def partition_latency(taps):
    return 17 if taps == 6 else 16


class CalibrationStore:
    """One partition's calibration macro, holding register and clamp count."""

    def __init__(self):
        self.words = {}
        self.reset()

    def reset(self):
        # the macro keeps its contents through a core reset
        self.holding = 0
        self.clamp_count = 0

    def read(self, offset):
        offset &= 0xFFC
        if offset < 0x800:
            word = self.words.get(offset >> 3)
            if word is None:
                raise ValueError("read of calibration word %d before it was written" % (offset >> 3))
            return (word >> 32) & 0xFFFFFFFF if offset & 4 else word & 0xFFFFFFFF
        if offset == CLAMP_COUNT:
            if self.clamp_count is None:
                raise ValueError("clamp count depends on unwritten calibration words")
            return self.clamp_count
        return 0

    def write(self, offset, data):
        offset &= 0xFFC
        if offset < 0x800:
            if offset & 4:
                self.words[offset >> 3] = (data << 32) | self.holding
            else:
                self.holding = data
        elif offset == CLAMP_COUNT:
            self.clamp_count = 0

    def geometry(self, channel, carrier_bin, u, v, du, dv, carrier, cascade):
        word = self.words.get(4 * carrier_bin + channel)
        if word is None:
            # an unwritten word gives an unknown delay, so only a silent channel may use it
            self.clamp_count = None
            return None
        result = compute(word, u, v, du, dv, carrier, cascade)
        if result[4] and self.clamp_count is not None:
            self.clamp_count = min(self.clamp_count + 1, 0xFFFF)
        return result[:4]


SAMPLE_FIELDS = [(signed(field >> 6, 6), signed(field, 6)) for field in range(4096)]


def unpack_samples(word, count):
    return [SAMPLE_FIELDS[(word >> (12 * index)) & 0xFFF] for index in range(count)]


def pack_samples(samples):
    word = 0
    for index, (sample_i, sample_q) in enumerate(samples):
        word |= (((sample_i & 63) << 6) | (sample_q & 63)) << (12 * index)
    return word


class Access:
    """One register access with the cycles within which it can be performed."""

    def __init__(self, operation, address, data, early, late):
        self.operation = operation  # "read" or "write"
        self.address = address
        self.data = data
        self.early = early
        self.late = late
        self.response = None  # "done" or "error"
        self.value = None


# cycles around a broadcast's last beat that a configuration access must keep clear of
COMMIT_BEFORE = 4
COMMIT_AFTER = 10
COUNT_BEFORE = 10
COUNT_AFTER = 220


class PartitionModel:
    """Cycle model of one ttd_part driven at its own pins."""

    def __init__(self, taps=4):
        self.taps = taps
        self.latency = partition_latency(taps)
        self.store = CalibrationStore()

    def run(self, rows, accesses):
        """rows: (rst_n, pt_valid, pt_apply, pt_data, smp_in) per cycle.
        Returns (pbeam_i, pbeam_q) or None per cycle, and fills in each access's response."""
        order = sorted(accesses, key=lambda access: access.early)
        next_access = 0
        tracks = [ChannelTrack(self.taps) for _ in range(CHANNELS)]
        release = None
        beats = []
        shadow = None
        self.broadcasts = []
        reset_rows = []

        for cycle, (reset_n, beat_valid, apply, beat, samples) in enumerate(rows):
            while next_access < len(order) and order[next_access].early <= cycle:
                self._perform(order[next_access])
                next_access += 1

            if not reset_n:
                self.store.reset()
                tracks = [ChannelTrack(self.taps) for _ in range(CHANNELS)]
                release = None
                beats = []
                shadow = None
                reset_rows.append(cycle)
                continue
            if release is None:
                release = cycle
                # samples before the release are never read by a checked output
                for track in tracks:
                    track.pad(cycle)

            for track, (sample_i, sample_q) in zip(tracks, unpack_samples(samples, CHANNELS)):
                track.add_sample(sample_i, sample_q)

            if beat_valid:
                beats.append(beat)
                if len(beats) == 6:
                    if shadow is not None:
                        raise ValueError("broadcast at cycle %d before the previous pt_apply" % cycle)
                    shadow = self._broadcast(beats)
                    self.broadcasts.append(cycle)
                    beats = []
            elif beats:
                raise ValueError("broadcast of %d beats at cycle %d" % (len(beats), cycle))

            if apply and shadow is not None:
                if cycle - self.broadcasts[-1] < APPLY_GAP:
                    raise ValueError("pt_apply at cycle %d too soon after its broadcast" % cycle)
                for track, result in zip(tracks, shadow):
                    track.switch(cycle, result)
                shadow = None

        self._check_accesses(accesses, reset_rows)
        expect = [None] * len(rows)
        if release is not None:
            for sample in range(release + 256, len(rows) - self.latency):
                total_i = 0
                total_q = 0
                for track in tracks:
                    output_i, output_q = track.output(sample)
                    total_i += output_i
                    total_q += output_q
                expect[sample + self.latency] = (total_i, total_q)
        return expect

    def _perform(self, access):
        access.response = "done"
        if access.operation == "write":
            self.store.write(access.address, access.data)
            access.value = 0
        else:
            access.value = self.store.read(access.address)

    def _check_accesses(self, accesses, reset_rows):
        for access in accesses:
            offset = access.address & 0xFFC
            for row in reset_rows:
                if access.early - 2 <= row <= access.late + 2:
                    raise ValueError("configuration access 0x%03X can meet a reset at cycle %d" % (offset, row))
            commit = offset < 0x800 and offset & 4 and access.operation == "write"
            for last_beat in self.broadcasts:
                if commit and access.early - COMMIT_BEFORE < last_beat < access.late + COMMIT_AFTER:
                    raise ValueError(
                        "CAL_HI write 0x%03X in cycles %d to %d can meet the broadcast ending at %d"
                        % (offset, access.early, access.late, last_beat)
                    )
                near = last_beat - COUNT_BEFORE <= access.late and access.early <= last_beat + COUNT_AFTER
                if offset == CLAMP_COUNT and near:
                    raise ValueError("CLAMP_COUNT access can meet the broadcast ending at %d" % last_beat)

    def _broadcast(self, beats):
        u = signed(beats[0], 18)
        v = signed(beats[1], 18)
        du = signed(beats[2], 19)
        dv = signed(beats[3], 19)
        carrier = beats[4] & 0xFFFFFF
        carrier_bin = (beats[5] >> 16) & 0x3F
        cascade = beats[5] & 0xFFFF
        return [
            self.store.geometry(channel, carrier_bin, u, v, du, dv, carrier, cascade)
            for channel in range(CHANNELS)
        ]


def broadcast_beats(u, v, du, dv, carrier, carrier_bin, cascade):
    return [
        u & 0xFFFFFFFF,
        v & 0xFFFFFFFF,
        du & 0xFFFFFFFF,
        dv & 0xFFFFFFFF,
        carrier & 0xFFFFFF,
        ((carrier_bin & 0x3F) << 16) | (cascade & 0xFFFF),
    ]
