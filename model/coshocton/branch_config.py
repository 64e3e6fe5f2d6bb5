# ----------------------------------------------------------------------------
# branch_config.py
# Partition configuration registers and tap access
# ----------------------------------------------------------------------------

from .lms_update import TAPS

CONTROL_MASK = 0x00000FF3
CONTROL_RESET = 0x00000880
DELAY_MASK = 0xFF

WORD_CONTROL = 0
WORD_DELAY = 1
WORD_FILL = 2
DIRECT_WORDS = tuple(range(8, 8 + TAPS))
CONJUGATE_WORDS = tuple(range(12, 12 + TAPS))


class BranchConfig:
    def __init__(self):
        self.control = CONTROL_RESET
        self.delay = 0
        self.write = 0
        self.read = 0
        self.address = 0
        self.write_data = 0
        self.read_valid = 0
        self.read_data = 0

    def delay_write(self):
        return self.write and self.address == WORD_DELAY

    def tap_write(self):
        if not self.write:
            return None
        if self.address in DIRECT_WORDS:
            return (0, self.address - 8, self.write_data)
        if self.address in CONJUGATE_WORDS:
            return (1, self.address - 12, self.write_data)
        return None

    def word(self, lms, fill):
        address = self.address
        if address == WORD_CONTROL:
            return self.control
        if address == WORD_DELAY:
            return self.delay
        if address == WORD_FILL:
            return int(fill >= self.delay)
        if address in DIRECT_WORDS:
            return lms.tap_word(0, address - 8)
        if address in CONJUGATE_WORDS:
            return lms.tap_word(1, address - 12)
        return 0

    def step(self, reset, cfg_write, cfg_read, cfg_address, cfg_write_data, read_word):
        if reset:
            self.control = CONTROL_RESET
            self.delay = 0
            self.write = 0
            self.read = 0
            self.read_valid = 0
        else:
            if self.read:
                self.read_data = read_word
            self.read_valid = self.read
            if self.write:
                if self.address == WORD_CONTROL:
                    self.control = self.write_data & CONTROL_MASK
                elif self.address == WORD_DELAY:
                    self.delay = self.write_data & DELAY_MASK
            self.write = cfg_write
            self.read = cfg_read
        self.address = cfg_address
        self.write_data = cfg_write_data
