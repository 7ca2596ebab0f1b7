#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from vif import trn  # noqa: E402

TAPS = 24
X_START = 40
X_PERIOD = 8
SYNC_DELAY = 9
FIELD_SAMPLES = 600
WINDOWS = ((0, 120), (512, 140))
WINDOW_POSITIONS = (50, 300)
SAFE_WORDS = range(900, 1000)
FIELDS = 19
GAP_FIELD = 9
GAP_SET = 2
GAPS = (400, 240)

X_VALID, SYNC, LOCK, REG_WRITE, REG_READ, SET_WRITE, HOST = range(1, 8)


def sample_cycle(sample):
    return X_START + X_PERIOD * sample


def field_cycle(field):
    return sample_cycle(field * FIELD_SAMPLES)


class Scenario:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.events = []

    def add(self, cycle, kind, a=0, b=0):
        self.events.append((cycle, kind, a, b))

    def host(self, cycle, we, sel, address, data=0):
        self.add(cycle, HOST, (we << 12) | (sel << 10) | address, data)

    def build(self, fields):
        generator = self.random

        # x stream and sync strobes
        for sample in range(fields * FIELD_SAMPLES):
            self.add(sample_cycle(sample), X_VALID)
            position = sample % FIELD_SAMPLES
            address = None
            for (start, length), first in zip(WINDOWS, WINDOW_POSITIONS):
                if first <= position < first + length:
                    address = start + position - first
            field_start = int(position == 0)
            if field_start or address is not None:
                cap_i = generator.randint(-3000, 3000)
                cap_q = generator.randint(-3000, 3000)
                if address is not None and generator.random() < 0.02:
                    cap_i = generator.choice((-8192, 8191))
                flags = (field_start << 12) | (int(address is not None) << 11) | (address or 0)
                self.add(sample_cycle(sample) + SYNC_DELAY, SYNC, flags,
                         (cap_i & 0x3FFF) | ((cap_q & 0x3FFF) << 16))
        return self

    def pause(self, cycle, length):
        self.events = [(time + length if time >= cycle else time, kind, a, b) for time, kind, a, b in self.events]

    def sort(self):
        self.events.sort(key=lambda event: (event[0], event[1]))


def control(enable=1, auto=1, prepass=1, average=1, mu=4, lock_fields=1):
    return enable | (auto << 1) | (prepass << 2) | (average << 4) | (mu << 8) | (lock_fields << 12)


def schedule(final=0, step_passes=1, sweeps=1):
    return final | ((step_passes.bit_length() - 1) << 4) | ((sweeps - 1) << 8)


