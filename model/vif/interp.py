from vif.fixed import narrow, saturate

TAPS = 6
PHASES = 32
COEF_BITS = 12
COEF_FRACTION = 10
ACC_BITS = 32
LATENCY = TAPS // 2 - 1     # x samples from a captured sample to its interpolated word
PHASE_ROUND = 16 - 5       # 2^16 line phase units to 1/32 sample

# Complex taps (re, im) of phases 0 to PHASES / 2 for the offsets -2 to 3 from the sample before
# the output. Phase PHASES - j is row j reversed and conjugated.
HALF_TABLE = (
    ((0, 0), (0, 0), (1024, 0), (0, 0), (0, 0), (0, 0)),
    ((-2, 3), (-8, -18), (1015, 35), (16, -29), (6, 9), (-2, 0)),
    ((-4, 5), (-15, -35), (1002, 69), (34, -58), (11, 18), (-5, 1)),
    ((-7, 7), (-19, -51), (985, 102), (56, -87), (16, 27), (-7, 1)),
    ((-9, 9), (-22, -65), (965, 134), (79, -115), (20, 37), (-10, 0)),
    ((-11, 10), (-24, -79), (941, 164), (106, -143), (24, 47), (-12, 0)),
    ((-13, 12), (-24, -91), (914, 192), (135, -169), (26, 57), (-14, 0)),
    ((-15, 12), (-23, -102), (884, 218), (166, -195), (28, 67), (-16, -1)),
    ((-17, 13), (-21, -111), (852, 242), (200, -218), (29, 76), (-18, -2)),
    ((-19, 13), (-18, -119), (816, 262), (236, -240), (29, 86), (-20, -3)),
    ((-20, 14), (-15, -125), (779, 280), (274, -260), (29, 95), (-21, -4)),
    ((-22, 13), (-11, -130), (740, 295), (313, -278), (27, 103), (-22, -5)),
    ((-23, 13), (-7, -133), (699, 308), (354, -293), (25, 110), (-23, -6)),
    ((-24, 13), (-2, -135), (657, 317), (396, -305), (23, 117), (-24, -7)),
    ((-25, 12), (2, -135), (614, 322), (439, -314), (19, 123), (-25, -8)),
    ((-25, 11), (7, -134), (570, 325), (482, -321), (16, 128), (-25, -9)),
    ((-25, 10), (12, -132), (526, 325), (526, -325), (12, 132), (-25, -10)),
)


def phase_index(offset):
    """Phase of the window's words, from the opening sample's line position past its start sample.

    With lock the offset is below 1.53 samples, so the index lies between 15 and 64. An edge without
    lock can move the line phase past the start sample by more, and the index then stops at 0.
    """
    return max(((2 << 16) - offset + (1 << (PHASE_ROUND - 1))) >> PHASE_ROUND, 0)


def row(phase):
    if phase <= PHASES // 2:
        return HALF_TABLE[phase]
    mirror = HALF_TABLE[PHASES - phase]
    return tuple((re, -im) for re, im in reversed(mirror))


def interpolate(samples, phase):
    """samples holds x[m - 2] to x[m + 3] as (I, Q) pairs, oldest first."""
    sum_i = 0
    sum_q = 0
    for (coef_re, coef_im), (x_i, x_q) in zip(row(phase), samples):
        sum_i = saturate(sum_i + coef_re * x_i - coef_im * x_q, ACC_BITS)
        sum_q = saturate(sum_q + coef_re * x_q + coef_im * x_i, ACC_BITS)
    return narrow(sum_i, COEF_FRACTION, 14), narrow(sum_q, COEF_FRACTION, 14)


class Interpolator:
    """Brings each captured x sample to the line position of its word.

    Word k of a window whose opening sample n0 lies d samples past the start sample S holds x at
    time n0 + k - 2 + J / 32, with J = round(32 (2 - d)), which is line position S + k. It is formed
    from x[m - 2] to x[m + 3] around m = n0 + k - 2 + J // 32 and leaves LATENCY samples after the
    capture of x[n0 + k].
    """

    def __init__(self):
        self.history = [(0, 0)] * (TAPS + 1)
        self.pending = [None] * LATENCY

    def step(self, x_i, x_q, capture, address, phase):
        self.history = self.history[1:] + [(x_i, x_q)]
        due = self.pending[0]
        self.pending = self.pending[1:] + [(address, phase) if capture else None]
        if due is None:
            return None
        address, phase = due
        if phase >= PHASES:
            return (address, *interpolate(self.history[1:], phase - PHASES))
        return (address, *interpolate(self.history[:-1], phase))
