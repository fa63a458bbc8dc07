from .channel import ChannelTrack, saturate
from .partition import CalibrationStore, partition_latency, unpack_samples
from .pointing import CASC_OFFSET, CTRL, FCAR_STEP, LATE_COUNT, PNT_COUNT, SLEW_COUNT, SLEW_LIMIT, STATUS
from .pointing import TIMEBASE, PointingControl

LANES = 32
PARTITIONS = 8
SPINE_IN = 3
SPINE_OUT = 6
CASCADE_LATENCY = 3
FILL = 256

# a ring access keeps this many cycles clear of an update move, of the geometry computation
# after it, and of cascade input when the access changes casc_enable
MOVE_GUARD = 3
GEOMETRY_BEFORE = 20
GEOMETRY_AFTER = 240
CASCADE_GUARD = 8

# The first rows of a core reset are not checked, since the synchronizer may assert it up to
# three cycles late. After the release the ring side may see the reset flag for three more
# ring_clk cycles, so an access then can get either response.
RESET_ENTRY = 3
RESET_FLAG = 27

MOVE_SENSITIVE = {CASC_OFFSET, FCAR_STEP, SLEW_LIMIT, STATUS, LATE_COUNT, SLEW_COUNT, PNT_COUNT}


def top_latency(taps):
    return SPINE_IN + partition_latency(taps) + SPINE_OUT


def lane_of(partition, channel):
    return partition + 8 * channel


def decode_address(address):
    space = (address >> 16) & 0xFF
    if space == 0:
        return "global", None, address & 0xFFFF
    if space == 1 and (address >> 12) & 15 < PARTITIONS:
        return "partition", (address >> 12) & 15, address & 0xFFF
    return "error", None, None


class Segment:
    """The part of a run between two core resets."""

    def __init__(self, base, taps):
        self.base = base
        self.tracks = [ChannelTrack(taps) for _ in range(LANES)]
        self.cascade = []


