import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from vif import frontend, signals, sync, top

GROUPS = ("bg", "dk", "i", "l", "mn")
PER_GROUP = 12
SEED = 2026
ACQUIRE_LINES = gen_cases.ACQUIRE_LINES
START_TOLERANCE = 4

# BROADCAST TIMING
# Lines of 64 us with the sync, porches and broad pulses of 625-line systems, in fields
# shortened to ten lines of which the first three hold a broad pulse.
TIMING = signals.Timing(line_x=864.0, lines_per_field=10, sync_width=63.5, burst_start=75.0,
                        burst_length=30.0, active_start=142.0, active_end=842.0, broad_length=368.0,
                        vsync_lines=3, test_line=4)
LINE = TIMING.line_x
LINES = 20
SYNC_REGISTERS = dict(line_length=864, field_lines=10, phase_shift=2, frequency_shift=14, slice_black=70)

# BROADCAST PROGRAMMING
# The host programs release 2.0's values. The set named 2.1 was tried for a release 2.1 and not
# taken, because it loses acquisitions that start within a field (--starts). It widens the slicer
# hysteresis under negative modulation and shortens the nominal sync.
PROGRAMMING = {
    "2.0": dict(sync_length=63, negative_hysteresis=128, positive_hysteresis=128),
    "2.1": dict(sync_length=61, negative_hysteresis=192, positive_hysteresis=128),
}
RELEASE = "2.0"

# FIELD TIMING
# Fields of 16 lines that start with the equalizing and broad pulses of 625- and 525-line
# broadcast, two of each per line, with the vertical interval rounded to whole lines.
FIELD_TIMINGS = {
    625: replace(TIMING, lines_per_field=16, broad_length=368.6, vsync_lines=3, equalizing_lines=2,
                 equalizing_width=31.7, test_line=1),
    525: replace(TIMING, line_x=858.0, lines_per_field=16, burst_start=71.6, active_start=127.0,
                 active_end=838.0, broad_length=365.9, vsync_lines=3, equalizing_lines=3,
                 equalizing_width=31.0, test_line=1),
}
FIELDS = 3
PICTURE_LEAD = 8      # lines of picture ahead of the first vertical interval

# STRESS RANGE
ECHO_GAIN = (0.2, 0.33)
ECHO_DELAY = (16.0, 20.0)    # x samples
LEVEL = (950.0, 1150.0)
NOISE = (0.5, 3.0)
CARRIER_OFFSET = 3e3


def stress_scenes():
    rng = np.random.default_rng(SEED)
    scenes = []
    for group in GROUPS:
        for number in range(PER_GROUP):
            echo_gain = rng.uniform(*ECHO_GAIN)
            echo_delay = rng.uniform(*ECHO_DELAY)
            settings = dict(
                echo_gain=echo_gain,
                echo_delay=echo_delay / signals.X_RATE,
                echo_phase=rng.uniform(0.0, 1.0),
                carrier_phase=rng.uniform(0.0, 1.0),
                carrier_offset=rng.uniform(-CARRIER_OFFSET, CARRIER_OFFSET),
                level=rng.uniform(*LEVEL),
                noise=rng.uniform(*NOISE),
                start=-rng.uniform(0.0, signals.ADC_PER_X * LINE),
                overmodulation=rng.choice((0.0, 0.12)) if group == "bg" else 0.0,
                seed=int(rng.integers(1, 1 << 30)),
                timing=TIMING,
                samples=int(signals.ADC_PER_X * LINE * LINES),
            )
            scenes.append((f"{group}{number:02d}", gen_cases.scene_for(group, **settings)))
    return scenes


def x_samples(scene):
    """x of a scene through the front end, set up as the top-level runs set it up."""
    ops = []
    gen_cases.datapath_setup(ops, scene)
    front = frontend.FrontEnd()
    for op in ops:
        if op.address < 0x020:
            front.write(op.address, op.data)
    for _ in range(top.SETTLE_CYCLES):
        front.clock(0, 0)
    x = []
    for sample in signals.if_samples(scene):
        for valid in (1, 0):
            front.clock(valid, int(sample) if valid else 0)
            if front.rot.out_valid:
                x.append((front.rot.out_i, front.rot.out_q))
    return x


