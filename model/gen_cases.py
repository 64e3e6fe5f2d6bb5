#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Test case generator for the combiner testbench
# ----------------------------------------------------------------------------

import argparse
import copy
import math
import os
import random
import sys
import time
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coshocton import Combiner, Inputs  # noqa: E402
from coshocton.axi_lite_slave import IDLE  # noqa: E402
from coshocton.fixed import join_complex, rnd, sat, split_complex  # noqa: E402
from coshocton.lms_update import TAPS as TAP_COUNT  # noqa: E402
from coshocton.vectors import (CHECK_FILTERED, CHECK_READ, CHECK_VALIDS,  # noqa: E402
                               pack_line, pack_partition_line)

# ----------------------------------------------------------------------------
# Address map
# ----------------------------------------------------------------------------

ID = 0x000
STATUS = 0x004
H_CONTROL = 0x010
H_MSE_SHIFT = 0x014
H_MSE = 0x018
H_PHASE = 0x01C
V_CONTROL = 0x020
V_MSE_SHIFT = 0x024
V_MSE = 0x028
V_PHASE = 0x02C

H_MAIN = 0x100
H_DIVERSITY = 0x200
V_MAIN = 0x300
V_DIVERSITY = 0x400
WINDOWS = (H_MAIN, H_DIVERSITY, V_MAIN, V_DIVERSITY)

CONTROL = 0x00
DELAY = 0x04
FILL = 0x08
TAP_H = tuple(0x20 + 4 * k for k in range(TAP_COUNT))
TAP_G = tuple(0x30 + 4 * k for k in range(TAP_COUNT))
TAPS = TAP_H + TAP_G
RESERVED_TAPS = tuple(group + 4 * k for group in (0x20, 0x30) for k in range(TAP_COUNT, 4))

IDENTIFICATION = 0x43445631
OKAY = 0
SLVERR = 2


def polarization_control(order, track, kp_shift, ki_shift):
    return order | (track << 8) | (kp_shift << 16) | (ki_shift << 24)


def branch_control(adapt_h, adapt_g, mu_h, mu_g):
    return adapt_h | (adapt_g << 1) | (mu_h << 4) | (mu_g << 8)


def tap_word(real, imag):
    return join_complex(real, imag, 16)


def q14(value):
    return int(round(value * 16384))


def complex_q14(pair):
    return (q14(pair[0]), q14(pair[1]))


# ----------------------------------------------------------------------------
# Sample sources
# ----------------------------------------------------------------------------

class Carrier:
    """Exact rational rotation of a Q.30 phasor, one step per sample."""

    def __init__(self, numerator, denominator):
        self.cos = denominator * denominator - numerator * numerator
        self.sin = 2 * numerator * denominator
        self.norm = denominator * denominator + numerator * numerator
        self.real = 1 << 30
        self.imag = 0

    def advance(self):
        real = (self.real * self.cos - self.imag * self.sin) // self.norm
        imag = (self.real * self.sin + self.imag * self.cos) // self.norm
        self.real = real
        self.imag = imag


class BranchChannel:
    def __init__(self, taps, lag=0, alpha=(1.0, 0.0), beta=(0.0, 0.0)):
        self.taps = [complex_q14(tap) for tap in taps]
        self.lag = lag
        self.alpha = complex_q14(alpha)
        self.beta = complex_q14(beta)

    def apply(self, wave, index):
        real = 0
        imag = 0
        for offset, (t_real, t_imag) in enumerate(self.taps):
            u_real, u_imag = wave(index - self.lag - offset)
            real += t_real * u_real - t_imag * u_imag
            imag += t_real * u_imag + t_imag * u_real
        real >>= 14
        imag >>= 14
        a_real, a_imag = self.alpha
        b_real, b_imag = self.beta
        z_real = a_real * real - a_imag * imag + b_real * real + b_imag * imag
        z_imag = a_real * imag + a_imag * real + b_imag * real - b_real * imag
        return z_real >> 14, z_imag >> 14


class PolarizationSource:
    """Two branches of one polarization at two samples per symbol."""

    def __init__(self, seed, order, main, diversity, noise=0.0, carrier=(0, 1),
                 scale=1.0, mode="full", probability=1.0):
        self.random = random.Random(seed)
        self.order = order
        self.channels = (main, diversity)
        self.noise = q14(noise)
        self.carrier = Carrier(*carrier)
        self.scale = q14(scale)
        self.mode = mode
        self.probability = probability
        self.symbols = []
        self.wave = {}
        self.index = 0
        # cycle -> (main_valid, diversity_valid)
        self.overrides = {}
        # cycles whose sample must carry an even waveform index
        self.realign = set()
        # cycles at which one waveform sample is skipped
        self.skips = set()
        self.sent = 0

    def symbol(self, n):
        while len(self.symbols) <= n:
            order = min(self.order, 5)
            levels = 2 << order
            b = 15 - (order + 1)
            real = (2 * self.random.randrange(levels) + 1 - levels) << (b - 1)
            imag = (2 * self.random.randrange(levels) + 1 - levels) << (b - 1)
            self.symbols.append(((real * self.scale) >> 14, (imag * self.scale) >> 14))
        return self.symbols[n]

    def waveform(self, index):
        # symbols on odd samples, midpoints between them on even ones
        if index < 0:
            return (0, 0)
        value = self.wave.get(index)
        if value is None:
            if index & 1:
                value = self.symbol((index + 1) >> 1)
            else:
                left = self.symbol(index >> 1)
                right = self.symbol((index >> 1) + 1)
                value = ((left[0] + right[0]) >> 1, (left[1] + right[1]) >> 1)
            self.wave[index] = value
        return value

    def gaussian(self):
        total = 0
        for _ in range(6):
            total += self.random.getrandbits(16)
        centered = 2 * total - 6 * 65535
        return (centered * self.noise * 46341) >> 32

    def sample(self, channel):
        real, imag = channel.apply(self.waveform, self.index)
        p_real = self.carrier.real
        p_imag = self.carrier.imag
        rotated_real = (real * p_real - imag * p_imag) >> 30
        rotated_imag = (real * p_imag + imag * p_real) >> 30
        if self.noise:
            rotated_real += self.gaussian()
            rotated_imag += self.gaussian()
        return join_complex(sat(rnd(rotated_real, 3), 12), sat(rnd(rotated_imag, 3), 12), 12)

    def next(self, cycle):
        if self.mode == "off":
            valid = False
        elif self.mode == "random":
            valid = self.random.random() < self.probability
        else:
            valid = True
        main_valid = diversity_valid = int(valid)
        if cycle in self.overrides:
            main_valid, diversity_valid = self.overrides.pop(cycle)
        if cycle in self.realign:
            self.realign.discard(cycle)
            if self.index & 1:
                self.index += 1
                self.carrier.advance()
        if cycle in self.skips:
            self.skips.discard(cycle)
            self.index += 1
            self.carrier.advance()
        if main_valid or diversity_valid:
            main = self.sample(self.channels[0])
            diversity = self.sample(self.channels[1])
            self.index += 1
            self.carrier.advance()
            self.sent += 1
        else:
            # data of an idle cycle must be ignored
            main = self.random.getrandbits(24)
            diversity = self.random.getrandbits(24)
        return main_valid, main, diversity_valid, diversity


class IdleSource:
    def __init__(self):
        self.mode = "off"

    def next(self, cycle):
        return 0, 0, 0, 0


# ----------------------------------------------------------------------------
# AXI4-Lite master, acting at aclk edges
# ----------------------------------------------------------------------------

class Operation:
    def __init__(self, write, address, data=0, strobe=0xF, ready_delay=0, together=False,
                 expect=None, expect_response=None):
        self.write = write
        self.address = address
        self.data = data
        self.strobe = strobe
        self.ready_delay = ready_delay
        self.together = together
        self.expect = expect
        self.expect_response = expect_response
        self.presented = None
        self.accepted = None
        self.done = None
        self.response = None
        self.read_data = None
        self.aborted = False
        self.seen = 0

    @property
    def finished(self):
        return self.done is not None or self.aborted

    def __repr__(self):
        kind = "write" if self.write else "read"
        return f"{kind} 0x{self.address:03x}"


class AxiMaster:
    def __init__(self):
        self.queue = deque()
        self.write_slot = None
        self.read_slot = None
        self.write_waiting = deque()
        self.read_waiting = deque()
        self.pipelined = False
        self.awvalid = 0
        self.awaddr = 0
        self.wvalid = 0
        self.wdata = 0
        self.wstrb = 0
        self.bready = 1
        self.arvalid = 0
        self.araddr = 0
        self.rready = 1
        # write address and data staged for the bus at the next abort
        self.leftover = None

    def outstanding(self):
        return (self.write_slot or self.read_slot or self.write_waiting
                or self.read_waiting)

    def abort(self):
        for op in [self.write_slot, self.read_slot, *self.write_waiting, *self.read_waiting]:
            if op is not None:
                op.aborted = True
        self.write_slot = None
        self.read_slot = None
        self.write_waiting.clear()
        self.read_waiting.clear()
        # valids drop, address and data stay on the bus
        self.awvalid = self.wvalid = self.arvalid = 0
        self.bready = 0
        self.rready = 0
        if self.leftover is not None:
            self.awaddr, self.wdata = self.leftover
            self.leftover = None

    def edge(self, seen, aresetn, aresetn_before, cycle):
        if not aresetn or not aresetn_before:
            self.abort()
            if not aresetn:
                return

        # handshakes completed at this edge
        if self.awvalid and seen.s_axi_awready and seen.s_axi_wready:
            op = self.write_slot
            op.accepted = cycle
            self.write_waiting.append(op)
            self.write_slot = None
            self.awvalid = self.wvalid = 0
            self.awaddr = self.wdata = self.wstrb = 0
        if self.arvalid and seen.s_axi_arready:
            op = self.read_slot
            op.accepted = cycle
            self.read_waiting.append(op)
            self.read_slot = None
            self.arvalid = 0
            self.araddr = 0
        if self.bready and seen.s_axi_bvalid and self.write_waiting:
            op = self.write_waiting.popleft()
            op.done = cycle
            op.response = seen.s_axi_bresp
        if self.rready and seen.s_axi_rvalid and self.read_waiting:
            op = self.read_waiting.popleft()
            op.done = cycle
            op.response = seen.s_axi_rresp
            op.read_data = seen.s_axi_rdata

        # response readiness, held low for a delay after valid if asked
        self.bready = self.ready(self.write_waiting, seen.s_axi_bvalid)
        self.rready = self.ready(self.read_waiting, seen.s_axi_rvalid)

        # new address phases, one at a time unless presented together
        while self.queue:
            op = self.queue[0]
            if op.write and self.write_slot is not None:
                break
            if not op.write and self.read_slot is not None:
                break
            if op.together:
                pass
            elif self.pipelined:
                if self.write_slot or self.read_slot:
                    break
            elif self.outstanding():
                break
            self.queue.popleft()
            op.presented = cycle
            if op.write:
                self.write_slot = op
                self.awvalid = self.wvalid = 1
                self.awaddr = op.address
                self.wdata = op.data
                self.wstrb = op.strobe
            else:
                self.read_slot = op
                self.arvalid = 1
                self.araddr = op.address

    @staticmethod
    def ready(waiting, valid):
        if not waiting:
            return 1
        head = waiting[0]
        if head.ready_delay == 0:
            return 1
        if valid:
            head.seen += 1
        return int(head.seen > head.ready_delay)

    def drive(self, inputs):
        inputs.s_axi_awvalid = self.awvalid
        inputs.s_axi_awaddr = self.awaddr
        inputs.s_axi_wvalid = self.wvalid
        inputs.s_axi_wdata = self.wdata
        inputs.s_axi_wstrb = self.wstrb
        inputs.s_axi_bready = self.bready
        inputs.s_axi_arvalid = self.arvalid
        inputs.s_axi_araddr = self.araddr
        inputs.s_axi_rready = self.rready


