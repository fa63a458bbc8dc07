DELAY_MAX = 224 << 24


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_word(x, y, delay_offset, phase_offset):
    word = x & 0xFFFF
    word |= (y & 0xFFFF) << 16
    word |= (delay_offset & 0xFFFF) << 32
    word |= (phase_offset & 0xFFFF) << 48
    return word


def unpack_word(word):
    x = signed(word, 16)
    y = signed(word >> 16, 16)
    delay_offset = (word >> 32) & 0xFFFF
    phase_offset = (word >> 48) & 0xFFFF
    return x, y, delay_offset, phase_offset


def compute(word, u, v, du, dv, carrier, cascade):
    """Delay, delay rate, phase, phase rate and clamp flag of one channel."""
    x, y, delay_offset, phase_offset = unpack_word(word)

    delay_raw = (delay_offset << 16) + (cascade << 16) + ((x * u + y * v) >> 1)
    rate_raw = (x * du + y * dv) >> 11

    delay = min(max(delay_raw, 0), DELAY_MAX)
    end = delay + 1024 * rate_raw
    if end > DELAY_MAX:
        rate = (DELAY_MAX - delay) >> 10
    elif end < 0:
        rate = -(delay >> 10)
    else:
        rate = rate_raw

    phase = (((carrier * (delay - (cascade << 16))) >> 8) + (phase_offset << 16)) % (1 << 32)
    phase_rate = ((carrier * rate) >> 8) % (1 << 32)
    clamped = delay != delay_raw or rate != rate_raw
    return delay, rate, phase, phase_rate, clamped
