import argparse
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from vif import top, trn
from vif.fixed import wrap

PASSES = 16
MARGIN_DB = 2.0


class RecordingTrainer(trn.Trainer):
    """Trainer that keeps the pass bank, the settings and the set as each pass starts."""

    starts = []

    def latch_pass(self):
        super().latch_pass()
        params = dict(self.job.params)
        base = params["set"] * trn.SET_WORDS
        self.starts.append((list(self.banks[params["bank"]]), params, list(self.reference),
                            list(self.store[base:base + self.taps])))


def first_capture(run):
    """Pass bank, settings, reference and starting set of the first pass of a top run."""
    scene, adc, ops = run()
    RecordingTrainer.starts = []
    plain = trn.Trainer
    top.trn.Trainer = RecordingTrainer
    try:
        top.run(adc, [replace(op) for op in ops])
    finally:
        top.trn.Trainer = plain
    if not RecordingTrainer.starts:
        raise top.ModelError("no pass starts in the run")
    return RecordingTrainer.starts[0]


class Bench:
    """A trainer model whose memories hold one capture, for passes over the same average."""

    def __init__(self, bank, reference, words, taps=top.EQ_TAPS):
        self.taps = taps
        self.raw = list(bank)
        self.banks = [list(bank), list(bank)]
        self.reference = reference
        self.store = list(words) + [0] * (trn.STORE_SETS * trn.SET_WORDS - len(words))

    def run_pass(self, params, lms=True):
        """Pre-pass of a fresh copy of the capture, then the LMS units unless lms is false."""
        params = dict(params, set=0)
        self.banks[params["bank"]] = list(self.raw)
        job = trn.PassJob(self, params)
        for unit in job.units:
            if lms or unit[0] == "trap":
                job.run(unit)
        return job.lead

    def words(self):
        return self.store[:self.taps]


def fitted(params, window, lead):
    start, length = params["windows"][window]
    return list(range(start + lead, start + length))


def test_error(bench, params, lead):
    """rms of y - r over the fitted test-line samples, y formed as the pass forms it."""
    bank = bench.banks[params["bank"]]
    coefs = [trn.coefficient_pair(word) for word in bench.words()]
    errors = []
    for n in fitted(params, 1, lead):
        samples = [trn.split_word(bank[(n - tap) % trn.BANK_WORDS]) for tap in range(bench.taps)]
        y = trn.real_output(coefs, samples, params["average"])
        errors.append(y - wrap(bench.reference[n], 16))
    return float(np.sqrt(np.mean(np.square(errors))))


def least_squares(bench, params, lead):
    """Unconstrained least-squares set over both windows, and its test-line rms error."""
    bank = bench.banks[params["bank"]]
    scale = 2.0 ** params["average"]
    rows = {0: [], 1: []}
    targets = {0: [], 1: []}
    for window in (0, 1):
        for n in fitted(params, window, lead):
            samples = [trn.split_word(bank[(n - tap) % trn.BANK_WORDS]) for tap in range(bench.taps)]
            rows[window].append([i for i, _ in samples] + [-q for _, q in samples])
            targets[window].append(wrap(bench.reference[n], 16))
    matrix = np.array(rows[0] + rows[1], dtype=float) / scale
    target = np.array(targets[0] + targets[1], dtype=float)
    solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
    test = np.array(rows[1], dtype=float) / scale @ solution - np.array(targets[1], dtype=float)
    return solution, float(np.sqrt(np.mean(test ** 2)))


def pass_settings(params, number):
    return dict(params)


def echo_check(run=gen_cases.run_multipath, passes=PASSES):
    bank, params, reference, words = first_capture(run)
    bench = Bench(bank, reference, words)
    lead = bench.run_pass(params, lms=False)
    errors = [test_error(bench, params, lead)]
    shifts = []
    for number in range(passes):
        settings = pass_settings(params, number)
        shifts.append(settings["mu_shift"])
        bench.run_pass(settings)
        errors.append(test_error(bench, params, lead))
    solution, optimum = least_squares(bench, params, lead)
    limit = optimum * 10 ** (MARGIN_DB / 20)
    print(f"echo: windows {params['windows']}, lead {lead}, average {1 << params['average']} fields")
    print(f"echo: least-squares optimum {optimum:.1f} rms on the test line (largest tap {np.abs(solution).max():.2f}), "
          f"limit {limit:.1f} rms")
    print("pass  MU_SHIFT  test-line error")
    print(f"   0         -  {errors[0]:7.1f}")
    for number, (shift, error) in enumerate(zip(shifts, errors[1:]), 1):
        print(f"{number:4d}  {shift:8d}  {error:7.1f}")
    reached = next((number for number, error in enumerate(errors) if error <= limit), None)
    good = errors[-1] <= limit
    print(f"echo: {'PASS' if good else 'FAIL'}, pass {passes} at {errors[-1]:.1f} rms, "
          f"{20 * np.log10(errors[-1] / optimum):+.1f} dB from the optimum"
          + (f", first within the limit at pass {reached}" if reached is not None else ""))
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.parse_args()
    sys.exit(0 if echo_check() else 1)


if __name__ == "__main__":
    main()
