import argparse
import random
from pathlib import Path

from .geometry import pack_word
from .partition import CLAMP_COUNT, Access, PartitionModel, broadcast_beats, pack_samples
from .pointing import CASC_OFFSET, CTRL, FCAR_BASE, FCAR_STEP, ID, LATE_COUNT, PNT_COUNT, SLEW_COUNT
from .pointing import SLEW_LIMIT, STATUS, TIMEBASE, pack_update
from .top import LANES, TopModel, lane_of

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"

# OPERATION KINDS
END = 0x00
WRITE = 0x01
READ = 0x02
READ_ERROR = 0x03
WRITE_ERROR = 0x04
WAIT = 0x05
READ_UNCHECKED = 0x06

# first, spacing and longest: a ring access takes 10 to 360 clk cycles, a configuration
# access 3 to 20, or up to 240 when it waits for a geometry computation
RING_TIMING = (10, 36, 360)
CFG_TIMING = (1, 3, 20)
CFG_WAITING = 240

# A ring access that meets no core reset and no geometry computation takes 90 to 99 clk
# cycles in the testbench, so setup writes before the first update are planned at 120.
RING_UNHINDERED = 120

IMPULSE = (31, -32)


# FIXED POINT

def cosine(value):
    return min(max(round(value * (1 << 17)), -(1 << 17)), (1 << 17) - 1)


def calibration(x, y, delay_offset, phase_offset):
    return pack_word(round(x * 256), round(y * 256), round(delay_offset * 256), round(phase_offset * 65536))


def carrier(cycles_per_sample):
    return round(cycles_per_sample * 65536)


def partition_address(partition, offset):
    return 0x010000 | (partition << 12) | offset


def cal_low(word):
    return 8 * word


def cal_high(word):
    return 8 * word + 4


# OPERATION LISTS

class Operation:
    def __init__(self, operation, address, data, check, error, longest):
        self.operation = operation
        self.address = address
        self.data = data
        self.check = check
        self.error = error
        self.longest = longest
        self.access = None


class OperationPlan:
    """Waits and accesses in the order the testbench performs them."""

    def __init__(self, timing):
        self.first, self.step, self.longest = timing
        self.entries = []

    def wait(self, row):
        self.entries.append(("wait", row))

    def write(self, address, data, error=False, longest=None):
        operation = Operation("write", address, data, True, error, longest or self.longest)
        self.entries.append(("access", operation))

    def read(self, address, check=True, error=False, longest=None):
        operation = Operation("read", address, 0, check, error, longest or self.longest)
        self.entries.append(("access", operation))

    def _blocks(self):
        blocks = []
        start = None
        block = []
        for kind, entry in self.entries + [("wait", None)]:
            if kind == "access":
                block.append(entry)
                continue
            if block and start is None:
                raise ValueError("an access precedes the first wait")
            if start is not None and entry is not None:
                if entry < start + sum(operation.longest for operation in block):
                    raise ValueError("wait for row %d comes before the accesses since row %d can finish" % (entry, start))
            if block:
                blocks.append((start, block, entry))
            start = entry
            block = []
        return blocks

    def schedule(self):
        """Give every access the cycles within which it can be performed."""
        accesses = []
        for start, block, following in self._blocks():
            finish = start
            for index, operation in enumerate(block):
                finish += operation.longest
                early = start + self.first + self.step * index
                late = finish - 1
                if following is not None:
                    late = min(late, following - (len(block) - index))
                operation.access = Access(operation.operation, operation.address, operation.data, early, late)
                accesses.append(operation.access)
        return accesses

    def last_row(self):
        """The row by which every access has surely finished."""
        row = 0
        for kind, entry in self.entries:
            if kind == "wait":
                row = max(row, entry)
            else:
                row += entry.longest
        return row

    def lines(self, address_bits):
        lines = []
        for kind, entry in self.entries:
            if kind == "wait":
                lines.append(self._line(WAIT, 0, entry, address_bits))
                continue
            access = entry.access
            if (access.response == "error") != entry.error:
                raise ValueError("access 0x%06X was expected to %s" % (entry.address, "fail" if entry.error else "pass"))
            if entry.operation == "write":
                lines.append(self._line(WRITE_ERROR if entry.error else WRITE, entry.address, entry.data, address_bits))
            elif entry.error:
                lines.append(self._line(READ_ERROR, entry.address, 0, address_bits))
            elif entry.check and access.value is not None:
                lines.append(self._line(READ, entry.address, access.value, address_bits))
            else:
                lines.append(self._line(READ_UNCHECKED, entry.address, 0, address_bits))
        lines.append(self._line(END, 0, 0, address_bits))
        return lines

    @staticmethod
    def _line(kind, address, data, address_bits):
        return "%016x" % ((kind << 56) | ((address & ((1 << address_bits) - 1)) << 32) | (data & 0xFFFFFFFF))


