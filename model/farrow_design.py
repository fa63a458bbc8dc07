import argparse
import math

import numpy

from .channel import FARROW_COEFFICIENTS, tap_offsets

FIT_BAND = 0.4
FRACTIONS = 64
FREQUENCIES = 201
DC_ROWS = 50
SCALE = 256


def design(taps):
    """Least-squares cubic Farrow branches 1 to 3, rounded to 8 fraction bits with exact DC gain."""
    offsets = numpy.array(tap_offsets(taps))
    fractions = numpy.arange(FRACTIONS) / FRACTIONS
    frequencies = numpy.concatenate([numpy.linspace(-FIT_BAND, FIT_BAND, FREQUENCIES), numpy.zeros(DC_ROWS)])

    rows = []
    targets = []
    for fraction in fractions:
        for frequency in frequencies:
            phasors = numpy.exp(2j * numpy.pi * frequency * offsets)
            rows.append(numpy.concatenate([fraction**power * phasors for power in (1, 2, 3)]))
            # branch 0 is the centre tap alone, so the fit is of the remainder
            targets.append(numpy.exp(-2j * numpy.pi * frequency * fraction) - 1)
    matrix = numpy.array(rows)
    target = numpy.array(targets)
    stacked = numpy.vstack([matrix.real, matrix.imag])
    wanted = numpy.concatenate([target.real, target.imag])
    solution = numpy.linalg.lstsq(stacked, wanted, rcond=None)[0]

    branches = numpy.round(solution.reshape(3, taps) * SCALE).astype(int)
    for branch in branches:
        largest = int(numpy.argmax(numpy.abs(branch)))
        branch[largest] -= branch.sum()
    return tuple(tuple(int(value) for value in branch) for branch in branches)


def response_error(taps, coefficients, band, fractions=256, frequencies=201):
    """RMS and peak error in dB of the complex response against the ideal delay."""
    offsets = numpy.array(tap_offsets(taps))
    centre = numpy.where(offsets == 0, SCALE, 0)
    branches = numpy.vstack([centre, numpy.array(coefficients)]) / SCALE
    grid = numpy.linspace(0.0, band, frequencies)
    mu = numpy.arange(fractions) / fractions

    per_branch = branches @ numpy.exp(2j * numpy.pi * numpy.outer(grid, offsets)).T
    response = sum(numpy.outer(mu**power, per_branch[power]) for power in range(4))
    ideal = numpy.exp(-2j * numpy.pi * numpy.outer(mu, grid))
    error = numpy.abs(response - ideal)
    return 20 * math.log10(math.sqrt(numpy.mean(error**2))), 20 * math.log10(error.max())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, nargs="*", default=[4, 5, 6])
    arguments = parser.parse_args()

    print("taps  C[1] / C[2] / C[3]  RMS 0.4  peak 0.4  RMS 0.444  peak 0.444")
    for taps in arguments.taps:
        coefficients = design(taps)
        figures = response_error(taps, coefficients, 0.4) + response_error(taps, coefficients, 0.444)
        print("%d  %s" % (taps, " / ".join(", ".join(str(value) for value in branch) for branch in coefficients)))
        print("   %.1f dB  %.1f dB  %.1f dB  %.1f dB" % (figures[0], figures[1], figures[2], figures[3]))
        if coefficients != FARROW_COEFFICIENTS[taps]:
            print("   differs from the model's table")


if __name__ == "__main__":
    main()
