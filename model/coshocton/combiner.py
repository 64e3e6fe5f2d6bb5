# ----------------------------------------------------------------------------
# combiner.py
# Top level of the cycle model, clk and aclk
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from .axi_lite_slave import (AxiLiteSlave, READ_ACCEPT, READ_RESPONSE,
                             WRITE_ACCEPT, WRITE_RESPONSE)
from .branch import Branch
from .polarization_path import PolarizationPath
from .register_file import RegisterFile
from .reset_sequencer import ResetSequencer
from .reset_synchronizer import ResetSynchronizer
from .stream_input import StreamInput

BRANCH_NAMES = ("h_main", "h_diversity", "v_main", "v_diversity")


@dataclass
class Inputs:
    rst_n: int = 0
    aresetn: int = 0
    rx_h_main_valid: int = 0
    rx_h_main_data: int = 0
    rx_v_main_valid: int = 0
    rx_v_main_data: int = 0
    rx_h_diversity_valid: int = 0
    rx_h_diversity_data: int = 0
    rx_v_diversity_valid: int = 0
    rx_v_diversity_data: int = 0
    s_axi_awvalid: int = 0
    s_axi_awaddr: int = 0
    s_axi_wvalid: int = 0
    s_axi_wdata: int = 0
    s_axi_wstrb: int = 0
    s_axi_bready: int = 0
    s_axi_arvalid: int = 0
    s_axi_araddr: int = 0
    s_axi_rready: int = 0


@dataclass
class Outputs:
    sym_h_valid: int = 0
    sym_h_data: int = 0
    sym_v_valid: int = 0
    sym_v_data: int = 0
    s_axi_awready: int = 0
    s_axi_wready: int = 0
    s_axi_bvalid: int = 0
    s_axi_bresp: int = 0
    s_axi_arready: int = 0
    s_axi_rvalid: int = 0
    s_axi_rdata: int = 0
    s_axi_rresp: int = 0


@dataclass
class PartitionPorts:
    """One partition's port inputs and outputs in one cycle."""
    rst_n: int = 0
    sample_valid: int = 0
    sample_data: int = 0
    error_valid: int = 0
    error_data: int = 0
    cfg_write: int = 0
    cfg_read: int = 0
    cfg_address: int = 0
    cfg_write_data: int = 0
    filtered_valid: int = 0
    filtered_data: int = 0
    cfg_read_valid: int = 0
    cfg_read_data: int = 0


