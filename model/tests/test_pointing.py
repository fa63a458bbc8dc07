import pytest

from model.pointing import (
    CASC_OFFSET,
    FCAR_BASE,
    FCAR_STEP,
    LATE,
    LATE_COUNT,
    NORATE,
    PNT_COUNT,
    SLEW,
    SLEW_COUNT,
    SLEW_LIMIT,
    STATUS,
    TIMEBASE_MODULUS,
    PointingControl,
    pack_update,
    unpack_update,
)

HALF = 1 << 16  # 0.5 as an s18.17 cosine


class Port:
    """Drives one update at a time and records every move."""

    def __init__(self, start=0):
        self.control = PointingControl()
        self.timebase = start
        self.moves = []
        self.ready = []

    def run(self, cycles, offer=None):
        accepted = None
        for _ in range(cycles):
            valid = offer is not None and accepted is None
            ready, moved = self.control.cycle(self.timebase, valid, offer or 0)
            self.ready.append((self.timebase, ready))
            if valid and ready:
                accepted = self.timebase
            if moved is not None:
                self.moves.append(moved)
            self.timebase = (self.timebase + 1) % TIMEBASE_MODULUS
        return accepted

    def send(self, epoch, u=0, v=0, carrier_bin=0, cycles=2):
        return self.run(cycles, pack_update(epoch, carrier_bin, u, v))


def test_update_fields():
    data = pack_update(0x3FFFFF, 63, -1, -(1 << 17))
    assert unpack_update(data) == (0x3FFFFF, 63, -1, -(1 << 17))
    assert data >> 42 == 0x3FFFFF


def test_first_update_after_reset_has_no_rate():
    # R3: epoch 1,024 offered in the first cycle, previous fields all 0
    port = Port()
    assert port.send(1024, u=HALF) == 0
    move = port.moves[0]
    assert move.moved == 1
    assert (move.du, move.dv) == (0, 0)
    assert port.control.status == NORATE


def test_spaced_update_gets_its_rate():
    port = Port()
    port.send(1024, u=HALF)
    port.run(1100)
    port.send(2048, u=-HALF, v=100)
    move = port.moves[1]
    assert (move.du, move.dv) == (-2 * HALF, 100)
    assert not move.late
    assert port.control.status == NORATE


def test_mis_spaced_update_has_no_rate():
    port = Port()
    port.send(1024, u=HALF)
    port.run(1100)
    port.send(2049, u=0)
    assert (port.moves[1].du, port.control.status) == (0, NORATE)


def test_late_update():
    port = Port()
    port.send(1024, u=HALF)
    port.run(1100)
    port.send(1024 + 1024, u=0)
    port.run(2060 - port.timebase)
    # epoch only 100 ahead at the move
    accepted = port.send(port.timebase + 101, u=HALF)
    move = port.moves[2]
    assert move.moved == accepted + 1
    assert move.late
    assert move.switch == move.moved + 256
    assert (move.du, move.dv) == (0, 0)
    assert port.control.status & LATE
    assert port.control.late_count == 1
    assert not port.control.previous_valid


def test_past_epoch_is_late():
    port = Port(start=5000)
    port.send(4000)
    assert port.moves[0].late
    assert port.moves[0].switch == 5001 + 256


def test_epoch_exactly_t_lead_ahead_is_on_time():
    port = Port(start=100)
    port.send(101 + 256)
    assert not port.moves[0].late
    port = Port(start=100)
    port.send(101 + 255)
    assert port.moves[0].late


def test_epoch_half_the_timebase_ahead_is_late():
    port = Port(start=0)
    port.send((1 + (1 << 21) - 1) % TIMEBASE_MODULUS)
    assert not port.moves[0].late
    port = Port(start=0)
    port.send((1 + (1 << 21)) % TIMEBASE_MODULUS)
    assert port.moves[0].late


def test_a_late_predecessor_stops_the_next_rate():
    port = Port()
    port.send(100, u=HALF)
    port.run(300)
    port.send(100 + 1024, u=0)
    assert port.moves[1].late is False
    assert port.moves[0].late
    assert port.moves[1].du == 0
    assert port.control.status == NORATE | LATE


def test_valid_bit_clears_1024_after_the_epoch():
    # R1: the epoch 2^22 + 1,024 after the previous one passes the spacing test
    port = Port()
    port.send(1024, u=HALF)
    port.run(2048 - port.timebase)
    assert port.control.previous_valid
    port.run(1)
    assert not port.control.previous_valid

    port.timebase = (1024 + 1024 - 400) % TIMEBASE_MODULUS
    port.send(2048, u=-HALF)
    move = port.moves[1]
    assert not move.late
    assert (move.epoch - 1024) % TIMEBASE_MODULUS == 1024
    assert move.du == 0
    assert port.control.status & NORATE


