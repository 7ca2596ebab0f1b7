from collections import deque
from dataclasses import dataclass, field

from vif import agc, eq, farrow, frontend, interp, regs, sync, trap, trn
from vif.fixed import saturate

# OPERATION KINDS
WRITE = 0
READ = 1
CORE_RESET = 2
HOST_RESET = 3
WAIT_IRQ = 4

# GLOBAL REGISTERS
ID = regs.ID
CONTROL = regs.CONTROL
STANDARD = regs.STANDARD
ACTIVE_SET = regs.ACTIVE_SET
STATUS = regs.STATUS
IRQ_MASK = regs.IRQ_MASK
STATUS_PASS_DONE = regs.STATUS_PASS_DONE

# RESET OPERATION FLAGS
RESET_IN_ACCESS = 1 << 17

# BACK-END REGISTERS
LINE_LENGTH = 0x040
FIELD_LINES = 0x041
SLICE_LEVEL = 0x042
LOOP_GAIN = 0x043
TIP_START = 0x044
TIP_LENGTH = 0x045
TEST_START = 0x046
TEST_LENGTH = 0x047
AGC_WINDOW = 0x048
OUT_SAMPLES = 0x049
SLICE_HYSTERESIS = 0x04E
SLICE_BLACK = 0x04F
AGC_CONTROL = 0x050
AGC_TARGET = 0x051
AGC_GAIN = 0x052
SYNC_LENGTH = 0x053
VIDEO_OFFSET = 0x058

# MEMORY WINDOW
WINDOW_SELECT = regs.WINDOW_SELECT
WINDOW_POINTER = regs.WINDOW_POINTER
WINDOW_DATA = regs.WINDOW_DATA
REFERENCE = 2
STORE = 3
SET_WORDS = trn.SET_WORDS
TRAINER_STATUS = trn.ADDR_STATUS

EQ_TAPS = 16
GAIN_RESET = agc.REGISTERS["gain"]

# PIPELINE TIMING
X_TO_UNITS = 1       # x leaves u_rot and reaches u_eq, u_sync and u_trn in the next cycle
SYNC_DELAY = 9       # x_valid_i of u_sync to its capture and field outputs
INTERP_DELAY = 10    # strobe of u_sync to the word of the sample two earlier at u_trn
FRAME_END = 9        # cycles after x_valid_i of u_eq by which every write of its frame is known
HOST_CYCLES = 48     # nominal clk_core cycles from a host request to its effect in the core
DRAIN_CYCLES = 512
SETTLE_CYCLES = 16


@dataclass
class Op:
    index: int
    kind: int
    address: int = 0
    data: int = 0


@dataclass
class Expected:
    bb: list = field(default_factory=list)
    vid: list = field(default_factory=list)
    agc: list = field(default_factory=list)
    ops: list = field(default_factory=list)
    x: list = field(default_factory=list)
    y: list = field(default_factory=list)
    sync: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    loads: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    captures: list = field(default_factory=list)


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def backend_settings(registers):
    def value(address):
        return registers.get(address, 0)

    sync_registers = dict(sync.REGISTERS)
    if LINE_LENGTH in registers:
        sync_registers["line_length"] = value(LINE_LENGTH) & 0x3FF
    if FIELD_LINES in registers:
        sync_registers["field_lines"] = value(FIELD_LINES) & 0x3FF
    if SLICE_LEVEL in registers:
        sync_registers["slice_level"] = saturate(signed(value(SLICE_LEVEL), 32), 14)
    if LOOP_GAIN in registers:
        sync_registers["phase_shift"] = value(LOOP_GAIN) & 0xF
        sync_registers["frequency_shift"] = (value(LOOP_GAIN) >> 4) & 0xF
    if TIP_START in registers:
        sync_registers["tip_sample"] = value(TIP_START) & 0x3FF
        sync_registers["tip_line"] = (value(TIP_START) >> 16) & 0x3FF
    if TIP_LENGTH in registers:
        sync_registers["tip_length"] = value(TIP_LENGTH) & 0x1FF
    if TEST_START in registers:
        sync_registers["test_sample"] = value(TEST_START) & 0x3FF
        sync_registers["test_line"] = (value(TEST_START) >> 16) & 0x3FF
    if TEST_LENGTH in registers:
        sync_registers["test_length"] = value(TEST_LENGTH) & 0x1FF
    if AGC_WINDOW in registers:
        sync_registers["agc_sample"] = value(AGC_WINDOW) & 0x3FF
        sync_registers["agc_length"] = (value(AGC_WINDOW) >> 16) & 0x3FF
    if OUT_SAMPLES in registers:
        sync_registers["out_samples"] = value(OUT_SAMPLES) & 0x3FF
    if SLICE_HYSTERESIS in registers:
        sync_registers["slice_hysteresis"] = value(SLICE_HYSTERESIS) & 0x1FFF
    if SLICE_BLACK in registers:
        sync_registers["slice_black"] = value(SLICE_BLACK) & 0x3FF
    if SYNC_LENGTH in registers:
        sync_registers["sync_length"] = value(SYNC_LENGTH) & 0x3FF

    agc_registers = dict(agc.REGISTERS)
    if AGC_CONTROL in registers:
        agc_registers["enable"] = value(AGC_CONTROL) & 1
        agc_registers["peak_white"] = (value(AGC_CONTROL) >> 1) & 1
        agc_registers["step"] = (value(AGC_CONTROL) >> 4) & 0xF
    if AGC_TARGET in registers:
        agc_registers["target"] = saturate(signed(value(AGC_TARGET), 32), 14)
    if AGC_GAIN in registers:
        agc_registers["gain"] = value(AGC_GAIN) & 0x3FF

    offset = signed(value(VIDEO_OFFSET), 12)
    return sync_registers, agc_registers, offset


