import math

from vif.fixed import narrow, saturate, wrap

# TABLES AND COEFFICIENTS
TABLE_AMPLITUDE = 8191
NCO_INDEX_BITS = 10
HB1_PAIRS = [4714, -618]
HB2_PAIRS = [5088, -1390, 545, -193, 46]
CENTER_COEF = 4096  # center sample is added to itself, so 0.25 gives 0.5
ROT_STEPS = 36
ROT_ADVANCE = 29  # -7 steps of 1/36 turn
ROT_HALF_TURN = 18

# REGISTER ADDRESSES
REG_NCO_BASE = 0x010
REG_CPLL_CTRL = 0x011
REG_ENV_FLOOR = 0x012
REG_NCO_FREQ = 0x013
REG_CPLL_STATUS = 0x014

WEAK_SHIFT = 4
CTRL_RESET = (13 << 16) | (6 << 8) | (12 << 4)


def _half_up(value):
    return int(math.floor(value + 0.5 + 1e-9))


def _nco_quarter():
    size = 1 << (NCO_INDEX_BITS - 2)
    return [_half_up(TABLE_AMPLITUDE * math.sin(2 * math.pi * (a + 0.5) / (4 * size)))
            for a in range(size)]


NCO_QUARTER = _nco_quarter()


def nco_sine(index):
    size = len(NCO_QUARTER)
    quadrant = index // size
    address = index % size
    if quadrant & 1:
        address = size - 1 - address
    value = NCO_QUARTER[address]
    return -value if quadrant & 2 else value


def nco_cosine(index):
    return nco_sine((index + (1 << (NCO_INDEX_BITS - 2))) % (1 << NCO_INDEX_BITS))