# ----------------------------------------------------------------------------
# Bench: model, stimulus and recorded lines
# ----------------------------------------------------------------------------

class ModelError(AssertionError):
    pass


class Bench:
    def __init__(self, name, partition=False):
        self.name = name
        self.partition = partition
        self.model = Combiner()
        self.master = AxiMaster()
        self.sources = [IdleSource(), IdleSource()]
        self.rst_n = 0
        self.aresetn = 0
        self.aresetn_before = 0
        self.seen = self.model.outputs()
        self.lines = []
        self.symbols = [0, 0]
        self.log = []
        self.ports = [[] for _ in self.model.branches]
        self.withhold = False
        self.withheld = None
        self.shadow = None
        # called after every step
        self.watchers = []

    @property
    def cycle(self):
        return self.model.cycle

    def step(self):
        model = self.model
        cycle = model.cycle
        inputs = Inputs(rst_n=self.rst_n, aresetn=self.aresetn)

        h = self.sources[0].next(cycle)
        v = self.sources[1].next(cycle)
        inputs.rx_h_main_valid, inputs.rx_h_main_data = h[0], h[1]
        inputs.rx_h_diversity_valid, inputs.rx_h_diversity_data = h[2], h[3]
        inputs.rx_v_main_valid, inputs.rx_v_main_data = v[0], v[1]
        inputs.rx_v_diversity_valid, inputs.rx_v_diversity_data = v[2], v[3]

        if cycle % 2 == 0:
            self.master.edge(self.seen, self.aresetn, self.aresetn_before, cycle)
        self.master.drive(inputs)

        withheld = ()
        if self.withhold and model.paths[0].broadcast is not None:
            withheld = (0,)
            self.withhold = False
            self.withheld = cycle
            self.shadow = copy.deepcopy(model)
            self.note("H error withheld from h_main")
        if self.shadow is not None:
            self.shadow.step(inputs)

        outputs = model.outputs()
        self.lines.append(pack_line(model.defined, inputs, outputs))
        self.symbols[0] += outputs.sym_h_valid
        self.symbols[1] += outputs.sym_v_valid
        model.step(inputs, withheld)
        for index, ports in enumerate(model.partition_ports):
            self.ports[index].append(ports)
        self.seen = outputs
        self.aresetn_before = self.aresetn
        for watcher in self.watchers:
            watcher()

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_to(self, cycle):
        if cycle < self.cycle:
            raise ModelError(f"{self.name}: cycle {cycle} already passed ({self.cycle})")
        while self.cycle < cycle:
            self.step()

    def run_to_even(self):
        if self.cycle & 1:
            self.step()

    def post(self, op):
        self.master.queue.append(op)
        return op

    def wait(self, *ops, limit=2000):
        end = self.cycle + limit
        while not all(op.finished for op in ops):
            if self.cycle >= end:
                raise ModelError(f"{self.name}: {ops} not finished by cycle {self.cycle}")
            self.step()
        for op in ops:
            self.verify(op)
        return ops[0] if len(ops) == 1 else ops

    def verify(self, op):
        if op.aborted:
            return
        if op.expect_response is not None and op.response != op.expect_response:
            raise ModelError(f"{self.name}: {op} answered {op.response} at {op.done}")
        if op.expect is not None and op.read_data != op.expect:
            raise ModelError(f"{self.name}: {op} returned 0x{op.read_data:08x}, "
                             f"expected 0x{op.expect:08x}")

    def write(self, address, data, **options):
        options.setdefault("expect_response", OKAY if address < 0x500 else SLVERR)
        return self.wait(self.post(Operation(1, address, data, **options)))

    def read(self, address, **options):
        options.setdefault("expect_response", OKAY if address < 0x500 else SLVERR)
        return self.wait(self.post(Operation(0, address, **options)))

    def value(self, address):
        return self.read(address).read_data

    def note(self, text):
        self.log.append(f"{self.cycle:6d}  {text}")

    def start(self, hold=20, burst=20):
        """Both resets low from cycle 0, released together, then a short burst.

        The burst defines the symbol ports before checking starts. The sources
        are left off so that tracking can be enabled with no symbol in flight.
        """
        self.rst_n = 0
        self.aresetn = 0
        for source in self.sources:
            source.mode = "full" if isinstance(source, PolarizationSource) else "off"
        self.run(hold)
        self.rst_n = 1
        self.aresetn = 1
        self.run(10 + burst)
        for source in self.sources:
            source.mode = "off"
        self.run(24)

    def traffic(self, h=None, v=None, probability=None):
        """Switch the sources at an even cycle, so even samples stand in even cycles."""
        self.run_to_even()
        for source, mode in zip(self.sources, (h, v)):
            if mode is not None:
                source.mode = mode
                if probability is not None:
                    source.probability = probability

    def resync(self, cycle):
        """Make the first sample accepted from this cycle on even, in an even cycle."""
        for source in self.sources:
            if source.mode != "full":
                continue
            if cycle & 1:
                source.overrides[cycle] = (0, 0)
                cycle += 1
            source.realign.add(cycle)

    def next_presentation(self):
        """Cycle at which an operation posted now is presented by an idle master."""
        if self.master.outstanding() or self.master.queue:
            raise ModelError(f"{self.name}: master not idle at {self.cycle}")
        return self.cycle + (self.cycle & 1)

    def withhold_error(self):
        """Hold the next H error off h_main's error port, in partition cases only.

        Its symbol's update would have been written at the end of its cycle
        16. A copy of the model that got the error must differ from the model
        in a visible tap there, or the phase shows nothing.
        """
        if not self.partition:
            return
        self.withhold = True
        while self.withhold:
            self.step()
        self.run(4)
        words = [[lms.tap_word(conjugate, k) for conjugate in (0, 1) for k in range(TAP_COUNT)]
                 for lms in (self.shadow.branches[0].lms, self.model.branches[0].lms)]
        if words[0] == words[1]:
            raise ModelError(f"{self.name}: the withheld error would not have moved a visible tap")
        self.shadow = None

    def last_action(self):
        return self.model.registers.actions[-1]

    def collisions(self, branch):
        return self.model.branches[branch].lms.collisions


def read_taps(bench, window, expect=None):
    values = []
    for index, offset in enumerate(TAPS):
        op = bench.read(window + offset,
                        expect=None if expect is None else expect[index])
        values.append(op.read_data)
    return values


def signed_tap(word):
    return split_complex(word, 16)


def mse_db(value):
    return 10 * math.log10(max(value, 1) / (1 << 28))


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload(bench):
    """Sustained full-rate traffic on all four branches, tracking and adaptation on."""
    h = PolarizationSource(
        seed=101, order=1, noise=0.015, carrier=(1, 6000), scale=0.9,
        main=BranchChannel([(0.92, 0.10), (0.12, -0.06)], lag=2,
                           beta=(0.04, 0.02)),
        diversity=BranchChannel([(0.85, -0.20), (-0.08, 0.05)], lag=0,
                                alpha=(0.97, 0.03), beta=(-0.03, 0.05)),
    )
    v = PolarizationSource(
        seed=102, order=2, noise=0.006, carrier=(-1, 8000), scale=0.95,
        main=BranchChannel([(0.95, 0.0), (0.05, 0.05)], lag=0,
                           beta=(0.02, -0.03)),
        diversity=BranchChannel([(0.92, 0.12), (0.06, 0.0)], lag=4,
                                beta=(0.05, 0.0)),
    )
    bench.sources = [h, v]
    bench.start()

    bench.write(H_CONTROL, polarization_control(1, 1, 4, 6))
    bench.write(V_CONTROL, polarization_control(2, 1, 4, 6))
    bench.write(H_MSE_SHIFT, 6)
    bench.write(V_MSE_SHIFT, 6)
    bench.write(H_DIVERSITY + DELAY, 2)
    bench.write(V_MAIN + DELAY, 4)
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 1, 7, 8))
    bench.note("configured")

    # sustained traffic with status reads between
    bench.traffic("full", "full")
    first = bench.cycle
    for _ in range(12):
        bench.run(450)
        h_mse = bench.value(H_MSE)
        v_mse = bench.value(V_MSE)
        bench.read(H_PHASE)
        bench.read(V_PHASE)
        bench.note(f"mse h {mse_db(h_mse):6.1f} dB, v {mse_db(v_mse):6.1f} dB")
    bench.read(STATUS, expect=0)
    read_taps(bench, H_MAIN)
    read_taps(bench, V_DIVERSITY)
    bench.run(40)
    bench.note(f"full rate for {bench.cycle - first} cycles")
    if mse_db(h_mse) > -26 or mse_db(v_mse) > -26:
        raise ModelError("workload did not settle")


