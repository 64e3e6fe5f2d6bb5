# ----------------------------------------------------------------------------
# lms_update.py
# Error port, regressor alignment and tap accumulators
# ----------------------------------------------------------------------------

from .fixed import sat, split_complex, to_signed

TAPS = 2
ERROR_LATENCY = 14
HALF = 0x2000 << 8


class LmsUpdate:
    def __init__(self):
        self.reset_taps()
        self.error_valid = 0
        self.error_data = 0
        # stages 1 to 14 hold the regressors of a symbol
        self.alignment = [None] * ERROR_LATENCY
        # stages 15 and 16 hold an update
        self.products = [None, None]
        self.collisions = []

    def reset_taps(self):
        self.direct_real = [0] * TAPS
        self.direct_real[1] = HALF
        self.direct_imag = [0] * TAPS
        self.conjugate_real = [0] * TAPS
        self.conjugate_imag = [0] * TAPS

    def direct(self):
        return [(self.direct_real[k] >> 8, self.direct_imag[k] >> 8) for k in range(TAPS)]

    def conjugate(self):
        return [(self.conjugate_real[k] >> 8, self.conjugate_imag[k] >> 8) for k in range(TAPS)]

    def tap_word(self, conjugate, k):
        if conjugate:
            real = self.conjugate_real[k]
            imag = self.conjugate_imag[k]
        else:
            real = self.direct_real[k]
            imag = self.direct_imag[k]
        return ((real >> 8) & 0xFFFF) | (((imag >> 8) & 0xFFFF) << 16)

    def step(self, reset, regressors, error_valid, error_data, control, tap_write, cycle=None):
        if reset:
            self.reset_taps()
            self.error_valid = 0
            self.alignment = [None] * ERROR_LATENCY
            self.products = [None, None]
            return

        adapt_h = control & 1
        adapt_g = (control >> 1) & 1
        mu_h = (control >> 4) & 0xF
        mu_g = (control >> 8) & 0xF

        # accumulators, written at the end of cycle 16
        update = self.products[1]
        if update is not None:
            e_real, e_imag, samples = update
            for k in range(TAPS):
                x_real, x_imag = samples[k]
                p1 = e_real * x_real
                p2 = e_imag * x_imag
                p3 = e_real * x_imag
                p4 = e_imag * x_real
                if adapt_h:
                    self.direct_real[k] = sat(self.direct_real[k] + ((p1 + p2) >> mu_h), 24)
                    self.direct_imag[k] = sat(self.direct_imag[k] + ((p4 - p3) >> mu_h), 24)
                if adapt_g:
                    self.conjugate_real[k] = sat(self.conjugate_real[k] + ((p1 - p2) >> mu_g), 24)
                    self.conjugate_imag[k] = sat(self.conjugate_imag[k] + ((p3 + p4) >> mu_g), 24)

        # a tap write replaces the update of its own tap
        if tap_write is not None:
            conjugate, k, word = tap_write
            real = to_signed(word, 16) << 8
            imag = to_signed(word >> 16, 16) << 8
            if conjugate:
                self.conjugate_real[k] = real
                self.conjugate_imag[k] = imag
            else:
                self.direct_real[k] = real
                self.direct_imag[k] = imag
            if update is not None and (adapt_g if conjugate else adapt_h):
                self.collisions.append((cycle, conjugate, k))

        # update products
        paired = None
        aligned = self.alignment[ERROR_LATENCY - 1]
        if self.error_valid and aligned is not None:
            e_real, e_imag = split_complex(self.error_data, 12)
            paired = (e_real, e_imag, aligned)
        self.products = [paired, self.products[0]]

        self.alignment = [regressors] + self.alignment[:-1]
        self.error_valid = error_valid
        self.error_data = error_data
