# ----------------------------------------------------------------------------
# reset_sequencer.py
# Core reset stretching and ordering
# ----------------------------------------------------------------------------


class ResetSequencer:
    def __init__(self):
        self.count = 0
        self.core_block = 0
        self.block_delay = 0
        self.core_reset = 0
        self.branch_reset = 0

    def step(self, request):
        count = self.count
        self.branch_reset = self.core_reset
        self.core_reset = int(bool(self.block_delay & 4) and (request or count < 7))
        self.block_delay = ((self.block_delay << 1) | self.core_block) & 7
        self.core_block = int(request or count < 11)
        self.count = 0 if request else min(count + 1, 15)
