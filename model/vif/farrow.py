from vif.fixed import narrow, saturate

MU_FRACTION = 12
POLYNOMIAL_BITS = 16
OUTPUT_SHIFT = MU_FRACTION + 2
VIDEO_BITS = 12
STANDARD_L = 3


def horner(constant, value, mu):
    total = (constant << MU_FRACTION) + value * mu + (1 << (MU_FRACTION - 1))
    return saturate(total >> MU_FRACTION, POLYNOMIAL_BITS)


def interpolate(points, mu, standard, offset):
    p0, p1, p2, p3 = points
    c1 = narrow(p2 - p0, 1, POLYNOMIAL_BITS)
    c2 = narrow(2 * p0 - 5 * p1 + 4 * p2 - p3, 1, POLYNOMIAL_BITS)
    c3 = narrow(-p0 + 3 * p1 - 3 * p2 + p3, 1, POLYNOMIAL_BITS)
    s2 = horner(c2, c3, mu)
    s1 = horner(c1, s2, mu)
    total = (p1 << MU_FRACTION) + s1 * mu
    if standard != STANDARD_L:
        total = -total
    total += (offset << OUTPUT_SHIFT) + (1 << (OUTPUT_SHIFT - 1))
    return saturate(total >> OUTPUT_SHIFT, VIDEO_BITS)


class Farrow:
    def __init__(self, standard=0, offset=0):
        self.standard = standard
        self.offset = offset
        self.window = [0, 0, 0, 0]
        self.pending = None

    def step(self, video, phase):
        self.window = self.window[1:] + [video]
        output = None
        if self.pending is not None and self.pending["emit"]:
            data = interpolate(self.window, self.pending["mu"], self.standard, self.offset)
            output = (self.pending["hs"], self.pending["vs"], data)
        self.pending = phase
        return output


def run(videos, phases, standard=0, offset=0):
    farrow = Farrow(standard, offset)
    outputs = []
    for video, phase in zip(videos, phases):
        result = farrow.step(video, phase)
        if result is not None:
            outputs.append(result)
    return outputs