def run_adapt(bench):
    """Taps converge from a written start on channels with IQ imbalance."""
    h = PolarizationSource(
        seed=201, order=1, noise=0.01, scale=0.9,
        main=BranchChannel([(0.90, 0.15), (0.10, 0.05)], beta=(0.12, -0.06)),
        diversity=BranchChannel([(0.80, -0.25)], alpha=(0.95, 0.05), beta=(-0.08, 0.10)),
    )
    v = PolarizationSource(
        seed=202, order=0, noise=0.02, scale=0.95,
        main=BranchChannel([(0.85, 0.0), (0.0, 0.12)], beta=(0.15, 0.05)),
        diversity=BranchChannel([(0.75, 0.30)], alpha=(1.05, -0.04), beta=(0.06, -0.12)),
    )
    bench.sources = [h, v]
    bench.start()

    # known start, different from reset
    direct = [tap_word(0, 0), tap_word(0x1E00, 0x0100), tap_word(0, 0), tap_word(0, 0)]
    conjugate = [tap_word(0x0040, 0), tap_word(0, 0), tap_word(0, -0x0040), tap_word(0, 0)]
    start = direct[:TAP_COUNT] + conjugate[:TAP_COUNT]
    for window in WINDOWS:
        for offset, word in zip(TAPS, start):
            bench.write(window + offset, word)
    for window in WINDOWS:
        read_taps(bench, window, expect=start)
    bench.write(H_CONTROL, polarization_control(1, 1, 4, 6))
    bench.write(V_CONTROL, polarization_control(0, 1, 4, 6))
    bench.write(H_MSE_SHIFT, 6)
    bench.write(V_MSE_SHIFT, 6)
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 1, 6, 6))

    bench.traffic("full", "full")
    history = []
    for period in range(10):
        bench.run(750)
        if period == 0:
            bench.withhold_error()
        history.append((bench.value(H_MSE), bench.value(V_MSE)))
        bench.note(f"mse h {mse_db(history[-1][0]):6.1f} dB, v {mse_db(history[-1][1]):6.1f} dB")

    # two taps read while adapting, then all of them frozen
    bench.read(H_MAIN + TAP_H[1])
    bench.read(V_DIVERSITY + TAP_G[1])
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(0, 0, 6, 6))
    final = {}
    for window in WINDOWS:
        final[window] = read_taps(bench, window)
    bench.run(40)
    for window in WINDOWS:
        taps = ", ".join("%d%+dj" % signed_tap(word) for word in final[window])
        bench.note(f"0x{window:03x}: {taps}")
    image = max(abs(part) for window in WINDOWS for word in final[window][TAP_COUNT:]
                for part in signed_tap(word))
    if image < 400 or mse_db(history[-1][0]) > -30 or mse_db(history[-1][1]) > -25:
        raise ModelError("adaptation did not converge")


def run_delay(bench):
    """DELAY writes in traffic, refill with zeros, bypass and the largest delay."""
    h = PolarizationSource(
        seed=301, order=1, noise=0.01, carrier=(1, 9000),
        main=BranchChannel([(0.95, 0.05)], lag=0),
        diversity=BranchChannel([(0.90, -0.10)], lag=6),
    )
    v = PolarizationSource(
        seed=302, order=0, noise=0.02,
        main=BranchChannel([(0.90, 0.0)], lag=2),
        diversity=BranchChannel([(0.95, 0.10)], lag=0),
    )
    bench.sources = [h, v]
    bench.start()
    bench.write(H_CONTROL, polarization_control(1, 1, 4, 6))
    bench.write(V_CONTROL, polarization_control(0, 1, 4, 6))
    bench.write(H_MSE_SHIFT, 5)
    bench.write(V_MSE_SHIFT, 5)
    for window in WINDOWS:
        bench.read(window + FILL, expect=1)
        bench.read(window + DELAY, expect=0)
    bench.traffic("full", "full")
    bench.run(300)
    bench.note(f"misaligned mse h {mse_db(bench.value(H_MSE)):6.1f} dB")

    # align H: main waits six samples for its partner
    bench.write(H_MAIN + DELAY, 6)
    bench.read(H_MAIN + DELAY, expect=6)
    bench.read(H_MAIN + FILL, expect=1)
    bench.run(400)
    bench.note(f"aligned mse h {mse_db(bench.value(H_MSE)):6.1f} dB")

    # align V, with a second write straight after the first
    bench.write(V_DIVERSITY + DELAY, 2)
    bench.write(V_DIVERSITY + DELAY, 0xFFFFFF02)
    bench.read(V_DIVERSITY + DELAY, expect=2)
    bench.run(300)
    bench.note(f"aligned mse v {mse_db(bench.value(V_MSE)):6.1f} dB")

    # largest delay: zeros for 255 samples, then the samples of 255 ago
    bench.write(H_MAIN + DELAY, 255)
    bench.read(H_MAIN + FILL, expect=0)
    bench.read(H_MAIN + DELAY, expect=255)
    bench.run(200)
    bench.read(H_MAIN + FILL, expect=0)
    bench.run(80)
    bench.read(H_MAIN + FILL, expect=1)
    bench.run(100)

    # bypass
    bench.write(H_MAIN + DELAY, 0)
    bench.read(H_MAIN + FILL, expect=1)
    bench.run(200)

    # both branches of H delayed, keeping their offset
    bench.write(H_DIVERSITY + DELAY, 100)
    bench.write(H_MAIN + DELAY, 106)
    bench.read(H_DIVERSITY + FILL, expect=0)
    bench.run(200)
    bench.read(H_MAIN + FILL, expect=1)
    bench.read(H_DIVERSITY + FILL, expect=1)
    bench.run(200)
    bench.note(f"both delayed mse h {mse_db(bench.value(H_MSE)):6.1f} dB")

    # odd delays on both V branches keep the symbol parity
    bench.write(V_MAIN + DELAY, 1)
    bench.write(V_DIVERSITY + DELAY, 3)
    bench.run(300)
    bench.note(f"odd delays mse v {mse_db(bench.value(V_MSE)):6.1f} dB")

    # fill counts valid samples only
    bench.traffic(v="random", probability=0.5)
    bench.write(V_MAIN + DELAY, 60)
    bench.write(V_DIVERSITY + DELAY, 62)
    for _ in range(6):
        bench.read(V_MAIN + FILL)
        bench.read(V_DIVERSITY + FILL)
    bench.run(200)
    bench.read(V_MAIN + FILL, expect=1)
    bench.traffic(v="full")
    bench.write(V_MAIN + DELAY, 0)
    bench.write(V_DIVERSITY + DELAY, 2)
    bench.run(400)
    bench.note(f"restored mse v {mse_db(bench.value(V_MSE)):6.1f} dB")

    # a delay of one on every branch, at full rate and then in bursts
    for window in WINDOWS:
        bench.write(window + DELAY, 1)
    for window in WINDOWS:
        bench.read(window + FILL, expect=1)
    bench.run(200)
    bench.traffic("random", "random", probability=0.6)
    bench.run(300)
    for window in WINDOWS:
        bench.read(window + DELAY, expect=1)
    bench.traffic("full", "full")
    bench.run(40)


def run_tapwrite(bench):
    """Tap writes that meet an LMS update of their own tap, and read-back of every tap."""
    h = PolarizationSource(
        seed=401, order=1, noise=0.01,
        main=BranchChannel([(0.95, 0.05)], beta=(0.05, 0.0)),
        diversity=BranchChannel([(0.90, -0.10)], beta=(0.0, 0.04)),
    )
    v = PolarizationSource(
        seed=402, order=0, noise=0.02,
        main=BranchChannel([(0.90, 0.0)], beta=(0.03, 0.03)),
        diversity=BranchChannel([(0.95, 0.10)]),
    )
    bench.sources = [h, v]
    bench.start()
    bench.write(H_CONTROL, polarization_control(1, 1, 4, 6))
    bench.write(V_CONTROL, polarization_control(0, 1, 4, 6))
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 1, 7, 7))
    bench.traffic("full", "full")
    bench.run(400)

    # every even cycle is cycle 16 of a symbol, so each write meets an update
    aimed = [
        (0, TAP_H[1], tap_word(0x2100, -0x0080)),
        (1, TAP_G[0], tap_word(0x0123, 0x0045)),
        (2, TAP_H[-1], tap_word(-0x0200, 0x0100)),
        (3, TAP_G[-1], tap_word(0x0010, -0x0020)),
        (0, TAP_H[0], tap_word(0x0300, 0x0000)),
        (3, TAP_H[1], tap_word(0x1F00, 0x0040)),
    ]
    for branch, offset, word in aimed:
        window = WINDOWS[branch]
        count = len(bench.collisions(branch))
        bench.write(window + offset, word)
        cycle = bench.last_action()[0]
        conjugate = int(offset in TAP_G)
        k = (offset >> 2) & 3
        if (cycle + 4, conjugate, k) not in bench.collisions(branch)[count:]:
            raise ModelError(f"tap write at {cycle} missed the update")
        bench.read(window + offset)
        bench.note(f"write of 0x{window + offset:03x} met the update in cycle {cycle + 4}")
        bench.run(60)

    # one idle cycle on H moves its updates to odd cycles
    bench.run_to_even()
    h.overrides[bench.cycle + 1] = (0, 0)
    bench.run(100)
    count = len(bench.collisions(0))
    bench.write(H_MAIN + TAP_H[1], tap_word(0x2000, 0))
    if bench.collisions(0)[count:]:
        raise ModelError("tap write met an update after the shift")
    bench.read(H_MAIN + TAP_H[1])
    bench.run(100)

    # write and read back every tap with adaptation off
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(0, 0, 7, 7))
    patterns = [0x7FFF8000, 0x80007FFF, 0x00010001, 0xFFFFFFFF, 0x5A5AA5A5, 0x00002000]
    rng = random.Random(403)
    for branch, window in enumerate(WINDOWS):
        words = patterns[branch:] + patterns[:branch]
        words = [word ^ (rng.getrandbits(32) if branch & 1 else 0) for word in words]
        for offset, word in zip(TAPS, words):
            bench.write(window + offset, word)
        read_taps(bench, window, expect=words)
        for offset in RESERVED_TAPS:
            bench.read(window + offset, expect=0)
    bench.run(40)