def sync_registers(scene, release=None):
    """Broadcast line timing, with the blanking level of the echo-free signal as the first black level."""
    _, blank_level, _ = gen_cases.x_levels(scene)
    programming = PROGRAMMING[release or RELEASE]
    registers = dict(SYNC_REGISTERS)
    registers["slice_level"] = int(round(blank_level))
    registers["sync_length"] = programming["sync_length"]
    kind = "positive" if scene.standard.positive else "negative"
    registers["slice_hysteresis"] = programming[f"{kind}_hysteresis"]
    return registers


def line_starts(states):
    return [n for n, state in enumerate(states) if state["line_start"] and state["lock"]]


def judge(scene, states, delay, first=0):
    """Lock within ACQUIRE_LINES lines, never lost, with line starts on the sync of the scene."""
    lock = next((n for n, state in enumerate(states) if state["lock"]), None)
    losses = sum(1 for before, after in zip(states, states[1:]) if before["lock"] and not after["lock"])
    expected = (scene.start / signals.ADC_PER_X + delay) % LINE
    misses = []
    for n in line_starts(states):
        offset = (n + first - expected + LINE / 2) % LINE - LINE / 2
        if abs(offset) > START_TOLERANCE:
            misses.append(offset)
    good = lock is not None and lock <= ACQUIRE_LINES * LINE and losses == 0 and not misses
    return good, lock, losses, misses


def outcome(good, lock, losses, misses):
    if good:
        return "ok"
    if lock is None:
        return "never"
    if losses:
        return "loss"
    if misses:
        return "off"
    return "late"


# START SWEEP
# The stress run starts every signal at a field start. The sweep takes a 32-line form of each
# signal and judges 20 lines from each of eight start points spread over the field.
SWEEP_LINES = 32
SWEEP_STARTS = (2.0, 3.13, 4.27, 5.41, 6.55, 7.69, 8.83, 9.97)


def sweep_scene(item):
    name, scene, delay = item
    scene = replace(scene, samples=int(signals.ADC_PER_X * LINE * SWEEP_LINES))
    x = x_samples(scene)
    registers = sync_registers(scene)
    outcomes = []
    for start in SWEEP_STARTS:
        first = int(start * LINE)
        states = sync.run(x[first:first + int(LINES * LINE)], registers, scene.standard.index, top.EQ_TAPS)
        outcomes.append(outcome(*judge(scene, states, delay, first)))
    return name, scene, outcomes


def start_sweep(seeds, jobs):
    with ProcessPoolExecutor(jobs) as pool:
        delays = dict(zip(GROUPS, pool.map(reference_start, GROUPS)))
    global SEED
    items = []
    for seed in seeds:
        SEED = seed
        items += [(f"{seed} {name}", scene, delays[scene.standard.name]) for name, scene in stress_scenes()]
    print(f"start sweep, programming {RELEASE}, seeds {seeds[0]} to {seeds[-1]}, starts at lines "
          + " ".join(f"{start:g}" for start in SWEEP_STARTS))
    by_start = [0] * len(SWEEP_STARTS)
    whole = 0
    with ProcessPoolExecutor(jobs) as pool:
        for name, scene, outcomes in pool.map(sweep_scene, items, chunksize=2):
            c = scene.echo_gain * np.cos(2 * np.pi * scene.echo_phase)
            print(f"{name:10} c {c:+.3f}  " + " ".join(f"{kind:5}" for kind in outcomes))
            for number, kind in enumerate(outcomes):
                by_start[number] += kind == "ok"
            whole += all(kind == "ok" for kind in outcomes)
    runs = len(items) * len(SWEEP_STARTS)
    print("passing runs by start: " + " ".join(str(count) for count in by_start))
    print(f"{sum(by_start)} of {runs} runs lock within {ACQUIRE_LINES} lines, hold lock and start lines "
          f"on the sync, {whole} of {len(items)} signals from every start")
    return sum(by_start) < runs


def sync_states(scene, release=None):
    return sync.run(x_samples(scene), sync_registers(scene, release), scene.standard.index, top.EQ_TAPS)


def run_scene(item):
    name, scene, delay = item
    good, lock, losses, misses = judge(scene, sync_states(scene), delay)
    return name, scene, good, lock, losses, misses


def reference_start(group, release=None):
    """Line start of the group's echo-free scene, in x samples after the line's start in the IF."""
    scene = gen_cases.scene_for(group, timing=TIMING, samples=int(signals.ADC_PER_X * LINE * LINES))
    states = sync_states(scene, release)
    starts = line_starts(states)
    if not starts:
        raise SystemExit(f"{group}: the echo-free scene does not lock, so there is no reference line start")
    return float(np.median([n % LINE for n in starts]))


