from .fixed import narrow, saturate, wrap
from . import trap

HOST_SLOT = 7
PREPASS_PERIOD = 24
BANK_WORDS = 1024
STORE_SETS = 16
SET_WORDS = 32
COEF_BITS = 14
BANK_BITS = 16
ACC_BITS = 32
COEF_FRACTION = 12
BURST_DELAY = 6

# REGISTER MAP
ADDR_CONTROL = 0x030
ADDR_WINDOW0 = 0x031
ADDR_WINDOW1 = 0x032
ADDR_LEAD = 0x033
ADDR_STATUS = 0x034
ADDR_PASSES = 0x035
ADDR_DISCARDS = 0x036
ADDR_SCHEDULE = 0x037
ADDR_LEAKAGE = 0x03A

MAIN_TAP_RESET = 4

CONTROL_RESET = (1 << 2) | (6 << 8) | (2 << 12)

IDLE, WAIT, ALIGN, RUN = range(4)


def loop_period(taps):
    """Cycles of one LMS sample loop."""
    return 8 * (-(-taps // 3) + 2)


def pass_cycles(taps, windows, lead, prepass, sweeps=1):
    """Cycles from the first cycle of a pass to its pass_done pulse."""
    lead = max(lead, taps - 1)
    total = PREPASS_PERIOD * sum(length for _, length in windows) if prepass else 0
    for _, length in windows:
        if length - lead >= 1:
            total += sweeps * loop_period(taps) * (length - lead + 1)
    return total


def lead_reset(taps):
    return taps - 1 + trap.SETTLE


def average_shift(code):
    return min(code, 2)


def sign(value):
    return (value > 0) - (value < 0)


def split_word(word):
    return wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16)


def join_word(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def coefficient_pair(word):
    return wrap(word & 0x3FFF, COEF_BITS), wrap((word >> 16) & 0x3FFF, COEF_BITS)


def tap_value(half_word):
    """Coefficient with its two guard bits, in quarters of the coefficient LSB."""
    return wrap(half_word & 0x3FFF, COEF_BITS) * 4 + ((half_word >> 14) & 3)


def value_half_word(value):
    return ((value >> 2) & 0x3FFF) | ((value & 3) << 14)


def update_value(value, sample, direction, shift):
    """narrow((value << shift) + 4 * direction * sample, shift, 16) for direction in -1, 0, 1."""
    if direction == 0:
        return value
    half = (1 << (shift - 1)) if shift > 0 else 0
    return saturate(value + ((4 * direction * sample + half) >> shift), COEF_BITS + 2)


def real_output(coefs, samples, shift):
    """Re(y) of one sample: saturating 32-bit sum in tap order, then narrowed to 14 bits."""
    accumulator = 0
    for (coef_i, coef_q), (sample_i, sample_q) in zip(coefs, samples):
        accumulator = saturate(accumulator + coef_i * sample_i - coef_q * sample_q, ACC_BITS)
    return narrow(accumulator, COEF_FRACTION + shift, 14)


def leak_words(words, shift, main_tap):
    """Move every value v = 4c + g by 2^-shift of its distance from the unity set, rounded half up."""
    half = 1 << (shift - 1)
    leaked = []
    for tap, word in enumerate(words):
        unity = 4 << COEF_FRACTION if tap == main_tap else 0
        value_i = tap_value(word & 0xFFFF)
        value_q = tap_value(word >> 16)
        value_i -= (value_i - unity + half) >> shift
        value_q -= (value_q + half) >> shift
        leaked.append(value_half_word(value_i) | (value_half_word(value_q) << 16))
    return leaked


def lms_update(words, samples, direction, shift):
    """Store words of c_k - mu * sign(e) * conj(x[n-k]) for every tap."""
    updated = []
    for word, (sample_i, sample_q) in zip(words, samples):
        value_i = update_value(tap_value(word & 0xFFFF), sample_i, -direction, shift)
        value_q = update_value(tap_value(word >> 16), sample_q, direction, shift)
        updated.append(value_half_word(value_i) | (value_half_word(value_q) << 16))
    return updated


class UnwrittenWord(Exception):
    pass


class PassJob:
    """One training pass: a list of work units, each applied at the cycle it starts."""

    def __init__(self, model, params):
        self.model = model
        self.params = params
        self.units = []
        taps = model.taps
        lead = max(params["lead"], taps - 1)
        if params["prepass"]:
            for window, (start, length) in enumerate(params["windows"]):
                for index in range(length):
                    self.units.append(("trap", window, index, PREPASS_PERIOD))
        for _ in range(params["sweeps"]):
            for window, (start, length) in enumerate(params["windows"]):
                usable = length - lead
                if usable >= 1:
                    for index in range(usable + 1):
                        self.units.append(("lms", window, index, loop_period(taps)))
        self.lead = lead
        self.traps = {}
        self.direction = 0
        self.leaked = False

    def run(self, unit):
        kind, window, index, _ = unit
        if kind == "trap":
            self.run_trap(window, index)
        else:
            self.run_lms(window, index)

    def bank_read(self, address):
        word = self.model.banks[self.params["bank"]][address % BANK_WORDS]
        if word is None:
            raise UnwrittenWord(f"pass reads unwritten bank word {address % BANK_WORDS}")
        return split_word(word)

    def run_trap(self, window, index):
        start, _ = self.params["windows"][window]
        if index == 0:
            standard = self.params["standard"]
            self.traps[window] = (trap.Trap(standard, BANK_BITS), trap.Trap(standard, BANK_BITS))
        trap_i, trap_q = self.traps[window]
        address = (start + index) % BANK_WORDS
        sample_i, sample_q = self.bank_read(address)
        self.model.banks[self.params["bank"]][address] = join_word(trap_i.step(sample_i), trap_q.step(sample_q))

    def run_lms(self, window, index):
        model = self.model
        taps = model.taps
        start, length = self.params["windows"][window]
        first = start + self.lead
        usable = length - self.lead
        current = first - 1 + index
        base = self.params["set"] * SET_WORDS
        words = []
        for tap in range(taps):
            word = model.store[base + tap]
            if word is None:
                raise UnwrittenWord(f"pass reads unwritten store word {base + tap}")
            words.append(word)
        coefs = [coefficient_pair(word) for word in words]
        direction = 0 if index == 0 else self.direction
        shift = self.params["mu_shift"] + self.params["average"]
        if index == 0 and self.params["leak_shift"] and not self.leaked:
            words = leak_words(words, self.params["leak_shift"], self.params["main_tap"])
            coefs = [coefficient_pair(word) for word in words]
            for tap in range(taps):
                model.store[base + tap] = words[tap]
            self.leaked = True
        if direction != 0:
            samples = [self.bank_read(current - tap) for tap in range(taps)]
            words = lms_update(words, samples, direction, shift)
            coefs = [coefficient_pair(word) for word in words]
            for tap in range(taps):
                model.store[base + tap] = words[tap]
        if index < usable:
            samples = [self.bank_read(current + 1 - tap) for tap in range(taps)]
            y = real_output(coefs, samples, self.params["average"])
            reference = model.reference[(current + 1) % BANK_WORDS]
            if reference is None:
                raise UnwrittenWord(f"pass reads unwritten reference word {(current + 1) % BANK_WORDS}")
            self.direction = sign(y - wrap(reference, 16))


class Trainer:
    """Cycle model of u_trn, stepped once per clk_core cycle with the unit's inputs.

    A capture, a pre-pass sample or an LMS loop is applied whole in the cycle in which
    the hardware starts it. Host accesses to words that such a step is changing can
    therefore differ from the hardware, which orders them by slot.
    """

    def __init__(self, taps=24):
        self.taps = taps
        self.lanes = taps // 8
        self.period = loop_period(taps)
        self.banks = [[None] * BANK_WORDS, [None] * BANK_WORDS]
        self.reference = [None] * BANK_WORDS
        self.store = [None] * (STORE_SETS * SET_WORDS)
        self.cycle = 0

        # registers
        self.control = CONTROL_RESET
        self.windows = [(0, 0), (512, 0)]
        self.lead = lead_reset(taps)
        self.leak_shift = 0
        self.main_tap = MAIN_TAP_RESET
        self.done_flag = 0
        self.abort_flag = 0
        self.passes = 0
        self.aborts = 0
        self.discards = 0
        self.schedule = 0
        self.step_offset = 0
        self.step_count = 0

        # input registers
        self.x_valid_q = 0
        self.field_start_q = 0
        self.cap_valid_q = 0
        self.cap_addr_q = 0
        self.cap_i_q = 0
        self.cap_q_q = 0
        self.lock_q = 0
        self.set_write_q = 0
        self.active_set_q = 0
        self.standard_q = 0

        # capture
        self.hold = 0
        self.capturing = 0
        self.field_count = 0
        self.cap_average = 0
        self.cap_bank = 0

        # pass
        self.state = IDLE
        self.wait_count = 0
        self.abort_q = 0
        self.pass_average = 0
        self.pass_set = 0
        self.pass_final = 0
        self.job = None
        self.unit = 0
        self.step = 0
        self.pass_done_q = 0

        # bursts
        self.load_pending = 0
        self.burst_armed = 0
        self.burst_reading = 0
        self.burst_lane = 0
        self.burst_index = 0
        self.burst_set = 0

        # host
        self.host_pending = 0
        self.host_request = None
        self.host_returns = []

        self.reg_rdata_q = 0
        self.coef_writes = []
        self.host_done = []
        self.pass_events = []

    # FIELDS

    @property
    def train_enable(self):
        return self.control & 1

    @property
    def auto_apply(self):
        return (self.control >> 1) & 1

    @property
    def prepass_enable(self):
        return (self.control >> 2) & 1

    @property
    def average_code(self):
        return (self.control >> 4) & 3

    @property
    def mu_shift(self):
        return (self.control >> 8) & 15

    @property
    def lock_fields(self):
        return (self.control >> 12) & 15

    @property
    def mu_final(self):
        return self.schedule & 15

    @property
    def step_passes(self):
        return 1 << ((self.schedule >> 4) & 3)

    @property
    def sweeps(self):
        return ((self.schedule >> 8) & 3) + 1

    @property
    def pass_shift(self):
        return self.mu_shift + self.step_offset

    def restart_schedule(self):
        self.step_offset = 0
        self.step_count = 0

    def advance_schedule(self):
        """Step after a completed pass: the shift rises by one every step_passes passes up to MU_FINAL."""
        if self.step_count + 1 < self.step_passes:
            self.step_count += 1
            return
        self.step_count = 0
        if self.pass_shift < self.mu_final:
            self.step_offset += 1

    def status(self):
        return (self.done_flag | (self.abort_flag << 1) | (int(self.state != IDLE) << 2)
                | (self.capturing << 3) | (self.cap_bank << 4) | (self.load_pending << 5)
                | (self.pass_set << 8))

    def register(self, address):
        if address == ADDR_CONTROL:
            return self.control
        if address in (ADDR_WINDOW0, ADDR_WINDOW1):
            start, length = self.windows[address - ADDR_WINDOW0]
            return start | (length << 16)
        if address == ADDR_LEAD:
            return self.lead
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_PASSES:
            return (self.passes & 0xFFFF) | ((self.aborts & 0xFFFF) << 16)
        if address == ADDR_DISCARDS:
            return self.discards & 0xFFFF
        if address == ADDR_SCHEDULE:
            return self.schedule | (self.pass_shift << 16)
        if address == ADDR_LEAKAGE:
            return self.leak_shift | (self.main_tap << 8)
        return 0

    # CYCLE

    def step_cycle(self, x_valid=0, cap_valid=0, cap_addr=0, cap_i=0, cap_q=0, field_start=0,
                   lock=0, set_write=0, active_set=0, standard=0, reg_wr=0, reg_addr=0,
                   reg_wdata=0, mem_req=0, mem_we=0, mem_sel=0, mem_addr=0, mem_wdata=0):
        t = self.cycle
        slot = t % 8
        outputs = {"pass_done": self.pass_done_q, "reg_rdata": self.reg_rdata_q}

        # capture control
        abort_event = self.set_write_q or not self.lock_q
        field_event = self.field_start_q
        enable = self.train_enable
        if abort_event:
            hold_next = 0
        elif field_event:
            hold_next = min(self.hold + 1, 15)
        else:
            hold_next = self.hold
        average_done = self.capturing and field_event and self.field_count == (1 << self.cap_average) - 1
        healthy = enable and not abort_event
        swap = average_done and healthy and self.state == IDLE
        discard = average_done and healthy and self.state != IDLE
        if self.capturing:
            start_new = field_event and healthy and average_done
        else:
            start_new = field_event and healthy and hold_next >= self.lock_fields
        if not healthy:
            capturing_next = 0
        elif start_new:
            capturing_next = 1
        else:
            capturing_next = self.capturing
        if start_new:
            field_count_next = 0
        elif self.capturing and field_event:
            field_count_next = (self.field_count + 1) & 3
        else:
            field_count_next = self.field_count
        cap_average_next = average_shift(self.average_code) if start_new else self.cap_average
        cap_bank_next = self.cap_bank ^ int(swap)

        if self.cap_valid_q and capturing_next:
            bank = self.banks[cap_bank_next]
            address = self.cap_addr_q
            if field_count_next == 0:
                sum_i, sum_q = self.cap_i_q, self.cap_q_q
            else:
                if bank[address] is None:
                    raise UnwrittenWord(f"capture adds to unwritten bank word {address}")
                old_i, old_q = split_word(bank[address])
                sum_i = saturate(old_i + self.cap_i_q, BANK_BITS)
                sum_q = saturate(old_q + self.cap_q_q, BANK_BITS)
            bank[address] = join_word(sum_i, sum_q)

        # load bursts
        burst_start = field_event and self.load_pending and self.state == IDLE and not self.burst_armed
        burst_read = None
        burst_lane_next = self.burst_lane
        burst_index_next = self.burst_index
        burst_reading_next = self.burst_reading
        burst_armed_next = self.burst_armed
        lane_go = self.burst_armed and not self.burst_reading and self.x_valid_q
        if self.burst_reading or lane_go:
            index = self.burst_index if self.burst_reading else 0
            burst_read = self.burst_lane * 8 + index
            if index == 7:
                burst_reading_next = 0
                burst_index_next = 0
                burst_lane_next = self.burst_lane + 1
                if self.burst_lane + 1 == self.lanes:
                    burst_armed_next = 0
                    burst_lane_next = 0
            else:
                burst_reading_next = 1
                burst_index_next = index + 1
        store_blocked = self.burst_armed and (self.burst_reading or lane_go)
        if burst_start:
            burst_armed_next = 1
            burst_lane_next = 0
            burst_index_next = 0
            burst_reading_next = 0
            self.burst_set = self.active_set_q
        if burst_read is not None:
            word = self.store[self.burst_set * SET_WORDS + burst_read]
            if word is None:
                raise UnwrittenWord(f"burst reads unwritten store word {self.burst_set * SET_WORDS + burst_read}")
            coef_i, coef_q = coefficient_pair(word)
            self.coef_writes.append((t + BURST_DELAY, burst_read, coef_i, coef_q))

        # pass sequencing
        state_next = self.state
        pass_done_next = 0
        abort_next = self.abort_q or (abort_event and self.state != IDLE)
        if self.state == IDLE:
            if swap:
                state_next = WAIT
                self.wait_count = self.lanes + 1
                self.pass_average = self.cap_average
        elif self.state == WAIT:
            if self.abort_q:
                state_next = IDLE
                self.finish(False)
                abort_next = 0
            elif self.x_valid_q:
                if self.wait_count == 1:
                    state_next = ALIGN
                    self.latch_pass()
                self.wait_count -= 1
        elif self.state == ALIGN:
            if self.abort_q:
                state_next = IDLE
                self.finish(False)
                abort_next = 0
            elif slot == 7:
                self.pass_events.append(("start", t + 1, self.job.params))
                if self.job.units:
                    state_next = RUN
                    self.unit = 0
                    self.step = 0
                else:
                    state_next = IDLE
                    pass_done_next = self.finish(True)
        elif self.state == RUN:
            unit = self.job.units[self.unit]
            if self.step == 0:
                self.job.run(unit)
            if self.step == unit[3] - 1:
                if self.abort_q:
                    state_next = IDLE
                    self.finish(False)
                    abort_next = 0
                elif self.unit == len(self.job.units) - 1:
                    state_next = IDLE
                    pass_done_next = self.finish(True)
                else:
                    self.unit += 1
                    self.step = 0
            else:
                self.step += 1
        if state_next == IDLE:
            abort_next = 0
        load_next = self.load_pending
        if burst_start:
            load_next = 0
        if self.set_write_q:
            load_next = 1
        if pass_done_next and self.auto_apply and self.pass_final and self.pass_set == self.active_set_q:
            load_next = 1

        # host accesses
        if self.host_returns and self.host_returns[0][0] == t:
            _, data = self.host_returns.pop(0)
            outputs["mem_done"] = 1
            outputs["mem_rdata"] = data
            self.host_done.append((t, data))
        if self.host_pending and slot == HOST_SLOT - 1:
            we, sel, address, wdata = self.host_request
            if not (sel == 3 and store_blocked):
                self.host_pending = 0
                data = self.host_access(we, sel, address, wdata)
                self.host_returns.append((t + 5, data))

        if mem_req:
            self.host_pending = 1
            self.host_request = (mem_we, mem_sel, mem_addr, mem_wdata)

        # registers
        self.reg_rdata_q = self.register(reg_addr)
        aborted = int(self.state != IDLE and state_next == IDLE and not pass_done_next)
        self.passes += pass_done_next
        self.aborts += aborted
        self.discards += int(discard)
        if self.set_write_q:
            self.restart_schedule()
        elif pass_done_next:
            self.advance_schedule()
        if reg_wr:
            self.write_register(reg_addr, reg_wdata)
        self.done_flag |= pass_done_next
        self.abort_flag |= aborted

        # state update
        self.hold = hold_next
        self.capturing = capturing_next
        self.field_count = field_count_next
        self.cap_average = cap_average_next
        self.cap_bank = cap_bank_next
        self.state = state_next
        self.abort_q = abort_next
        self.pass_done_q = pass_done_next
        self.load_pending = load_next
        self.burst_armed = burst_armed_next
        self.burst_reading = burst_reading_next
        self.burst_lane = burst_lane_next
        self.burst_index = burst_index_next

        self.x_valid_q = x_valid
        self.field_start_q = field_start
        self.cap_valid_q = cap_valid
        if cap_valid:
            self.cap_addr_q = cap_addr
            self.cap_i_q = cap_i
            self.cap_q_q = cap_q
        self.lock_q = lock
        self.set_write_q = set_write
        self.active_set_q = active_set
        self.standard_q = standard
        self.cycle += 1
        return outputs

    def latch_pass(self):
        self.pass_set = self.active_set_q
        self.pass_final = int(self.pass_shift >= self.mu_final)
        params = {
            "bank": self.cap_bank ^ 1,
            "set": self.active_set_q,
            "windows": list(self.windows),
            "lead": self.lead,
            "prepass": self.prepass_enable,
            "standard": self.standard_q if self.standard_q < len(trap.STANDARDS) else 0,
            "mu_shift": self.pass_shift,
            "sweeps": self.sweeps,
            "average": self.pass_average,
            "leak_shift": self.leak_shift + self.step_offset if self.leak_shift else 0,
            "main_tap": self.main_tap,
        }
        self.job = PassJob(self, params)

    def finish(self, completed):
        self.pass_events.append(("done" if completed else "abort", self.cycle + 1, None))
        return int(completed)

    def write_register(self, address, data):
        if address in (ADDR_CONTROL, ADDR_SCHEDULE):
            self.restart_schedule()
        if address == ADDR_CONTROL:
            self.control = data & 0xFF37
        elif address in (ADDR_WINDOW0, ADDR_WINDOW1):
            self.windows[address - ADDR_WINDOW0] = (data & 0x3FF, (data >> 16) & 0x7FF)
        elif address == ADDR_LEAD:
            self.lead = data & 0x3FF
        elif address == ADDR_SCHEDULE:
            self.schedule = data & 0x33F
        elif address == ADDR_LEAKAGE:
            self.leak_shift = data & 0xF
            self.main_tap = (data >> 8) & 0x1F
        elif address == ADDR_STATUS:
            self.done_flag &= ~data & 1
            self.abort_flag &= ~(data >> 1) & 1

    def host_access(self, we, sel, address, wdata):
        if sel == 2:
            memory, address, width = self.reference, address, 0xFFFF
        elif sel == 3:
            memory, address, width = self.store, address & 0x1FF, 0xFFFFFFFF
        else:
            memory, address, width = self.banks[sel], address, 0xFFFFFFFF
        if we:
            memory[address] = wdata & width
            return None
        return memory[address]