def run_core_reset(bench):
    """rst_n alone in traffic and in transfers, at both aclk phases."""
    h = PolarizationSource(
        seed=501, order=1, noise=0.01,
        main=BranchChannel([(0.95, 0.05)]),
        diversity=BranchChannel([(0.90, -0.10)], lag=2),
    )
    v = PolarizationSource(
        seed=502, order=0, noise=0.02,
        main=BranchChannel([(0.90, 0.0)]),
        diversity=BranchChannel([(0.95, 0.10)]),
    )
    bench.sources = [h, v]
    bench.start()

    def configure():
        # tracking is switched on with no symbol in flight
        bench.traffic("off", "off")
        bench.run(40)
        bench.write(H_CONTROL, polarization_control(1, 1, 4, 6))
        bench.write(V_CONTROL, polarization_control(0, 1, 5, 7))
        bench.write(H_MSE_SHIFT, 3)
        bench.write(H_MAIN + DELAY, 2)
        bench.write(V_MAIN + TAP_H[0], tap_word(0x0200, -0x0100))
        for window in WINDOWS:
            bench.write(window + CONTROL, branch_control(1, 1, 7, 8))
        bench.traffic("full", "full")

    def check_defaults():
        bench.read(H_CONTROL, expect=0x10080000)
        bench.read(V_CONTROL, expect=0x10080000)
        bench.read(H_MSE_SHIFT, expect=4)
        bench.read(H_PHASE, expect=0)
        bench.read(H_MAIN + DELAY, expect=0)
        bench.read(V_MAIN + TAP_H[0], expect=0)
        bench.read(V_MAIN + TAP_H[1], expect=0x00002000)
        bench.read(H_DIVERSITY + CONTROL, expect=0x880)

    def assert_rst_n(first, length):
        bench.run_to(first)
        bench.rst_n = 0
        bench.run(length)
        bench.rst_n = 1
        bench.resync(first + length + 10)
        bench.note(f"rst_n low in cycles {first} to {first + length - 1}")

    configure()
    bench.run(300)

    # window read overtaken: rst_n falls at an even cycle while the read is accepted
    start = bench.next_presentation()
    late = bench.post(Operation(0, V_MAIN + TAP_H[0], expect=0, expect_response=SLVERR))
    release = start + 2 + 6
    after = Operation(0, H_CONTROL, expect=0x10080000, expect_response=OKAY)
    assert_rst_n(start + 2, 6)
    bench.post(after)
    bench.wait(late, after)
    bench.note(f"read answered SLVERR at {late.done}, next read presented at {after.presented}")
    if after.presented != release:
        raise ModelError("read after release not presented at once")
    bench.run(200)
    check_defaults()

    # window read overtaken at the other phase; release at an odd cycle
    configure()
    bench.run(200)
    start = bench.next_presentation()
    late = bench.post(Operation(0, H_DIVERSITY + TAP_H[1], expect=0, expect_response=SLVERR))
    assert_rst_n(start + 3, 3)
    after = bench.post(Operation(1, V_MSE_SHIFT, 7, together=True, expect_response=OKAY))
    bench.wait(late, after)
    bench.note(f"write after odd release presented at {after.presented}")
    bench.read(V_MSE_SHIFT, expect=7)
    bench.run(200)

    # write accepted before the block is answered OKAY, applied, then cleared
    configure()
    bench.run(100)
    start = bench.next_presentation()
    applied = bench.post(Operation(1, H_MSE_SHIFT, 9, expect_response=OKAY))
    assert_rst_n(start + 2, 4)
    bench.wait(applied)
    bench.read(H_MSE_SHIFT, expect=4)
    bench.run(100)

    # posted window write accepted before the block, cleared by the partition reset
    configure()
    bench.run(100)
    start = bench.next_presentation()
    posted = bench.post(Operation(1, H_MAIN + DELAY, 77, expect_response=OKAY))
    assert_rst_n(start + 3, 2)
    bench.wait(posted)
    bench.read(H_MAIN + DELAY, expect=0)
    bench.run(100)

    # one-cycle pulses at both phases, an access in the first cycle after each;
    # the block is up from the cycle after the fall, so the access waits for
    # its end (cycle first + 15) and is answered OKAY
    for phase, address in ((1, V_MAIN + TAP_H[1]), (0, V_MAIN + TAP_H[1]),
                           (1, H_CONTROL), (0, H_MSE_SHIFT)):
        bench.run_to_even()
        first = bench.cycle + 20 + phase
        assert_rst_n(first, 1)
        op = bench.post(Operation(0, address))
        bench.wait(op)
        bench.note(f"pulse at {first}: read of 0x{address:03x} presented at {op.presented}, "
                   f"accepted at {op.accepted}, response {op.response}, "
                   f"data 0x{op.read_data:08x}")
        if op.accepted < first + 15 or op.response != OKAY:
            raise ModelError(f"read after the pulse at {first} accepted at {op.accepted}, "
                             f"response {op.response}")
        bench.read(address)
        bench.run(150)

    # transfer presented while blocked, and a response held over the reset
    configure()
    bench.run(100)
    held = bench.post(Operation(0, ID, ready_delay=12, expect=IDENTIFICATION, expect_response=OKAY))
    bench.run(12)
    bench.run_to_even()
    assert_rst_n(bench.cycle + 1, 2)
    waiting = bench.post(Operation(1, V_CONTROL, polarization_control(3, 0, 2, 2),
                                   expect_response=OKAY))
    bench.wait(held, waiting)
    bench.read(V_CONTROL, expect=polarization_control(3, 0, 2, 2))

    # long reset in traffic
    bench.run_to_even()
    assert_rst_n(bench.cycle + 10, 40)
    bench.run(300)
    check_defaults()

    # reset while the streams pause, so the regressor lines must restart from zero
    bench.traffic("off", "off")
    bench.run(30)
    assert_rst_n(bench.cycle + 4, 6)
    bench.run(30)
    bench.traffic("full", "full")
    bench.resync(bench.cycle)
    bench.run(200)
    bench.run(40)


# stages of a polarization path that hold a symbol, and the reset MSE_SHIFT
FLUSH_STAGES = ("summed", "rotating", "derotated", "decided", "measured", "error", "broadcast")
MSE_SHIFT_RESET = 4


def run_core_flush(bench):
    """rst_n with a symbol in each pipeline stage, or a lone sample in each pair.

    Two resets meet full-rate traffic at both phases, so that every stage of
    both paths holds a symbol when one of them is taken. Two more meet lone
    samples on all four branches, so that every lone pulse is high when one
    of them is taken. The sources stop while the core is held in reset, so
    nothing follows the release, and both averages, both phases and STATUS
    are read before the streams start again: they must hold their reset
    values, which a valid or a lone pulse that outlives the reset would move
    in the first cycle after the release.
    """
    h = PolarizationSource(
        seed=521, order=2, noise=0.03,
        main=BranchChannel([(0.90, 0.10)]),
        diversity=BranchChannel([(0.85, -0.05)], lag=1),
    )
    v = PolarizationSource(
        seed=522, order=1, noise=0.04,
        main=BranchChannel([(0.95, -0.05)]),
        diversity=BranchChannel([(0.80, 0.15)]),
    )
    bench.sources = [h, v]
    bench.start()
    paths = bench.model.paths
    occupied = {(name, stage): False for name in "hv" for stage in FLUSH_STAGES}
    lone_seen = 0

    def take_reset(first):
        """rst_n low from cycle first; steps to the cycle in which the core takes it."""
        bench.run_to(first)
        bench.rst_n = 0
        # the core takes the reset in the step that starts with core_reset set
        while not bench.model.sequencer.core_reset:
            bench.step()

    def release(first, length):
        bench.traffic("off", "off")
        bench.run_to(first + length)
        bench.rst_n = 1
        while bench.model.sequencer.core_block:
            bench.step()
        bench.run(4)
        # nothing has followed the reset
        bench.read(H_MSE, expect=0)
        bench.read(V_MSE, expect=0)
        bench.read(H_PHASE, expect=0)
        bench.read(V_PHASE, expect=0)
        bench.read(H_MSE_SHIFT, expect=MSE_SHIFT_RESET)
        bench.read(STATUS, expect=0)
        bench.note(f"released at {first + length}, averages, phases and STATUS read as zero "
                   f"by {bench.cycle}")

    # symbols in flight
    for phase, length in ((0, 6), (1, 9)):
        # tracking is switched on with no symbol in flight
        bench.traffic("off", "off")
        bench.run(40)
        bench.write(H_CONTROL, polarization_control(2, 1, 4, 6))
        bench.write(V_CONTROL, polarization_control(1, 1, 5, 7))
        bench.write(H_MSE_SHIFT, 2)
        bench.write(V_MSE_SHIFT, 3)
        for window in WINDOWS:
            bench.write(window + CONTROL, branch_control(1, 1, 7, 8))
        bench.traffic("full", "full")
        bench.run(300)
        if bench.value(H_MSE) == 0 or bench.value(V_MSE) == 0:
            raise ModelError("core_flush: a leaky average is still zero before the reset")

        bench.run_to_even()
        first = bench.cycle + 20 + phase
        take_reset(first)
        held = []
        for name, path in zip("hv", paths):
            for stage in FLUSH_STAGES:
                if getattr(path, stage) is not None:
                    occupied[(name, stage)] = True
                    held.append(f"{name}.{stage}")
            if path.measured is not None and path.measured[5] >> MSE_SHIFT_RESET == 0:
                raise ModelError(f"core_flush: {name} square {path.measured[5]} "
                                 f"would not move the average")
        bench.note(f"rst_n low from {first}, core reset at {bench.cycle} holding {' '.join(held)}")
        release(first, length)

        # the streams start again from the reset state
        bench.traffic("full", "full")
        bench.resync(bench.cycle)
        bench.run(200)
        bench.read(H_MSE)
        bench.read(V_MSE)
        bench.run(40)

    # lone samples in flight: h_main and v_diversity, then h_diversity and v_main
    for (h_valids, v_valids), length in ((((1, 0), (0, 1)), 8), (((0, 1), (1, 0)), 11)):
        bench.traffic("off", "off")
        bench.run(40)
        bench.run_to_even()
        first = bench.cycle + 20
        # every input until rst_n rises is cleared by the reset or lies before it
        for cycle in range(first - 10, first + length):
            h.overrides[cycle] = h_valids
            v.overrides[cycle] = v_valids
        take_reset(first)
        flags = bench.model.stream.lone()
        lone_seen |= flags
        bench.note(f"rst_n low from {first}, core reset at {bench.cycle} with lone pulses 0x{flags:x}")
        release(first, length)
        bench.traffic("full", "full")
        bench.resync(bench.cycle)
        bench.run(200)

    missed = [f"{name}.{stage}" for (name, stage), seen in occupied.items() if not seen]
    if lone_seen != 0xF:
        missed.append(f"lone pulses 0x{0xF & ~lone_seen:x}")
    if missed:
        raise ModelError(f"core_flush: no reset met {' '.join(missed)}")