def make_scenario(seed):
    scenario = Scenario(seed).build(fields=FIELDS)
    generator = scenario.random
    add = scenario.add

    # initial memory contents from the host
    cycle = 20
    for set_number in range(trn.STORE_SETS):
        for tap in range(trn.SET_WORDS):
            coef_i = generator.randint(-600, 600) + (3000 if tap == 2 else 0)
            coef_q = generator.randint(-600, 600)
            other = generator.getrandbits(32) & 0xC000C000
            scenario.host(cycle, 1, 3, set_number * 32 + tap,
                          other | (coef_i & 0x3FFF) | ((coef_q & 0x3FFF) << 16))
    # set 1 trains first: taps at the ends of the range and in the leakage's dead band
    for tap, coef_i, coef_q in ((2, -8192, 0), (5, 8191, -8192), (9, -1, 0), (10, 1, -1)):
        scenario.host(cycle, 1, 3, 32 + tap, (coef_i & 0x3FFF) | ((coef_q & 0x3FFF) << 16))
    for start, length in WINDOWS:
        for address in range(start, start + length + 1):
            scenario.host(cycle, 1, 2, address, generator.randint(-2500, 2500) & 0xFFFF)

    # registers and lock
    add(25, REG_READ, trn.ADDR_WINDOW1)
    add(26, REG_READ, trn.ADDR_LEAKAGE)
    add(30, REG_WRITE, trn.ADDR_WINDOW0, WINDOWS[0][0] | (WINDOWS[0][1] << 16))
    add(31, REG_WRITE, trn.ADDR_WINDOW1, WINDOWS[1][0] | (WINDOWS[1][1] << 16))
    add(32, REG_WRITE, trn.ADDR_CONTROL, control(mu=3))
    add(33, REG_READ, trn.ADDR_CONTROL)
    add(34, REG_READ, trn.ADDR_LEAD)
    add(35, REG_WRITE, trn.ADDR_SCHEDULE, schedule(final=3, sweeps=2))
    add(36, REG_READ, trn.ADDR_SCHEDULE)
    add(37, REG_WRITE, trn.ADDR_LEAKAGE, 1 | (2 << 8))
    add(38, REG_READ, trn.ADDR_LEAKAGE)
    add(field_cycle(0) + 100, LOCK, 1)
    add(field_cycle(0) + 200, SET_WRITE, 1, 0)

    # host traffic to every memory while passes run
    for field in range(3, 14):
        for index in range(40):
            cycle = field_cycle(field) + 37 + index * 97
            sel = index % 4
            address = SAFE_WORDS[generator.randrange(len(SAFE_WORDS))]
            if sel == 3:
                address = 5 * 32 + generator.randrange(32)
            if sel == 2:
                address = WINDOWS[index % 2][0] + generator.randrange(WINDOWS[index % 2][1])
                scenario.host(cycle, 0, sel, address)
            elif index % 3 == 0:
                scenario.host(cycle, 0, sel, address)
            else:
                scenario.host(cycle, 1, sel, address, generator.getrandbits(32))
        for offset in (12, 16, 21, 30):
            scenario.host(field_cycle(field) + offset, 0, 3, generator.randrange(3 * 32, 512))
        add(field_cycle(field) + 4000, REG_READ, trn.ADDR_STATUS)
        add(field_cycle(field) + 4001, REG_READ, trn.ADDR_PASSES)
        add(field_cycle(field) + 4002, REG_READ, trn.ADDR_DISCARDS)
        add(field_cycle(field) + 4003, REG_READ, trn.ADDR_SCHEDULE)

    # second pass is stopped by a set write, the third by a loss of lock
    add(field_cycle(8) + 1500, SET_WRITE, 2, 1)
    add(field_cycle(8) + 1600, REG_WRITE, trn.ADDR_CONTROL, control(average=0, mu=2))
    add(field_cycle(8) + 1601, REG_WRITE, trn.ADDR_SCHEDULE, schedule(final=3))
    add(field_cycle(8) + 1602, REG_WRITE, trn.ADDR_LEAKAGE, 4 | (30 << 8))
    add(field_cycle(8) + 1603, REG_READ, trn.ADDR_LEAKAGE)
    add(field_cycle(10) + 3000, LOCK, 0)
    add(field_cycle(10) + 3600, LOCK, 1)
    add(field_cycle(10) + 3700, REG_WRITE, trn.ADDR_STATUS, 3)
    add(field_cycle(17) + 100, REG_WRITE, trn.ADDR_CONTROL, control(enable=0, average=0, mu=2))
    add(field_cycle(FIELDS) - 50, REG_READ, trn.ADDR_STATUS)
    add(field_cycle(FIELDS) - 49, REG_READ, trn.ADDR_PASSES)
    add(field_cycle(FIELDS) - 48, REG_READ, trn.ADDR_DISCARDS)

    # final contents of every memory
    cycle = field_cycle(FIELDS)
    for sel, words in ((0, 1024), (1, 1024), (2, 1024), (3, 512)):
        for address in range(words):
            scenario.host(cycle, 0, sel, address)
    scenario.sort()
    return scenario


def make_gap_scenario(seed):
    scenario = make_scenario(seed)
    generator = scenario.random
    base = GAP_SET * trn.SET_WORDS

    def word():
        return (generator.randint(-4000, 4000) & 0x3FFF) | ((generator.randint(-4000, 4000) & 0x3FFF) << 16)

    # The field-9 burst loads set 2 and reads lane l on x sample 2 + l of the field. The stream
    # stops before samples 3 and 4, and every later event is delayed with it.
    first_stop = sample_cycle(GAP_FIELD * FIELD_SAMPLES + 3)
    scenario.pause(first_stop, GAPS[0])
    first_resume = first_stop + GAPS[0]
    second_stop = first_resume + X_PERIOD
    scenario.pause(second_stop, GAPS[1])
    second_resume = second_stop + GAPS[1]

    # first gap: the read lane, both unread lanes and another set
    for index, (we, address) in enumerate(((1, base + 3), (1, base + 12), (0, base + 3), (1, base + 20),
                                           (0, base + 12), (0, 7 * trn.SET_WORDS + 5))):
        scenario.host(first_stop + 40 + 24 * index, we, 3, address, word() if we else 0)

    # a write whose host slot falls in the read of lane 1
    scenario.host(first_resume, 1, 3, base + 12, word())

    # second gap: lane 2 still to come
    for index, (we, address) in enumerate(((1, base + 20), (0, base + 12), (0, base + 20))):
        scenario.host(second_stop + 40 + 24 * index, we, 3, address, word() if we else 0)

    # a read whose host slot falls in the read of lane 2
    scenario.host(second_resume, 0, 3, base + 20)
    scenario.sort()
    return scenario


CASES = {"trn": make_scenario, "trn_gap": make_gap_scenario}