def write_case(folder, stim, expect, operations, operation_file, number):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stim.hex").write_text("\n".join(stim) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect) + "\n")
    (folder / operation_file).write_text("\n".join(operations) + "\n")
    (folder / "meta.hex").write_text("%08x\n%08x\n" % (len(stim), number))


# TOP LEVEL

class TopCase:
    def __init__(self, length, seed):
        self.length = length
        self.random = random.Random(seed)
        self.reset_n = [1] * length
        self.cascade = [(0, 0, 0)] * length
        self.lanes = [[(0, 0)] * length for _ in range(LANES)]
        self.offers = []
        self.ring = OperationPlan(RING_TIMING)
        self.moves = []

    def random_samples(self, lanes, start, stop):
        for lane in lanes:
            column = self.lanes[lane]
            for row in range(start, min(stop, self.length)):
                column[row] = (self.random.randint(-32, 31), self.random.randint(-32, 31))

    def impulse(self, lane, row):
        self.lanes[lane][row] = IMPULSE

    def cascade_input(self, start, stop, low, high):
        for row in range(start, min(stop, self.length)):
            self.cascade[row] = (1, self.random.randint(low[0], high[0]), self.random.randint(low[1], high[1]))

    def offer(self, row, epoch, carrier_bin, u, v):
        self.offers.append((row, pack_update(epoch, carrier_bin, cosine(u), cosine(v))))

    def setup_done(self):
        """First row clear of the geometry guard of every access planned so far."""
        return self.ring.last_row() + 25

    def core_reset(self, first, last):
        for row in range(first, last + 1):
            self.reset_n[row] = 0

    def calibrate(self, partition, word, value, load_low=True, longest=None):
        if load_low:
            self.ring.write(partition_address(partition, cal_low(word)), value & 0xFFFFFFFF, longest=longest)
        self.ring.write(partition_address(partition, cal_high(word)), value >> 32, longest=longest)

    def build(self, folder, number):
        if self.ring.last_row() > self.length:
            raise ValueError("ring accesses run to row %d, past the stimulus" % self.ring.last_row())
        rows = []
        for row in range(self.length):
            samples = pack_samples([self.lanes[lane][row] for lane in range(LANES)])
            rows.append((self.reset_n[row],) + self.cascade[row] + (samples,))
        accesses = self.ring.schedule()
        model = TopModel()
        expect = model.run(rows, accesses, self.offers)
        self.moves = model.moves
        self.model = model

        stim = []
        for row, (reset_n, cascade_valid, cascade_i, cascade_q, samples) in enumerate(rows):
            valid, data = model.driven[row]
            word = reset_n << 482
            word |= valid << 481
            word |= data << 417
            word |= cascade_valid << 416
            word |= (cascade_i & 0xFFFF) << 400
            word |= (cascade_q & 0xFFFF) << 384
            word |= samples
            stim.append("%0121x" % word)
        lines = []
        for check, valid, ready, beam_i, beam_q in expect:
            word = check << 35
            word |= valid << 34
            word |= ready << 33
            word |= (beam_i & 0xFFFF) << 16
            word |= beam_q & 0xFFFF
            lines.append("%09x" % word)
        write_case(folder, stim, lines, self.ring.lines(24), "ring.hex", number)


def impulse_preamble(case, first):
    """Place one impulse on each lane in turn, 12 samples apart, and return the row after the last."""
    for lane in range(LANES):
        case.impulse(lane, first + 12 * lane)
    return first + 12 * LANES


# Element positions (x, y) of each partition in the workload, and the offsets of its channels
WORKLOAD_POSITIONS = [
    (-55.0, 30.0),
    (40.0, -25.0),
    (-70.0, -12.5),
    (62.5, 45.0),
    (-20.0, 50.0),
    (15.0, -40.0),
    (-35.0, 20.0),
    (70.0, 5.0),
]


def workload_offsets(partition, channel):
    delay_offset = 100.0 + 5.25 * channel + 2.0 * partition
    phase_offset = (0.37 + 0.23 * channel + 0.11 * partition) % 1.0
    return delay_offset, phase_offset


WORKLOAD_UPDATES = 5
WORKLOAD_HOLD = 1400
WORKLOAD_READ = (5, 2)          # partition and update whose move a calibration read meets