def run_axi_reset(bench):
    """aresetn alone in traffic and in transfers; the data path keeps its set-up."""
    h = PolarizationSource(
        seed=601, order=1, noise=0.01, carrier=(1, 12000),
        main=BranchChannel([(0.95, 0.05)]),
        diversity=BranchChannel([(0.90, -0.10)]),
    )
    v = PolarizationSource(
        seed=602, order=2, noise=0.005,
        main=BranchChannel([(0.97, 0.0)]),
        diversity=BranchChannel([(0.95, 0.05)]),
    )
    bench.sources = [h, v]
    bench.start()

    setup = [
        (H_CONTROL, polarization_control(1, 1, 4, 6)),
        (V_CONTROL, polarization_control(2, 1, 5, 7)),
        (H_MSE_SHIFT, 5),
        (V_MSE_SHIFT, 2),
        (H_MAIN + CONTROL, branch_control(0, 0, 5, 6)),
        (H_DIVERSITY + DELAY, 9),
        (V_MAIN + TAP_H[1], tap_word(0x1F00, 0x0080)),
        (V_DIVERSITY + TAP_G[0], tap_word(-0x0040, 0x0020)),
        (V_DIVERSITY + CONTROL, branch_control(0, 0, 3, 9)),
    ]
    for address, value in setup:
        bench.write(address, value)
    bench.traffic("full", "full")
    bench.run(300)

    def assert_aresetn(first, length):
        bench.run_to(first)
        bench.aresetn = 0
        bench.run(length)
        bench.aresetn = 1
        bench.note(f"aresetn low in cycles {first} to {first + length - 1}")

    # window read in flight: its late response must not answer the next read
    start = bench.next_presentation()
    lost = bench.post(Operation(0, V_DIVERSITY + TAP_G[0]))
    after = Operation(0, V_MAIN + TAP_H[1], expect=tap_word(0x1F00, 0x0080), expect_response=OKAY)
    assert_aresetn(start + 6, 2)
    bench.post(after)
    bench.wait(after)
    if not lost.aborted:
        raise ModelError("window read was not cut by aresetn")
    bench.note(f"read after release presented at {after.presented}, accepted at {after.accepted}")
    bench.run(100)

    # write handed over, then aresetn at an odd cycle: applied, response discarded
    start = bench.next_presentation()
    handed = bench.post(Operation(1, H_MSE_SHIFT, 11, ready_delay=20))
    bench.run_to(start + 7)
    assert_aresetn(start + 7, 5)
    bench.read(H_MSE_SHIFT, expect=11)
    bench.run(100)

    # posted window write handed over, aresetn at an even cycle
    start = bench.next_presentation()
    bench.post(Operation(1, H_DIVERSITY + DELAY, 13))
    assert_aresetn(start + 6, 3)
    bench.read(H_DIVERSITY + DELAY, expect=13)
    bench.run(100)

    # read response waiting for rready, one-cycle aresetn at an odd cycle
    start = bench.next_presentation()
    bench.post(Operation(0, H_CONTROL, ready_delay=30))
    bench.run(20)
    bench.run_to_even()
    assert_aresetn(bench.cycle + 1, 1)
    bench.run(10)
    bench.read(H_CONTROL, expect=polarization_control(1, 1, 4, 6))

    # long aresetn while idle, released at an odd cycle, access at once
    bench.run(50)
    bench.run_to_even()
    assert_aresetn(bench.cycle + 3, 24)
    op = bench.read(V_CONTROL, expect=polarization_control(2, 1, 5, 7))
    bench.note(f"read presented at {op.presented}, accepted at {op.accepted}")

    # valids dropped in WACCEPT: the edge in reset takes nothing from the bus
    bench.run(60)
    start = bench.next_presentation()
    bench.post(Operation(1, V_MSE_SHIFT, 13))
    assert_aresetn(start + 2, 4)
    bench.read(V_MSE_SHIFT, expect=2)
    bench.run(60)

    # the same in RACCEPT, with a window read whose response is lost
    start = bench.next_presentation()
    bench.post(Operation(0, H_MAIN + TAP_H[1]))
    assert_aresetn(start + 2, 2)
    after = bench.read(H_MAIN + TAP_H[1])
    bench.note(f"read after cut read presented at {after.presented}, accepted at {after.accepted}")
    bench.run(60)

    # repeated short pulses at both phases in traffic
    for offset in (3, 4, 5, 6):
        start = bench.next_presentation()
        op = bench.post(Operation(0, V_MAIN + TAP_H[1]))
        assert_aresetn(start + offset, 2 - (offset & 1))
        bench.run(30)
        bench.read(V_MAIN + TAP_H[1], expect=tap_word(0x1F00, 0x0080))
        bench.note(f"pulse {offset}: read {'cut' if op.aborted else 'answered'}")
        bench.run(200)

    # write response held, aresetn across one edge at each phase
    for offset, length, data in ((1, 1, 7), (0, 2, 9)):
        bench.run(60)
        held_response(bench, 1, offset, length, data)
        bench.read(H_MSE_SHIFT, expect=data)

    # read response held, the same
    for offset, length in ((1, 1), (0, 2)):
        bench.run(60)
        held_response(bench, 0, offset, length)
        bench.read(H_CONTROL, expect=polarization_control(1, 1, 4, 6))

    # aresetn in WACCEPT while the master stages a DELAY write on the bus
    for offset, delay in ((1, 37), (0, 180)):
        bench.run(60)
        earlier = (bench.value(H_DIVERSITY + DELAY), bench.value(V_MSE_SHIFT))
        start = bench.next_presentation()
        bench.master.leftover = (H_DIVERSITY + DELAY, delay)
        bench.post(Operation(1, V_MSE_SHIFT, 3))
        accept = start + 2
        bench.run_to(accept)
        if not bench.model.outputs().s_axi_awready:
            raise ModelError(f"axi_reset: slave not in WACCEPT at {accept}")
        assert_aresetn(accept + offset, 4)
        bench.master.leftover = None
        bench.read(H_DIVERSITY + DELAY, expect=earlier[0])
        bench.read(V_MSE_SHIFT, expect=earlier[1])
        bench.note(f"WACCEPT cut at offset {offset}, DELAY {delay} left on the bus")
        bench.run(100)

    # the set-up is unchanged
    bench.write(V_MSE_SHIFT, 2)
    bench.write(H_DIVERSITY + DELAY, 9)
    bench.write(H_MSE_SHIFT, 5)
    for address, value in setup:
        if address == V_MSE_SHIFT:
            continue
        bench.read(address, expect=value)
    bench.read(V_MSE_SHIFT, expect=2)
    bench.read(H_PHASE)
    bench.run(40)


def held_response(bench, write, offset, length, data=0):
    """aresetn across an aclk edge while a response waits for its ready.

    The pulse starts offset clk cycles after an aclk edge. The slave must
    drop its valid at the first edge after the fall and show no response
    after it.
    """
    if offset + length < 2:
        raise ModelError(f"{bench.name}: aresetn at offset {offset} for {length} "
                         f"cycle spans no aclk edge")
    name = "s_axi_bvalid" if write else "s_axi_rvalid"
    if write:
        op = bench.post(Operation(1, H_MSE_SHIFT, data, ready_delay=40))
    else:
        op = bench.post(Operation(0, H_CONTROL, ready_delay=40))
    end = bench.cycle + 200
    while not getattr(bench.model.outputs(), name):
        if bench.cycle >= end:
            raise ModelError(f"{bench.name}: no response to {op}")
        bench.step()
    bench.run(4)
    bench.run_to_even()
    low = bench.cycle + offset
    bench.run_to(low)
    if not getattr(bench.model.outputs(), name):
        raise ModelError(f"{bench.name}: {name} not held at cycle {low}")
    bench.aresetn = 0
    bench.run(length)
    bench.aresetn = 1
    edge = low | 1
    for _ in range(24):
        if bench.cycle > edge and getattr(bench.model.outputs(), name):
            raise ModelError(f"{bench.name}: {name} high at cycle {bench.cycle} after "
                             f"aresetn fell at {low}")
        bench.step()
    if not op.aborted:
        raise ModelError(f"{bench.name}: {op} answered across aresetn")
    bench.note(f"{name} held, aresetn low in cycles {low} to {low + length - 1}, "
               f"dropped from {edge + 1}")


def pulse_then_transfer(bench, op):
    """One-cycle aresetn in an even cycle, then op at the next aclk edge.

    The pulse spans no aclk edge. The slave must still take it at the edge
    that ends the next cycle and stay in reset through the second edge after
    the release, so op is accepted only once that reset has ended.
    """
    bench.run_to_even()
    low = bench.cycle
    bench.next_presentation()
    if bench.model.slave.state != IDLE:
        raise ModelError(f"{bench.name}: slave not idle at {low}")
    bench.aresetn = 0
    bench.step()
    bench.aresetn = 1

    # slave outputs until the handshake
    ready = "s_axi_awready" if op.write else "s_axi_arready"
    live = low + 6
    bench.post(op)
    while op.accepted is None:
        if bench.cycle > live + 40:
            raise ModelError(f"{bench.name}: {op} not accepted by cycle {bench.cycle}")
        if bench.cycle < live and getattr(bench.model.outputs(), ready):
            raise ModelError(f"{bench.name}: {ready} at cycle {bench.cycle}, slave in reset "
                             f"from aresetn low at {low} until the edge at {live}")
        bench.step()
    bench.wait(op)

    # presentation and acceptance edges
    if op.presented != low + 2:
        raise ModelError(f"{bench.name}: {op} presented at {op.presented}, not {low + 2}")
    if op.accepted != live + 2:
        raise ModelError(f"{bench.name}: {op} accepted at {op.accepted}, slave live "
                         f"from the edge at {live}")
    if op.aborted or op.done is None:
        raise ModelError(f"{bench.name}: {op} did not complete")
    bench.note(f"aresetn low in cycle {low}, {op} presented at {op.presented}, "
               f"accepted at {op.accepted}, done at {op.done}")
    return op