def run(scenario, taps=TAPS):
    model = trn.Trainer(taps)
    events = scenario.events
    host_queue = [event for event in events if event[1] == HOST]
    other = [event for event in events if event[1] != HOST]
    host_expect = []
    register_expect = []
    lock = 0
    active_set = 0
    standard = 0
    position = 0
    host_index = 0
    host_busy = False
    register_reads = {}
    end = max(event[0] for event in events) + 200
    cycle = 0
    while cycle < end or host_index < len(host_queue) or host_busy:
        inputs = {"lock": lock, "active_set": active_set, "standard": standard}
        read_address = None
        while position < len(other) and other[position][0] == cycle:
            _, kind, a, b = other[position]
            position += 1
            if kind == X_VALID:
                inputs["x_valid"] = 1
            elif kind == SYNC:
                inputs["field_start"] = (a >> 12) & 1
                inputs["cap_valid"] = (a >> 11) & 1
                inputs["cap_addr"] = a & 0x3FF
                inputs["cap_i"] = trn.wrap(b & 0x3FFF, 14)
                inputs["cap_q"] = trn.wrap((b >> 16) & 0x3FFF, 14)
            elif kind == LOCK:
                lock = a
                inputs["lock"] = a
            elif kind == REG_WRITE:
                inputs.update(reg_wr=1, reg_addr=a, reg_wdata=b)
            elif kind == REG_READ:
                inputs["reg_addr"] = a
                read_address = a
            elif kind == SET_WRITE:
                active_set = a
                standard = b
                inputs.update(set_write=1, active_set=a, standard=b)
        if not host_busy and host_index < len(host_queue) and host_queue[host_index][0] <= cycle:
            _, _, a, b = host_queue[host_index]
            host_index += 1
            host_busy = True
            inputs.update(mem_req=1, mem_we=(a >> 12) & 1, mem_sel=(a >> 10) & 3, mem_addr=a & 0x3FF,
                          mem_wdata=b)
            issue = cycle
        outputs = model.step_cycle(**inputs)
        if outputs.get("mem_done"):
            data = outputs["mem_rdata"]
            host_expect.append((cycle, cycle - issue, 0 if data is None else data, 0 if data is None else 1))
            host_busy = False
        if cycle - 1 in register_reads:
            register_expect.append((cycle, register_reads.pop(cycle - 1), outputs["reg_rdata"]))
        if read_address is not None:
            register_reads[cycle] = read_address
        cycle += 1
    return model, host_expect, register_expect, cycle


def write_hex(path, words, width=8):
    with open(path, "w") as handle:
        handle.write(f"// generated by model/{Path(__file__).name}\n")
        for word in words:
            handle.write(f"{word & ((1 << (4 * width)) - 1):0{width}x}\n")


def write_case(name, scenario, out, taps):
    out.mkdir(parents=True, exist_ok=True)
    model, host_expect, register_expect, cycles = run(scenario, taps)

    stimulus = []
    for cycle, kind, a, b in scenario.events:
        stimulus += [cycle, kind, a, b]
    write_hex(out / "stimulus.hex", stimulus)
    coef = []
    for cycle, tap, coef_i, coef_q in model.coef_writes:
        coef += [cycle, tap, ((coef_q & 0x3FFF) << 16) | (coef_i & 0x3FFF)]
    write_hex(out / "coef.hex", coef)
    host = []
    for cycle, latency, data, care in host_expect:
        host += [cycle, data, care]
    write_hex(out / "host.hex", host)
    registers = []
    for cycle, address, data in register_expect:
        registers += [cycle, address, data]
    write_hex(out / "registers.hex", registers)
    done = [event[1] for event in model.pass_events if event[0] == "done"]
    write_hex(out / "done.hex", done)
    counts = [len(scenario.events), len(model.coef_writes), len(host_expect), len(register_expect), len(done),
              cycles]
    write_hex(out / "counts.hex", counts)

    events = model.pass_events
    for (kind, start, params), (end_kind, end, _) in zip(events, events[1:]):
        if kind != "start" or end_kind != "done":
            continue
        duration = trn.pass_cycles(taps, params["windows"], params["lead"], params["prepass"], params["sweeps"])
        if end - start != duration:
            raise SystemExit(f"{name}: pass from cycle {start} took {end - start} cycles, formula gives {duration}")

    for kind, cycle, params in model.pass_events:
        detail = "" if params is None else f" set {params['set']} bank {params['bank']} shift {params['mu_shift']}"
        print(f"{name}: pass {kind} at cycle {cycle}{detail}")
    print(f"{name}: {len(model.coef_writes)} coefficient writes, {len(host_expect)} host accesses, "
          f"longest host access {max(latency for _, latency, _, _ in host_expect)} cycles, "
          f"{model.discards} averages discarded, {cycles} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=CASES, action="append", help="write this case alone (default every case)")
    parser.add_argument("--out", help="folder of a single case (default tests/cases/units/CASE)")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--taps", type=int, default=TAPS, choices=(16, 24, 32))
    args = parser.parse_args()
    names = args.case or list(CASES)
    if args.out and len(names) != 1:
        parser.error("--out takes a single --case")

    for name in names:
        out = Path(args.out) if args.out else Path(__file__).resolve().parent.parent / "tests/cases/units" / name
        write_case(name, CASES[name](args.seed), out, args.taps)


if __name__ == "__main__":
    main()