def _rot_tables():
    quarter = [_half_up(TABLE_AMPLITUDE * math.cos(2 * math.pi * k / ROT_STEPS))
               for k in range(ROT_STEPS // 4 + 1)]

    def cosine(m):
        m %= ROT_STEPS
        if m <= 9:
            return quarter[m]
        if m <= 18:
            return -quarter[18 - m]
        if m <= 27:
            return -quarter[m - 18]
        return quarter[36 - m]

    return ([cosine(m) for m in range(ROT_STEPS)],
            [cosine(m - 9) for m in range(ROT_STEPS)])


ROT_COS, ROT_SIN = _rot_tables()


def sat32(value):
    return saturate(value, 32)


def freq_word(mhz, rate_mhz=54.0):
    return round(mhz / rate_mhz * (1 << 32)) & 0xFFFFFFFF


# NCO AND MIXER
class Nco:
    def __init__(self):
        self.accept_q = 0
        self.error_q = 0
        self.phase_q = 0
        self.data_q = 0
        self.cos_q = 0
        self.nsin_q = 0
        self.valid_a_q = 0
        self.prod_i_q = 0
        self.prod_q_q = 0
        self.valid_b_q = 0
        self.mix_i = 0
        self.mix_q = 0
        self.mix_valid = 0

    def clock(self, adc_valid, adc_data, freq):
        accept = adc_valid and not self.accept_q
        error = adc_valid and self.accept_q

        if self.valid_b_q:
            self.mix_i = narrow(self.prod_i_q, 11, 14)
            self.mix_q = narrow(self.prod_q_q, 11, 14)
        self.mix_valid = self.valid_b_q

        if self.valid_a_q:
            self.prod_i_q = self.data_q * self.cos_q
            self.prod_q_q = self.data_q * self.nsin_q
        self.valid_b_q = self.valid_a_q

        if accept:
            index = self.phase_q >> (32 - NCO_INDEX_BITS)
            self.data_q = adc_data
            self.cos_q = nco_cosine(index)
            self.nsin_q = -nco_sine(index)
            self.phase_q = (self.phase_q + freq) & 0xFFFFFFFF
        self.valid_a_q = int(accept)
        self.accept_q = int(accept)
        self.error_q = int(error)


# SECOND HALFBAND, ONE MULTIPLIER PER RAIL
class Halfband:
    def __init__(self, pairs):
        self.coefs = [CENTER_COEF] + list(pairs)
        self.pairs = len(pairs)
        self.phase_q = 0
        self.even_i = [0] * (2 * self.pairs)
        self.even_q = [0] * (2 * self.pairs)
        self.odd_i = [0] * self.pairs
        self.odd_q = [0] * self.pairs
        self.run_q = 0
        self.step_q = 0
        self.op_i_q = 0
        self.op_q_q = 0
        self.coef_q = 0
        self.first_a_q = 0
        self.last_a_q = 0
        self.valid_a_q = 0
        self.prod_i_q = 0
        self.prod_q_q = 0
        self.first_b_q = 0
        self.last_b_q = 0
        self.valid_b_q = 0
        self.acc_i_q = 0
        self.acc_q_q = 0
        self.done_q = 0
        self.out_i = 0
        self.out_q = 0
        self.out_valid = 0

    def clock(self, valid, in_i, in_q):
        if self.done_q:
            self.out_i = narrow(self.acc_i_q, 14, 14)
            self.out_q = narrow(self.acc_q_q, 14, 14)
        self.out_valid = self.done_q

        if self.valid_b_q:
            if self.first_b_q:
                self.acc_i_q = self.prod_i_q
                self.acc_q_q = self.prod_q_q
            else:
                self.acc_i_q = sat32(self.acc_i_q + self.prod_i_q)
                self.acc_q_q = sat32(self.acc_q_q + self.prod_q_q)
        self.done_q = int(self.valid_b_q and self.last_b_q)

        if self.valid_a_q:
            self.prod_i_q = self.op_i_q * self.coef_q
            self.prod_q_q = self.op_q_q * self.coef_q
            self.first_b_q = self.first_a_q
            self.last_b_q = self.last_a_q
        self.valid_b_q = self.valid_a_q

        if self.run_q:
            step = self.step_q
            if step == 0:
                self.op_i_q = 2 * self.odd_i[-1]
                self.op_q_q = 2 * self.odd_q[-1]
            else:
                near = self.pairs - step
                far = self.pairs + step - 1
                self.op_i_q = self.even_i[near] + self.even_i[far]
                self.op_q_q = self.even_q[near] + self.even_q[far]
            self.coef_q = self.coefs[step]
            self.first_a_q = int(step == 0)
            self.last_a_q = int(step == self.pairs)
        self.valid_a_q = self.run_q

        start = valid and self.phase_q
        if start:
            self.run_q = 1
            self.step_q = 0
        elif self.run_q:
            if self.step_q == self.pairs:
                self.run_q = 0
            else:
                self.step_q += 1

        if valid:
            if self.phase_q:
                self.even_i = [in_i] + self.even_i[:-1]
                self.even_q = [in_q] + self.even_q[:-1]
            else:
                self.odd_i = [in_i] + self.odd_i[:-1]
                self.odd_q = [in_q] + self.odd_q[:-1]
            self.phase_q ^= 1


# FIRST HALFBAND, ONE SHARED MULTIPLIER
class SharedHalfband:
    def __init__(self, pairs):
        self.near, self.far = pairs
        self.phase_q = 0
        self.even_i = [0] * 4
        self.even_q = [0] * 4
        self.odd_i = [0] * 2
        self.odd_q = [0] * 2
        self.center_i_q = 0
        self.center_q_q = 0
        self.run_q = 0
        self.step_q = 0
        self.op_q = 0
        self.coef_q = 0
        self.step_a_q = 0
        self.valid_a_q = 0
        self.prod_q = 0
        self.step_b_q = 0
        self.valid_b_q = 0
        self.acc_i_q = 0
        self.acc_q_q = 0
        self.done_q = 0
        self.out_i = 0
        self.out_q = 0
        self.out_valid = 0

    def clock(self, valid, in_i, in_q):
        if self.done_q:
            self.out_i = narrow(self.acc_i_q, 14, 14)
            self.out_q = narrow(self.acc_q_q, 14, 14)
        self.out_valid = self.done_q

        if self.valid_b_q:
            step = self.step_b_q
            base = (self.center_i_q << 13, self.center_q_q << 13, self.acc_i_q, self.acc_q_q)[step]
            total = sat32(base + self.prod_q)
            if step & 1:
                self.acc_q_q = total
            else:
                self.acc_i_q = total
        self.done_q = int(self.valid_b_q and self.step_b_q == 3)

        if self.valid_a_q:
            self.prod_q = self.op_q * self.coef_q
            self.step_b_q = self.step_a_q
        self.valid_b_q = self.valid_a_q

        if self.run_q:
            step = self.step_q
            line = self.even_q if step & 1 else self.even_i
            self.op_q = line[1] + line[2] if step & 2 else line[0] + line[3]
            self.coef_q = self.near if step & 2 else self.far
            self.step_a_q = step
        self.valid_a_q = self.run_q

        start = valid and self.phase_q
        if start:
            self.center_i_q = self.odd_i[1]
            self.center_q_q = self.odd_q[1]
            self.run_q = 1
            self.step_q = 0
        elif self.run_q:
            if self.step_q == 3:
                self.run_q = 0
            else:
                self.step_q += 1

        if valid:
            if self.phase_q:
                self.even_i = [in_i] + self.even_i[:-1]
                self.even_q = [in_q] + self.even_q[:-1]
            else:
                self.odd_i = [in_i] + self.odd_i[:-1]
                self.odd_q = [in_q] + self.odd_q[:-1]
            self.phase_q ^= 1


# CARRIER ROTATOR
class Rotator:
    def __init__(self):
        self.index_q = 0
        self.angle_q = 0
        self.in_i_q = 0
        self.in_q_q = 0
        self.run_q = 0
        self.step_q = 0
        self.op_a_q = 0
        self.op_b_q = 0
        self.step_a_q = 0
        self.valid_a_q = 0
        self.prod_q = 0
        self.step_b_q = 0
        self.valid_b_q = 0
        self.acc_i_q = 0
        self.acc_q_q = 0
        self.done_q = 0
        self.out_i = 0
        self.out_q = 0
        self.out_valid = 0

    def clock(self, valid, in_i, in_q, invert):
        if self.done_q:
            self.out_i = narrow(self.acc_i_q, 13, 14)
            self.out_q = narrow(self.acc_q_q, 13, 14)
        self.out_valid = self.done_q

        if self.valid_b_q:
            step = self.step_b_q
            if step == 0:
                self.acc_i_q = self.prod_q
            elif step == 1:
                self.acc_i_q = sat32(self.acc_i_q + self.prod_q)
            elif step == 2:
                self.acc_q_q = self.prod_q
            else:
                self.acc_q_q = sat32(self.acc_q_q + self.prod_q)
        self.done_q = int(self.valid_b_q and self.step_b_q == 3)

        if self.valid_a_q:
            self.prod_q = self.op_a_q * self.op_b_q
            self.step_b_q = self.step_a_q
        self.valid_b_q = self.valid_a_q

        if self.run_q:
            cosine = ROT_COS[self.angle_q]
            sine = ROT_SIN[self.angle_q]
            step = self.step_q
            self.op_a_q = (self.in_i_q, self.in_q_q, self.in_q_q, self.in_i_q)[step]
            self.op_b_q = (cosine, sine, cosine, -sine)[step]
            self.step_a_q = step
        self.valid_a_q = self.run_q

        if valid:
            self.run_q = 1
            self.step_q = 0
        elif self.run_q:
            if self.step_q == 3:
                self.run_q = 0
            else:
                self.step_q += 1

        if valid:
            self.in_i_q = in_i
            self.in_q_q = in_q
            self.angle_q = (self.index_q + (ROT_HALF_TURN if invert else 0)) % ROT_STEPS
            self.index_q = (self.index_q + ROT_ADVANCE) % ROT_STEPS


# CARRIER LOOP
class CarrierLoop:
    def __init__(self):
        self.base_q = 0
        self.ctrl_q = CTRL_RESET
        self.floor_q = 0
        self.phase_error_q = 0
        self.below_q = 0
        self.error_valid_q = 0
        self.prop_q = 0
        self.integ_q = 0
        self.sum_q = 0
        self.freq_q = 0
        self.pol_sum_q = 0
        self.pol_count_q = 0
        self.invert_q = 0
        self.flips_q = 0
        self.rdata_q = 0

    @property
    def loop_enable(self):
        return self.ctrl_q & 1

    @property
    def polarity_enable(self):
        return (self.ctrl_q >> 1) & 1

    def register(self, address):
        if address == REG_NCO_BASE:
            return self.base_q
        if address == REG_CPLL_CTRL:
            return self.ctrl_q
        if address == REG_ENV_FLOOR:
            return self.floor_q
        if address == REG_NCO_FREQ:
            return self.freq_q & 0xFFFFFFFF
        if address == REG_CPLL_STATUS:
            return (self.flips_q << 8) | (self.below_q << 1) | self.invert_q
        return 0

    def clock(self, x_valid, x_i, x_q, reg_wr=0, reg_addr=0, reg_wdata=0):
        loop_enable = self.loop_enable
        polarity_enable = self.polarity_enable
        kp = (self.ctrl_q >> 4) & 15
        ki = (self.ctrl_q >> 8) & 15
        interval_log2 = (self.ctrl_q >> 16) & 15
        rdata = self.register(reg_addr)

        self.freq_q = sat32(wrap(self.base_q, 32) + self.sum_q)
        self.sum_q = sat32(self.prop_q + self.integ_q)

        if not loop_enable:
            self.integ_q = 0
        elif self.error_valid_q and not self.below_q:
            self.integ_q = sat32(self.integ_q + (self.phase_error_q << ki))
        self.prop_q = (self.phase_error_q << kp) if loop_enable else 0

        if x_valid:
            envelope = abs(x_i) + abs(x_q)
            below = envelope < self.floor_q
            error = x_q if x_i >= 0 else -x_q
            if x_i < self.floor_q:
                error = (error + (1 << (WEAK_SHIFT - 1))) >> WEAK_SHIFT
            self.below_q = int(below)
            self.phase_error_q = 0 if below else error
        self.error_valid_q = int(x_valid)

        if not loop_enable or not polarity_enable:
            self.pol_sum_q = 0
            self.pol_count_q = 0
            if not loop_enable:
                self.invert_q = 0
        elif x_valid:
            total = sat32(self.pol_sum_q + x_i)
            if self.pol_count_q >= (1 << interval_log2) - 1:
                self.pol_sum_q = 0
                self.pol_count_q = 0
                if total < 0:
                    self.invert_q ^= 1
                    self.flips_q = (self.flips_q + 1) & 0xFF
            else:
                self.pol_sum_q = total
                self.pol_count_q += 1

        if reg_wr:
            if reg_addr == REG_NCO_BASE:
                self.base_q = reg_wdata & 0xFFFFFFFF
            elif reg_addr == REG_CPLL_CTRL:
                self.ctrl_q = reg_wdata & 0x000F0FF3
            elif reg_addr == REG_ENV_FLOOR:
                self.floor_q = reg_wdata & 0x7FFF
        self.rdata_q = rdata


# FRONT END
class FrontEnd:
    """One call of clock() is one clk_core cycle. Inputs are the values that
    u_nco sees in that cycle; outputs are the registered values after the edge."""

    def __init__(self):
        self.nco = Nco()
        self.hb1 = SharedHalfband(HB1_PAIRS)
        self.hb2 = Halfband(HB2_PAIRS)
        self.rot = Rotator()
        self.cpll = CarrierLoop()

    def clock(self, adc_valid, adc_data, reg_wr=0, reg_addr=0, reg_wdata=0):
        nco, hb1, hb2, rot, cpll = self.nco, self.hb1, self.hb2, self.rot, self.cpll
        freq = cpll.freq_q & 0xFFFFFFFF
        invert = cpll.invert_q
        mix = (nco.mix_valid, nco.mix_i, nco.mix_q)
        band1 = (hb1.out_valid, hb1.out_i, hb1.out_q)
        band2 = (hb2.out_valid, hb2.out_i, hb2.out_q)
        x = (rot.out_valid, rot.out_i, rot.out_q)

        nco.clock(adc_valid, adc_data, freq)
        hb1.clock(*mix)
        hb2.clock(*band1)
        rot.clock(*band2, invert)
        cpll.clock(*x, reg_wr, reg_addr, reg_wdata)

    def write(self, address, data):
        self.clock(0, 0, 1, address, data)

    def read(self, address):
        return self.cpll.register(address)
