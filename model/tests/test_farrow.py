import math
import random

import pytest

from model.channel import FARROW_COEFFICIENTS, farrow, tap_offsets
from model.farrow_design import design, response_error

# RMS error to 0.4 and to 0.444, as the specification's coefficient table states them
STATED_ERROR = {4: (-17.0, -14.9), 5: (-24.2, -18.7), 6: (-25.3, -20.2)}


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_table_is_the_design(taps):
    assert design(taps) == FARROW_COEFFICIENTS[taps]


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_stated_error(taps):
    coefficients = FARROW_COEFFICIENTS[taps]
    narrow = response_error(taps, coefficients, 0.4)[0]
    wide = response_error(taps, coefficients, 0.444)[0]
    assert (round(narrow, 1), round(wide, 1)) == STATED_ERROR[taps]


def test_error_figure_sees_a_changed_coefficient():
    changed = [list(branch) for branch in FARROW_COEFFICIENTS[4]]
    changed[0][1] += 8
    assert round(response_error(4, changed, 0.4)[0], 1) != STATED_ERROR[4][0]


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_branches_have_no_dc_gain(taps):
    for branch in FARROW_COEFFICIENTS[taps]:
        assert sum(branch) == 0


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_zero_fraction_passes_the_sample(taps):
    generator = random.Random(taps)
    centre = math.ceil(taps / 2)
    for _ in range(200):
        window = [generator.randint(-32, 31) for _ in range(taps)]
        assert farrow(window, 0, taps) == 256 * window[centre]


@pytest.mark.parametrize("taps", [4, 5, 6])
def test_constant_input_at_every_fraction(taps):
    for value in (-32, -1, 0, 17, 31):
        for fraction in range(256):
            assert farrow([value] * taps, fraction, taps) == 256 * value


def test_tap_offsets():
    assert tap_offsets(4) == [-2, -1, 0, 1]
    assert tap_offsets(5) == [-3, -2, -1, 0, 1]
    assert tap_offsets(6) == [-3, -2, -1, 0, 1, 2]


@pytest.mark.parametrize("fraction", [32, 64, 128, 192, 240])
def test_fraction_delays_the_signal(fraction):
    # a slow tone; the output should sit between the sample and the one before it
    frequency = 0.05
    amplitude = 30.0
    sample = 100
    window = [round(amplitude * math.cos(2 * math.pi * frequency * (sample + offset))) for offset in tap_offsets(4)]
    ideal = amplitude * math.cos(2 * math.pi * frequency * (sample - fraction / 256))
    assert abs(farrow(window, fraction) / 256 - ideal) < 1.5


def test_horner_floors_negative_products():
    # a unit sample on the last tap gives branches 0, -200, 286 and -86
    step3 = -86
    step2 = 286 + ((1 * step3) >> 8)
    step1 = -200 + ((1 * step2) >> 8)
    assert (step2, step1) == (285, -199)
    assert farrow([0, 0, 0, 1], 1) == (1 * step1) >> 8 == -1
