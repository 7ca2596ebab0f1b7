import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases
import sync_stress
from vif import signals, sync, top

FRACTION = 1 << sync.FRACTION


class TracedSync(sync.Sync):
    """The sync model with the state around each decision kept for the trace."""

    def __init__(self, *arguments):
        super().__init__(*arguments)
        self.events = []
        self.sample = 0

    def step(self, x_i, x_q):
        before = dict(phase=self.phase, lock=self.lock, run=self.run, skew=self.skew, good=self.good_seen,
                      tip=self.tip_level, black=self.black_level,
                      increment=(1 << sync.FRACTION) + self.frequency + self.correction)
        state = super().step(x_i, x_q)
        n = self.sample
        self.sample += 1
        slice_level = (before["tip"] + before["black"] + 1) >> 1
        if self.run == sync.SYNC_WIDTH:
            offset = sync.EDGE_OFFSET / FRACTION + self.crossing / 256
            phase = (before["phase"] + before["increment"]) % (self.registers["line_length"] << sync.FRACTION)
            self.events.append((n, "edge", dict(p=phase / FRACTION, offset=offset, lock=before["lock"],
                                                skew=before["skew"] / FRACTION, good=self.good_seen,
                                                slice=slice_level)))
        if before["run"] >= sync.SYNC_WIDTH and self.run == 0:
            width = before["run"] + (self.crossing - self.fall) / 256
            nominal = self.registers["sync_length"]
            line_sync = nominal - sync.WINDOW_BELOW <= width <= nominal + sync.WINDOW_ABOVE
            self.events.append((n, "end", dict(run=before["run"], width=width, line_sync=line_sync,
                                               pending=None if self.pending is None else self.pending / FRACTION,
                                               skew=self.skew / FRACTION, p=self.phase / FRACTION)))
        if state["line_start"]:
            self.events.append((n, "line", dict(lock=state["lock"], tip=self.tip_level, black=self.black_level,
                                                good_lines=self.good_lines, bad_lines=self.bad_lines)))
        if state["lock"] != before["lock"]:
            self.events.append((n, "lock", dict(lock=state["lock"])))
        return state


def scene_of(seed, name):
    sync_stress.SEED = seed
    scenes = dict(sync_stress.stress_scenes())
    if name not in scenes:
        raise SystemExit(f"no stress signal {name} in seed {seed}")
    return scenes[name]


def echo_free_start(group):
    scene = gen_cases.scene_for(group, timing=sync_stress.TIMING,
                                samples=int(signals.ADC_PER_X * sync_stress.LINE * sync_stress.LINES))
    starts = sync_stress.line_starts(sync_stress.sync_states(scene))
    if not starts:
        raise SystemExit(f"{group}: the echo-free scene does not lock")
    return float(np.median([n % sync_stress.LINE for n in starts]))


def trace(seed, name, release):
    sync_stress.RELEASE = release
    scene = scene_of(seed, name)
    x = sync_stress.x_samples(scene)
    model = TracedSync(sync_stress.sync_registers(scene), scene.standard.index, top.EQ_TAPS)
    states = [model.step(i, q) for i, q in x]
    start = (scene.start / signals.ADC_PER_X + echo_free_start(scene.standard.name)) % sync_stress.LINE
    good, lock, losses, misses = sync_stress.judge(scene, states, start - scene.start / signals.ADC_PER_X)
    return scene, model, start, good, lock, losses, misses


def place(n, start):
    line = sync_stress.LINE
    return (n - start + line / 2) % line - line / 2, (n - start) / line


def summary(model, start):
    """Sync pulses at the line start from line 2 on: their edge place, kind and width, and the level gap."""
    edges, runs, widths, gaps, others = [], {"line sync": 0, "cut": 0, "broad": 0, "other": 0}, [], [], 0
    events = model.events
    for index, (n, kind, values) in enumerate(events):
        offset, line = place(n, start)
        if kind == "line" and line >= 2:
            gaps.append(values["tip"] - values["black"])
        if kind != "edge" or line < 2:
            continue
        if not -6 <= offset <= 15:
            others += 1
            continue
        edges.append(offset)
        end = next((v for _, k, v in events[index + 1:] if k == "end"), None)
        if end is None:
            continue
        if end["run"] > 100:
            runs["broad"] += 1
        elif end["line_sync"]:
            runs["line sync"] += 1
        elif end["run"] < 40:
            runs["cut"] += 1
        else:
            runs["other"] += 1
        if 40 <= end["run"] <= 100:
            widths.append(end["width"])
    text = "  from line 2: "
    if edges:
        text += f"sync edges at {np.median(edges):+.2f} (median, {min(edges):+.2f} to {max(edges):+.2f}), "
    text += ", ".join(f"{count} {kind}" for kind, count in runs.items())
    if widths:
        text += f", widths {min(widths):.2f} to {max(widths):.2f}"
    text += f", {others} edges away from the line start"
    if gaps:
        text += f", t - k {min(gaps)} to {max(gaps)}"
    return text + "\n"