def run_axi_pulse(bench):
    """One-cycle aresetn between two aclk edges with the slave idle.

    The pulse is not applied with a response held, because a master reset
    only at aclk edges misses it and would still wait for that response.
    """
    h = PolarizationSource(
        seed=1401, order=0, noise=0.01,
        main=BranchChannel([(0.95, 0.05)]),
        diversity=BranchChannel([(0.90, -0.10)]),
    )
    v = PolarizationSource(
        seed=1402, order=0, noise=0.01,
        main=BranchChannel([(0.97, 0.0)]),
        diversity=BranchChannel([(0.95, 0.05)]),
    )
    bench.sources = [h, v]
    bench.start()
    bench.write(H_CONTROL, polarization_control(0, 0, 4, 6))
    bench.traffic("full", "full")
    bench.run(60)

    # write
    pulse_then_transfer(bench, Operation(1, H_MSE_SHIFT, 7, expect_response=OKAY))
    bench.read(H_MSE_SHIFT, expect=7)
    bench.run(40)

    # read
    pulse_then_transfer(bench, Operation(0, H_MSE_SHIFT, expect=7, expect_response=OKAY))
    bench.read(H_MSE_SHIFT, expect=7)
    bench.read(H_CONTROL, expect=polarization_control(0, 0, 4, 6))
    bench.run(40)


def run_lone(bench):
    """Lone valids drop both samples of the pair and set sticky STATUS bits."""
    h = PolarizationSource(
        seed=701, order=1, noise=0.01,
        main=BranchChannel([(0.95, 0.05)]),
        diversity=BranchChannel([(0.90, -0.10)]),
    )
    v = PolarizationSource(
        seed=702, order=0, noise=0.02,
        main=BranchChannel([(0.90, 0.0)]),
        diversity=BranchChannel([(0.95, 0.10)]),
    )
    bench.sources = [h, v]
    bench.start()
    bench.write(H_CONTROL, polarization_control(1, 1, 4, 6))
    bench.write(V_CONTROL, polarization_control(0, 1, 4, 6))
    bench.write(H_MAIN + DELAY, 4)
    bench.write(H_DIVERSITY + DELAY, 4)
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 1, 7, 7))
    bench.traffic("full", "full")
    bench.run(200)

    def lone(source, cycle, valids):
        # a skipped source sample later puts the symbols back on their samples
        if cycle in source.overrides or cycle + 41 in source.skips:
            raise ModelError(f"lone at {cycle} clashes")
        source.overrides[cycle] = valids
        source.skips.add(cycle + 41)

    # h_main alone, then W1C
    lone(h, bench.cycle + 11, (1, 0))
    bench.run(100)
    bench.read(STATUS, expect=0x1)
    bench.write(STATUS, 0x1)
    bench.read(STATUS, expect=0x0)
    bench.note(f"symbols so far {bench.symbols}")

    # the other three, then partial clears
    lone(v, bench.cycle + 10, (0, 1))
    lone(h, bench.cycle + 71, (0, 1))
    lone(v, bench.cycle + 130, (1, 0))
    bench.run(200)
    bench.read(STATUS, expect=0xE)
    bench.write(STATUS, 0x4)
    bench.read(STATUS, expect=0xA)
    bench.write(STATUS, 0x0)
    bench.write(STATUS, 0xFFFFFFF0)
    bench.read(STATUS, expect=0xA)
    bench.write(STATUS, 0xA)
    bench.read(STATUS, expect=0x0)

    # lone samples around a clear of bit 1, aimed by the request cycle a
    for offset, expect in ((-3, 0x0), (-2, 0x2), (-1, 0x2)):
        lone(h, bench.cycle + 5, (0, 1))
        bench.run(60)
        bench.read(STATUS, expect=0x2)
        start = bench.next_presentation()
        a = start + 4
        lone(h, a + offset, (0, 1))
        bench.write(STATUS, 0x2)
        if bench.last_action()[0] != a:
            raise ModelError(f"clear acted at {bench.last_action()[0]}, not {a}")
        bench.read(STATUS, expect=expect)
        bench.note(f"lone at pin in cycle a{offset + 1:+d}: STATUS 0x{expect:x}")
        bench.run(60)
        bench.write(STATUS, 0xF)
        bench.run(60)

    # lone with the partner idle, and two pairs at once
    bench.traffic(v="off")
    bench.run(40)
    lone(v, bench.cycle + 3, (1, 0))
    bench.run(20)
    bench.read(STATUS, expect=0x4)
    bench.traffic(v="full")
    bench.run(60)
    lone(h, bench.cycle + 7, (1, 0))
    lone(v, bench.cycle + 7, (0, 1))
    bench.run(100)
    bench.read(STATUS, expect=0xD)
    bench.write(STATUS, 0xF)
    bench.read(STATUS, expect=0x0)

    # adaptation carries on across the drops
    for _ in range(4):
        bench.run(400)
        h_mse = bench.value(H_MSE)
        v_mse = bench.value(V_MSE)
        bench.note(f"mse h {mse_db(h_mse):6.1f} dB, v {mse_db(v_mse):6.1f} dB")
    read_taps(bench, H_MAIN)
    read_taps(bench, V_DIVERSITY)
    bench.run(40)
    if mse_db(h_mse) > -28 or mse_db(v_mse) > -25:
        raise ModelError("lone: symbols did not resume")


def run_registers(bench):
    """Every register, reserved and unmapped words, strobes and back-to-back access."""
    h = PolarizationSource(
        seed=801, order=1, noise=0.01,
        main=BranchChannel([(0.95, 0.05)]),
        diversity=BranchChannel([(0.90, -0.10)]),
    )
    v = PolarizationSource(
        seed=802, order=0, noise=0.02,
        main=BranchChannel([(0.90, 0.0)]),
        diversity=BranchChannel([(0.95, 0.10)]),
    )
    bench.sources = [h, v]
    bench.start()
    rng = random.Random(803)

    # global words out of reset, MSE of the burst aside
    defaults = {ID: IDENTIFICATION, H_CONTROL: 0x10080000, V_CONTROL: 0x10080000,
                H_MSE_SHIFT: 4, V_MSE_SHIFT: 4}
    for address in range(0, 0x100, 4):
        if address in (H_MSE, V_MSE):
            bench.read(address)
        else:
            bench.read(address, expect=defaults.get(address, 0))
    for address in (0x001, 0x002, 0x003, 0x0FF):
        bench.read(address, expect=IDENTIFICATION if address < 4 else 0)

    # all ones everywhere, then read back
    for address in range(0, 0x100, 4):
        bench.write(address, 0xFFFFFFFF)
    ones = {ID: IDENTIFICATION, H_CONTROL: 0x1F1F0107, V_CONTROL: 0x1F1F0107,
            H_MSE_SHIFT: 0xF, V_MSE_SHIFT: 0xF}
    for address in range(0, 0x100, 4):
        if address in (H_MSE, V_MSE, H_PHASE, V_PHASE):
            bench.read(address)
        else:
            bench.read(address, expect=ones.get(address, 0))
    for address, value in ((H_CONTROL, 0x12345678), (V_CONTROL, 0x8765432F),
                           (H_MSE_SHIFT, 0xA5), (V_MSE_SHIFT, 0x5A)):
        bench.write(address, value)
    bench.read(H_CONTROL, expect=0x12345678 & 0x1F1F0107)
    bench.read(V_CONTROL, expect=0x8765432F & 0x1F1F0107)
    bench.read(H_MSE_SHIFT, expect=0x5)
    bench.read(V_MSE_SHIFT, expect=0xA)
    for address, value in defaults.items():
        bench.write(address, value)

    # strobes and low address bits are ignored
    bench.write(H_MSE_SHIFT, 7, strobe=0x0)
    bench.read(H_MSE_SHIFT, expect=7)
    bench.write(V_MSE_SHIFT + 3, 6, strobe=0x1)
    bench.read(V_MSE_SHIFT + 1, expect=6)
    bench.write(H_MSE_SHIFT, 4)
    bench.write(V_MSE_SHIFT, 4)

    # partition words out of reset
    reset_words = {0: 0x880, 2: 1, 9: 0x2000}
    for word in range(64):
        bench.read(H_MAIN + 4 * word, expect=reset_words.get(word, 0))
    for window in WINDOWS[1:]:
        for word in (0, 1, 2, 3, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 63):
            bench.read(window + 4 * word, expect=reset_words.get(word, 0))

    # all ones in one window
    for word in range(64):
        bench.write(V_DIVERSITY + 4 * word, 0xFFFFFFFF)
    ones_words = {0: 0xFF3, 1: 0xFF, 2: 0}
    ones_words.update({offset // 4: 0xFFFFFFFF for offset in TAPS})
    for word in range(64):
        bench.read(V_DIVERSITY + 4 * word, expect=ones_words.get(word, 0))
    bench.write(V_DIVERSITY + CONTROL, 0x880)
    bench.write(V_DIVERSITY + DELAY, 0)
    for offset in TAPS:
        bench.write(V_DIVERSITY + offset, 0x2000 if offset == TAP_H[1] else 0)
    bench.read(V_DIVERSITY + FILL, expect=1)
    bench.write(H_DIVERSITY + DELAY + 2, 0x00000350)
    bench.read(H_DIVERSITY + DELAY + 1, expect=0x50)
    bench.write(H_DIVERSITY + DELAY + 3, 0)

    # unmapped addresses
    for address in (0x500, 0x504, 0x7FC, 0x800, 0xA5A, 0xFFC, 0xFFF):
        bench.read(address, expect=0, expect_response=SLVERR)
    for address in (0x500, 0x9F0, 0xFFC):
        bench.write(address, 0xFFFFFFFF, expect_response=SLVERR)
    bench.read(ID, expect=IDENTIFICATION)

    # W1C on STATUS
    bench.write(STATUS, 0xF)
    bench.read(STATUS, expect=0)
    h.overrides[bench.cycle + 3] = (1, 0)
    h.skips.add(bench.cycle + 5)
    bench.run(10)
    bench.read(STATUS, expect=0x1)
    bench.write(STATUS, 0x2)
    bench.read(STATUS, expect=0x1)
    bench.write(STATUS, 0x1)
    bench.read(STATUS, expect=0x0)

    # back to back on one register, next address phase during the response
    bench.master.pipelined = True
    ops = []
    for value in (1, 2, 3, 0xC):
        ops.append(bench.post(Operation(1, H_MSE_SHIFT, value, expect_response=OKAY)))
        ops.append(bench.post(Operation(0, H_MSE_SHIFT, expect=value, expect_response=OKAY)))
    bench.wait(*ops)
    ops = []
    for value in (5, 0, 255, 17):
        ops.append(bench.post(Operation(1, V_MAIN + DELAY, value, expect_response=OKAY)))
        ops.append(bench.post(Operation(0, V_MAIN + DELAY, expect=value, expect_response=OKAY)))
    bench.wait(*ops)
    ops = []
    for value in (0x0011FFEE, 0x7FFF0001):
        ops.append(bench.post(Operation(1, H_MAIN + TAP_G[1], value, expect_response=OKAY)))
        ops.append(bench.post(Operation(0, H_MAIN + TAP_G[1], expect=value, expect_response=OKAY,
                                        together=True)))
    bench.wait(*ops)

    # a read presented with a write waits for it; ready held back on some
    bench.master.pipelined = False
    read_first = bench.post(Operation(0, V_MAIN + DELAY, expect=0x2A, ready_delay=3,
                                      expect_response=OKAY))
    write_second = bench.post(Operation(1, V_MAIN + DELAY, 0x2A, together=True,
                                        expect_response=OKAY))
    bench.wait(read_first, write_second)
    if read_first.accepted < write_second.accepted:
        raise ModelError("read accepted before the write presented with it")
    bench.write(V_MAIN + DELAY, 0, ready_delay=2)
    bench.write(0x700, 0, ready_delay=5, expect_response=SLVERR)
    bench.read(0x600, ready_delay=4, expect=0, expect_response=SLVERR)
    bench.write(H_MAIN + TAP_G[1], 0)

    # random accesses with traffic running
    bench.traffic("full", "random", probability=0.7)
    shadow = {}
    for _ in range(120):
        window = WINDOWS[rng.randrange(4)]
        word = rng.choice((CONTROL & 0, DELAY, TAP_H[0], TAP_H[-1], TAP_G[0], TAP_G[-1]))
        if rng.random() < 0.5:
            value = rng.getrandbits(32)
            if word == CONTROL:
                value &= ~0x3
            bench.write(window + word, value, ready_delay=rng.choice((0, 0, 1, 3)))
            mask = {CONTROL: 0xFF3, DELAY: 0xFF}.get(word, 0xFFFFFFFF)
            shadow[window + word] = value & mask
        else:
            bench.read(window + word, expect=shadow.get(window + word),
                       ready_delay=rng.choice((0, 0, 2)))
    for address in (H_MSE, V_MSE, H_PHASE, V_PHASE, STATUS):
        bench.read(address)
    bench.run(40)


def run_orders(bench):
    """Each slicer order with tracking on; MSE and phase read back."""
    h = PolarizationSource(
        seed=901, order=0, noise=0.0015, carrier=(1, 20000),
        main=BranchChannel([(1.0, 0.0)]),
        diversity=BranchChannel([(1.0, 0.0)]),
    )
    v = PolarizationSource(
        seed=902, order=7, noise=0.0015, carrier=(-1, 25000),
        main=BranchChannel([(1.0, 0.0)]),
        diversity=BranchChannel([(1.0, 0.0)]),
    )
    bench.sources = [h, v]
    bench.start()
    bench.write(H_CONTROL, polarization_control(0, 1, 4, 6))
    bench.write(V_CONTROL, polarization_control(7, 1, 4, 6))
    bench.write(H_MSE_SHIFT, 5)
    bench.write(V_MSE_SHIFT, 5)
    bench.traffic("full", "full")
    bench.run(400)
    for order in range(8):
        h.order = order
        v.order = 7 - order
        bench.write(H_CONTROL, polarization_control(order, 1, 4, 6))
        bench.write(V_CONTROL, polarization_control(7 - order, 1, 4, 6))
        bench.run(520)
        h_mse = bench.value(H_MSE)
        v_mse = bench.value(V_MSE)
        bench.read(H_PHASE)
        bench.read(V_PHASE)
        bench.note(f"order h {order} v {7 - order}: mse h {mse_db(h_mse):6.1f} dB, "
                   f"v {mse_db(v_mse):6.1f} dB")
        if mse_db(h_mse) > -30 or mse_db(v_mse) > -30:
            raise ModelError("orders: decisions failing")
    bench.run(40)


def run_gaps(bench):
    """Bursty valids: the regressor line, parity and error pairing follow valid samples."""
    h = PolarizationSource(
        seed=1001, order=1, noise=0.01, carrier=(1, 10000), probability=0.6,
        main=BranchChannel([(0.92, 0.10), (0.08, 0.0)], lag=2, beta=(0.05, 0.02)),
        diversity=BranchChannel([(0.88, -0.12)], lag=0, beta=(-0.02, 0.04)),
    )
    v = PolarizationSource(
        seed=1002, order=0, noise=0.02, probability=0.85,
        main=BranchChannel([(0.90, 0.05)], lag=0),
        diversity=BranchChannel([(0.95, -0.05), (0.0, 0.06)], lag=0, beta=(0.05, 0.0)),
    )
    bench.sources = [h, v]
    bench.start()
    bench.write(H_CONTROL, polarization_control(1, 1, 3, 5))
    bench.write(V_CONTROL, polarization_control(0, 1, 4, 6))
    bench.write(H_MSE_SHIFT, 5)
    bench.write(V_MSE_SHIFT, 5)
    bench.write(H_DIVERSITY + DELAY, 2)
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 1, 6, 7))
    bench.traffic("random", "random")
    for _ in range(8):
        bench.run(450)
        h_mse = bench.value(H_MSE)
        v_mse = bench.value(V_MSE)
        bench.note(f"mse h {mse_db(h_mse):6.1f} dB, v {mse_db(v_mse):6.1f} dB")
    read_taps(bench, H_MAIN)
    read_taps(bench, H_DIVERSITY)
    bench.read(STATUS, expect=0)
    bench.run(40)
    if mse_db(h_mse) > -28 or mse_db(v_mse) > -22:
        raise ModelError("gaps: adaptation failing")