def top_workload():
    """Sustained workload: impulse preamble for per-lane latency at zero delay, random samples on
    every lane, then all 32 lanes steered by slewing updates every 1,024 cycles, most of them queued
    behind the waiting one, with the cascade on. The last update is followed by more than 1,024
    samples without one, so every channel stops stepping, and a calibration read of one partition
    meets the geometry computation of an update."""
    carrier_bin = 5
    setup = 40 + (1 + 8 + 4 * 8) * RING_UNHINDERED + 25
    first_epoch = setup + 305
    last_switch = first_epoch + 1024 * (WORKLOAD_UPDATES - 1)
    case = TopCase(last_switch + WORKLOAD_HOLD, 101)
    case.random_samples(range(LANES), 0, 250)
    after = impulse_preamble(case, 260)
    case.random_samples(range(LANES), after + 40, case.length)

    # one CAL_LO write per partition, since the holding register keeps it for the CAL_HI writes
    ring = case.ring
    ring.wait(40)
    ring.write(FCAR_STEP, carrier(10.4 / carrier_bin), longest=RING_UNHINDERED)
    for partition, (x, y) in enumerate(WORKLOAD_POSITIONS):
        for channel in range(4):
            value = calibration(x, y, *workload_offsets(partition, channel))
            case.calibrate(partition, 4 * carrier_bin + channel, value, load_low=channel == 0, longest=RING_UNHINDERED)
    start = case.setup_done()
    if start != setup:
        raise ValueError("setup ends at row %d, not %d" % (start, setup))

    for index in range(WORKLOAD_UPDATES):
        row = start if index == 0 else start + 55 + 1024 * (index - 1)
        case.offer(row, first_epoch + 1024 * index, carrier_bin, -0.6 + 0.3 * index, 0.4 - 0.2 * index)

    ring.wait(start + 20)
    ring.write(CTRL, 1)
    case.cascade_input(start + 400, case.length, (-28000, -28000), (28000, 28000))

    # a queued update moves in the cycle after the previous switch sample
    partition, index = WORKLOAD_READ
    move = first_epoch + 1024 * (index - 1) + 1
    ring.wait(move - 10)
    ring.read(partition_address(partition, cal_high(4 * carrier_bin)))
    ring.wait(start + 3400)
    ring.read(STATUS)
    ring.read(PNT_COUNT)
    ring.read(TIMEBASE)
    return case


def top_impulse():
    """Per-lane impulse latency of all 32 lanes at zero programmed delay."""
    case = TopCase(720, 102)
    impulse_preamble(case, 260)
    case.ring.wait(40)
    case.ring.read(ID)
    return case


def top_steps():
    """A delay step over the whole range at an epoch, with a large phase step, on two lanes in
    opposite directions, then a step back one update later with a slewing rate (R9)."""
    case = TopCase(3480, 103)
    in_use = [lane_of(2, 0), lane_of(7, 3)]
    case.random_samples(in_use, 0, case.length)
    carrier_bin = 9
    ring = case.ring
    ring.wait(40)
    ring.write(FCAR_STEP, carrier(10.4 / carrier_bin))
    case.calibrate(2, 4 * carrier_bin + 0, calibration(120.0, 0.0, 104.0, 0.0))
    case.calibrate(7, 4 * carrier_bin + 3, calibration(-112.0, 0.0, 112.3, 0.5))
    start = case.setup_done()

    # lane 2 steps from 0 to the top of the range, lane 31 to a fraction near 0.3
    case.offer(start, start + 285, carrier_bin, 0.99999, 0.0)
    # both lanes step back across the range, and the rate shows the slew
    case.offer(start + 350, start + 1309, carrier_bin, -0.861, 0.0)
    return case


def top_handover():
    """R1: update pairs drive all four channels of one partition to the ends of the delay range
    (rate clamp at zero, start and rate clamp at the top), then a step beyond the slew limit;
    clamp counts, slew count and status are read back over the ring."""
    case = TopCase(5550, 104)
    partition = 3
    in_use = [lane_of(partition, channel) for channel in range(4)]
    case.random_samples(in_use, 0, case.length)
    carrier_bin = 17
    ring = case.ring
    ring.wait(40)
    offsets = (100.0, 104.0, 96.0, 140.0)
    for channel, offset in enumerate(offsets):
        value = calibration(100.0, 0.0, offset, 0.25 * channel)
        case.calibrate(partition, 4 * carrier_bin + channel, value, load_low=channel == 0)
    start = case.setup_done()

    epoch = start + 290
    case.offer(start, epoch, carrier_bin, 0.5, 0.0)
    case.offer(start + 400, epoch + 1024, carrier_bin, -0.9, 0.0)
    case.offer(start + 1324, epoch + 2048, carrier_bin, 0.9, 0.0)
    case.offer(start + 2350, epoch + 3072, carrier_bin, -1.0, 0.0)

    # 1.875 keeps the rates of the second and third updates and stops the fourth
    ring.wait(start + 10)
    ring.write(SLEW_LIMIT, round(1.875 * (1 << 17)))

    clamp_count = partition_address(partition, CLAMP_COUNT)
    ring.wait(start + 645)
    ring.read(clamp_count)
    ring.wait(start + 1569)
    ring.read(clamp_count)
    ring.write(clamp_count, 0)
    ring.wait(start + 2600)
    ring.read(clamp_count)
    ring.read(SLEW_COUNT)
    ring.read(STATUS)
    return case


