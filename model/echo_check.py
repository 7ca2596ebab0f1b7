import argparse
import sys
from dataclasses import replace
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from vif import interp, signals, top, trn
from vif.fixed import wrap

PASSES = 16
MARGIN_DB = 2.0
COEF_LIMIT = 2.0
ALIGN_SPREAD = 0.25   # x samples

# TRAINING OF THE CHECK
TIP_LENGTH = gen_cases.RECOMMENDED_TIP
TEST_LENGTH = gen_cases.RECOMMENDED_TEST
TRAINING = gen_cases.RECOMMENDED
FIELDS = 110

LINE_START = 0.0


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


def training_run(training=TRAINING, fields=FIELDS, start=LINE_START, tip_length=TIP_LENGTH,
                 test_length=TEST_LENGTH, **echo):
    """multipath_train's signal with the windows and training settings of a full-length field."""
    field_length = int(gen_cases.TIMING.line_adc) * gen_cases.TIMING.lines_per_field
    scene = gen_cases.multipath_scene(samples=fields * field_length, start=start, **echo)
    return gen_cases.trained_run(scene, training, test_length=test_length, tip_length=tip_length,
                                 reference_scene=gen_cases.multipath_scene(start=start, **echo))


def record(run, passes=PASSES):
    """Captures and sets of every pass of a top run, and the line positions at which the windows
    open in the fields of the averages that the first passes train on."""
    scene, adc, ops = run()
    registers = {op.address: op.data for op in ops if op.kind == top.WRITE and op.index == 0}
    RecordingTrainer.starts = []
    RecordingTrainer.finished = []
    plain = trn.Trainer
    top.trn.Trainer = RecordingTrainer
    try:
        expected = top.run(adc, [replace(op) for op in ops])
    finally:
        top.trn.Trainer = plain
    if any(kind == "abort" for kind, _, _, _ in expected.passes):
        raise top.ModelError("a pass of the run was stopped")
    # The fields of each pass's average are those before the field start that started the pass.
    fields = 1 << trn.average_shift(((registers.get(trn.ADDR_CONTROL, 0)) >> 4) & 3)
    field_starts = [n for n, state in enumerate(expected.sync) if state["field_start"]]
    positions = {gen_cases.TIP_BASE: set(), gen_cases.TEST_BASE: set()}
    for _, _, seen, _ in [event for event in expected.passes if event[0] == "start"][:passes]:
        index = seen - 1
        first, last = field_starts[max(index - fields, 0)], field_starts[index]
        for n, state in enumerate(expected.sync[first:last], first):
            if state["capture"] and state["address"] in positions:
                early = (2 * interp.PHASES - state["phase"]) / interp.PHASES
                positions[state["address"]].add((n - early) % scene.timing.line_x)
    positions = {base: sorted(found) for base, found in positions.items()}
    return RecordingTrainer.starts, RecordingTrainer.finished, positions


class Bench:
    """A trainer model whose memories hold one capture, for the pre-pass and one set."""

    def __init__(self, start, taps=top.EQ_TAPS):
        bank, params, reference, words = start
        self.taps = taps
        self.params = dict(params, set=0)
        self.banks = [list(bank), list(bank)]
        self.reference = reference
        self.store = list(words) + [0] * (trn.STORE_SETS * trn.SET_WORDS - len(words))
        job = trn.PassJob(self, self.params)
        for unit in job.units:
            if unit[0] == "trap":
                job.run(unit)
        self.lead = job.lead
        self.bank = self.banks[self.params["bank"]]

    def fitted(self, window):
        start, length = self.params["windows"][window]
        return list(range(start + self.lead, start + length))

    def samples(self, n):
        return [trn.split_word(self.bank[(n - tap) % trn.BANK_WORDS]) for tap in range(self.taps)]

    def test_error(self, words):
        """rms of y - r over the fitted test-line samples, y formed as the pass forms it."""
        coefs = [trn.coefficient_pair(word) for word in words]
        errors = [trn.real_output(coefs, self.samples(n), self.params["average"]) - wrap(self.reference[n], 16)
                  for n in self.fitted(1)]
        return float(np.sqrt(np.mean(np.square(errors))))

    def rows(self, window):
        matrix = [[i for i, _ in samples] + [-q for _, q in samples]
                  for samples in (self.samples(n) for n in self.fitted(window))]
        target = [wrap(self.reference[n], 16) for n in self.fitted(window)]
        return np.array(matrix, dtype=float) / 2.0 ** self.params["average"], np.array(target, dtype=float)

    def optimum(self, bounded=False):
        """Least-squares set over both windows, its test-line rms error and its largest tap."""
        parts = [self.rows(window) for window in (0, 1)]
        matrix = np.vstack([part[0] for part in parts])
        target = np.concatenate([part[1] for part in parts])
        if bounded:
            solution = bounded_least_squares(matrix, target, COEF_LIMIT)
        else:
            solution, *_ = np.linalg.lstsq(matrix, target, rcond=None)
        test_matrix, test_target = parts[1]
        error = float(np.sqrt(np.mean((test_matrix @ solution - test_target) ** 2)))
        return error, float(np.abs(solution).max())


