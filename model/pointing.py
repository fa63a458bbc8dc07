from .geometry import signed

TIMEBASE_BITS = 22
TIMEBASE_MODULUS = 1 << TIMEBASE_BITS
T_LEAD = 256
UPDATE_SPACING = 1024

NORATE = 1
LATE = 2
SLEW = 4

ID_VALUE = 0x4D545444

# GLOBAL REGISTER OFFSETS
ID = 0x00
CASC_OFFSET = 0x04
FCAR_BASE = 0x08
FCAR_STEP = 0x0C
CTRL = 0x10
SLEW_LIMIT = 0x14
STATUS = 0x18
LATE_COUNT = 0x1C
SLEW_COUNT = 0x20
TIMEBASE = 0x24
PNT_COUNT = 0x28


def pack_update(epoch, carrier_bin, u, v):
    data = u & 0x3FFFF
    data |= (v & 0x3FFFF) << 18
    data |= (carrier_bin & 0x3F) << 36
    data |= (epoch % TIMEBASE_MODULUS) << 42
    return data


def unpack_update(data):
    u = signed(data, 18)
    v = signed(data >> 18, 18)
    carrier_bin = (data >> 36) & 0x3F
    epoch = (data >> 42) & (TIMEBASE_MODULUS - 1)
    return epoch, carrier_bin, u, v


class Move:
    """An update as it leaves slot Q for slot W and is broadcast."""

    def __init__(self, **fields):
        self.__dict__.update(fields)

    def __repr__(self):
        return "Move(%s)" % ", ".join("%s=%r" % item for item in sorted(self.__dict__.items()))


class PointingControl:
    """The spine's pointing control and global registers, one call per clk cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.queued = None
        self.waiting = None
        self.previous_valid = False
        self.u_previous = 0
        self.v_previous = 0
        self.epoch_previous = 0
        self.cascade_offset = 0
        self.carrier_base_staged = 0
        self.carrier_base = 0
        self.carrier_step = 0
        self.cascade_enable = 0
        self.slew_limit = 0x3FFFF
        self.status = 0
        self.late_count = 0
        self.slew_count = 0
        self.moved_count = 0
        self.timebase = 0

    # REGISTER ACCESS

    def read(self, offset):
        offset &= 0xFFFC
        values = {
            ID: ID_VALUE,
            CASC_OFFSET: self.cascade_offset,
            FCAR_BASE: self.carrier_base_staged,
            FCAR_STEP: self.carrier_step,
            CTRL: self.cascade_enable,
            SLEW_LIMIT: self.slew_limit,
            STATUS: self.status,
            LATE_COUNT: self.late_count,
            SLEW_COUNT: self.slew_count,
            TIMEBASE: self.timebase,
            PNT_COUNT: self.moved_count,
        }
        return values.get(offset, 0)

    def write(self, offset, data):
        offset &= 0xFFFC
        if offset == CASC_OFFSET:
            self.cascade_offset = data & 0xFFFF
        elif offset == FCAR_BASE:
            self.carrier_base_staged = data & 0xFFFFFF
        elif offset == FCAR_STEP:
            self.carrier_step = data & 0xFFFFFF
            self.carrier_base = self.carrier_base_staged
        elif offset == CTRL:
            self.cascade_enable = data & 1
        elif offset == SLEW_LIMIT:
            self.slew_limit = data & 0x3FFFF
        elif offset == STATUS:
            self.status &= ~data & 7
        elif offset == LATE_COUNT:
            self.late_count = 0
        elif offset == SLEW_COUNT:
            self.slew_count = 0

    # CYCLE

    def cycle(self, timebase, valid, data):
        """Return pnt_ready of this cycle and the update moved in it, if any."""
        self.timebase = timebase
        ready = self.queued is None
        moved = None

        if self.queued is not None and self.waiting is None:
            moved = self._move(timebase)
        elif timebase == (self.epoch_previous + UPDATE_SPACING) % TIMEBASE_MODULUS:
            self.previous_valid = False

        if valid and ready:
            self.queued = unpack_update(data)

        if self.waiting is not None and self.waiting.switch == timebase:
            self.waiting = None
        return ready, moved

    def _move(self, timebase):
        epoch, carrier_bin, u, v = self.queued
        self.queued = None

        lead = (epoch - timebase) % TIMEBASE_MODULUS
        late = lead < T_LEAD or lead >= TIMEBASE_MODULUS // 2
        effective = (timebase + T_LEAD) % TIMEBASE_MODULUS if late else epoch
        switch = (effective + (self.cascade_offset >> 8)) % TIMEBASE_MODULUS

        spaced = self.previous_valid
        spaced = spaced and (epoch - self.epoch_previous) % TIMEBASE_MODULUS == UPDATE_SPACING
        du = u - self.u_previous
        dv = v - self.v_previous
        within_limit = abs(du) <= self.slew_limit and abs(dv) <= self.slew_limit
        if not (spaced and not late and within_limit):
            du = 0
            dv = 0

        # STATUS
        if not spaced:
            self.status |= NORATE
        if late:
            self.status |= LATE
            self.late_count = min(self.late_count + 1, 0xFFFF)
        if spaced and not late and not within_limit:
            self.status |= SLEW
            self.slew_count = min(self.slew_count + 1, 0xFFFF)

        carrier = (self.carrier_base + carrier_bin * self.carrier_step) % (1 << 24)

        self.u_previous = u
        self.v_previous = v
        self.epoch_previous = epoch
        self.previous_valid = not late
        self.moved_count = (self.moved_count + 1) & 0xFFFF

        self.waiting = Move(
            moved=timebase,
            epoch=epoch,
            late=late,
            switch=switch,
            u=u,
            v=v,
            du=du,
            dv=dv,
            carrier_bin=carrier_bin,
            carrier=carrier,
            cascade=self.cascade_offset,
        )
        return self.waiting
