from vif.fixed import narrow, round_half_up, saturate
from vif.interp import phase_index
from vif.trap import SETTLE as TRAP_SETTLE

FRACTION = 16
FREQUENCY_BITS = 12
CORRECTION_BITS = 16
GATE = 4 << FRACTION
LOCK_TOLERANCE = 2 << FRACTION
ACQUIRE_TOLERANCE = 3 << FRACTION
LOCK_LINES = 4
SMOOTH_LENGTH = 4
SMOOTH_SHIFT = 5
SYNC_WIDTH = 4
EDGE_OFFSET = (SYNC_WIDTH - 1) << FRACTION
CROSSING_BITS = 8
RUN_LIMIT = 1023
WINDOW_BELOW = 8
WINDOW_ABOVE = 4
START_MARGIN = 0
MU_FRACTION = 12
MU_LIMIT = (1 << 13) - 1
TEST_BASE = 512
STANDARD_L = 3
BLACK_GUARD = 8
LEVEL_SHIFT = 5

REGISTERS = {
    "line_length": 864,
    "field_lines": 312,
    "slice_level": 4096,
    "slice_hysteresis": 128,
    "slice_black": 70,
    "sync_length": 63,
    "phase_shift": 2,
    "frequency_shift": 14,
    "tip_line": 0,
    "tip_sample": 0,
    "tip_length": 64,
    "test_line": 1,
    "test_sample": 0,
    "test_length": 64,
    "agc_sample": 8,
    "agc_length": 16,
    "out_samples": 852,
}


def lead_in(eq_taps):
    return eq_taps - 1 + TRAP_SETTLE


def out_step(line_length, out_samples):
    if out_samples == 0:
        return 0
    return (line_length << FRACTION) // out_samples


def crossing_fraction(past, span):
    """Time from the slicer crossing to the first tip sample, in 1/256 of a sample."""
    if span <= past:
        return (1 << CROSSING_BITS) - 1
    quotient = (past << (CROSSING_BITS + 1)) // span
    return min((quotient + 1) >> 1, (1 << CROSSING_BITS) - 1)


