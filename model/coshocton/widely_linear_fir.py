# ----------------------------------------------------------------------------
# widely_linear_fir.py
# Direct and conjugate tap sets on one multiplier bank
# ----------------------------------------------------------------------------

from .fixed import join_complex, rnd, sat
from .lms_update import TAPS


def direct_products(coefficients, samples):
    real = 0
    imag = 0
    for (c_real, c_imag), (x_real, x_imag) in zip(coefficients, samples):
        a = c_real * x_real
        b = c_imag * x_imag
        c = c_real * x_imag
        d = c_imag * x_real
        real += a - b
        imag += c + d
    return real, imag


def conjugate_products(coefficients, samples):
    real = 0
    imag = 0
    for (c_real, c_imag), (x_real, x_imag) in zip(coefficients, samples):
        a = c_real * x_real
        b = c_imag * x_imag
        c = c_real * x_imag
        d = c_imag * x_real
        real += a + b
        imag += d - c
    return real, imag


class WidelyLinearFir:
    def __init__(self):
        self.line = [(0, 0)] * TAPS
        # stages 1 to 4 of a symbol, None where empty
        self.stages = [None] * 4
        self.filtered_valid = 0
        self.filtered_data = 0

    def step(self, reset, read_valid, read_even, read_sample, direct, conjugate):
        if reset:
            self.line = [(0, 0)] * TAPS
            self.stages = [None] * 4
            self.filtered_valid = 0
            return

        # filter output port
        last = self.stages[3]
        if last is None:
            self.filtered_valid = 0
        else:
            real = sat(rnd(last[0], 11), 16)
            imag = sat(rnd(last[1], 11), 16)
            self.filtered_valid = 1
            self.filtered_data = join_complex(real, imag, 16)

        # conjugate set, from the line in cycle 1
        first = self.stages[0]
        second = None
        if first is not None:
            real, imag = conjugate_products(conjugate, self.line)
            second = (first[0] + real, first[1] + imag)

        # direct set, from the read register and the line in cycle 0
        entry = None
        if read_valid and read_even:
            samples = (read_sample,) + tuple(self.line[:TAPS - 1])
            entry = direct_products(direct, samples)

        self.stages = [entry, second, self.stages[1], self.stages[2]]

        if read_valid:
            self.line = [read_sample] + self.line[:TAPS - 1]