def top_late():
    """R1 and R3: a first update without predecessor, a spaced update with a rate, a stalled stream
    whose next update carries the epoch 1,024 after the previous one but arrives after it (the
    2^22 + 1,024 case), a late update with a near epoch, and an on-time update after it that must
    get rate 0; status, late count and update count are read back."""
    case = TopCase(5000, 105)
    case.random_samples([lane_of(5, 2)], 0, case.length)
    carrier_bin = 33
    ring = case.ring
    ring.wait(40)
    case.calibrate(5, 4 * carrier_bin + 2, calibration(-30.0, 90.0, 95.0, 0.1))
    start = case.setup_done()

    case.offer(start, start + 300, carrier_bin, 0.1, 0.2)
    case.offer(start + 400, start + 1324, carrier_bin, 0.4, -0.1)
    ring.wait(start + 420)
    ring.read(STATUS)
    ring.write(STATUS, 1)
    ring.read(STATUS)
    ring.read(LATE_COUNT)

    # the stream stalls; this update's epoch passed before it is offered
    case.offer(start + 2400, start + 2348, carrier_bin, -0.3, 0.3)
    ring.wait(start + 2410)
    ring.read(STATUS)

    # epoch closer than T_LEAD
    case.offer(start + 2780, start + 2880, carrier_bin, 0.2, 0.5)
    # on time and spaced, but its predecessor was late
    case.offer(start + 3060, start + 3904, carrier_bin, 0.6, 0.4)
    ring.wait(start + 3070)
    ring.read(STATUS)
    ring.read(LATE_COUNT)
    ring.read(PNT_COUNT)
    return case


def top_reset_core():
    """R2 and R3: a core reset alone while an update waits in W, another in Q and a ring read is
    crossing (answered with an error); an update offered during the reset is accepted in the second
    cycle after it, since pnt_ready is low in the first, with epoch 1,024, and gets rate 0; a ring
    access in the first cycle; registers read back at their reset values."""
    case = TopCase(3560, 106)
    case.random_samples([lane_of(7, 2)], 0, case.length)
    carrier_bin = 2
    ring = case.ring
    ring.wait(40)
    case.calibrate(7, 4 * carrier_bin + 2, calibration(-60.0, -45.0, 130.0, 0.8))
    ring.write(CASC_OFFSET, 0x0500)
    start = case.setup_done()

    case.offer(start, start + 300, carrier_bin, 0.3, 0.1)
    case.offer(start + 350, start + 1324, carrier_bin, 0.5, 0.0)
    case.offer(start + 550, start + 2348, carrier_bin, 0.7, -0.1)

    # the read starts two cycles before the reset and cannot reach the core before it
    crossing = start + 600
    first = crossing + 2
    last = crossing + 357
    case.core_reset(first, last)
    ring.wait(crossing)
    ring.read(ID, error=True)

    # timebase 0 is row restart; an address outside the map answers with an error either way
    restart = last + 3
    case.offer(last, 1024, carrier_bin, -0.2, 0.3)
    ring.wait(restart)
    ring.read(0x020000, error=True)
    ring.read(CASC_OFFSET)
    ring.read(STATUS)
    ring.read(PNT_COUNT)
    return case


def top_reset_ring():
    """Ring reset alone: updates and cascade traffic with ring accesses among them that are safe
    to interrupt and reissue, so that the testbench can pulse ring_rst_n during them; the beam
    path must not notice."""
    case = TopCase(3060, 107)
    case.random_samples([lane_of(6, 0)], 0, case.length)
    case.cascade_input(420, case.length, (-20000, -20000), (20000, 20000))
    carrier_bin = 44
    ring = case.ring
    ring.wait(40)
    ring.write(CTRL, 1)
    case.calibrate(6, 4 * carrier_bin + 0, calibration(-85.0, 10.0, 115.0, 0.05))
    start = case.setup_done()

    case.offer(start, start + 300, carrier_bin, 0.2, -0.3)
    case.offer(start + 350, start + 1324, carrier_bin, 0.35, -0.1)

    ring.wait(start + 100)
    ring.read(ID)
    ring.read(CTRL)
    ring.write(CTRL, 1)
    ring.read(partition_address(6, cal_high(4 * carrier_bin + 0)))
    ring.read(ID)
    return case


