import argparse
import sys
from multiprocessing import Pool
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from vif import signals, top, trn
from vif.fixed import wrap

PASSES = 16
MARGIN_DB = 2.0

# TRAINING OF THE CHECK
TIP_LENGTH = 36
TEST_LENGTH = 128
TRAINING = dict(mu_shift=5, average=1, lock_fields=2, mu_final=12, step_passes=2, sweeps=4)
FIELDS = 6


class RecordingTrainer(trn.Trainer):
    """Trainer that keeps the pass bank, the settings and the set as each pass starts, and the
    set as each pass completes."""

    starts = []
    finished = []

    def latch_pass(self):
        super().latch_pass()
        params = dict(self.job.params)
        base = params["set"] * trn.SET_WORDS
        self.starts.append((list(self.banks[params["bank"]]), params, list(self.reference),
                            list(self.store[base:base + self.taps])))

    def finish(self, completed):
        if completed:
            base = self.pass_set * trn.SET_WORDS
            self.finished.append(list(self.store[base:base + self.taps]))
        return super().finish(completed)


def training_run(training=TRAINING, tip_length=TIP_LENGTH, test_length=TEST_LENGTH, **echo):
    """multipath_train's signal with the windows and training settings of a full-length field."""
    field_length = int(gen_cases.TIMING.line_adc) * gen_cases.TIMING.lines_per_field
    scene = gen_cases.multipath_scene(samples=FIELDS * field_length, **echo)
    return gen_cases.trained_run(scene, training, test_length=test_length, tip_length=tip_length,
                                 reference_scene=gen_cases.multipath_scene(**echo))


def first_capture(run):
    """Pass bank, settings, reference and starting set of the first pass of a top run, and the
    trainer registers written before it."""
    scene, adc, ops = run()
    registers = {op.address: op.data for op in ops if op.kind == top.WRITE and op.index == 0}
    RecordingTrainer.starts = []
    RecordingTrainer.finished = []
    plain = trn.Trainer
    top.trn.Trainer = RecordingTrainer
    try:
        top.run(adc, [replace(op) for op in ops])
    finally:
        top.trn.Trainer = plain
    if not RecordingTrainer.starts:
        raise top.ModelError("no pass starts in the run")
    return RecordingTrainer.starts[0] + (registers,)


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


def echo_check(run=training_run, passes=PASSES):
    bank, params, reference, words, registers = first_capture(run)
    schedule = trn.Trainer(top.EQ_TAPS)
    for address in (trn.ADDR_CONTROL, trn.ADDR_SCHEDULE):
        schedule.write_register(address, registers.get(address, 0))
    bench = Bench(bank, reference, words)
    lead = bench.run_pass(params, lms=False)
    errors = [test_error(bench, params, lead)]
    shifts = []
    for number in range(passes):
        settings = dict(params, mu_shift=schedule.pass_shift, sweeps=schedule.sweeps)
        shifts.append(settings["mu_shift"])
        bench.run_pass(settings)
        schedule.advance_schedule()
        errors.append(test_error(bench, params, lead))
    solution, optimum = least_squares(bench, params, lead)
    limit = optimum * 10 ** (MARGIN_DB / 20)
    print(f"echo: windows {params['windows']}, lead {lead}, average {1 << params['average']} fields, "
          f"{params['sweeps']} sweeps per pass")
    print(f"echo: least-squares optimum {optimum:.1f} rms on the test line (largest tap {np.abs(solution).max():.2f}), "
          f"limit {limit:.1f} rms")
    print("pass  shift  test-line error")
    print(f"   0      -  {errors[0]:14.1f}")
    for number, (shift, error) in enumerate(zip(shifts, errors[1:]), 1):
        print(f"{number:4d}  {shift:5d}  {error:14.1f}")
    reached = next((number for number, error in enumerate(errors) if error <= limit), None)
    good = errors[-1] <= limit
    print(f"echo: {'PASS' if good else 'FAIL'}, pass {passes} at {errors[-1]:.1f} rms, "
          f"{20 * np.log10(errors[-1] / optimum):+.1f} dB from the optimum"
          + (f", first within the limit at pass {reached}" if reached is not None else ""))
    return good


def live_training(fields):
    """Sets of a long run, in which every pass trains on a new average, on the first capture."""
    global FIELDS
    FIELDS = fields
    bank, params, reference, words, _ = first_capture(training_run)
    bench = Bench(bank, reference, words)
    lead = bench.run_pass(params, lms=False)
    _, optimum = least_squares(bench, params, lead)
    print(f"live: {len(RecordingTrainer.finished)} passes in {fields} fields, optimum {optimum:.1f} rms "
          f"on the first capture")
    print("pass  shift  test-line error on the first capture")
    for number, (words, start) in enumerate(zip(RecordingTrainer.finished, RecordingTrainer.starts), 1):
        bench.store[:bench.taps] = words
        print(f"{number:4d}  {start[1]['mu_shift']:5d}  {test_error(bench, params, lead):14.1f}")


# ECHOES THAT THE SET CAN CANCEL

RANGE_DELAYS = (-4, -2, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 20)
RANGE_GAINS = (0.1, 0.2, 0.3, 0.5)


def optimum_for(echo):
    """Least-squares optimum and starting error on the first capture of a scene with this echo.

    The capture is of one field, because the line phase of two fields can differ by a sample.
    """
    delay, gain = echo
    try:
        bank, params, reference, words, _ = first_capture(
            lambda: training_run(dict(TRAINING, average=0), echo_gain=gain, echo_delay=delay / signals.X_RATE))
    except (top.ModelError, trn.UnwrittenWord) as error:
        return echo, None, str(error)
    bench = Bench(bank, reference, words)
    lead = bench.run_pass(params, lms=False)
    start = test_error(bench, params, lead)
    _, optimum = least_squares(bench, params, lead)
    return echo, (start, optimum), None


def echo_range(threads=3):
    echoes = [(0, 0.0)] + [(delay, gain) for gain in RANGE_GAINS for delay in RANGE_DELAYS]
    with Pool(threads) as pool:
        results = pool.map(optimum_for, echoes)
    print("delay  gain  starting error  least-squares optimum")
    for (delay, gain), figures, error in results:
        if figures is None:
            print(f"{delay:5d}  {gain:4.2f}  {error}")
        else:
            print(f"{delay:5d}  {gain:4.2f}  {figures[0]:14.1f}  {figures[1]:21.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--range", action="store_true", help="least-squares optimum over echo delay and gain")
    parser.add_argument("--live", type=int, metavar="FIELDS", help="train over new averages for this many fields")
    parser.add_argument("--tip-length", type=int, default=TIP_LENGTH)
    parser.add_argument("--test-length", type=int, default=TEST_LENGTH)
    parser.add_argument("settings", nargs="*", metavar="KEY=VALUE", help="training settings other than the check's")
    arguments = parser.parse_args()
    if arguments.range:
        echo_range()
        return
    if arguments.live:
        live_training(arguments.live)
        return
    training = dict(TRAINING)
    for setting in arguments.settings:
        key, value = setting.split("=")
        if key not in training:
            parser.error(f"unknown training setting {key}")
        training[key] = int(value)
    good = echo_check(lambda: training_run(training, arguments.tip_length, arguments.test_length))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
