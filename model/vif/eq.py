from .fixed import narrow, saturate

TAPS_PER_LANE = 8
SAMPLE_BITS = 14
COEF_FRACTION_BITS = 12
ACC_BITS = 32
TAP_BITS = 5


def latency(taps):
    """Cycles from x_valid_i to y_valid_o."""
    lanes = taps // TAPS_PER_LANE
    tree_levels = 1 if lanes <= 2 else 2
    lane_sums_complete = 12
    return lane_sums_complete + tree_levels + 1


def first_sample_of_write(tap, sample, delay):
    """First y that uses a coefficient written `delay` cycles after the x_valid_i of `sample`.

    Lane l reads tap k in frame cycle k mod 8, which is cycle k mod 8 + 1 after
    x_valid_i, and a write lands at the end of its cycle. The write must come
    before the next x_valid_i.
    """
    if delay <= tap % TAPS_PER_LANE:
        return sample
    return sample + 1


def check_sample(value):
    limit = 1 << (SAMPLE_BITS - 1)
    if not -limit <= value < limit:
        raise ValueError(f"{value} is not a {SAMPLE_BITS}-bit value")
    return value


def saturating_add(a, b):
    return saturate(a + b, ACC_BITS)


class Equalizer:
    def __init__(self, taps=24):
        if taps not in (16, 24, 32):
            raise ValueError("EQ_TAPS must be 16, 24 or 32")
        self.taps = taps
        self.lanes = taps // TAPS_PER_LANE
        self.history = [(0, 0)] * taps
        self.coef = [(0, 0)] * taps
        self.pending = {}
        self.sample = 0

    # COEFFICIENT CHANGES

    def change_tap(self, tap, coef_i, coef_q, first_sample):
        """Use (coef_i, coef_q) for tap from y[first_sample] on."""
        if not 0 <= tap < self.taps:
            raise ValueError(f"tap {tap} out of range")
        if first_sample < self.sample:
            raise ValueError(f"sample {first_sample} is already computed")
        value = (check_sample(coef_i), check_sample(coef_q))
        self.pending.setdefault(first_sample, []).append((tap, value))

    def change_lane(self, lane, coefs, first_sample):
        """Switch lane to eight new (coef_i, coef_q) pairs from y[first_sample] on."""
        if len(coefs) != TAPS_PER_LANE:
            raise ValueError("a lane holds eight taps")
        for j, (coef_i, coef_q) in enumerate(coefs):
            self.change_tap(TAPS_PER_LANE * lane + j, coef_i, coef_q, first_sample)

    def write(self, tap, coef_i, coef_q, sample, delay):
        """Coefficient write issued `delay` cycles after the x_valid_i of `sample`."""
        if self.taps <= tap < 1 << TAP_BITS:
            return
        first = first_sample_of_write(tap, sample, delay)
        self.change_tap(tap, coef_i, coef_q, first)

    def load_burst(self, coefs, sample):
        """Burst of all taps from the first frame cycle of `sample`, frames back to back."""
        if len(coefs) != self.taps:
            raise ValueError("a burst writes every tap")
        for lane in range(self.lanes):
            lane_coefs = coefs[TAPS_PER_LANE * lane:TAPS_PER_LANE * (lane + 1)]
            self.change_lane(lane, lane_coefs, sample + lane + 1)

    # DATAPATH

    def lane_sum(self, lane):
        acc_i = 0
        acc_q = 0
        for k in range(TAPS_PER_LANE * lane, TAPS_PER_LANE * (lane + 1)):
            x_i, x_q = self.history[k]
            coef_i, coef_q = self.coef[k]
            acc_i = saturating_add(acc_i, coef_i * x_i - coef_q * x_q)
            acc_q = saturating_add(acc_q, coef_i * x_q + coef_q * x_i)
        return acc_i, acc_q

    def step(self, x_i, x_q):
        """Take x[n] and return y[n] as (y_i, y_q)."""
        for tap, value in self.pending.pop(self.sample, []):
            self.coef[tap] = value
        self.history = [(check_sample(x_i), check_sample(x_q))] + self.history[:-1]
        self.sample += 1

        sums = [self.lane_sum(lane) for lane in range(self.lanes)]
        while len(sums) > 1:
            paired = []
            for index in range(0, len(sums) - 1, 2):
                (a_i, a_q), (b_i, b_q) = sums[index], sums[index + 1]
                paired.append((saturating_add(a_i, b_i), saturating_add(a_q, b_q)))
            if len(sums) % 2:
                paired.append(sums[-1])
            sums = paired

        total_i, total_q = sums[0]
        y_i = narrow(total_i, COEF_FRACTION_BITS, SAMPLE_BITS)
        y_q = narrow(total_q, COEF_FRACTION_BITS, SAMPLE_BITS)
        return y_i, y_q

    def run(self, samples):
        return [self.step(x_i, x_q) for x_i, x_q in samples]