class TopModel:
    """Cycle model of mesquite_ttd at its pins."""

    def __init__(self, taps=4):
        self.taps = taps
        self.latency = top_latency(taps)

    def run(self, rows, accesses, offers=()):
        """rows: (rst_n, casc_in_valid, casc_in_i, casc_in_q, smp_in) per cycle.
        offers: (first cycle, pnt_data) of each update, held on the port until accepted."""
        self.rows = rows
        self.accesses = accesses
        self.resets = self._reset_runs(rows)
        self.pointing = PointingControl()
        self.stores = [CalibrationStore() for _ in range(PARTITIONS)]
        self.moves = []
        self.ready = [0] * len(rows)
        self.timebase = [None] * len(rows)
        self.segments = [Segment(0, self.taps)]
        self.driven = [(0, 0)] * len(rows)
        pending = sorted(offers)
        entry_rows = set()
        for first, _ in self.resets[1:]:
            entry_rows.update(range(first, first + RESET_ENTRY))

        order = sorted(accesses, key=lambda access: access.early)
        next_access = 0
        base = 0
        port_live = False
        for row, (reset_n, cascade_valid, cascade_i, cascade_q, samples) in enumerate(rows):
            valid = 0
            data = 0
            if pending and pending[0][0] <= row:
                if row in entry_rows:
                    raise ValueError("update offered while the core reset of row %d is taking hold" % row)
                valid = 1
                data = pending[0][1]
                self.driven[row] = (valid, data)

            while next_access < len(order) and order[next_access].early <= row:
                self._perform(order[next_access])
                next_access += 1

            if not reset_n:
                self.pointing.reset()
                for store in self.stores:
                    store.reset()
                base = row + 3
                port_live = False
                if self.segments[-1].base <= row:
                    self.segments.append(Segment(base, self.taps))
                else:
                    self.segments[-1].base = base
                continue
            if row < base:
                continue

            timebase = row - base
            self.timebase[row] = timebase
            segment = self.segments[-1]
            for track, (sample_i, sample_q) in zip(segment.tracks, unpack_samples(samples, LANES)):
                track.add_sample(sample_i, sample_q)

            # The port leaves reset one cycle after the timebase, so it takes nothing at timebase 0
            ready, moved = self.pointing.cycle(timebase, valid and port_live, data)
            ready = ready and port_live
            port_live = True
            self.ready[row] = int(ready)
            if valid and ready:
                pending.pop(0)
            if moved is not None:
                self._broadcast(moved, segment, row)

            if cascade_valid and self.pointing.cascade_enable:
                segment.cascade.append((cascade_i, cascade_q))
            else:
                segment.cascade.append((0, 0))

        if pending:
            raise ValueError("update offered at row %d was never accepted" % pending[0][0])
        self._check_accesses()
        return self._render()

    # RESETS

    @staticmethod
    def _reset_runs(rows):
        runs = [(-10, -3)]
        start = None
        for row, entry in enumerate(rows):
            if not entry[0] and start is None:
                start = row
            if entry[0] and start is not None:
                runs.append((start, row - 1))
                start = None
        if start is not None:
            runs.append((start, len(rows) - 1))
        for first, last in runs[1:]:
            if last - first < 3:
                raise ValueError("core reset at row %d is shorter than four cycles" % first)
        return runs

    def _reset_outcome(self, access):
        for first, last in self.resets:
            if access.early >= first + RESET_ENTRY and access.late <= last + 2:
                return "error"
            if access.late < first or access.early > last + 2 + RESET_FLAG:
                continue
            raise ValueError("ring access 0x%06X can meet the core reset of rows %d to %d" % (access.address, first, last))
        return "done"

    # GEOMETRY

    def _broadcast(self, moved, segment, row):
        self.moves.append((row, moved))
        for partition, store in enumerate(self.stores):
            for channel in range(4):
                result = store.geometry(
                    channel, moved.carrier_bin, moved.u, moved.v, moved.du, moved.dv, moved.carrier, moved.cascade
                )
                segment.tracks[lane_of(partition, channel)].switch(moved.switch, result)

    # RING ACCESSES

    def _perform(self, access):
        space, partition, offset = decode_address(access.address)
        if space == "error":
            access.response = "error"
            access.value = 0
            return
        access.response = self._reset_outcome(access)
        if access.response == "error":
            access.value = 0
            return

        if space == "global":
            if access.operation == "write":
                before = self.pointing.cascade_enable
                self.pointing.write(offset, access.data)
                access.changes_enable = before != self.pointing.cascade_enable
                access.value = 0
            else:
                access.value = self.pointing.read(offset)
        else:
            store = self.stores[partition]
            if access.operation == "write":
                store.write(offset, access.data)
                access.value = 0
            else:
                access.value = store.read(offset)

    def _check_accesses(self):
        move_rows = [row for row, _ in self.moves]
        for access in self.accesses:
            if access.response != "done":
                continue
            space, partition, offset = decode_address(access.address)
            offset = offset & ~3 if offset is not None else None
            low = access.early
            high = access.late
            if space == "global":
                moves_matter = offset in MOVE_SENSITIVE and not (
                    access.operation == "read" and offset in (CASC_OFFSET, FCAR_STEP, SLEW_LIMIT)
                )
                if moves_matter:
                    self._keep_clear(access, move_rows, low - MOVE_GUARD, high + MOVE_GUARD, "an update move")
                if offset == TIMEBASE and access.operation == "read":
                    access.value = None
                if offset == CTRL and access.operation == "write" and access.changes_enable:
                    for row in range(max(low - CASCADE_GUARD, 0), min(high + CASCADE_GUARD, len(self.rows))):
                        if self.rows[row][1]:
                            raise ValueError("CTRL write 0x%X can meet casc_in_valid at row %d" % (access.data, row))
            else:
                calibration_commit = offset < 0x800 and offset & 4 and access.operation == "write"
                if calibration_commit or offset == 0x800:
                    self._keep_clear(
                        access, move_rows, low - GEOMETRY_AFTER, high + GEOMETRY_BEFORE, "a geometry computation"
                    )

    @staticmethod
    def _keep_clear(access, rows, low, high, what):
        for row in rows:
            if low <= row <= high:
                raise ValueError(
                    "ring access 0x%06X in rows %d to %d can meet %s at row %d"
                    % (access.address, access.early, access.late, what, row)
                )

    # OUTPUTS

    def _render(self):
        """Per row: (check, valid, ready, beam_i, beam_q)."""
        expect = []
        entry_rows = set()
        for first, _ in self.resets[1:]:
            entry_rows.update(range(first, first + RESET_ENTRY))

        segment_index = 0
        for row in range(len(self.rows)):
            timebase = self.timebase[row]
            if timebase is None:
                expect.append((0 if row in entry_rows else 1, 0, 0, 0, 0))
                continue
            while segment_index + 1 < len(self.segments) and self.segments[segment_index + 1].base <= row:
                segment_index += 1
            segment = self.segments[segment_index]
            if timebase < FILL + self.latency:
                expect.append((1, 0, self.ready[row], 0, 0))
                continue
            sample = timebase - self.latency
            local_i = 0
            local_q = 0
            for track in segment.tracks:
                output_i, output_q = track.output(sample)
                local_i += output_i
                local_q += output_q
            cascade_i, cascade_q = segment.cascade[timebase - CASCADE_LATENCY]
            beam_i = saturate(local_i + cascade_i, 16)
            beam_q = saturate(local_q + cascade_q, 16)
            expect.append((1, 1, self.ready[row], beam_i, beam_q))
        return expect