def top_calib():
    """R4 and R10: calibration load and readback for the lanes in use; a broadcast between the
    two halves of a word write and between FCAR_BASE and FCAR_STEP uses the old word and the old
    carrier pair; the next one uses both new; a read timed to meet a geometry computation."""
    case = TopCase(3860, 108)
    case.random_samples([lane_of(2, 1)], 0, case.length)
    carrier_bin = 12
    word_a = 4 * carrier_bin + 1
    old_a = calibration(50.0, 35.0, 100.0, 0.2)
    new_a = calibration(-45.0, 60.0, 130.5, 0.65)
    ring = case.ring
    ring.wait(40)
    ring.write(FCAR_STEP, carrier(0.7))
    case.calibrate(2, word_a, old_a)
    start = case.setup_done()

    case.offer(start, start + 300, carrier_bin, 0.25, 0.15)

    # first halves
    ring.wait(start + 260)
    ring.write(partition_address(2, cal_low(word_a)), new_a & 0xFFFFFFFF)
    ring.write(FCAR_BASE, carrier(3.3))
    case.offer(start + 1000, start + 1324, carrier_bin, 0.3, 0.1)

    # second halves
    ring.wait(start + 1245)
    ring.write(partition_address(2, cal_high(word_a)), new_a >> 32)
    ring.write(FCAR_STEP, carrier(0.45))
    case.offer(start + 1990, start + 2348, carrier_bin, 0.35, 0.05)

    # the first read reaches the core while that update's geometry is computed
    ring.wait(start + 1985)
    ring.read(partition_address(2, cal_high(word_a)))
    ring.read(partition_address(2, cal_low(word_a)))
    return case


def top_cascade():
    """R8: the cascade offset set to 10.5 and then 37.25 samples around an update with the same
    direction, so only the delay and the switch sample move; a late update applied at
    t_d + T_LEAD + 37; casc_enable off and on again; cascade input added and saturated at 16 bits."""
    case = TopCase(3880, 109)
    case.random_samples([lane_of(4, 0)], 0, case.length)
    carrier_bin = 20
    ring = case.ring
    ring.wait(40)
    ring.write(CTRL, 1)
    ring.write(FCAR_STEP, carrier(10.4 / carrier_bin))
    case.calibrate(4, 4 * carrier_bin + 0, calibration(-40.0, 75.0, 90.0, 0.85))
    ring.write(CASC_OFFSET, 0x0A80)
    start = case.setup_done()

    case.cascade_input(420, start + 40, (-20000, -20000), (20000, 20000))
    case.offer(start, start + 300, carrier_bin, 0.3, -0.2)

    ring.wait(start + 10)
    ring.write(CASC_OFFSET, 0x2540)
    ring.write(CTRL, 0)
    case.offer(start + 740, start + 1324, carrier_bin, 0.3, -0.2)

    # ignored while casc_enable is 0
    case.cascade_input(start + 745, start + 1080, (-20000, -20000), (20000, 20000))
    ring.wait(start + 1090)
    ring.write(CTRL, 1)
    case.offer(start + 1400, start + 1330, carrier_bin, 0.1, 0.1)

    case.cascade_input(start + 1470, case.length, (32000, -32768), (32767, -32000))
    ring.wait(start + 1460)
    ring.read(STATUS)
    return case


def top_ring_fwd():
    """Beam path at zero delay while the testbench sends traffic for other nodes; then requests for
    this node."""
    case = TopCase(1200, 110)
    case.random_samples(range(LANES), 0, case.length)
    ring = case.ring
    ring.wait(40)
    ring.read(ID)
    ring.write(CASC_OFFSET, 0xFFFF1234)
    ring.read(CASC_OFFSET)
    return case


# PARTITION LEVEL

RESET_ROWS = 4

# The geometry results are ready 150 cycles after the last beat of a broadcast. A pt_apply that
# comes before them is ignored, and the cases place one at most this many cycles after the beat.
IGNORED_APPLY_LATEST = 140