class Combiner:
    def __init__(self):
        self.cycle = 0
        self.core_synchronizer = ResetSynchronizer()
        self.axi_synchronizer = ResetSynchronizer()
        self.sequencer = ResetSequencer()
        self.stream = StreamInput()
        self.branches = [Branch(name) for name in BRANCH_NAMES]
        self.partition_ports = [PartitionPorts() for _ in BRANCH_NAMES]
        self.paths = [PolarizationPath("h"), PolarizationPath("v")]
        self.registers = RegisterFile()
        self.slave = AxiLiteSlave()

        # outputs that no reset defines are unchecked until loaded
        self.core_was_reset = False
        self.slave_was_reset = False
        self.symbol_seen = [False, False]

    @property
    def defined(self):
        return (self.core_was_reset and self.slave_was_reset
                and self.symbol_seen[0] and self.symbol_seen[1])

    def outputs(self):
        h = self.paths[0].output
        v = self.paths[1].output
        slave = self.slave
        state = slave.state
        return Outputs(
            sym_h_valid=h.valid,
            sym_h_data=h.data,
            sym_v_valid=v.valid,
            sym_v_data=v.data,
            s_axi_awready=int(state == WRITE_ACCEPT),
            s_axi_wready=int(state == WRITE_ACCEPT),
            s_axi_bvalid=int(state == WRITE_RESPONSE),
            s_axi_bresp=slave.bresp,
            s_axi_arready=int(state == READ_ACCEPT),
            s_axi_rvalid=int(state == READ_RESPONSE),
            s_axi_rdata=slave.rdata,
            s_axi_rresp=slave.rresp,
        )

    def step(self, inputs, withheld=()):
        cycle = self.cycle
        sequencer = self.sequencer
        registers = self.registers
        slave = self.slave
        stream = self.stream
        branches = self.branches
        paths = self.paths

        # both synchronizers are cleared within the cycle in which their
        # port is low
        self.core_synchronizer.clear(inputs.rst_n)
        self.axi_synchronizer.clear(inputs.aresetn)

        # register outputs of cycle t
        request = self.core_synchronizer.in_reset()
        core_reset = sequencer.core_reset
        branch_reset = sequencer.branch_reset
        core_block = sequencer.core_block
        busy = registers.busy
        pulse = int(registers.pulse != 0)
        response_code = registers.response_code
        response_data = registers.response_data
        lone = stream.lone()
        sample_valid = list(stream.transport_valid)
        sample_data = list(stream.transport_data)
        cfg = registers.bus[2]
        filtered = [(b.fir.filtered_valid, b.fir.filtered_data) for b in branches]
        read_returns = [(b.config.read_valid, b.config.read_data) for b in branches]
        errors = [p.broadcast for p in paths]
        mse = [p.estimator.mse for p in paths]
        phase = [p.tracker.phase for p in paths]
        control = list(registers.control)
        mse_shift = list(registers.mse_shift)

        # clk domain
        self.core_synchronizer.step(inputs.rst_n)
        sequencer.step(request)
        stream.step(
            core_reset,
            (inputs.rx_h_main_valid, inputs.rx_h_diversity_valid,
             inputs.rx_v_main_valid, inputs.rx_v_diversity_valid),
            (inputs.rx_h_main_data, inputs.rx_h_diversity_data,
             inputs.rx_v_main_data, inputs.rx_v_diversity_data),
        )
        for index, branch in enumerate(branches):
            error = errors[index >> 1]
            error_valid = int(error is not None and index not in withheld)
            error_data = 0 if error is None else error
            if cfg is not None and cfg[1] == index:
                cfg_write = cfg[0]
                cfg_read = 1 - cfg[0]
                cfg_address = cfg[2]
                cfg_data = cfg[3]
            else:
                cfg_write = 0
                cfg_read = 0
                cfg_address = 0
                cfg_data = 0
            branch.step(
                branch_reset, sample_valid[index], sample_data[index],
                error_valid, error_data,
                cfg_write, cfg_read, cfg_address, cfg_data, cycle,
            )
            self.partition_ports[index] = PartitionPorts(
                rst_n=1 - branch_reset,
                sample_valid=sample_valid[index],
                sample_data=sample_data[index],
                error_valid=error_valid,
                error_data=error_data,
                cfg_write=cfg_write,
                cfg_read=cfg_read,
                cfg_address=cfg_address,
                cfg_write_data=cfg_data,
                filtered_valid=filtered[index][0],
                filtered_data=filtered[index][1],
                cfg_read_valid=read_returns[index][0],
                cfg_read_data=read_returns[index][1],
            )
        for index, path in enumerate(paths):
            main = filtered[2 * index]
            diversity = filtered[2 * index + 1]
            path.step(core_reset, main[0], main[1], diversity[0], diversity[1],
                      control[index], mse_shift[index])
        registers.step(core_reset, slave.request, slave.request_write, slave.address,
                       slave.write_data, lone, mse, phase, read_returns, cycle)

        # aclk domain, at the edge that starts the next even cycle
        if cycle & 1:
            areset = self.axi_synchronizer.in_reset()
            self.axi_synchronizer.step(inputs.aresetn)
            slave.step(areset, inputs, core_block, busy, pulse, response_code, response_data)
            if areset:
                self.slave_was_reset = True

        if core_reset:
            self.core_was_reset = True
        elif self.core_was_reset:
            for index, path in enumerate(paths):
                if path.output.valid:
                    self.symbol_seen[index] = True

        self.cycle = cycle + 1
