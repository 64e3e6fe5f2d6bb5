# ----------------------------------------------------------------------------
# reset_synchronizer.py
# Two-stage reset synchronizer, asserted at once
# ----------------------------------------------------------------------------


class ResetSynchronizer:
    def __init__(self):
        self.first = 0
        self.second = 0

    def clear(self, port):
        """The port clears both stages as soon as it is low."""
        if not port:
            self.first = 0
            self.second = 0

    def in_reset(self):
        return int(self.second == 0)

    def step(self, port):
        if port:
            self.second = self.first
            self.first = 1
