# ----------------------------------------------------------------------------
# reset_synchronizer.py
# Two-stage reset synchronizer
# ----------------------------------------------------------------------------


class ResetSynchronizer:
    def __init__(self):
        self.first = 0
        self.second = 0

    def step(self, port):
        self.second = self.first
        self.first = port
