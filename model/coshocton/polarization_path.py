# ----------------------------------------------------------------------------
# polarization_path.py
# Branch sum, derotation, slicer and error broadcast
# ----------------------------------------------------------------------------

from .fixed import join_complex, rnd, sat, split_complex
from .mse_estimator import MseEstimator
from .phase_tracker import PhaseTracker
from .sine_table import trig
from .symbol_output import SymbolOutput


def slice_part(value, order):
    order = min(order, 5)
    log_levels = order + 1
    levels = 1 << log_levels
    b = 15 - log_levels
    level = value >> b
    level = max(-(levels >> 1), min((levels >> 1) - 1, level))
    return level * (1 << b) + (1 << (b - 1))


class PolarizationPath:
    def __init__(self, name):
        self.name = name
        self.capture_main = None
        self.capture_diversity = None
        # stage registers by cycle, None where empty
        self.summed = None
        self.rotating = None
        self.derotated = None
        self.decided = None
        self.measured = None
        self.error = None
        self.broadcast = None
        self.tracker = PhaseTracker()
        self.estimator = MseEstimator()
        self.output = SymbolOutput()

    def step(self, reset, main_valid, main_data, diversity_valid, diversity_data,
             control, mse_shift):
        if reset:
            self.capture_main = None
            self.capture_diversity = None
            self.summed = None
            self.rotating = None
            self.derotated = None
            self.decided = None
            self.measured = None
            self.error = None
            self.broadcast = None
            self.tracker.reset()
            self.estimator.reset()
            self.output.step(1, None)
            return

        order = control & 7
        track_enable = (control >> 8) & 1
        kp_shift = (control >> 16) & 0x1F
        ki_shift = (control >> 24) & 0x1F
        sin, cos = trig(self.tracker.phase)

        # cycle 13: error broadcast
        broadcast = None
        if self.error is not None:
            broadcast = join_complex(self.error[0], self.error[1], 12)

        # cycle 12: back-rotation, loop filter, MSE
        error = None
        detector = None
        square = None
        if self.measured is not None:
            e_real, e_imag, m_sin, m_cos, detector, square = self.measured
            error = (
                sat(rnd(e_real * m_cos - e_imag * m_sin, 14), 12),
                sat(rnd(e_imag * m_cos + e_real * m_sin, 14), 12),
            )
        self.tracker.step(detector, self.error is not None, track_enable, kp_shift, ki_shift)
        self.estimator.step(square, mse_shift)

        # cycle 11: phase detector and squared error
        measured = None
        soft = None
        if self.decided is not None:
            r_real, r_imag, d_real, d_imag, e_real, e_imag, d_sin, d_cos, soft = self.decided
            detector = (r_imag * d_real - r_real * d_imag) >> 14
            square = e_real * e_real + e_imag * e_imag
            measured = (e_real, e_imag, d_sin, d_cos, detector, square)
        self.output.step(0, soft)

        # cycle 10: slicer, derotated error, soft symbol
        decided = None
        if self.derotated is not None:
            r_real, r_imag, r_sin, r_cos = self.derotated
            d_real = slice_part(r_real, order)
            d_imag = slice_part(r_imag, order)
            soft = join_complex(sat(rnd(r_real, 2), 14), sat(rnd(r_imag, 2), 14), 14)
            decided = (
                r_real, r_imag, d_real, d_imag,
                sat(d_real - r_real, 16), sat(d_imag - r_imag, 16),
                r_sin, r_cos, soft,
            )

        # cycle 9: derotation
        derotated = None
        if self.rotating is not None:
            s_real, s_imag, s_sin, s_cos = self.rotating
            derotated = (
                sat(rnd(s_real * s_cos + s_imag * s_sin, 11), 18),
                sat(rnd(s_imag * s_cos - s_real * s_sin, 11), 18),
                s_sin, s_cos,
            )

        # cycle 7: branch sum and table lookup
        summed = None
        if self.capture_main is not None and self.capture_diversity is not None:
            summed = (
                self.capture_main[0] + self.capture_diversity[0],
                self.capture_main[1] + self.capture_diversity[1],
                sin, cos,
            )

        self.broadcast = broadcast
        self.error = error
        self.measured = measured
        self.decided = decided
        self.derotated = derotated
        self.rotating = self.summed
        self.summed = summed
        self.capture_main = split_complex(main_data, 16) if main_valid else None
        self.capture_diversity = split_complex(diversity_data, 16) if diversity_valid else None