def field_scenes():
    scenes = []
    for group in GROUPS:
        timing = FIELD_TIMINGS[525 if group == "mn" else 625]
        start = (PICTURE_LEAD + 0.3 + 0.1 * GROUPS.index(group)) * timing.line_adc
        scene = gen_cases.scene_for(group, timing=timing, start=start, carrier_phase=0.2, carrier_offset=1e3,
                                    samples=int(timing.line_adc * timing.lines_per_field * FIELDS))
        scenes.append((f"{group}-{525 if group == 'mn' else 625}", scene))
    return scenes


def run_field(item):
    """Rows of the signal at which the locked field starts come, by field."""
    name, scene = item
    timing = scene.timing
    registers = sync_registers(scene)
    registers.update(line_length=int(timing.line_x), field_lines=timing.lines_per_field)
    states = sync.run(x_samples(scene), registers, scene.standard.index, top.EQ_TAPS)
    origin = scene.start / signals.ADC_PER_X
    starts = line_starts(states)
    if not starts:
        return name, None
    delay = float(np.median([(n - origin) % timing.line_x for n in starts]))
    rows = {}
    for n, state in enumerate(states):
        if state["field_start"] and state["lock"]:
            line = int(round((n - origin - delay) / timing.line_x))
            field, row = divmod(line, timing.lines_per_field)
            if field >= 0:
                rows.setdefault(field, []).append(row)
    return name, rows


def field_check(jobs):
    """Every field after the first has one locked field start, at its first broad-pulse line."""
    items = field_scenes()
    failures = []
    with ProcessPoolExecutor(jobs) as pool:
        for (name, rows), (_, scene) in zip(pool.map(run_field, items), items):
            wanted = scene.timing.equalizing_lines
            good = rows is not None and all(rows.get(field) == [wanted] for field in range(1, FIELDS))
            print(f"field {name:8} field starts by field {rows}, wanted row {wanted}  {'' if good else 'FAIL'}")
            if not good:
                failures.append(name)
    return failures


def main():
    global SEED, RELEASE
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*", default=None, help="signal names to run")
    parser.add_argument("--fields", action="store_true", help="run only the broadcast field check")
    parser.add_argument("--seed", type=int, default=SEED, help="seed of the 60 stress signals")
    parser.add_argument("--programming", choices=sorted(PROGRAMMING), default=RELEASE,
                        help="broadcast programming of the release")
    parser.add_argument("--starts", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="run the start sweep over seeds FIRST to LAST instead")
    arguments = parser.parse_args()
    SEED = arguments.seed
    RELEASE = arguments.programming

    if arguments.starts:
        seeds = list(range(arguments.starts[0], arguments.starts[1] + 1))
        sys.exit(1 if start_sweep(seeds, arguments.jobs) else 0)

    field_failures = field_check(arguments.jobs)
    if arguments.fields:
        sys.exit(1 if field_failures else 0)

    with ProcessPoolExecutor(arguments.jobs) as pool:
        delays = dict(zip(GROUPS, pool.map(reference_start, GROUPS)))
    items = [(name, scene, delays[scene.standard.name]) for name, scene in stress_scenes()
             if arguments.only is None or name in arguments.only]
    failures = []
    print(f"{'signal':8} {'gain':>5} {'delay':>6} {'phase':>6} {'level':>6}  lock    losses  off-sync")
    with ProcessPoolExecutor(arguments.jobs) as pool:
        for name, scene, good, lock, losses, misses in pool.map(run_scene, items):
            delay = scene.echo_delay * signals.X_RATE
            lines = "never" if lock is None else f"{lock / LINE:5.1f}"
            print(f"{name:8} {scene.echo_gain:5.3f} {delay:6.2f} {scene.echo_phase:6.3f} {scene.level:6.0f}  "
                  f"{lines:>6}  {losses:6}  {len(misses):8}  {'' if good else 'FAIL'}")
            if not good:
                failures.append(name)
    print(f"{len(items) - len(failures)} of {len(items)} signals lock within {ACQUIRE_LINES} lines, "
          f"hold lock and start lines on the sync")
    if failures:
        print("not locking: " + " ".join(failures))
    if field_failures:
        print("field start missed: " + " ".join(field_failures))
    if failures or field_failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
