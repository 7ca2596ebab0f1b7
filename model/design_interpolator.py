import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from vif import interp

SAMPLE_RATE = 13.5e6
BAND = (-1.25e6, 6.0e6)      # vestige to the widest video band (D/K, L)
GRID = 600

# VIDEO BANDS BY STANDARD
VIDEO = (("B/G", 5.0e6), ("D/K", 6.0e6), ("I", 5.5e6), ("L", 6.0e6), ("M/N", 4.2e6))

# SIZES COMPARED
COMPLEX_SIZES = (4, 6, 8)
REAL_SIZES = (4, 8, 16, 24)


def offsets(taps):
    return np.arange(taps) - (taps // 2 - 1)


def least_squares(phase, taps, real):
    """Taps that place the output phase / PHASES after the sample at offset 0, over BAND."""
    mu = phase / interp.PHASES
    band = (-BAND[1], BAND[1]) if real else BAND
    omega = 2 * np.pi * np.linspace(*band, GRID) / SAMPLE_RATE
    matrix = np.exp(1j * np.outer(omega, offsets(taps)))
    target = np.exp(1j * omega * mu)
    if real:
        stacked = np.vstack([matrix.real, matrix.imag])
        return np.linalg.lstsq(stacked, np.concatenate([target.real, target.imag]), rcond=None)[0]
    return np.linalg.lstsq(matrix, target, rcond=None)[0]


def derive(phase):
    scale = 1 << interp.COEF_FRACTION
    taps = least_squares(phase, interp.TAPS, False)
    return tuple((int(math.floor(tap.real * scale + 0.5)), int(math.floor(tap.imag * scale + 0.5))) for tap in taps)


def response(taps, phase, frequency):
    omega = 2 * np.pi * np.asarray(frequency) / SAMPLE_RATE
    return (np.exp(1j * np.outer(omega, offsets(len(taps)))) @ taps) * np.exp(-1j * omega * phase / interp.PHASES)


def worst(rows, top):
    """Worst gain in dB, delay in samples and error in dB over the phases, from -1.25 MHz to `top`."""
    frequency = np.linspace(BAND[0], top, 800)
    nonzero = np.abs(frequency) > 0.25e6
    gain = delay = error = 0.0
    for phase, taps in rows:
        value = response(taps, phase, frequency)
        gain = max(gain, np.max(np.abs(20 * np.log10(np.abs(value)))))
        slope = np.angle(value[nonzero]) / (2 * np.pi * frequency[nonzero] / SAMPLE_RATE)
        delay = max(delay, np.max(np.abs(slope)))
        error = max(error, np.max(np.abs(value - 1)))
    return gain, delay, 20 * np.log10(error)


def main():
    half = tuple(derive(phase) for phase in range(interp.PHASES // 2 + 1))
    if half != interp.HALF_TABLE:
        print("HALF_TABLE = (")
        for row in half:
            print(f"    {row},")
        print(")")
        print("model table differs from the derivation")
        return 1

    print("unquantized least-squares taps, all 33 phases, -1.25 to 6.0 MHz")
    print("kind     taps  products  worst gain (dB)  worst delay (samples)  worst error (dB)")
    phases = range(interp.PHASES + 1)
    for kind, sizes, products in (("complex", COMPLEX_SIZES, 4), ("real", REAL_SIZES, 2)):
        for taps in sizes:
            rows = [(phase, least_squares(phase, taps, kind == "real")) for phase in phases]
            gain, delay, error = worst(rows, BAND[1])
            print(f"{kind:8s} {taps:4d}  {products * taps:8d}  {gain:15.3f}  {delay:21.4f}  {error:16.1f}")

    print()
    print("quantized table of the model")
    print("standard  band (MHz)     worst gain (dB)  worst delay (samples)  worst error (dB)")
    scale = 1 << interp.COEF_FRACTION
    rows = [(phase, np.array([complex(re, im) for re, im in interp.row(phase)]) / scale) for phase in phases]
    for name, top in VIDEO:
        gain, delay, error = worst(rows, top)
        print(f"{name:8s}  {BAND[0] / 1e6:5.2f} to {top / 1e6:4.2f}  {gain:15.3f}  {delay:21.4f}  {error:16.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
