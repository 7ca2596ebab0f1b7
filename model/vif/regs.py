# GLOBAL REGISTERS
ID = 0x000
CONTROL = 0x001
STANDARD = 0x002
ACTIVE_SET = 0x003
STATUS = 0x004
IRQ_MASK = 0x005
IRQ = 0x006

ID_VALUE = 0x56494601
STANDARD_LAST = 4
STATUS_ADC_ERROR = 1
STATUS_PASS_DONE = 2
MASKS = {CONTROL: 0x1, STANDARD: 0x7, ACTIVE_SET: 0xF, IRQ_MASK: 0x3}

# MEMORY WINDOW
WINDOW_SELECT = 0x100
WINDOW_POINTER = 0x101
WINDOW_DATA = 0x102
POINTER_MASK = 0x3FF


def own_register(address):
    return address < 0x010


def bus_register(address):
    return 0x010 <= address < WINDOW_SELECT


class RegisterPort:
    """The register port as the host sees it, one access at a time.

    memory(write, select, address, data) performs a window access and returns
    the read word. bus_write(address, data) and bus_read(address) reach the
    units' registers in 0x010 to 0x0FF.
    """

    def __init__(self, memory, bus_write=None, bus_read=None):
        self.memory = memory
        self.bus_write = bus_write or (lambda address, data: None)
        self.bus_read = bus_read or (lambda address: 0)
        self.select = 0
        self.pointer = 0
        self.core_reset()

    # RESETS

    def core_reset(self):
        self.control = 0
        self.standard = 0
        self.active_set = 0
        self.status = 0
        self.irq_mask = 0
        self.set_writes = 0

    def host_reset(self):
        self.select = 0
        self.pointer = 0

    # EVENTS FROM THE UNITS

    def event(self, adc_error=False, pass_done=False):
        if adc_error:
            self.status |= STATUS_ADC_ERROR
        if pass_done:
            self.status |= STATUS_PASS_DONE

    @property
    def pending(self):
        return self.status & self.irq_mask

    @property
    def irq(self):
        return int(bool(self.control & 1 and self.pending))

    # ACCESSES

    def window(self, write, data=0):
        address = self.pointer
        self.pointer = (self.pointer + 1) & POINTER_MASK
        return self.memory(write, self.select, address, data)

    def write(self, address, data):
        """Perform a host write. Returns True when it pulses set_write."""
        data &= 0xFFFFFFFF
        if address == WINDOW_SELECT:
            self.select = data & 3
        elif address == WINDOW_POINTER:
            self.pointer = data & POINTER_MASK
        elif address == WINDOW_DATA:
            self.window(1, data)
        elif bus_register(address):
            self.bus_write(address, data)
        elif address == CONTROL:
            self.control = data & MASKS[CONTROL]
        elif address == STANDARD:
            if data & 7 > STANDARD_LAST:
                return False
            self.standard = data & 7
            self.set_writes += 1
            return True
        elif address == ACTIVE_SET:
            self.active_set = data & MASKS[ACTIVE_SET]
            self.set_writes += 1
            return True
        elif address == STATUS:
            self.status &= ~data & 3
        elif address == IRQ_MASK:
            self.irq_mask = data & MASKS[IRQ_MASK]
        return False

    def read(self, address):
        if address == WINDOW_SELECT:
            return self.select
        if address == WINDOW_POINTER:
            return self.pointer
        if address == WINDOW_DATA:
            return self.window(0) & 0xFFFFFFFF
        if bus_register(address):
            return self.bus_read(address) & 0xFFFFFFFF
        own = {
            ID: ID_VALUE,
            CONTROL: self.control,
            STANDARD: self.standard,
            ACTIVE_SET: self.active_set,
            STATUS: self.status,
            IRQ_MASK: self.irq_mask,
            IRQ: self.irq << 2 | self.pending,
        }
        return own.get(address, 0)