class Sync:
    def __init__(self, registers=None, standard=0, eq_taps=24):
        self.registers = dict(REGISTERS)
        if registers:
            self.registers.update(registers)
        self.standard = standard
        self.lead = lead_in(eq_taps)

        self.history = [0] * 7
        self.sums = [0] * (SMOOTH_LENGTH - 1)
        self.tip_previous = 0
        self.smooth_previous = 0
        self.crossing = 0
        self.fall = 0
        self.run = 0
        self.phase = 0
        self.frequency = 0
        self.correction = 0
        self.skew = 0
        self.leading = None
        self.pending = None
        self.lock = 0
        self.good_lines = 0
        self.bad_lines = 0
        self.good_seen = 0
        self.line = 0
        self.broad_line = 0
        self.broad_previous = 0
        self.tip_armed = 0
        self.test_armed = 0
        self.tip_count = 0
        self.tip_index = 0
        self.test_count = 0
        self.test_index = 0
        self.tip_phase = 0
        self.test_phase = 0
        self.out_index = 0
        self.out_time = 0
        self.tip_level = self.registers["slice_level"]
        self.black_level = self.registers["slice_level"]
        self.line_seen = 0
        self.tip_seen = 0
        self.line_extreme = 0
        self.window_seen = 0
        self.outside_seen = 0
        self.pulse_seen = 0
        self.window_extreme = 0

    def slicer(self, smooth, smooth_total):
        slice_level = round_half_up(self.tip_level + self.black_level, 1)
        hysteresis = self.registers["slice_hysteresis"]
        if self.standard == STANDARD_L:
            threshold = slice_level + hysteresis if self.tip_previous else slice_level
            tip = int(smooth < threshold)
        else:
            threshold = slice_level - hysteresis if self.tip_previous else slice_level
            tip = int(smooth > threshold)
        if tip and not self.tip_previous:
            self.crossing = self.cross(slice_level, smooth_total)
        if self.tip_previous and not tip:
            self.fall = self.leave(threshold, smooth_total)
        self.smooth_previous = smooth_total
        self.tip_previous = tip
        return tip

    def cross(self, enter_level, smooth_total):
        if self.standard == STANDARD_L:
            past = 32 * (enter_level - 1) + 16 - smooth_total
            span = self.smooth_previous - smooth_total
        else:
            past = smooth_total - 32 * enter_level - 16
            span = smooth_total - self.smooth_previous
        return crossing_fraction(past, span)

    def leave(self, exit_level, smooth_total):
        if self.standard == STANDARD_L:
            past = smooth_total - 32 * exit_level + 16
            span = smooth_total - self.smooth_previous
        else:
            past = 32 * exit_level + 16 - smooth_total
            span = self.smooth_previous - smooth_total
        return crossing_fraction(past, span)

    def measure(self, smooth, tip, position, line_start):
        r = self.registers
        if line_start:
            shift = LEVEL_SHIFT if self.lock else 1
            if self.line_seen and not self.tip_seen:
                self.tip_level = self.line_extreme
            elif self.line_seen:
                self.tip_level += round_half_up(self.line_extreme - self.tip_level, shift)
            if self.window_seen and not self.outside_seen:
                self.black_level = self.tip_level
            elif self.window_seen and self.window_extreme != self.line_extreme and not self.pulse_seen:
                self.black_level += round_half_up(self.window_extreme - self.black_level, shift)
            if self.nearer_tip(self.black_level, self.tip_level):
                self.black_level = r["slice_level"]
            self.line_seen = 0
            self.tip_seen = 0
            self.window_seen = 0
            self.outside_seen = 0
            self.pulse_seen = 0
        if self.line_seen == 0 or self.nearer_tip(smooth, self.line_extreme):
            self.line_extreme = smooth
        self.line_seen = 1
        self.tip_seen |= tip
        if r["slice_black"] <= position < r["line_length"] - BLACK_GUARD:
            if self.window_seen == 0 or self.nearer_tip(smooth, self.window_extreme):
                self.window_extreme = smooth
            self.window_seen = 1
            self.outside_seen |= 1 - tip
            self.pulse_seen |= int(self.run >= SYNC_WIDTH)

    def steer(self, error):
        r = self.registers
        self.correction = saturate(-round_half_up(error, r["phase_shift"]), CORRECTION_BITS)
        self.frequency = saturate(self.frequency - round_half_up(error, r["frequency_shift"]), FREQUENCY_BITS)

    def nearer_tip(self, level, other):
        if self.standard == STANDARD_L:
            return level < other
        return level > other

    def step(self, x_i, x_q):
        r = self.registers
        line_full = r["line_length"] << FRACTION
        half = (r["line_length"] >> 1) << FRACTION

        # LOW-PASS
        total = x_i + sum(self.history)
        self.history = [x_i] + self.history[:-1]
        level = narrow(total, 3, 14)
        smooth_total = total + sum(self.sums)
        self.sums = [total] + self.sums[:-1]
        smooth = narrow(smooth_total, SMOOTH_SHIFT, 14)

        # SLICER
        tip = self.slicer(smooth, smooth_total)
        ended = 0 if tip else self.run
        self.run = min(self.run + 1, RUN_LIMIT) if tip else 0
        edge = self.run == SYNC_WIDTH
        broad = int(self.run >= (3 * r["line_length"]) >> 3)

        # LINE OSCILLATOR
        increment = (1 << FRACTION) + self.frequency + self.correction
        self.correction = 0
        previous = self.phase
        phase = previous + increment
        line_start = 0
        if phase >= line_full:
            phase -= line_full
            line_start = 1
        if self.pending is not None:
            self.steer(self.pending)
            self.pending = None

        # PHASE DETECTOR
        if edge:
            offset = EDGE_OFFSET + (self.crossing << (FRACTION - CROSSING_BITS))
            error = phase - offset
            if error >= half:
                error -= line_full
            error += self.skew
            tolerance = LOCK_TOLERANCE if self.lock else ACQUIRE_TOLERANCE
            if abs(error) <= tolerance or (self.lock and abs(error - self.skew) <= tolerance):
                self.good_seen = 1
            self.leading = None
            if not self.lock:
                # A line sync before lock leaves p up to |k| past the next entry crossing, so the line
                # has already started by wrapping while p lies within that distance and the tolerance.
                if phase >> FRACTION > ((offset + abs(self.skew)) >> FRACTION) + START_MARGIN:
                    line_start = 1
                phase = offset
                self.skew = 0
            elif abs(error) < GATE:
                self.leading = error

        # MID-POINT
        # A pulse of about the sync's width steers the loop from the mid-point of its crossings
        # at its end, and any other pulse from half its leading-edge error, both in the next sample.
        if ended >= SYNC_WIDTH:
            nominal = r["sync_length"] << CROSSING_BITS
            width = (ended << CROSSING_BITS) + self.crossing - self.fall
            leading = self.leading
            self.leading = None
            sync_like = nominal - (WINDOW_BELOW << CROSSING_BITS) <= width <= nominal + (WINDOW_ABOVE << CROSSING_BITS)
            middle = (nominal + (ended << CROSSING_BITS) + self.crossing + self.fall) << (FRACTION - CROSSING_BITS - 1)
            if sync_like and not self.lock:
                # Before lock the line sync sets p at its mid-point, where the locked loop holds it.
                self.skew = (width - nominal) << (FRACTION - CROSSING_BITS - 1)
                phase = middle
            elif sync_like:
                # With lock the line sync is judged by its own mid-point, whatever k was.
                error = phase - middle
                if error >= half:
                    error -= line_full
                if abs(error) < GATE:
                    self.skew = (width - nominal) << (FRACTION - CROSSING_BITS - 1)
                    self.pending = error
                    if abs(error) <= LOCK_TOLERANCE:
                        self.good_seen = 1
            elif self.lock and leading is not None:
                # Such a pulse has only its leading edge, which carries the whole of an echo of the
                # line before it. Half its error gives that echo the weight it has in the mid-point.
                self.pending = round_half_up(leading, 1)
        self.phase = phase

        # LOCK DETECTOR
        if not line_start and previous < half <= phase:
            if self.good_seen:
                self.good_lines = min(self.good_lines + 1, LOCK_LINES)
                self.bad_lines = 0
            else:
                self.bad_lines = min(self.bad_lines + 1, LOCK_LINES)
                self.good_lines = 0
            if self.good_lines == LOCK_LINES:
                self.lock = 1
            if self.bad_lines == LOCK_LINES:
                self.lock = 0
            self.good_seen = 0

        # LINE AND FIELD COUNTERS
        field_start = 0
        if line_start:
            if self.broad_line and not self.broad_previous:
                self.line = 1 if r["field_lines"] > 1 else 0
            else:
                self.line = 0 if self.line + 1 >= r["field_lines"] else self.line + 1
            self.broad_previous = self.broad_line
            self.broad_line = 0
            field_start = int(self.line == 0)
            self.tip_armed = int(self.line == r["tip_line"])
            self.test_armed = int(self.line == r["test_line"])
            self.out_index = 0
            self.out_time = 0
        self.broad_line |= broad
        position = phase >> FRACTION
        self.measure(smooth, tip, position, line_start)

        # CAPTURE WINDOWS
        if self.tip_armed and position >= r["tip_sample"] and self.tip_count == 0:
            self.tip_armed = 0
            self.tip_count = self.lead + r["tip_length"]
            self.tip_index = 0
            self.tip_phase = phase_index(phase - (r["tip_sample"] << FRACTION))
        if self.test_armed and position >= r["test_sample"] and self.test_count == 0:
            self.test_armed = 0
            self.test_count = self.lead + r["test_length"]
            self.test_index = 0
            self.test_phase = phase_index(phase - (r["test_sample"] << FRACTION))
        capture = 0
        address = 0
        capture_phase = 0
        if self.test_count:
            capture = 1
            address = TEST_BASE + self.test_index
            capture_phase = self.test_phase
            self.test_index += 1
            self.test_count -= 1
        if self.tip_count:
            capture = 1
            address = self.tip_index
            capture_phase = self.tip_phase
            self.tip_index += 1
            self.tip_count -= 1

        agc_window = int(r["agc_sample"] <= position < r["agc_sample"] + r["agc_length"])

        # OUTPUT GRID
        emit = 0
        mu = 0
        hs = 0
        vs = 0
        if self.out_index < r["out_samples"] and self.out_time < phase:
            emit = 1
            offset = self.out_time - (phase - increment)
            mu = min(max(round_half_up(offset, FRACTION - MU_FRACTION), 0), MU_LIMIT)
            hs = int(self.out_index == 0)
            vs = int(hs and self.line == 0)
            self.out_index += 1
            self.out_time += out_step(r["line_length"], r["out_samples"])

        return {
            "level": level,
            "capture": capture,
            "address": address & 0x3FF,
            "phase": capture_phase,
            "x_i": x_i,
            "x_q": x_q,
            "field_start": field_start,
            "line_start": line_start,
            "lock": self.lock,
            "agc_window": agc_window,
            "emit": emit,
            "mu": mu,
            "hs": hs,
            "vs": vs,
        }


def run(samples, registers=None, standard=0, eq_taps=24):
    sync = Sync(registers, standard, eq_taps)
    return [sync.step(i, q) for i, q in samples]