class PartitionCase:
    def __init__(self, length, seed):
        self.length = length
        self.random = random.Random(seed)
        self.reset_n = [0] * RESET_ROWS + [1] * (length - RESET_ROWS)
        self.beats = [None] * length
        self.applies = [0] * length
        self.channels = [[(0, 0)] * length for _ in range(4)]
        self.cfg = OperationPlan(CFG_TIMING)
        self.previous = (0, 0)
        self.ignored_applies = []
        self.words = {}

    def random_samples(self, channels, start, stop):
        for channel in channels:
            column = self.channels[channel]
            for row in range(start, min(stop, self.length)):
                column[row] = (self.random.randint(-32, 31), self.random.randint(-32, 31))

    def broadcast(self, row, u, v, carrier_value, carrier_bin, cascade=0, rate=None):
        """Six beats from row on; the rate is the change from the previous update unless given."""
        u = cosine(u) if isinstance(u, float) else u
        v = cosine(v) if isinstance(v, float) else v
        if rate is None:
            du = u - self.previous[0]
            dv = v - self.previous[1]
        else:
            du, dv = rate
        self.previous = (u, v)
        for index, beat in enumerate(broadcast_beats(u, v, du, dv, carrier_value, carrier_bin, cascade)):
            self.beats[row + index] = beat

    def apply(self, row):
        self.applies[row] = 1

    def early_apply(self, row):
        """A pt_apply before the geometry results are ready. It is driven but not given to the
        model, since the partition ignores it."""
        self.ignored_applies.append(row)

    def calibrate(self, word, value):
        self.cfg.write(cal_low(word), value & 0xFFFFFFFF)
        self.cfg.write(cal_high(word), value >> 32)
        self.words[word] = value

    def last_beat_before(self, row):
        for earlier in range(row - 1, -1, -1):
            if self.beats[earlier] is not None:
                return earlier
            if self.applies[earlier]:
                return None
        return None

    def rows(self):
        """Rows as the model sees them, without the pt_apply pulses that the partition ignores."""
        rows = []
        for row in range(self.length):
            beat = self.beats[row]
            samples = pack_samples([self.channels[channel][row] for channel in range(4)])
            rows.append((self.reset_n[row], int(beat is not None), self.applies[row], beat or 0, samples))
        return rows

    def build(self, folder, number):
        if self.cfg.last_row() > self.length:
            raise ValueError("configuration accesses run to row %d, past the stimulus" % self.cfg.last_row())
        for row in self.ignored_applies:
            last_beat = self.last_beat_before(row)
            if last_beat is None or row - last_beat > IGNORED_APPLY_LATEST or self.applies[row]:
                raise ValueError("the pt_apply at row %d does not come before the results of a broadcast" % row)
        rows = self.rows()
        model = PartitionModel()
        expect = model.run(rows, self.cfg.schedule())
        self.moves = model.broadcasts

        stim = []
        for row, (reset_n, beat_valid, apply, beat, samples) in enumerate(rows):
            apply |= int(row in self.ignored_applies)
            word = reset_n << 82
            word |= beat_valid << 81
            word |= apply << 80
            word |= beat << 48
            word |= samples
            stim.append("%021x" % word)
        lines = []
        for entry in expect:
            if entry is None:
                lines.append("%06x" % 0)
            else:
                lines.append("%06x" % ((1 << 23) | ((entry[0] & 0x3FF) << 10) | (entry[1] & 0x3FF)))
        write_case(folder, stim, lines, self.cfg.lines(12), "cfg.hex", number)


def channel_words(case, carrier_bin, positions, offsets):
    for channel, ((x, y), (delay_offset, phase_offset)) in enumerate(zip(positions, offsets)):
        case.calibrate(4 * carrier_bin + channel, calibration(x, y, delay_offset, phase_offset))


def part_workload():
    """Sustained partition workload: random samples on all four channels, two carrier bins,
    slewing updates every 1,024 samples with a cascade offset on some of them."""
    case = PartitionCase(6900, 201)
    case.random_samples(range(4), 0, case.length)
    positions = [(40.0, -25.0), (-55.0, 30.0), (12.5, 70.0), (-80.0, -10.0)]
    case.cfg.wait(10)
    channel_words(case, 3, positions, [(60.0, 0.13), (120.5, 0.37), (75.3, 0.71), (101.25, 0.92)])
    channel_words(case, 40, positions, [(90.0, 0.5), (85.0, 0.05), (110.75, 0.33), (95.5, 0.6)])

    for index in range(6):
        switch = 700 + 1024 * index
        carrier_bin = 40 if index % 2 else 3
        cascade = 0x0380 if index >= 3 else 0
        u = -0.6 + 0.25 * index
        v = 0.4 - 0.15 * index
        case.broadcast(switch - 300, u, v, carrier(10.4 + 0.3 * index), carrier_bin, cascade)
        case.apply(switch)
    return case


def part_impulse():
    """Impulse on each channel in turn at zero programmed delay, for the partition latency."""
    case = PartitionCase(420, 202)
    for channel in range(4):
        case.channels[channel][300 + 16 * channel] = IMPULSE
    case.cfg.wait(10)
    case.cfg.read(CLAMP_COUNT)
    return case


# Jumps: the switch samples of each direction take all 16 values modulo 16
JUMP_FIRST = 3000
JUMP_SWITCHES = 32
JUMP_BIN = 22
JUMP_EARLY = 2                  # the switch whose broadcast also gets an early pt_apply

