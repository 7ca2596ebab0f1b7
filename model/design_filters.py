import itertools
import math
import sys

import numpy as np

sys.path.insert(0, str(__import__("pathlib").Path(__file__).resolve().parent))
from vif import frontend

ADC_RATE_MHZ = 54.0
PASSBAND_MHZ = 4.3
COEF_FRACTION_BITS = 14
COEF_BITS = 14
GRID_POINTS = 4000


def pair_matrix(pairs, frequencies):
    offsets = 2 * np.arange(pairs) + 1
    return 2.0 * np.cos(2.0 * np.pi * np.outer(frequencies, offsets))


def minimax_halfband(pairs, passband_edge):
    """Lawson's iteration on the passband. A halfband's stopband mirrors it."""
    frequencies = np.linspace(0.0, passband_edge, GRID_POINTS)
    matrix = pair_matrix(pairs, frequencies)
    weights = np.full(len(frequencies), 1.0 / len(frequencies))
    for _ in range(3000):
        root = np.sqrt(weights)
        coefs, *_ = np.linalg.lstsq(matrix * root[:, None], 0.5 * root, rcond=None)
        error = np.abs(matrix @ coefs - 0.5)
        weights = weights * error
        weights /= weights.sum()
    return coefs


def response(coefs, frequencies, scale=1.0):
    coefs = np.asarray(coefs, dtype=float) / scale
    return 0.5 + pair_matrix(len(coefs), frequencies) @ coefs


def worst_error(coefs, passband_edge, scale=1.0):
    frequencies = np.linspace(0.0, passband_edge, GRID_POINTS)
    return np.max(np.abs(response(coefs, frequencies, scale) - 1.0))


def quantize(coefs, passband_edge):
    """Round to Q14, then search +-2 LSB on all but the first pair for the least
    ripple, with the first pair set so that the DC gain stays exactly one."""
    one = 1 << COEF_FRACTION_BITS
    rounded = [int(math.floor(c * one + 0.5)) for c in coefs]
    best = None
    for steps in itertools.product(range(-2, 3), repeat=len(coefs) - 1):
        rest = [r + s for r, s in zip(rounded[1:], steps)]
        first = one // 4 - sum(rest)
        candidate = [first] + rest
        error = worst_error(candidate, passband_edge, one)
        if best is None or error < best[0]:
            best = (error, candidate)
    return best[1]


def report(name, rate_mhz, pairs, expected):
    edge = PASSBAND_MHZ / rate_mhz
    ideal = minimax_halfband(pairs, edge)
    quantized = quantize(ideal, edge)
    one = 1 << COEF_FRACTION_BITS
    limit = (1 << (COEF_BITS - 1)) - 1
    assert all(abs(c) <= limit for c in quantized)
    ideal_error = worst_error(ideal, edge)
    quant_error = worst_error(quantized, edge, one)
    stop_edge = rate_mhz / 2 - PASSBAND_MHZ

    print(f"{name}: {4 * pairs - 1} taps at {rate_mhz:g} MS/s, "
          f"passband 0 to {PASSBAND_MHZ} MHz, stopband from {stop_edge:.1f} MHz")
    print(f"  ideal pairs      {' '.join(f'{c:+.6f}' for c in ideal)}")
    print(f"  quantized (Q14)  {' '.join(f'{c:+d}' for c in quantized)}  center 0.5")
    for label, error in (("ideal", ideal_error), ("quantized", quant_error)):
        ripple = 20 * math.log10(1 + error)
        print(f"  {label:10s} passband ripple {ripple:.4f} dB, "
              f"stopband attenuation {-20 * math.log10(error):.1f} dB")
    print(f"  DC gain {(one // 2 + 2 * sum(quantized)) / one:.6f}")

    if list(quantized) != list(expected):
        print(f"  MISMATCH: the model holds {expected}")
        return False
    return True


def tap_vector(pairs):
    center = 2 * len(pairs) - 1
    taps = [0] * (2 * center + 1)
    taps[center] = 1 << (COEF_FRACTION_BITS - 1)
    for p, coef in enumerate(pairs):
        taps[center - 2 * p - 1] = coef
        taps[center + 2 * p + 1] = coef
    return taps


def model_impulse(unit, taps, position):
    """Accumulator of every output of the cycle model for a unit impulse at
    input `position`, with the same input on both rails."""
    sums = []
    for index in range(len(taps) + 4):
        if unit.done_q:
            sums.append((unit.acc_i_q, unit.acc_q_q))
        unit.clock(1, int(index == position), int(index == position))
        for _ in range(7):
            if unit.done_q:
                sums.append((unit.acc_i_q, unit.acc_q_q))
            unit.clock(0, 0, 0)
    return sums


def check_model(name, factory, pairs):
    """Output m is formed at input 2m + 1, so an impulse at input 1 gives
    taps 0, 2, 4, ... and one at input 0 gives taps 1, 3, 5, ..."""
    taps = tap_vector(pairs)
    good = True
    for position in (0, 1):
        expected = taps[1 - position::2]
        sums = model_impulse(factory(pairs), taps, position)[:len(expected)]
        if any(i != tap or q != tap for (i, q), tap in zip(sums, expected)) or len(sums) < len(expected):
            print(f"  {name} model impulse at input {position}: {sums}, expected {expected}")
            good = False
    print(f"  {name} model impulse response {'matches' if good else 'DIFFERS FROM'} the taps")
    return good


def main():
    good = report("HB1", ADC_RATE_MHZ, 2, frontend.HB1_PAIRS)
    good &= check_model("HB1", frontend.SharedHalfband, frontend.HB1_PAIRS)
    good &= report("HB2", ADC_RATE_MHZ / 2, 5, frontend.HB2_PAIRS)
    good &= check_model("HB2", frontend.Halfband, frontend.HB2_PAIRS)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