def test_slew_limit():
    port = Port()
    port.control.write(SLEW_LIMIT, HALF)
    port.send(1024, u=0)
    port.run(1100)
    port.send(2048, u=HALF)
    assert port.moves[1].du == HALF
    port.run(1100)
    port.send(3072, u=-1)
    assert port.moves[2].du == 0
    assert port.control.status == NORATE | SLEW
    assert port.control.slew_count == 1
    assert port.control.read(SLEW_COUNT) == 1
    assert port.control.previous_valid


def test_default_slew_limit_passes_every_step():
    port = Port()
    port.send(1024, u=(1 << 17) - 1, v=-(1 << 17))
    port.run(1100)
    port.send(2048, u=-(1 << 17), v=(1 << 17) - 1)
    assert (port.moves[1].du, port.moves[1].dv) == (-(1 << 18) + 1, (1 << 18) - 1)


def test_cascade_offset_moves_the_switch_sample():
    # R8: on time and late alike, by the integer part of the offset
    port = Port()
    port.control.write(CASC_OFFSET, 0x2540)
    port.send(1000)
    assert port.moves[0].switch == 1000 + 0x25
    assert port.moves[0].cascade == 0x2540
    port.run(1100)
    accepted = port.send(port.timebase + 50)
    assert port.moves[1].late
    assert port.moves[1].switch == accepted + 1 + 256 + 0x25


def test_committed_carrier_pair():
    # R4: a base written alone is not used
    port = Port()
    port.control.write(FCAR_BASE, 0x10000)
    port.control.write(FCAR_STEP, 0x100)
    port.control.write(FCAR_BASE, 0x50000)
    port.send(1000, carrier_bin=3)
    assert port.moves[0].carrier == 0x10000 + 3 * 0x100
    assert port.control.read(FCAR_BASE) == 0x50000
    port.control.write(FCAR_STEP, 0x7FFFFF)
    port.run(1100)
    port.send(3000, carrier_bin=63)
    assert port.moves[1].carrier == (0x50000 + 63 * 0x7FFFFF) % (1 << 24)


def test_ready_and_moves():
    port = Port()
    port.send(2000, cycles=1)
    assert port.ready[-1] == (0, 1)
    port.send(3024, cycles=3)
    # the first moves at timebase 1; the second is queued at 2 behind it
    assert port.ready[1:] == [(1, 0), (2, 1), (3, 0)]
    port.run(2000 - port.timebase)
    assert port.ready[-1] == (1999, 0)
    port.run(3)
    assert port.ready[-3:] == [(2000, 0), (2001, 0), (2002, 1)]
    assert port.moves[1].moved == 2001


def test_steady_stream_is_accepted_within_offset_plus_two():
    for offset in (0, 0x7F00, 0xFFFF):
        port = Port()
        port.control.write(CASC_OFFSET, offset)
        delays = []
        for index in range(6):
            port.run(1024 * index - port.timebase)
            accepted = port.run(1024, pack_update(1024 * index + 2048, 0, index, 0))
            delays.append(accepted - 1024 * index)
        assert max(delays) <= (offset >> 8) + 2
        assert all(not move.late for move in port.moves)
        assert [move.du for move in port.moves[1:]] == [1] * (len(port.moves) - 1)


def test_status_and_counters():
    port = Port()
    port.send(10)
    assert port.control.read(STATUS) == NORATE | LATE
    port.control.write(STATUS, LATE)
    assert port.control.read(STATUS) == NORATE
    port.control.late_count = 0xFFFE
    port.run(300)
    port.send(port.timebase + 3)
    port.run(300)
    port.send(port.timebase + 3)
    assert port.control.read(LATE_COUNT) == 0xFFFF
    port.control.write(LATE_COUNT, 0x1234)
    assert port.control.read(LATE_COUNT) == 0
    assert port.control.read(PNT_COUNT) == 3


def test_pnt_count_wraps():
    port = Port()
    port.control.moved_count = 0xFFFF
    port.send(1000)
    assert port.control.read(PNT_COUNT) == 0


def test_register_widths():
    control = PointingControl()
    control.write(CASC_OFFSET, 0xFFFF1234)
    control.write(SLEW_LIMIT, 0xFFFFFFFF)
    control.write(FCAR_BASE, 0xFFFFFFFF)
    assert control.read(CASC_OFFSET) == 0x1234
    assert control.read(SLEW_LIMIT) == 0x3FFFF
    assert control.read(FCAR_BASE) == 0xFFFFFF
    assert control.read(0x00) == 0x4D545444
    assert control.read(0x2C) == 0
    assert control.read(0x06) == 0x1234


@pytest.mark.parametrize("offset", [0x00, 0x24, 0x28, 0x30])
def test_read_only_writes_are_ignored(offset):
    control = PointingControl()
    before = control.read(offset)
    control.write(offset, 0xFFFFFFFF)
    assert control.read(offset) == before