# Phase: every channel's phase starts at 2^24 - 2,048 modulo 2^24 and steps by two a sample, so
# its top eight bits change within 64 LSBs of a carry for 32 samples, 992 samples after the switch
PHASE_BIN = 8
PHASE_U = 31                    # s18.17; x * u / 2 = 31,744 LSBs of delay
PHASE_CARRIER = 512             # u24.16; the phase is twice the delay
PHASE_POSITION = 8.0            # x, so that a du of one LSB gives a delay rate of one LSB
PHASE_SWITCH = JUMP_FIRST + 256 * JUMP_SWITCHES + 300


def jump_switch(index):
    return JUMP_FIRST + 256 * index + index // 2


def phase_offsets(channel):
    # 2 * doff + poff is 255 modulo 256 in their LSBs, which puts 0xFF in bits 23:16 of the phase
    return 100.0 + 3.0 * channel, (0xFF + 0x4000 * channel) / 65536


def part_steps():
    """Delay steps over the whole range with large phase steps: from zero to the top of the
    range, back to zero with a rate, then to a mid-range fraction; a pt_apply without a
    broadcast in between is ignored.

    Then delay jumps of 66 to 192 samples up and down the range, whose switch samples take all 16
    values modulo 16 in each direction, so that in some switches a shadow word lands in the swap
    cycle, in each of the four word slots; one broadcast also gets a pt_apply before its results
    are ready, which is ignored. Last, phase accumulators that step by two LSBs a sample just below
    a carry of their low 24 bits, with no update for more than 1,024 samples after the switch."""
    case = PartitionCase(PHASE_SWITCH + 1300, 203)
    case.random_samples(range(4), 0, case.length)
    cfg = case.cfg
    cfg.wait(10)
    positions = [(120.0, 0.0), (-112.0, 0.0), (60.0, 50.0), (-30.0, -90.0)]
    channel_words(case, 7, positions, [(104.0, 0.0), (112.3, 0.5), (110.0, 0.25), (100.0, 0.8)])

    case.broadcast(300, 0.99999, 0.0, carrier(10.4), 7)
    case.apply(600)
    case.broadcast(700, -0.861, 0.0, carrier(10.4), 7)
    case.apply(1624)
    case.apply(2000)
    case.broadcast(2100, 0.123, -0.456, carrier(3.7), 7, rate=(0, 0))
    case.apply(2648)

    # JUMPS
    cfg.wait(2200)
    channel_words(case, JUMP_BIN, positions, [(104.0, 0.3), (112.3, 0.5), (110.0, 0.25), (100.0, 0.8)])
    for channel in range(4):
        case.calibrate(4 * PHASE_BIN + channel, calibration(PHASE_POSITION, 0.0, *phase_offsets(channel)))
    for index in range(JUMP_SWITCHES):
        switch = jump_switch(index)
        direction = 1 if index % 2 == 0 else -1
        case.broadcast(switch - 232, 0.8 * direction, 0.1 * direction, carrier(7.9), JUMP_BIN, rate=(0, 0))
        case.apply(switch)
        if index == JUMP_EARLY:
            case.early_apply(switch - 232 + 5 + 130)

    # PHASE
    case.broadcast(PHASE_SWITCH - 300, PHASE_U, 0, PHASE_CARRIER, PHASE_BIN, rate=(1, 0))
    case.apply(PHASE_SWITCH)
    return case


def part_cfg():
    """Calibration writes and reads through the holding register: a read returns the macro's word
    and never the holding register, a broadcast between the two halves uses the old word, a read
    and a CAL_HI write meeting a geometry computation wait for it and leave it the old word,
    unmapped offsets read 0, and CLAMP_COUNT clears on a write."""
    case = PartitionCase(3700, 204)
    case.random_samples(range(4), 0, case.length)
    cfg = case.cfg
    positions = [(30.0, 20.0), (-45.0, 15.0), (70.0, -35.0), (-10.0, 55.0)]
    offsets = [(100.0, 0.1), (90.0, 0.2), (80.0, 0.3), (110.0, 0.4)]
    cfg.wait(10)
    channel_words(case, 10, positions, offsets)
    cfg.read(cal_low(41))
    cfg.read(cal_high(41))

    # first half only: reads still return the old word
    new_word = calibration(-60.0, 40.0, 130.25, 0.9)
    cfg.write(cal_low(41), new_word & 0xFFFFFFFF)
    cfg.read(cal_low(41))
    cfg.read(cal_high(41))
    case.broadcast(300, 0.2, -0.3, carrier(5.5), 10)
    case.apply(600)

    cfg.wait(620)
    cfg.write(cal_high(41), new_word >> 32)
    cfg.read(cal_low(41))
    cfg.read(cal_high(41))
    case.broadcast(700, 0.25, -0.2, carrier(5.5), 10)
    case.apply(1624)

    # a read and a commit of word 43 arrive while the next computation runs
    cfg.wait(1640)
    later_word = calibration(25.0, -65.0, 70.5, 0.15)
    cfg.write(cal_low(43), later_word & 0xFFFFFFFF)
    case.broadcast(1700, 0.3, -0.1, carrier(5.5), 10)
    case.apply(2648)
    cfg.wait(1705 + 2)
    cfg.read(cal_high(42), longest=CFG_WAITING)
    cfg.write(cal_high(43), later_word >> 32, longest=CFG_WAITING)
    cfg.read(cal_high(43), longest=CFG_WAITING)

    cfg.wait(2660)
    cfg.read(0x804)
    cfg.write(0xFFC, 0x12345678)
    cfg.read(0xFFC)
    case.broadcast(2700, 0.35, 0.0, carrier(5.5), 10)
    case.apply(3100)
    cfg.wait(2940)
    cfg.read(CLAMP_COUNT)
    cfg.write(CLAMP_COUNT, 0)
    cfg.read(CLAMP_COUNT)
    return case


