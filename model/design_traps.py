import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from vif import trap

SAMPLE_RATE = 13.5e6
POLE_RADIUS = 0.9
SETTLE_FLOOR = 2.0 ** -12

# The second B/G notch sits between the A2 carrier and NICAM to cover both.
NOTCHES = (
    (5.5e6, 5.8e6),
    (6.5e6, 5.85e6),
    (6.0e6, 6.552e6),
    (6.5e6, 5.85e6),
    (4.5e6, 4.724e6),
)

# SOUND CARRIERS
CARRIERS = (
    (5.5e6, 5.742e6, 5.85e6),
    (6.5e6, 5.85e6),
    (6.0e6, 6.552e6),
    (6.5e6, 5.85e6),
    (4.5e6, 4.724e6),
)

CHROMA = (4.43361875e6, 4.43361875e6, 4.43361875e6, 4.40625e6, 3.579545e6)


def quantize(value):
    return int(math.floor(value * (1 << trap.COEF_FRACTION) + 0.5))


def derive(frequency):
    omega = 2 * math.pi * frequency / SAMPLE_RATE
    cosine = math.cos(omega)
    gain = (1 - 2 * POLE_RADIUS * cosine + POLE_RADIUS ** 2) / (2 - 2 * cosine)
    b0 = quantize(gain)
    b1 = quantize(-2 * gain * cosine)
    c1 = quantize(2 * POLE_RADIUS * cosine)
    c2 = quantize(-POLE_RADIUS ** 2)
    return (b0, b1, b0, c1, c2)


def response(coefficients, frequency):
    b0, b1, b2, c1, c2 = [c / (1 << trap.COEF_FRACTION) for c in coefficients]
    z = np.exp(-2j * np.pi * frequency / SAMPLE_RATE)
    return (b0 + b1 * z + b2 * z * z) / (1 - c1 * z - c2 * z * z)


def impulse(stages, length):
    signal = np.zeros(length)
    signal[0] = 1.0
    for b0, b1, b2, c1, c2 in stages:
        scale = 1 << trap.COEF_FRACTION
        output = np.zeros(length)
        for n in range(length):
            value = b0 * signal[n]
            if n >= 1:
                value += b1 * signal[n - 1] + c1 * output[n - 1]
            if n >= 2:
                value += b2 * signal[n - 2] + c2 * output[n - 2]
            output[n] = value / scale
        signal = output
    return signal


def settling(stages):
    tail = np.abs(impulse(stages, 1024))
    above = np.nonzero(tail >= SETTLE_FLOOR)[0]
    return int(above[-1]) + 1


def decibel(value):
    return 20 * math.log10(max(abs(value), 1e-12))


def main():
    mismatch = False
    longest = 0

    for standard, name in enumerate(trap.STANDARDS):
        stages = tuple(derive(f) for f in NOTCHES[standard])
        if stages != trap.COEFFICIENTS[standard]:
            mismatch = True
        length = settling(stages)
        longest = max(longest, length)

        print(f"{name}: notches at {', '.join(f'{f / 1e6:.3f}' for f in NOTCHES[standard])} MHz, settles in {length} samples")
        for index, stage in enumerate(stages):
            print(f"  stage {index}: {stage}")
        for frequency in (0.0, 1.0e6, 3.0e6, CHROMA[standard]) + CARRIERS[standard]:
            gain = np.prod([response(s, frequency) for s in stages])
            print(f"  {frequency / 1e6:6.3f} MHz {decibel(gain):8.1f} dB")
        for carrier in CARRIERS[standard]:
            worst = max(abs(np.prod([response(s, carrier + d) for s in stages])) for d in (-50e3, 50e3))
            print(f"  {carrier / 1e6:6.3f} MHz +-50 kHz worst {decibel(worst):8.1f} dB")

    settle = 8 * math.ceil(longest / 8)
    print(f"settling length {settle} samples")
    if settle != trap.SETTLE:
        mismatch = True

    if mismatch:
        print("table in vif/trap.py differs from the derivation")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
