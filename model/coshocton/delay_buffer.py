# ----------------------------------------------------------------------------
# delay_buffer.py
# Programmable sample delay with fill tracking
# ----------------------------------------------------------------------------


class DelayBuffer:
    def __init__(self):
        self.memory = [0] * 256
        self.write_pointer = 0
        self.fill = 0
        self.read_valid = 0
        self.read_data = 0
        self.read_even = 0

    def step(self, reset, port_valid, port_data, port_even, delay, delay_write):
        if port_valid:
            if delay == 0:
                self.read_data = port_data
            elif self.fill < delay:
                self.read_data = 0
            else:
                self.read_data = self.memory[(self.write_pointer - delay) & 0xFF]
            self.read_even = port_even
            self.memory[self.write_pointer] = port_data

        if reset:
            self.read_valid = 0
            self.write_pointer = 0
            self.fill = 0
            return

        self.read_valid = port_valid
        self.write_pointer = (self.write_pointer + port_valid) & 0xFF
        if delay_write:
            self.fill = 0
        else:
            self.fill = min(self.fill + port_valid, 255)
