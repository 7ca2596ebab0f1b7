from vif.fixed import saturate

GAIN_BITS = 10
GAIN_MAX = (1 << GAIN_BITS) - 1
STANDARD_L = 3

REGISTERS = {
    "enable": 1,
    "peak_white": 0,
    "step": 1,
    "target": 6144,
    "gain": 512,
}


class Agc:
    def __init__(self, registers=None, standard=0):
        self.registers = dict(REGISTERS)
        if registers:
            self.registers.update(registers)
        self.standard = standard
        self.gain = self.registers["gain"]
        self.sum = 0
        self.extreme = 0
        self.seen = 0

    def step(self, level, window, line_start):
        r = self.registers

        # GAIN UPDATE
        if line_start:
            if r["enable"] and self.seen:
                if r["peak_white"]:
                    difference = self.extreme - r["target"]
                else:
                    difference = self.sum
                if difference > 0:
                    self.gain = max(self.gain - r["step"], 0)
                elif difference < 0:
                    self.gain = min(self.gain + r["step"], GAIN_MAX)
            self.sum = 0
            self.seen = 0

        # WINDOW MEASUREMENT
        if window:
            self.sum = saturate(self.sum + level - r["target"], 32)
            if not self.seen:
                self.extreme = level
            elif self.standard == STANDARD_L:
                self.extreme = max(self.extreme, level)
            else:
                self.extreme = min(self.extreme, level)
            self.seen = 1

        return self.gain


def run(sync_outputs, registers=None, standard=0):
    agc = Agc(registers, standard)
    return [agc.step(s["level"], s["agc_window"], s["line_start"]) for s in sync_outputs]