def report(seed, name, release, out):
    scene, model, start, good, lock, losses, misses = trace(seed, name, release)
    gain, delay, phase = scene.echo_gain, scene.echo_delay * signals.X_RATE, scene.echo_phase
    c = gain * np.cos(2 * np.pi * phase)
    lock_text = "never" if lock is None else f"{lock / sync_stress.LINE:.1f} lines"
    out.write(f"{name} of seed {seed}, programming {release}: echo {gain:.3f} at {delay:.2f} samples, "
              f"{phase:.3f} turn (c = {c:+.3f}), lock {lock_text}, {losses} losses, "
              f"{len(misses)} line starts off the sync, {'pass' if good else 'FAIL'}\n")
    out.write(f"  registers {dict((k, v) for k, v in model.registers.items() if k in ('slice_level', 'slice_hysteresis', 'sync_length'))}\n")
    out.write(summary(model, start))
    out.write("  sample   line  place   event\n")
    for n, kind, values in model.events:
        offset, line = place(n, start)
        if kind == "edge":
            error = (values["p"] - values["offset"] + sync_stress.LINE / 2) % sync_stress.LINE - sync_stress.LINE / 2
            text = (f"edge    p-q {error:+7.2f}  skew {values['skew']:+5.2f}  slice {values['slice']}  "
                    f"{'locked' if values['lock'] else 'sets p'}  good {values['good']}")
        elif kind == "end":
            pending = "-" if values["pending"] is None else f"{values['pending']:+.2f}"
            text = (f"end     run {values['run']:4d}  width {values['width']:6.2f}  "
                    f"{'line sync' if values['line_sync'] else 'other'}  pending {pending}  skew {values['skew']:+5.2f}")
        elif kind == "line":
            text = (f"start   {'locked' if values['lock'] else 'free'}  t {values['tip']}  k {values['black']}  "
                    f"good {values['good_lines']} bad {values['bad_lines']}")
        else:
            text = "lock gained" if values["lock"] else "lock lost"
        out.write(f"  {n:6d} {line:6.2f} {offset:+7.2f}  {text}\n")
    out.write("\n")
    return good


def line_sync_widths(item):
    seed, name, release = item
    sync_stress.RELEASE = release
    if seed:
        scene = scene_of(seed, name)
    else:
        scene = gen_cases.scene_for(name, timing=sync_stress.TIMING,
                                    samples=int(signals.ADC_PER_X * sync_stress.LINE * sync_stress.LINES))
    model = TracedSync(sync_stress.sync_registers(scene), scene.standard.index, top.EQ_TAPS)
    for i, q in sync_stress.x_samples(scene):
        model.step(i, q)
    widths = [values["width"] for _, kind, values in model.events if kind == "end" and 40 <= values["run"] <= 100]
    c = scene.echo_gain * np.cos(2 * np.pi * scene.echo_phase) if seed else 0.0
    return seed, name, scene.standard.positive, c, widths[2:] if seed else widths


def width_table(seeds, release, jobs, out):
    """Widths of the runs of 40 to 100 samples, by modulation and echo, over the stress signals."""
    from concurrent.futures import ProcessPoolExecutor

    items = [(0, group, release) for group in sync_stress.GROUPS]
    for seed in seeds:
        sync_stress.SEED = seed
        items += [(seed, name, release) for name, _ in sync_stress.stress_scenes()]
    groups = {}
    with ProcessPoolExecutor(jobs) as pool:
        for seed, name, positive, c, widths in pool.map(line_sync_widths, items, chunksize=4):
            echo = "no echo" if not seed else "c < -0.25" if c < -0.25 else "c > +0.25" if c > 0.25 else "|c| <= 0.25"
            groups.setdefault(("positive" if positive else "negative", echo), []).extend(widths)
    out.write(f"widths of runs of 40 to 100 samples, programming {release}, seeds {seeds[0]} to {seeds[-1]} "
              f"(from the third such run of each signal on)\n")
    for (modulation, echo), widths in sorted(groups.items()):
        low, median, high = np.percentile(widths, [1, 50, 99])
        out.write(f"  {modulation:8} {echo:12} {len(widths):5} runs  min {min(widths):6.2f}  p1 {low:6.2f}  "
                  f"median {median:6.2f}  p99 {high:6.2f}  max {max(widths):6.2f}\n")


def main():
    parser = argparse.ArgumentParser(description="Line-by-line trace of the sync model on stress signals, placed "
                                     "against the line start of the echo-free signal of the same standard.")
    parser.add_argument("signals", nargs="*", metavar="SEED:NAME")
    parser.add_argument("--widths", nargs=2, type=int, metavar=("FIRST", "LAST"),
                        help="a table of line-sync widths over the stress signals of these seeds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--programming", choices=sorted(sync_stress.PROGRAMMING), default=sync_stress.RELEASE)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()
    out = open(arguments.out, "w") if arguments.out else sys.stdout
    if arguments.out:
        out.write(f"generated by scripts/sync_trace.py {' '.join(sys.argv[1:])}\n\n")
    if arguments.widths:
        width_table(list(range(arguments.widths[0], arguments.widths[1] + 1)), arguments.programming, arguments.jobs, out)
    for item in arguments.signals:
        seed, name = item.split(":")
        report(int(seed), name, arguments.programming, out)


if __name__ == "__main__":
    main()
