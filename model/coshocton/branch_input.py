# ----------------------------------------------------------------------------
# branch_input.py
# Sample port register and sample parity counter
# ----------------------------------------------------------------------------


class BranchInput:
    def __init__(self):
        self.valid = 0
        self.data = 0
        self.parity = 0

    def step(self, reset, sample_valid, sample_data):
        if reset:
            self.parity = 0
            self.valid = 0
        else:
            self.parity ^= self.valid
            self.valid = sample_valid
        self.data = sample_data
