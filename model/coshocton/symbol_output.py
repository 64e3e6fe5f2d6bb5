# ----------------------------------------------------------------------------
# symbol_output.py
# Soft-symbol transport and port registers
# ----------------------------------------------------------------------------


class SymbolOutput:
    def __init__(self):
        self.transport_valid = 0
        self.transport_data = 0
        self.valid = 0
        self.data = 0

    def step(self, reset, soft):
        # the port data loads only with a valid symbol, so it holds through reset
        if reset:
            self.valid = 0
            self.transport_valid = 0
            return
        if self.transport_valid:
            self.data = self.transport_data
        self.valid = self.transport_valid
        if soft is not None:
            self.transport_data = soft
        self.transport_valid = int(soft is not None)