class Chain:
    def __init__(self, taps=EQ_TAPS, slot_phase=0, host_cycles=HOST_CYCLES, align=True):
        self.taps = taps
        self.align = align
        self.slot_phase = slot_phase
        self.host_cycles = host_cycles
        self.port = regs.RegisterPort(self.memory_access, self.bus_write, self.bus_read)
        self.trainer = trn.Trainer(taps)
        self.front = None
        self.registers = {}
        self.expected = Expected()
        self.gain_shown = GAIN_RESET
        self.set_write = 0
        self.flowing = False
        self.abandon_next = False

    # CORE RESET

    def reset_core(self):
        memories = (self.trainer.banks, self.trainer.reference, self.trainer.store)
        self.trainer = trn.Trainer(self.taps)
        self.trainer.banks, self.trainer.reference, self.trainer.store = memories
        self.trainer.cycle = self.slot_phase
        self.port.core_reset()
        self.registers = {}
        self.front = frontend.FrontEnd()
        self.show_gain(GAIN_RESET)

    # REGISTER BUS AND MEMORY WINDOW

    def memory_access(self, write, select, address, data):
        value = self.trainer.host_access(write, select, address, data)
        if not write and value is None:
            raise ModelError(f"read of memory {select} word {address}, which was never written")
        return value or 0

    def bus_write(self, address, data):
        if address == TRAINER_STATUS:
            self.trainer.write_register(address, data)
            return
        if self.flowing and not 0x030 <= address < 0x040:
            raise ModelError(f"datapath register {address:#05x} written while samples flow")
        self.registers[address] = data
        if address < 0x020:
            self.front.write(address, data)
        elif 0x030 <= address < 0x040:
            self.trainer.write_register(address, data)

    def bus_read(self, address):
        if address < 0x020:
            return self.front.read(address)
        if 0x030 <= address < 0x040:
            return self.trainer.register(address)
        raise ModelError(f"no model read-back for register {address:#05x}")

    # HOST OPERATIONS

    def perform(self, op):
        port = self.port
        if self.abandon_next:
            self.abandon_next = False
        elif op.kind == WRITE:
            if op.address == STANDARD and self.flowing:
                raise ModelError("STANDARD written while samples flow")
            if port.write(op.address, op.data):
                self.set_write = 1
                if not self.flowing:
                    for pulse in (1, 0):
                        self.trainer.step_cycle(set_write=pulse, active_set=port.active_set,
                                                standard=port.standard)
        elif op.kind == READ:
            op.data = port.read(op.address)
        elif op.kind == HOST_RESET:
            port.host_reset()
            self.abandon_next = bool(op.data & RESET_IN_ACCESS)
        self.expected.ops.append(op)

    def show_gain(self, gain):
        if gain != self.gain_shown:
            self.expected.agc.append(gain)
            self.gain_shown = gain

    # ONE STRETCH OF SAMPLES

    def segment(self, adc, first, last, background):
        port = self.port
        trainer = self.trainer
        front = self.front
        expected = self.expected
        standard = port.standard
        sync_registers, agc_registers, offset = backend_settings(self.registers)

        for _ in range(SETTLE_CYCLES):
            front.clock(0, 0)
            trainer.step_cycle(active_set=port.active_set, standard=standard)
        self.flowing = True

        line = sync.Sync(sync_registers, standard, self.taps)
        gain = agc.Agc(agc_registers, standard)
        self.show_gain(gain.gain)
        aligner = interp.Interpolator()
        equalizer = eq.Equalizer(self.taps)
        notch = trap.Trap(standard)
        resampler = farrow.Farrow(standard, offset)

        queue = deque(background)
        ready = 0              # cycle from which the next host operation may start
        waiting_irq = False
        arrivals = []          # cycle of x_valid_i at u_eq, per sample
        unit_inputs = {}       # cycle -> inputs of u_trn
        sync_states = []
        writes = deque()
        stepped = 0
        lock = 0
        field_starts = 0

        sample = first
        cycle = 0
        idle = 0
        while sample < last or idle < DRAIN_CYCLES:
            # host operations
            self.set_write = 0
            if waiting_irq and port.irq:
                waiting_irq = False
                ready = cycle + self.host_cycles
            while queue and not waiting_irq and cycle >= ready and queue[0].index <= sample:
                op = queue.popleft()
                if op.kind == WAIT_IRQ:
                    waiting_irq = True
                    expected.ops.append(op)
                    continue
                self.perform(op)
                ready = cycle + self.host_cycles

            # front end
            valid = sample < last and cycle % 2 == 0
            front.clock(int(valid), int(adc[sample]) if valid else 0)
            if front.nco.error_q:
                port.event(adc_error=True)
            if valid:
                sample += 1
                idle = 0
            else:
                idle += 1

            # x to the units
            inputs = unit_inputs.pop(cycle, {})
            if front.rot.out_valid:
                arrival = cycle + X_TO_UNITS
                x_i, x_q = front.rot.out_i, front.rot.out_q
                arrivals.append(arrival)
                expected.x.append((x_i, x_q))
                state = line.step(x_i, x_q)
                sync_states.append(state)
                expected.sync.append(state)
                unit_inputs.setdefault(arrival, {})["x_valid"] = 1
                late = unit_inputs.setdefault(arrival + SYNC_DELAY, {})
                late["lock"] = state["lock"]
                aligned = aligner.step(x_i, x_q, state["capture"], state["address"], state["phase"])
                if not self.align:
                    if state["capture"]:
                        late.update(cap_valid=1, cap_addr=state["address"], cap_i=x_i, cap_q=x_q)
                        expected.captures.append((len(expected.x) - 1, state["address"], x_i, x_q))
                elif aligned is not None:
                    address, cap_i, cap_q = aligned
                    unit_inputs.setdefault(arrival + SYNC_DELAY + INTERP_DELAY, {}).update(
                        cap_valid=1, cap_addr=address, cap_i=cap_i, cap_q=cap_q)
                    expected.captures.append((len(expected.x) - 1, address, cap_i, cap_q))
                if state["field_start"]:
                    late["field_start"] = 1
                    field_starts += 1
            if "lock" in inputs:
                lock = inputs["lock"]

            # trainer
            skew = trainer.cycle - cycle
            outputs = trainer.step_cycle(x_valid=inputs.get("x_valid", 0), cap_valid=inputs.get("cap_valid", 0),
                               cap_addr=inputs.get("cap_addr", 0), cap_i=inputs.get("cap_i", 0),
                               cap_q=inputs.get("cap_q", 0), field_start=inputs.get("field_start", 0),
                               lock=lock, set_write=self.set_write, active_set=port.active_set,
                               standard=standard)
            if outputs["pass_done"]:
                port.event(pass_done=True)
            while trainer.coef_writes:
                when, tap, coef_i, coef_q = trainer.coef_writes.pop(0)
                writes.append((when - skew, tap, coef_i, coef_q))
            while trainer.pass_events:
                kind, when, params = trainer.pass_events.pop(0)
                expected.passes.append((kind, when - skew, field_starts, params["set"] if params else None))

            # coefficient writes into the frames of u_eq
            while writes and writes[0][0] <= cycle:
                when, tap, coef_i, coef_q = writes.popleft()
                frame = max((n for n in range(stepped, len(arrivals)) if arrivals[n] < when), default=None)
                if frame is None:
                    raise ModelError(f"coefficient write in cycle {when} outside any frame")
                equalizer.write(tap, coef_i, coef_q, frame, when - arrivals[frame])
                expected.loads.append((frame, tap))

            # equalizer and back end, once a frame is complete
            while stepped < len(arrivals) and cycle >= arrivals[stepped] + FRAME_END:
                x_i, x_q = expected.x[len(expected.x) - len(arrivals) + stepped]
                state = sync_states[stepped]
                y_i, y_q = equalizer.step(x_i, x_q)
                expected.y.append((y_i, y_q))
                expected.bb.append(((y_i & 0x3FFF) << 14) | (y_q & 0x3FFF))
                result = resampler.step(notch.step(y_i), state)
                if result is not None:
                    hs, vs, data = result
                    expected.vid.append((hs << 13) | (vs << 12) | (data & 0xFFF))
                self.show_gain(gain.step(state["level"], state["agc_window"], state["line_start"]))
                stepped += 1
            cycle += 1

        while queue:
            op = queue.popleft()
            if op.kind == WAIT_IRQ:
                raise ModelError("run ends while waiting for host_irq")
            self.perform(op)
        self.flowing = False
        expected.segments.append((first, last, len(arrivals)))

    # WHOLE RUN

    def run(self, adc, ops):
        ops = sorted(ops, key=lambda op: op.index)
        holds = sorted({0} | {op.index for op in ops if op.kind == CORE_RESET})
        bounds = holds + [len(adc)]
        self.reset_core()
        for number, first in enumerate(holds):
            last = bounds[number + 1]
            for op in (op for op in ops if op.index == first):
                if op.kind == CORE_RESET:
                    self.reset_core()
                    self.expected.ops.append(op)
                else:
                    self.perform(op)
            later = [op for op in ops if first < op.index < last]
            self.segment(adc, first, last, later)
        return self.expected


def run(adc, ops, taps=EQ_TAPS, slot_phase=0, host_cycles=HOST_CYCLES, align=True):
    return Chain(taps, slot_phase, host_cycles, align).run(adc, ops)
