# ----------------------------------------------------------------------------
# branch.py
# One hardened branch partition
# ----------------------------------------------------------------------------

from .branch_config import BranchConfig
from .branch_input import BranchInput
from .delay_buffer import DelayBuffer
from .fixed import split_complex
from .lms_update import TAPS, LmsUpdate
from .widely_linear_fir import WidelyLinearFir


class Branch:
    def __init__(self, name):
        self.name = name
        self.input = BranchInput()
        self.delay = DelayBuffer()
        self.fir = WidelyLinearFir()
        self.lms = LmsUpdate()
        self.config = BranchConfig()

    def step(self, reset, sample_valid, sample_data, error_valid, error_data,
             cfg_write, cfg_read, cfg_address, cfg_write_data, cycle=None):
        config = self.config
        buffer = self.delay

        # current register values
        port_valid = self.input.valid
        port_data = self.input.data
        port_even = int(self.input.parity == 0)
        delay = config.delay
        delay_write = config.delay_write()
        tap_write = config.tap_write()
        control = config.control
        read_word = config.word(self.lms, buffer.fill) if config.read else 0
        read_valid = buffer.read_valid
        read_even = buffer.read_even
        read_sample = split_complex(buffer.read_data, 12)
        regressors = None
        if read_valid and read_even:
            regressors = (read_sample,) + tuple(self.fir.line[:TAPS - 1])
        direct = self.lms.direct()
        conjugate = self.lms.conjugate()

        # next state
        self.input.step(reset, sample_valid, sample_data)
        buffer.step(reset, port_valid, port_data, port_even, delay, delay_write)
        self.fir.step(reset, read_valid, read_even, read_sample, direct, conjugate)
        self.lms.step(reset, regressors, error_valid, error_data, control, tap_write, cycle)
        config.step(reset, cfg_write, cfg_read, cfg_address, cfg_write_data, read_word)
