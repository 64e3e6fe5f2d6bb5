# ----------------------------------------------------------------------------
# stream_input.py
# Sample port and transport registers with valid pairing
# ----------------------------------------------------------------------------

# branch order: h_main, h_diversity, v_main, v_diversity; partner is index ^ 1


class StreamInput:
    def __init__(self):
        self.pin_valid = [0] * 4
        self.pin_data = [0] * 4
        self.transport_valid = [0] * 4
        self.transport_data = [0] * 4
        self.lone_flags = 0

    def lone(self):
        return self.lone_flags

    def step(self, reset, valids, datas):
        pin_valid = self.pin_valid
        self.transport_data = self.pin_data
        self.pin_data = list(datas)
        if reset:
            self.transport_valid = [0] * 4
            self.pin_valid = [0] * 4
            self.lone_flags = 0
            return
        # lone flags stand beside the transport registers, a cycle before STATUS
        bits = 0
        for branch in range(4):
            if pin_valid[branch] and not pin_valid[branch ^ 1]:
                bits |= 1 << branch
        self.lone_flags = bits
        self.transport_valid = [pin_valid[b] & pin_valid[b ^ 1] for b in range(4)]
        self.pin_valid = list(valids)
