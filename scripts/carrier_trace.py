import argparse
import math
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
import sync_stress
from vif import frontend, signals, sync, top

LINE = int(sync_stress.LINE)
BLOCK = 54
LIMIT = 0.15


def trace(seed, name):
    """Carrier loop state at every x sample of one stress signal, and the sync states."""
    sync_stress.SEED = seed
    scene = dict(sync_stress.stress_scenes())[name]
    ops = []
    gen_cases.datapath_setup(ops, scene)
    front = frontend.FrontEnd()
    for op in ops:
        if op.address < 0x020:
            front.write(op.address, op.data)
    for _ in range(top.SETTLE_CYCLES):
        front.clock(0, 0)

    loop = front.cpll
    rows = []
    for sample in signals.if_samples(scene):
        for valid in (1, 0):
            front.clock(valid, int(sample) if valid else 0)
            if front.rot.out_valid:
                # The loop registers hold the previous x sample here, one cycle behind x.
                rows.append((front.rot.out_i, front.rot.out_q, loop.phase_error_q, loop.below_q, loop.integ_q,
                             loop.freq_q - loop.base_q, loop.pol_sum_q, loop.invert_q, loop.flips_q))
    rows = np.array(rows, dtype=float)
    x = [(int(row[0]), int(row[1])) for row in rows]
    states = sync.run(x, sync_stress.sync_registers(scene), scene.standard.index, top.EQ_TAPS)
    return scene, rows, states


def print_lines(seed, name, step):
    scene, rows, states = trace(seed, name)
    lock = np.array([state["lock"] for state in states], dtype=float)
    print(f"{name} of seed {seed}: {scene.standard.name}, echo {scene.echo_gain:.3f} at "
          f"{scene.echo_delay * signals.X_RATE:.2f} samples and {scene.echo_phase:.3f} turn, level {scene.level:.0f}")
    print(f"{'line':>6} {'Re(x)':>7} {'Im(x)':>7} {'angle':>7} {'detector':>8} {'below':>5} "
          f"{'negative':>8} {'integrator':>11} {'frequency':>10} {'polarity':>10} {'invert':>6} {'toggles':>7} {'lock':>5}")
    # The loop registers lag x by one sample, so the detector output of sample n is in row n + 1.
    detector = np.append(rows[1:, 2], 0.0)
    for start in range(0, len(rows) - step + 1, step):
        block = rows[start:start + step]
        real = block[:, 0].mean()
        imaginary = block[:, 1].mean()
        angle = math.atan2(imaginary, real) / (2 * math.pi)
        last = block[-1]
        negative = block[:, 0] < 0
        print(f"{start / LINE:6.2f} {real:7.0f} {imaginary:7.0f} {angle:7.3f} "
              f"{detector[start:start + step].mean():8.0f} {int(block[:, 3].sum()):5d} "
              f"{detector[start:start + step][negative].sum() / step:8.0f} {last[4]:11.0f} {last[5]:10.0f} {last[6]:10.0f} {int(last[7]):6d} "
              f"{int(last[8]):7d} {lock[start:start + step].mean():5.2f}")


def summary(item):
    """Carrier phase and toggles of one signal after sync lock, by 54-sample blocks of x."""
    seed, name = item
    scene, rows, states = trace(seed, name)
    lock = [state["lock"] for state in states]
    first = lock.index(True) if True in lock else None
    angles = []
    for start in range(0, len(rows) - BLOCK + 1, BLOCK):
        real = rows[start:start + BLOCK, 0].mean()
        imaginary = rows[start:start + BLOCK, 1].mean()
        # Blocks of overmodulated or weak video carry no usable phase.
        if first is not None and start > first and math.hypot(real, imaginary) > 300:
            angles.append(math.atan2(imaginary, real) / (2 * math.pi))
    worst = float(np.abs(angles).max()) if angles else 0.0
    toggles = int(rows[-1, 8] - rows[first, 8]) if first is not None else 0
    integrator = float(np.abs(rows[first:, 4]).max()) if first is not None else 0.0
    return seed, name, scene, first, worst, toggles, integrator


def describe(result):
    seed, name, scene, first, worst, toggles, integrator = result
    return (f"{seed}:{name:5} echo {scene.echo_gain:.3f} at {scene.echo_delay * signals.X_RATE:5.2f} samples and "
            f"{scene.echo_phase:.3f} turn  lock {'never' if first is None else f'{first / LINE:4.1f}'}  "
            f"worst angle after lock {worst:.3f} turn  toggles after lock {toggles}  "
            f"largest integrator after lock {integrator:9.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signals", nargs="*", help="SEED:NAME, for example 2026:mn11")
    parser.add_argument("--step", type=int, default=LINE, help="x samples a row")
    parser.add_argument("--summary", action="store_true", help="one line a signal")
    parser.add_argument("--seeds", nargs="*", type=int, default=[], help="every stress signal of these seeds")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    items = [(int(item.split(":")[0]), item.split(":")[1]) for item in arguments.signals]
    for seed in arguments.seeds:
        sync_stress.SEED = seed
        items += [(seed, name) for name, _ in sync_stress.stress_scenes()]
    if arguments.summary or arguments.seeds:
        with ProcessPoolExecutor(arguments.jobs) as pool:
            results = list(pool.map(summary, items))
        slipped = [result for result in results if result[4] > LIMIT or result[5] > 0]
        for result in (slipped if arguments.seeds else results):
            print(describe(result))
        print(f"{len(slipped)} of {len(results)} signals leave +-{LIMIT} turn or toggle after sync lock")
        return
    for seed, name in items:
        print_lines(seed, name, arguments.step)
        print()


if __name__ == "__main__":
    main()
