# ----------------------------------------------------------------------------
# mse_estimator.py
# Leaky average of the squared decision error
# ----------------------------------------------------------------------------


class MseEstimator:
    def __init__(self):
        self.mse = 0

    def reset(self):
        self.mse = 0

    def step(self, square, shift):
        if square is not None:
            self.mse = self.mse + ((square - self.mse) >> shift)