# The words of bin 61 have x = 0, so the rate is y * dv. Whether its end point leaves the range
# depends on the top four bits of y, which the serial multiplier adds last: y = -1 and -2 leave it
# only without them, y = 16 only with them.
END_POINT_POSITIONS = [(0.0, -1.0), (0.0, -2.0), (0.0, 16.0), (0.0, 0.5)]
END_POINT_OFFSETS = [(220.0, 0.1), (221.0, 0.35), (220.0, 0.6), (100.0, 0.85)]
END_POINT_DV = 1 << 16


def part_clamp():
    """Delay and rate limits: start below zero and above the range, rates that would leave the
    range at either end, extreme positions, cosines, rates and cascade offset, and rates whose
    clamp depends on the top four bits of y; the clamp count is read after each computation and
    cleared by a write."""
    case = PartitionCase(4700, 205)
    case.random_samples(range(4), 0, case.length)
    cfg = case.cfg
    cfg.wait(10)
    positions = [(100.0, 0.0), (-100.0, 20.0), (127.99, -128.0), (-128.0, 127.99)]
    offsets = [(100.0, 0.0), (104.0, 0.25), (112.0, 0.5), (0.0, 0.75)]
    channel_words(case, 60, positions, offsets)

    updates = [
        (0.5, 0.0, (0, 0), 0, 60),
        (-0.9, 0.0, (-183501, 0), 0, 60),
        (0.9, 0.0, (235930, 0), 0, 60),
        ((1 << 17) - 1, -(1 << 17), ((1 << 18) - 1, -(1 << 18)), 0xFFFF, 60),
        (-(1 << 17), (1 << 17) - 1, (-(1 << 18), (1 << 18) - 1), 0x0001, 60),
        (0.0, 0.0, (-(1 << 18), 0), 0x8000, 60),
        (0.0, 0.0, (0, END_POINT_DV), 0, 61),
    ]
    for index, (u, v, rate, cascade, carrier_bin) in enumerate(updates):
        switch = 600 + 600 * index
        case.broadcast(switch - 300, u, v, carrier(17.3), carrier_bin, cascade, rate=rate)
        case.apply(switch)
        cfg.wait(switch - 300 + 240)
        cfg.read(CLAMP_COUNT)
        if index == 0:
            channel_words(case, 61, END_POINT_POSITIONS, END_POINT_OFFSETS)
        if index == 3:
            cfg.write(CLAMP_COUNT, 0)
    return case


PART_CASES = [
    ("workload", part_workload),
    ("impulse", part_impulse),
    ("steps", part_steps),
    ("cfg", part_cfg),
    ("clamp", part_clamp),
]


TOP_CASES = [
    ("workload", top_workload),
    ("impulse", top_impulse),
    ("steps", top_steps),
    ("handover", top_handover),
    ("late", top_late),
    ("reset_core", top_reset_core),
    ("reset_ring", top_reset_ring),
    ("calib", top_calib),
    ("cascade", top_cascade),
    ("ring_fwd", top_ring_fwd),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=CASES)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    for number, (name, scenario) in enumerate(TOP_CASES, start=1):
        if arguments.only and "top/" + name not in arguments.only:
            continue
        case = scenario()
        case.build(arguments.output / "top" / name, number)
        if arguments.verbose:
            print("top/%s: %d rows" % (name, case.length))
            for row, moved in case.moves:
                print("  row %d %r" % (row, moved))

    for number, (name, scenario) in enumerate(PART_CASES, start=1):
        if arguments.only and "part/" + name not in arguments.only:
            continue
        case = scenario()
        case.build(arguments.output / "part" / name, number)
        if arguments.verbose:
            print("part/%s: %d rows, broadcasts end at %s" % (name, case.length, case.moves))


if __name__ == "__main__":
    main()