def run_overload(bench):
    """Full-scale samples, extreme taps and step sizes: saturation in both directions."""
    h = PolarizationSource(
        seed=1101, order=1, noise=0.03, carrier=(1, 5000), scale=1.9,
        main=BranchChannel([(1.0, 0.10)], beta=(0.10, 0.05)),
        diversity=BranchChannel([(0.90, -0.20)], alpha=(1.0, 0.10), beta=(-0.10, 0.10)),
    )
    v = PolarizationSource(
        seed=1102, order=0, noise=0.03, carrier=(-1, 7000), scale=1.9,
        main=BranchChannel([(0.95, -0.15)], beta=(0.05, -0.10)),
        diversity=BranchChannel([(1.0, 0.05)], alpha=(0.95, -0.10), beta=(0.10, 0.05)),
    )
    bench.sources = [h, v]
    bench.start()
    bench.write(H_CONTROL, polarization_control(1, 0, 4, 6))
    bench.write(V_CONTROL, polarization_control(5, 0, 4, 6))

    # taps near both ends of their range drive every filter output into its limits
    extremes = [tap_word(0x7FFF, 0x7FFF), tap_word(-0x8000, 0x6000), tap_word(0x5000, -0x8000),
                tap_word(-0x7000, -0x7000)]
    for branch, window in enumerate(WINDOWS):
        words = extremes[branch:] + extremes[:branch]
        for offset, word in zip(TAPS, words + words):
            bench.write(window + offset, word)
    bench.traffic("full", "full")
    bench.run(400)

    # step size zero throws every accumulator part against both rails
    bench.write(H_CONTROL, polarization_control(1, 1, 0, 0))
    bench.write(V_CONTROL, polarization_control(2, 1, 1, 0))
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 1, 0, 0))
    for _ in range(4):
        bench.run(300)
        for window in WINDOWS:
            read_taps(bench, window)
        bench.read(H_PHASE)
        bench.read(V_PHASE)

    # finer steps with bursty samples, then the frozen taps read back
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 1, 3, 2))
    bench.traffic("random", "random", probability=0.7)
    bench.run(600)
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(0, 0, 3, 2))
    for window in WINDOWS:
        read_taps(bench, window)
    bench.read(H_MSE)
    bench.read(V_MSE)
    bench.run(40)


def run_regimes(bench):
    """Every change between bypass, previous sample and SRAM delay, at full rate and in bursts."""
    h = PolarizationSource(
        seed=1201, order=1, noise=0.02,
        main=BranchChannel([(0.95, 0.05)]),
        diversity=BranchChannel([(0.90, -0.10)], lag=1),
    )
    v = PolarizationSource(
        seed=1202, order=2, noise=0.02,
        main=BranchChannel([(0.90, 0.0)]),
        diversity=BranchChannel([(0.95, 0.10)], lag=3),
    )
    bench.sources = [h, v]
    bench.start()

    # Both direct taps are weighted, so that every sample, even or odd, moves
    # one filter output and a stale or skipped word cannot go unseen.
    taps = ((TAP_H[0], tap_word(0x1800, 0x0300)), (TAP_H[1], tap_word(0x1000, -0x0500)),
            (TAP_G[0], tap_word(0x0200, 0x0100)))
    for window in WINDOWS:
        for offset, word in taps:
            bench.write(window + offset, word)

    def change(delays, settle=60):
        for window, delay in delays:
            bench.write(window + DELAY, delay)
        for window, delay in delays:
            bench.read(window + DELAY, expect=delay)
        bench.run(settle)
        for window, _ in delays:
            bench.read(window + FILL, expect=1)

    def change_twice(window, between, delay):
        # both writes in flight at once, so they reach the partition a few cycles apart
        bench.master.pipelined = True
        ops = [bench.post(Operation(1, window + DELAY, value, expect_response=OKAY))
               for value in (between, delay)]
        bench.wait(*ops)
        bench.master.pipelined = False
        bench.read(window + DELAY, expect=delay)

    bench.traffic("full", "full")
    bench.run(40)

    # all six changes at full rate, in another order on each window
    for h_delay, v_delay in ((1, 3), (2, 1), (0, 0), (5, 1), (1, 6), (0, 0)):
        change(((H_MAIN, h_delay), (V_DIVERSITY, v_delay)))

    # one SRAM delay to another
    change(((H_MAIN, 4),))
    change(((H_MAIN, 9),))

    # short spell of delay 1 between SRAM delays
    change_twice(H_MAIN, 1, 3)
    bench.run(60)
    bench.read(H_MAIN + FILL, expect=1)
    change(((V_DIVERSITY, 7),))
    change_twice(V_DIVERSITY, 1, 2)
    bench.run(60)
    bench.read(V_DIVERSITY + FILL, expect=1)

    # long refill, FILL low until it ends
    bench.write(V_DIVERSITY + DELAY, 40)
    bench.read(V_DIVERSITY + FILL, expect=0)
    bench.run(60)
    bench.read(V_DIVERSITY + FILL, expect=1)

    # changes on v_main and v_diversity in bursts
    bench.traffic(v="random", probability=0.5)
    bench.run(20)
    for main_delay, diversity_delay in ((2, 0), (1, 3), (0, 1)):
        bench.write(V_MAIN + DELAY, main_delay)
        bench.write(V_DIVERSITY + DELAY, diversity_delay)
        bench.run(120)
        bench.read(V_MAIN + FILL, expect=1)
        bench.read(V_DIVERSITY + FILL, expect=1)
    bench.traffic(v="full")
    bench.run(40)


