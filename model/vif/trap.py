from vif.fixed import narrow, saturate

COEF_FRACTION = 12
ACCUMULATOR_BITS = 32
VIDEO_BITS = 14
SETTLE = 72

STANDARDS = ("B/G", "D/K", "I", "L", "M/N")

# Notch coefficients (b0, b1, b2, c1, c2) per standard and stage, where
# y[n] = b0 x[n] + b1 x[n-1] + b2 x[n-2] + c1 y[n-1] + c2 y[n-2].
COEFFICIENTS = (
    ((3698, 6179, 3698, -6160, -3318), (3697, 6683, 3697, -6664, -3318)),
    ((3697, 7343, 3697, -7323, -3318), (3697, 6755, 3697, -6735, -3318)),
    ((3697, 6948, 3697, -6928, -3318), (3697, 7362, 3697, -7342, -3318)),
    ((3697, 7343, 3697, -7323, -3318), (3697, 6755, 3697, -6735, -3318)),
    ((3700, 3700, 3700, -3686, -3318), (3699, 4346, 3699, -4331, -3318)),
)


class Biquad:
    def __init__(self, coefficients, bits=VIDEO_BITS):
        self.coefficients = coefficients
        self.bits = bits
        self.x1 = 0
        self.x2 = 0
        self.y1 = 0
        self.y2 = 0

    def step(self, x0):
        b0, b1, b2, c1, c2 = self.coefficients
        terms = (b1 * self.x1, b2 * self.x2, c1 * self.y1, c2 * self.y2)
        accumulator = b0 * x0
        for term in terms:
            accumulator = saturate(accumulator + term, ACCUMULATOR_BITS)
        y0 = narrow(accumulator, COEF_FRACTION, self.bits)
        self.x2 = self.x1
        self.x1 = x0
        self.y2 = self.y1
        self.y1 = y0
        return y0


class Trap:
    def __init__(self, standard, bits=VIDEO_BITS):
        table = COEFFICIENTS[standard] if standard < len(COEFFICIENTS) else COEFFICIENTS[0]
        self.stages = [Biquad(c, bits) for c in table]

    def step(self, sample):
        for stage in self.stages:
            sample = stage.step(sample)
        return sample


def run(samples, standard, bits=VIDEO_BITS):
    trap = Trap(standard, bits)
    return [trap.step(s) for s in samples]