def bounded_least_squares(matrix, target, limit):
    """Least squares with every unknown in [-limit, limit], by an active set of bound unknowns."""
    count = matrix.shape[1]
    bound = np.zeros(count)    # -1 or +1 for an unknown held at a bound, 0 for a free one
    solution = np.zeros(count)
    for _ in range(4 * count):
        free = bound == 0
        fixed = limit * bound
        rest = target - matrix[:, ~free] @ fixed[~free]
        values, *_ = np.linalg.lstsq(matrix[:, free], rest, rcond=None)
        trial = fixed.copy()
        trial[free] = values
        outside = np.abs(trial) > limit
        if outside.any():
            worst = np.argmax(np.where(outside, np.abs(trial), 0.0))
            bound[worst] = np.sign(trial[worst])
            continue
        solution = trial
        gradient = matrix.T @ (matrix @ solution - target)
        release = (bound != 0) & (bound * gradient > 0)
        if not release.any():
            break
        bound[np.argmax(np.where(release, np.abs(gradient), 0.0))] = 0
    return solution


def aligned(positions):
    return all(max(found) - min(found) <= ALIGN_SPREAD for found in positions.values())


def echo_check(run=training_run, passes=PASSES):
    starts, finished, positions = record(run, passes)
    spans = {base: f"{min(found):.3f} to {max(found):.3f}" for base, found in positions.items()}
    print(f"echo: first words at line positions {spans[gen_cases.TIP_BASE]} (sync tip) and "
          f"{spans[gen_cases.TEST_BASE]} (test line) in the averages of the first {passes} passes")
    if len(finished) < passes:
        print(f"echo: FAIL, only {len(finished)} passes complete in the run")
        return False
    params = starts[0][1]
    print(f"echo: windows {params['windows']}, average {1 << params['average']} fields, "
          f"{params['sweeps']} sweeps per pass")
    print("pass  shift  test-line error  optimum  above optimum")
    first = Bench(starts[0])
    error = first.test_error(starts[0][3])
    optimum, _ = first.optimum()
    print(f"   0      -  {error:15.1f}  {optimum:7.1f}  {20 * np.log10(error / optimum):+12.1f} dB")
    reached = None
    for number in range(1, passes + 1):
        bench = Bench(starts[number - 1])
        error = bench.test_error(finished[number - 1])
        optimum, largest = bench.optimum()
        margin = 20 * np.log10(error / optimum)
        if reached is None and margin <= MARGIN_DB:
            reached = number
        print(f"{number:4d}  {bench.params['mu_shift']:5d}  {error:15.1f}  {optimum:7.1f}  {margin:+12.1f} dB")
    good = margin <= MARGIN_DB and aligned(positions)
    print(f"echo: {'PASS' if good else 'FAIL'}, pass {passes} at {error:.1f} rms, {margin:+.1f} dB from the "
          f"optimum of its own average (largest tap {largest:.2f}), limit {MARGIN_DB:.0f} dB"
          + (f", first within the limit at pass {reached}" if reached is not None else ""))
    if not aligned(positions):
        print(f"echo: FAIL, the first words of a window spread by more than {ALIGN_SPREAD} samples")
    return good


# ECHOES THAT THE SET CAN CANCEL

RANGE_DELAYS = (-4, -3, -2, -1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 20)
RANGE_GAINS = (0.1, 0.2, 0.3, 0.5)


def optimum_for(echo):
    """Least-squares optimum on the first capture of a scene with this echo, free and with the taps
    bounded to the coefficient range.

    The capture is of one field. The optimum of a two-field average moves from average to average
    by more than the echo changes it, and two fields may lie a sample apart.
    """
    delay, gain = echo
    try:
        starts, _, positions = record(lambda: training_run(dict(TRAINING, average=0), fields=6, echo_gain=gain,
                                                           echo_delay=delay / signals.X_RATE), passes=1)
    except (top.ModelError, trn.UnwrittenWord, IndexError) as error:
        return echo, None, str(error)
    if not starts:
        return echo, None, "no pass starts in the run"
    bench = Bench(starts[0])
    free, largest = bench.optimum()
    bounded, _ = bench.optimum(bounded=True)
    return echo, (bench.test_error(starts[0][3]), free, largest, bounded, aligned(positions)), None


def echo_range(threads=3):
    echoes = [(0, 0.0)] + [(delay, gain) for gain in RANGE_GAINS for delay in RANGE_DELAYS]
    with Pool(threads) as pool:
        results = pool.map(optimum_for, echoes)
    print("delay  gain  starting error  optimum  largest tap  bounded optimum")
    for (delay, gain), figures, error in results:
        if figures is None:
            print(f"{delay:5d}  {gain:4.2f}  {error}")
        else:
            start, free, largest, bounded, _ = figures
            print(f"{delay:5d}  {gain:4.2f}  {start:14.1f}  {free:7.1f}  {largest:11.2f}  {bounded:15.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--range", action="store_true", help="least-squares optimum over echo delay and gain")
    parser.add_argument("--line-start", type=float, default=LINE_START, help="ADC sample of the first line")
    parser.add_argument("--echo-gain", type=float, default=None)
    parser.add_argument("--echo-delay", type=float, default=None, help="in x samples")
    parser.add_argument("--tip-length", type=int, default=TIP_LENGTH)
    parser.add_argument("--test-length", type=int, default=TEST_LENGTH)
    parser.add_argument("settings", nargs="*", metavar="KEY=VALUE", help="training settings other than the check's")
    arguments = parser.parse_args()
    if arguments.range:
        echo_range()
        return
    training = dict(TRAINING)
    for setting in arguments.settings:
        key, value = setting.split("=")
        if key not in training:
            parser.error(f"unknown training setting {key}")
        training[key] = int(value)
    echo = {}
    if arguments.echo_gain is not None:
        echo["echo_gain"] = arguments.echo_gain
    if arguments.echo_delay is not None:
        echo["echo_delay"] = arguments.echo_delay / signals.X_RATE
    good = echo_check(lambda: training_run(training, FIELDS, arguments.line_start, arguments.tip_length,
                                           arguments.test_length, **echo))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
