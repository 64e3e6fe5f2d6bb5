# ----------------------------------------------------------------------------
# register_file.py
# Global registers and the partition configuration bus
# ----------------------------------------------------------------------------

IDENTIFICATION = 0x43445631
CONTROL_MASK = 0x1F1F0107
CONTROL_RESET = 0x10080000
MSE_SHIFT_MASK = 0xF
MSE_SHIFT_RESET = 0x4

OKAY = 0
SLVERR = 2


class RegisterFile:
    def __init__(self):
        self.reset()
        self.response_code = OKAY
        self.response_data = 0
        self.actions = []

    def reset(self):
        self.status = 0
        self.control = [CONTROL_RESET, CONTROL_RESET]
        self.mse_shift = [MSE_SHIFT_RESET, MSE_SHIFT_RESET]
        self.request_previous = 0
        self.busy = 0
        self.pulse = 0
        # forward stages a+1 to a+3: (write, branch, word, data)
        self.bus = [None, None, None]
        # return stages a+6 and a+7: read data
        self.returns = [None, None]

    def global_word(self, word, mse, phase):
        if word == 0:
            return IDENTIFICATION
        if word == 1:
            return self.status
        if 4 <= word <= 11:
            polarization = (word - 4) >> 2
            field = word & 3
            if field == 0:
                return self.control[polarization]
            if field == 1:
                return self.mse_shift[polarization]
            if field == 2:
                return mse[polarization]
            return phase[polarization]
        return 0

    def global_write(self, word, data):
        if word == 1:
            return data & 0xF
        if word in (4, 8):
            self.control[(word - 4) >> 2] = data & CONTROL_MASK
        elif word in (5, 9):
            self.mse_shift[(word - 4) >> 2] = data & MSE_SHIFT_MASK
        return 0

    def step(self, reset, request, request_write, request_address, request_data,
             lone, mse, phase, read_returns, cycle=None):
        if reset:
            self.reset()
            return

        act = request and not self.request_previous
        start = False
        cleared = 0
        launch = None

        # request decode in cycle a
        if act:
            region = request_address >> 8
            word = (request_address >> 2) & 0x3F
            self.actions.append((cycle, request_write, request_address, request_data))
            if region == 0:
                if request_write:
                    cleared = self.global_write(word, request_data)
                else:
                    self.response_data = self.global_word(word, mse, phase)
                self.response_code = OKAY
                start = True
            elif region <= 4:
                launch = (request_write, region - 1, word, request_data)
                if request_write:
                    self.response_code = OKAY
                    start = True
            else:
                self.response_code = SLVERR
                self.response_data = 0
                start = True

        # window read data reach the response register in cycle a+8
        if self.returns[1] is not None:
            self.response_code = OKAY
            self.response_data = self.returns[1]
            start = True

        returned = None
        for valid, data in read_returns:
            if valid:
                returned = data
        self.returns = [returned, self.returns[0]]
        self.bus = [launch, self.bus[0], self.bus[1]]

        # a lone sample wins over a clear in the same cycle
        self.status = (self.status & ~cleared) | lone

        self.busy = int(act or (self.busy and self.pulse != 2))
        if start:
            self.pulse = 1
        elif self.pulse == 1:
            self.pulse = 2
        else:
            self.pulse = 0
        self.request_previous = request
