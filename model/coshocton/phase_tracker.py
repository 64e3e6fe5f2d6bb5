# ----------------------------------------------------------------------------
# phase_tracker.py
# Decision-directed loop filter and NCO
# ----------------------------------------------------------------------------

from .fixed import sat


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
            self.phase = (self.phase + self.prop + (self.integ >> 8)) & 0xFFFF
        if detector is not None:
            self.prop = detector >> kp_shift
            if track_enable:
                self.integ = sat(self.integ + (detector >> ki_shift), 24)