# symbols per stage, symbols checked at the end, NCO phase span allowed there
TRACKING_DIRECT = 2000
TRACKING_BOTH = 2000
TRACKING_WINDOW = 1000
TRACKING_MOVEMENT = 100


def fixed_phase(source, angle):
    """Hold the carrier at a constant phase, with no frequency offset."""
    source.carrier = Carrier(0, 1)
    source.carrier.real = int(round(math.cos(angle) * (1 << 30)))
    source.carrier.imag = int(round(math.sin(angle) * (1 << 30)))


def signed_phase(value):
    return value - 0x10000 if value & 0x8000 else value


class DecisionRecord:
    """Slicer decisions and NCO phase of one path, one entry per symbol."""

    def __init__(self, path):
        self.path = path
        self.decisions = []
        self.phases = []

    def __call__(self):
        decided = self.path.decided
        if decided is not None:
            self.decisions.append((decided[2], decided[3]))
            self.phases.append(signed_phase(self.path.tracker.phase))


def check_decisions(name, record, source, window):
    """Every decision of the last window equals its transmitted symbol.

    The offset between decision and symbol count is found over the window,
    and it must match every symbol there.
    """
    decisions = record.decisions[-window:]
    first = len(record.decisions) - window
    best = (0, None)
    for offset in range(-64, 256):
        if first + offset < 0 or first + offset + window > len(source.symbols):
            continue
        matches = sum(1 for index, decision in enumerate(decisions)
                      if source.symbols[first + offset + index] == decision)
        best = max(best, (matches, offset), key=lambda pair: pair[0])
    if best[0] != window:
        raise ModelError(f"tracking: {name} decisions right for {best[0]} of the last "
                         f"{window} symbols (offset {best[1]})")
    return best[1]


def run_tracking(bench):
    """Reset loop gains, a fixed carrier phase and images on the diversity branches.

    The loop must hold its phase without drift and keep every decision
    right, and the conjugate taps must then remove the images.
    """
    # The channel adds its image ahead of the carrier, so the image after the
    # carrier is beta turned by twice the carrier phase (0.2 rad).
    h_lag = 6
    v_lag = 4
    h = PolarizationSource(
        seed=1301, order=1, noise=0.0015,
        main=BranchChannel([(0.8, 0.0)], beta=(0.02, -0.015)),
        diversity=BranchChannel([(1.2, 0.0)], lag=h_lag, beta=(0.08, 0.03)),
    )
    v = PolarizationSource(
        seed=1302, order=0, noise=0.0015,
        main=BranchChannel([(0.8, 0.0)], beta=(-0.01, 0.03)),
        diversity=BranchChannel([(1.2, 0.0)], lag=v_lag, beta=(0.10, -0.04)),
    )
    fixed_phase(h, 0.1)
    fixed_phase(v, -0.1)
    bench.sources = [h, v]
    bench.start()

    bench.write(H_CONTROL, polarization_control(1, 1, 8, 16))
    bench.write(V_CONTROL, polarization_control(0, 1, 8, 16))
    bench.write(H_MSE_SHIFT, 8)
    bench.write(V_MSE_SHIFT, 8)
    bench.write(H_MAIN + DELAY, h_lag)
    bench.write(V_MAIN + DELAY, v_lag)
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 0, 10, 10))
    records = [DecisionRecord(path) for path in bench.model.paths]
    bench.watchers.extend(records)
    bench.traffic("full", "full")

    # direct taps only
    bench.run(2 * TRACKING_DIRECT)
    before = (bench.value(H_MSE), bench.value(V_MSE))
    bench.read(H_PHASE)
    bench.read(V_PHASE)
    bench.note(f"direct taps: mse h {mse_db(before[0]):6.1f} dB, v {mse_db(before[1]):6.1f} dB")

    # both tap sets
    for window in WINDOWS:
        bench.write(window + CONTROL, branch_control(1, 1, 10, 10))
    bench.run(2 * TRACKING_BOTH)
    after = (bench.value(H_MSE), bench.value(V_MSE))
    bench.read(H_PHASE)
    bench.read(V_PHASE)
    bench.note(f"both tap sets: mse h {mse_db(after[0]):6.1f} dB, v {mse_db(after[1]):6.1f} dB")
    bench.run(40)

    for name, record, source in zip("hv", records, (h, v)):
        offset = check_decisions(name, record, source, TRACKING_WINDOW)
        phases = record.phases[-TRACKING_WINDOW:]
        bench.note(f"{name}: symbol offset {offset}, phase {min(phases)} to {max(phases)}")
        if max(phases) - min(phases) > TRACKING_MOVEMENT:
            raise ModelError(f"tracking: {name} phase moved from {min(phases)} to "
                             f"{max(phases)} over the last {TRACKING_WINDOW} symbols")
    if after[0] >= before[0]:
        raise ModelError(f"tracking: h mse {after[0]} with both tap sets, {before[0]} before")
    if 2 * after[1] > before[1]:
        raise ModelError(f"tracking: v mse {after[1]} with both tap sets, {before[1]} before")


RUNS = {
    "workload": run_workload,
    "adapt": run_adapt,
    "delay": run_delay,
    "tapwrite": run_tapwrite,
    "core_reset": run_core_reset,
    "core_flush": run_core_flush,
    "axi_reset": run_axi_reset,
    "axi_pulse": run_axi_pulse,
    "lone": run_lone,
    "registers": run_registers,
    "orders": run_orders,
    "gaps": run_gaps,
    "overload": run_overload,
    "regimes": run_regimes,
    "tracking": run_tracking,
}

# Sign-off plays twelve runs on each testbench and all of them are taken, so a
# later run goes on in the case files of an earlier one.
JOINED = {
    "adapt": ("tracking",),
    "axi_reset": ("axi_pulse",),
}

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

HEADER = """\
// {name}.vec
// Generated by model/gen_cases.py --run {name}
// One line per clk cycle, 68 hex digits: flags, inputs, expected outputs.
// [271:268] flags, bit 268 = check; [267:100] inputs; [99:0] outputs.
"""

JOINED_HEADER = """\
// The {name} run goes on with the {joined} run in this case.
"""


PARTITION_HEADER = """\
// {name}.vec
// Generated by model/gen_cases.py --run {name}
// One line per clk cycle at the ports of one partition, 41 hex digits:
// flags, inputs, expected outputs. [163:160] flags, bit 160 = check the
// valids, 161 = check filtered_data (with its valid only), 162 = check
// cfg_read_data (held between reads);
// [159:68] inputs; [67:0] outputs. The ports of h_main, h_diversity, v_main
// and v_diversity follow one another, each from the start of the run.
"""


def write_partition_case(directory, bench):
    lines = []
    for ports in bench.ports:
        reset_seen = False
        read_seen = False
        for cycle in ports:
            read_seen = read_seen or (reset_seen and cycle.cfg_read_valid == 1)
            flags = ((CHECK_VALIDS if reset_seen else 0)
                     | (CHECK_FILTERED if reset_seen and cycle.filtered_valid else 0)
                     | (CHECK_READ if read_seen else 0))
            lines.append(pack_partition_line(flags, cycle))
            reset_seen = reset_seen or cycle.rst_n == 0
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, f"{bench.name}.vec")
    with open(path, "w", newline="\n") as stream:
        stream.write(header(PARTITION_HEADER, bench))
        stream.write("\n".join(lines))
        stream.write("\n")
    with open(os.path.join(directory, f"{bench.name}.len"), "w", newline="\n") as stream:
        stream.write(f"{len(lines)}\n")
    return path, len(lines)


def header(template, bench):
    text = template.format(name=bench.name)
    for joined in JOINED.get(bench.name, ()):
        text += JOINED_HEADER.format(name=bench.name, joined=joined)
    return text


def play(bench):
    for name in (bench.name,) + JOINED.get(bench.name, ()):
        RUNS[name](bench)


def write_case(directory, bench):
    path = os.path.join(directory, f"{bench.name}.vec")
    with open(path, "w", newline="\n") as stream:
        stream.write(header(HEADER, bench))
        stream.write("\n".join(bench.lines))
        stream.write("\n")
    with open(os.path.join(directory, f"{bench.name}.len"), "w", newline="\n") as stream:
        stream.write(f"{len(bench.lines)}\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Generate the combiner test cases.")
    parser.add_argument("--out", default="tests/cases", help="folder for the case files")
    parser.add_argument("--run", action="append", choices=sorted(RUNS),
                        help="generate only this run (repeatable)")
    parser.add_argument("--log", action="store_true", help="print the notes of each run")
    parser.add_argument("--partition", action="store_true",
                        help="also write the partition cases to OUT/branch")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    names = arguments.run or list(RUNS)
    total = 0
    for name in names:
        started = time.time()
        bench = Bench(name)
        play(bench)
        path = write_case(arguments.out, bench)
        size = os.path.getsize(path)
        total += size
        checked = sum(1 for line in bench.lines if line[0] == "1")
        print(f"{name:12s} {len(bench.lines):6d} cycles {checked:6d} checked "
              f"{bench.symbols[0]:5d}/{bench.symbols[1]:5d} symbols "
              f"{size / 1e6:5.2f} MB {time.time() - started:5.1f} s")
        if arguments.log:
            for line in bench.log:
                print("    " + line)

        # partition cases, from a run that may hold back an error
        if not arguments.partition:
            continue
        started = time.time()
        partition = Bench(name, partition=True)
        play(partition)
        path, lines = write_partition_case(os.path.join(arguments.out, "branch"), partition)
        size = os.path.getsize(path)
        total += size
        print(f"{'  partition':12s} {lines:6d} cycles {size / 1e6:40.2f} MB "
              f"{time.time() - started:5.1f} s")
        if arguments.log:
            for line in partition.log:
                if "withheld" in line:
                    print("    " + line)
    print(f"{'total':12s} {total / 1e6:54.2f} MB")


if __name__ == "__main__":
    main()
