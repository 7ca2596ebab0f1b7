import argparse
import random
from pathlib import Path

from vif.eq import Equalizer, latency
from vif.fixed import to_unsigned

SCRIPT = "model/gen_eq_vectors.py"
FIRST_CYCLE = 4
FULL_SCALE = (-8192, 8191)


class Stimulus:
    """Cycle-level x strobes and coefficient writes, as the testbench drives them."""

    def __init__(self, taps, seed):
        self.taps = taps
        self.random = random.Random(seed)
        self.cycle = FIRST_CYCLE
        self.samples = []
        self.writes = {}
        self.resets = []

    # X STREAM

    def sample(self, x_i, x_q, spacing=8):
        if self.samples:
            self.cycle += spacing
        self.samples.append((self.cycle, x_i, x_q))
        return len(self.samples) - 1

    def reset(self, delay):
        """Pulse the reset `delay` cycles after the last x strobe, then strobe x in the first cycle after it."""
        self.resets.append(self.cycle + delay)
        self.cycle += delay + 1 - 8

    def random_samples(self, count, low=-8192, high=8191, spacing=(8, 8)):
        for _ in range(count):
            x_i = self.random.randint(low, high)
            x_q = self.random.randint(low, high)
            self.sample(x_i, x_q, self.random.randint(*spacing))

    def constant_samples(self, count, x_i, x_q):
        for _ in range(count):
            self.sample(x_i, x_q)

    # COEFFICIENT WRITES

    def write(self, cycle, tap, coef_i, coef_q):
        if cycle in self.writes:
            raise ValueError(f"two writes in cycle {cycle}")
        self.writes[cycle] = (tap, coef_i, coef_q)

    def burst(self, coefs, delay=1):
        """Write every tap on consecutive cycles, from `delay` cycles after the last x strobe."""
        for tap, (coef_i, coef_q) in enumerate(coefs):
            self.write(self.cycle + delay + tap, tap, coef_i, coef_q)

    def random_set(self, low=-8192, high=8191):
        return [(self.random.randint(low, high), self.random.randint(low, high))
                for _ in range(self.taps)]

    def channel_set(self):
        """A main tap near unity with small echoes, as a trained set looks."""
        coefs = self.random_set(-600, 600)
        main = self.random.randrange(self.taps // 4)
        coefs[main] = (self.random.randint(3500, 4600), self.random.randint(-400, 400))
        return coefs

    def full_scale_set(self):
        return [(self.random.choice(FULL_SCALE), self.random.choice(FULL_SCALE))
                for _ in range(self.taps)]

    # EXPECTED OUTPUT

    def expected(self):
        """(cycle of y_valid_o, y_i, y_q) for every y that leaves the unit.

        The reset is asserted in the middle of its cycle, after the outputs of that
        cycle are seen, and released one cycle later. Inputs of the reset cycle are lost.
        """
        outputs = []
        bounds = [-1] + self.resets + [float("inf")]
        for start, end in zip(bounds, bounds[1:]):
            samples = [sample for sample in self.samples if start < sample[0] < end]
            strobe_cycles = [cycle for cycle, _, _ in samples]
            model = Equalizer(self.taps)
            sample = -1
            for cycle in sorted(cycle for cycle in self.writes if start < cycle < end):
                while sample + 1 < len(strobe_cycles) and strobe_cycles[sample + 1] <= cycle:
                    sample += 1
                if sample < 0:
                    raise ValueError(f"write in cycle {cycle} comes before the first x sample")
                tap, coef_i, coef_q = self.writes[cycle]
                model.write(tap, coef_i, coef_q, sample, cycle - strobe_cycles[sample])
            for cycle, x_i, x_q in samples:
                y_i, y_q = model.step(x_i, x_q)
                if cycle + latency(self.taps) <= end:
                    outputs.append((cycle + latency(self.taps), y_i, y_q))
        return outputs


def build(taps, seed):
    stimulus = Stimulus(taps, seed)

    # RESET STATE AND FIRST LOAD
    stimulus.random_samples(24)
    stimulus.burst(stimulus.random_set())
    stimulus.random_samples(40)

    # IMPULSES
    stimulus.sample(4096, 0)
    stimulus.constant_samples(taps + 2, 0, 0)
    stimulus.sample(0, 4096)
    stimulus.constant_samples(taps + 2, 0, 0)
    stimulus.sample(-8192, 0)
    stimulus.constant_samples(taps + 2, 0, 0)

    # LOADS IN MID-STREAM
    for delay in (1, 1, 4, 8, 0):
        stimulus.random_samples(6)
        stimulus.burst(stimulus.random_set(-800, 800), delay)
        stimulus.random_samples(taps // 8 + 10)

    # FULL SCALE
    stimulus.burst([(-8192, -8192)] * taps)
    stimulus.constant_samples(taps // 8 + 2, 0, 0)
    for x_i, x_q in ((-8192, 8191), (-8192, -8192), (8191, -8192), (8191, 8191)):
        stimulus.constant_samples(taps + 4, x_i, x_q)
    stimulus.burst([(8191, -8192)] * taps)
    for x_i, x_q in ((8191, 8191), (-8192, -8192), (8191, -8192), (-8192, 8191)):
        stimulus.constant_samples(taps + 4, x_i, x_q)
    for _ in range(4):
        stimulus.burst(stimulus.full_scale_set())
        for _ in range(30):
            stimulus.sample(stimulus.random.choice(FULL_SCALE), stimulus.random.choice(FULL_SCALE))

    # GAPS AND SINGLE WRITES
    stimulus.burst(stimulus.channel_set())
    stimulus.random_samples(taps // 8 + 1)
    for _ in range(120):
        gap = stimulus.random.choice((8, 8, 9, 12, 20))
        stimulus.sample(stimulus.random.randint(-6000, 6000), stimulus.random.randint(-6000, 6000), gap)
        if stimulus.random.random() < 0.5:
            next_gap = 20
            delay = stimulus.random.randrange(next_gap)
            stimulus.write(stimulus.cycle + delay, stimulus.random.randrange(taps),
                           stimulus.random.randint(-8192, 8191), stimulus.random.randint(-8192, 8191))
            stimulus.random_samples(1, spacing=(next_gap, next_gap))

    # TRAINED SETS ON RANDOM VIDEO
    for _ in range(6):
        stimulus.burst(stimulus.channel_set())
        stimulus.random_samples(40, -5000, 5000)

    # RANDOM LOADS AND WRITES
    for _ in range(12):
        stimulus.random_samples(1)
        scale = stimulus.random.choice((300, 1000, 8192))
        stimulus.burst(stimulus.random_set(-scale, scale - 1), stimulus.random.randrange(9))
        stimulus.random_samples(taps // 8 + 2)
        for _ in range(10):
            stimulus.random_samples(1)
            if stimulus.random.random() < 0.4:
                stimulus.write(stimulus.cycle + stimulus.random.randrange(8), stimulus.random.randrange(32),
                               stimulus.random.randint(-8192, 8191), stimulus.random.randint(-8192, 8191))

    # RESET IN MID-STREAM
    stimulus.burst(stimulus.channel_set())
    stimulus.random_samples(taps // 8 + 6)
    stimulus.reset(5)
    stimulus.write(stimulus.cycle + 8, taps - 1, 4096, 0)
    stimulus.random_samples(taps + 4)
    stimulus.burst(stimulus.channel_set(), 3)
    stimulus.random_samples(taps + 4)
    return stimulus


def write_hex(path, width, words):
    digits = (width + 3) // 4
    with open(path, "w") as file:
        file.write(f"// generated by {SCRIPT}\n")
        for word in words:
            file.write(f"{word:0{digits}x}\n")


def write_case(directory, taps, seed):
    stimulus = build(taps, seed)
    outputs = stimulus.expected()
    directory.mkdir(parents=True, exist_ok=True)

    x_words = [(cycle << 32) | (to_unsigned(x_i, 16) << 16) | to_unsigned(x_q, 16)
               for cycle, x_i, x_q in stimulus.samples]
    write_words = [(cycle << 40) | (tap << 32) | (to_unsigned(coef_i, 16) << 16) | to_unsigned(coef_q, 16)
                   for cycle, (tap, coef_i, coef_q) in sorted(stimulus.writes.items())]
    y_words = [(cycle << 32) | (to_unsigned(y_i, 14) << 14) | to_unsigned(y_q, 14) for cycle, y_i, y_q in outputs]
    counts = [len(x_words), len(write_words), len(y_words), latency(taps), len(stimulus.resets)]

    write_hex(directory / "x.hex", 64, x_words)
    write_hex(directory / "writes.hex", 64, write_words)
    write_hex(directory / "y.hex", 64, y_words)
    write_hex(directory / "resets.hex", 32, stimulus.resets)
    write_hex(directory / "counts.hex", 32, counts)
    return stimulus, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/units/eq")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for taps in (16, 24, 32):
        stimulus, outputs = write_case(Path(arguments.out) / f"taps{taps}", taps, arguments.seed + taps)
        saturated = sum(1 for _, y_i, y_q in outputs for part in (y_i, y_q) if part in (-8192, 8191))
        print(f"taps{taps}: {len(stimulus.samples)} samples, {len(outputs)} outputs, {len(stimulus.writes)} writes, "
              f"{stimulus.cycle} cycles, {saturated} saturated output parts")


if __name__ == "__main__":
    main()
