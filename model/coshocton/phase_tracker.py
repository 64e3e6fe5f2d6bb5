# ----------------------------------------------------------------------------
# phase_tracker.py
# Decision-directed loop filter and NCO
# ----------------------------------------------------------------------------

from .fixed import rnd, sat


def round_shift(value, shift):
    return rnd(value, shift) if shift else value


class PhaseTracker:
    def __init__(self):
        self.prop = 0
        self.integ = 0
        self.phase = 0

    def reset(self):
        self.integ = 0
        self.phase = 0

    def step(self, detector, phase_update, track_enable, kp_shift, ki_shift):
        """detector is pd of cycle 11 or None, phase_update is the valid of cycle 12."""
        if phase_update and track_enable:
            self.phase = (self.phase + self.prop + rnd(self.integ, 8)) & 0xFFFF
        if detector is not None:
            self.prop = round_shift(detector, kp_shift)
            if track_enable:
                self.integ = sat(self.integ + round_shift(detector, ki_shift), 24)
