.. ----------------------------------------------------------------------------
.. plan.rst
.. Coshocton-DIV specification and implementation plan
.. ----------------------------------------------------------------------------

=====================================
Coshocton-DIV Specification and Plan
=====================================

1 Design
========

Coshocton-DIV is the space-diversity combiner of a dual-polarization
backhaul modem, built in IHP SG13G2 for 137.5 MHz. It takes four antenna
branches, a main and a diversity branch for each of the H and V
polarizations. Each branch is delayed to align it with its partner and
filtered by a widely linear FIR that corrects IQ imbalance. The two branches
of a polarization are summed, the carrier phase is removed by a
decision-directed tracker, and one soft symbol per polarization leaves the
block every two cycles (68.75 Mbaud). The FIR taps of all four branches
adapt by LMS on the decision error of their polarization.

The block has two levels. The hardened partition ``branch`` is placed four
times and holds the delay buffer, the FIR and the LMS update of one branch.
The top ``combiner`` holds the per-polarization paths, the input and output
port registers, the AXI4-Lite slave and the register file.

The units of each level are given in the following table.

========  ========================  ==============================================
Level     Unit                      Function
========  ========================  ==============================================
branch    ``branch_input``          Sample port register, sample parity counter
branch    ``delay_buffer``          0 to 255 sample delay in two SRAMs, bypass,
                                    fill tracking
branch    ``widely_linear_fir``     Regressor line, shared multiply-add tree for
                                    the direct and conjugate tap sets
branch    ``lms_update``            Error port register, regressor alignment,
                                    update products, tap accumulators
branch    ``branch_config``         Configuration registers, tap write and
                                    read-back
combiner  ``stream_input``          South-edge port and transport registers,
                                    valid pairing
combiner  ``polarization_path``     Sum, derotation, slicer, error, back-rotation,
                                    error broadcast (one for H, one for V)
combiner  ``phase_tracker``         Phase detector, loop filter, NCO, sine and
                                    cosine table
combiner  ``mse_estimator``         Leaky average of the squared decision error
combiner  ``symbol_output``         Soft-symbol transport and port registers
combiner  ``axi_lite_slave``        AXI4-Lite handshakes on ``aclk``
combiner  ``register_file``         Global registers, configuration bus to the
                                    four partitions
combiner  ``reset_sequencer``       Core reset stretching and ordering
both      ``sram_2p_256x16``,       Wrappers for the SRAM macro, the clock gate
          ``clock_gate``,           cell and the reset synchronizer
          ``reset_synchronizer``
========  ========================  ==============================================

The partition instances are ``u_branch_h_main``, ``u_branch_h_diversity``,
``u_branch_v_main`` and ``u_branch_v_diversity``. The partition has no
parameter override, so all four copies share one hardened layout. The number
of taps in each set, ``TAPS``, is a package parameter. It is 2, chosen from
the first synthesis, because it comes nearest the planned 15,000 cells of a
partition (the record is in ``runs/``). The RTL, the model and the
register map also hold for 3 and 4 taps.

The design is built at the size that the first synthesis gave, which
replaces the estimates of the requirements as the planned size. The
following table gives the planned counts of both levels.

=============  ==============  ==================  ====================================
Level          Estimate        Planned             Main contents
=============  ==============  ==================  ====================================
``branch``     15,000          17,600              FIR products and sums of both tap
                                                   sets, 8 LMS multipliers, two
                                                   24-bit accumulators a tap
``combiner``   15,000          26,600              16 rotation multipliers (8 for the
                                                   derotation and back-rotation of
                                                   each polarization), 4 MSE
                                                   squarers, slicers, phase
                                                   trackers
Block          75,000          97,000              4 partitions and the top
=============  ==============  ==================  ====================================

Each ``polarization_path`` holds about 12,500 of the top's cells, most of
them in its eight rotation multipliers. The top is therefore about twice its
estimate. Layout adds the scan swap, the clock trees and
the repair buffers to these counts.

2 Number formats
================

All data words are two's complement. A value is written Q.f when its real
value is the integer divided by 2\ :sup:`f`. The following operators are used
in this specification and in the reference model.

===============  ============================================================
Operator         Meaning
===============  ============================================================
``a >>> s``      Arithmetic shift right, which rounds toward minus infinity
``rnd(a, s)``    ``(a + 2**(s-1)) >>> s``, round half up, and ``a`` for s = 0
``sat_n(a)``     ``a`` clamped to the range -2\ :sup:`n-1` to
                 2\ :sup:`n-1` - 1
===============  ============================================================

Every sum and product below is exact. Rounding and saturation take place only
where an operator is written.

The formats of the main words are listed in the next table.

==================  =======  ======  ===========================================
Word                Bits     Format  Note
==================  =======  ======  ===========================================
Sample x            12 + 12  Q.11    I in bits 11:0, Q in bits 23:12
Tap accumulator     24 + 24  Q.22    One for each part of each tap
Tap coefficient c   16 + 16  Q.14    Bits 23:8 of the accumulator
Filter output       16 + 16  Q.14    I in bits 15:0, Q in bits 31:16
Branch sum s        17 + 17  Q.14
Derotated symbol r  18 + 18  Q.14
Decision d          16 + 16  Q.14
Derotated error     16 + 16  Q.14
Decision error e    12 + 12  Q.11    I in bits 11:0, Q in bits 23:12
Soft symbol         14 + 14  Q.12    I in bits 13:0, Q in bits 27:14
NCO phase           16       Q.16    Turns, 2π/65536 a step
Sine and cosine     12       Q.11
==================  =======  ======  ===========================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks from one source, with rising edges together.

=========  ===========  ================================  ===========  ==============================
Clock      Port         Frequency                         SDC period   Use
=========  ===========  ================================  ===========  ==============================
``clk``    ``clk``      137.5 MHz                         7.272 ns     Data path, both levels
``aclk``   ``aclk``     68.75 MHz, synchronous 2:1        14.544 ns    AXI4-Lite slave only
=========  ===========  ================================  ===========  ==============================

Every ``aclk`` edge is also a ``clk`` edge. Paths between the two clocks are
ordinary timed paths with no synchronizer. A signal that one domain holds for
exactly two ``clk`` cycles is sampled by exactly one ``aclk`` edge, and a
signal that ``aclk`` launches is seen by exactly two ``clk`` edges. The
handover between the AXI slave and the register file is built on these two
facts (section 6 of the interface specification).

3.2 Resets
----------

Each clock domain has its own active-low reset port, ``rst_n`` for ``clk`` and
``aresetn`` for ``aclk``. Each port passes a two-stage ``reset_synchronizer``
of its own clock, whose two flops the port clears at once. The first flop
takes a constant 1, so the output is released at the second edge after the
port rises. Every other flop that has a reset is reset synchronously, through
its D input, from a synchronizer's output. It therefore takes the reset at
the first edge after the port falls, however short the pulse, and no flop
output behind the synchronizers changes between clock edges. Data pipeline
registers whose contents are qualified by a valid bit have no reset.

The core reset is ordered by ``reset_sequencer``, so that the AXI slave stops
accepting transfers before any logic behind it enters reset, and starts again
only after all of it has left reset. Let ``request`` be high in a ``clk``
cycle when the output of the core synchronizer is 0, that is while ``rst_n``
is low and in the two cycles after its release. The sequencer
has these registers, none of them reset:

=====================  =======================================================
Register               Next value at each ``clk`` edge
=====================  =======================================================
``count`` (4 bits)     0 if ``request``, else ``min(count + 1, 15)``
``core_block``         ``request or count < 11``
``block_delay[2:0]``   ``{block_delay[1:0], core_block}``
``core_reset``         ``block_delay[2] and (request or count < 7)``
``branch_reset``       ``core_reset``
=====================  =======================================================

``core_reset`` resets every ``clk`` register of the top except the
sequencer and the synchronizer. ``branch_reset`` drives the partitions'
``rst_n`` pins, inverted. ``core_block`` goes to the AXI slave. If ``request``
is high in cycles k to k+p-1 after a long idle time, ``core_block`` is high in
cycles k+1 to k+p+11, ``core_reset`` in cycles k+5 to k+p+7, and the
partitions are in reset in cycles k+6 to k+p+8. For one cycle of ``request``,
this is four cycles of core reset and a twelve-cycle block, which every
``aclk`` edge pattern sees. A one-cycle pulse on ``rst_n`` gives three cycles
of ``request``, so six cycles of core reset and a fourteen-cycle block.
``rst_n`` must be low at a rising edge of ``clk`` that comes at least one
``clk`` period after its fall, which a one-cycle pulse from a ``clk``
register meets. ``core_block`` then stands at the first ``aclk`` edge that
can take a transfer presented after the release.

``areset``, the output of the ``aclk`` synchronizer, resets the AXI slave
alone, so the slave drops its outputs at the first ``aclk`` edge after
``aresetn`` falls and takes nothing from the bus until the second edge after
its release. The outcomes seen at the ports are given in the interface
specification, section 7.

3.3 Modes
---------

The sign-off modes are ``func`` and ``shift``. In ``func``, ``test_mode`` and
``scan_en`` are 0 by case analysis. In ``shift``, both are 1, and ``clk`` and
``aclk`` are 40 ns clocks of the same names. Every flop in use is on a scan
chain. The spare flops of section 12 are on no chain.
In ``shift``, ``test_mode`` passes each reset port straight past its
synchronizer.

Clock gates are ``clock_gate`` wrappers around ``sg13g2_slgcp_1``, with
``scan_en`` on the test enable. They gate the tap accumulators, the
configuration registers and the pipeline registers of an idle stream.

4 Data path
===========

4.1 Timing convention
---------------------

Every pipeline after the delay buffer advances on every ``clk`` cycle and
carries its valid bit, so its latency is fixed in cycles. Cycles are counted
from the cycle in which sample x[2n] stands in the delay buffer's read
register (cycle 0). "A register in cycle t" means the value that the register
holds during cycle t, loaded at the edge that starts it. The stages are the
same in the RTL and in the reference model.

4.2 Input and delay buffer
--------------------------

The top captures each branch word in a port register at the pin (cycle -3)
and moves it to a transport register near its partition (cycle -2). The
transport register of a branch takes valid only when its partner branch of
the same polarization was valid in the same cycle at the pin. A lone sample
is dropped. A lone-sample flag beside the transport register (cycle -2)
sets that branch's sticky bit in ``STATUS`` from cycle -1. The partition
captures the sample in its port register (cycle -1).

Each valid sample in the partition's port register is written into both
SRAMs at the write pointer, which then advances by one (modulo 256). In the
same cycle the SRAMs are read at the write pointer less the delay D. The read
register (cycle 0) takes:

* the sample itself if D is 0 (bypass register, so an SRAM is never read and
  written at one address in one cycle),
* zero if the fill count is less than D,
* the previous valid sample if D is 1 (previous-sample register, since with
  back-to-back samples the SRAM would be read at the address written in the
  same cycle),
* the SRAM word at the write pointer less D otherwise.

The SRAMs are written only while D is 2 or more, and the write pointer
advances with every valid sample whatever D is. A word skipped while D was
below 2 is never read. D reaches 2 or more only through a write of
``DELAY``, which clears the fill count, and reset sets D to 0. The read
register gives zero until the fill count reaches D, and by then every word
within reach of the read was written after that ``DELAY`` write. In the same
way the bypass and previous-sample registers load only while D is below 2,
and the memory read registers only while D is 2 or more, each by the D of
the sample's own cycle. The read register therefore holds the same value in
every cycle as in release 1.0.1.

The fill count is cleared by reset and by a write of ``DELAY``, and
increments with each valid sample up to 255. The read register carries the
sample's valid bit in every case. The k-th valid sample since reset (k = 0,
1, ...) is even when k is even, and an even sample in the read register
completes symbol n = k/2.

4.3 Widely linear FIR
---------------------

The regressor line holds the last TAPS valid samples and shifts when the
read register is valid. Symbol n uses x[2n] to x[2n-TAPS+1]; the line
starts at zero after reset.

The filter output of symbol n is

   y[n] = sum over k of ( h_k x[2n-k] + g_k conj(x[2n-k]) ),   k = 0 .. TAPS-1

For a coefficient c and a sample x, the four real products are
A = c_I x_I, B = c_Q x_Q, C = c_I x_Q and D = c_Q x_I. A direct tap adds
(A - B) + j(C + D) and a conjugate tap adds (A + B) + j(D - C). The direct
set is multiplied in cycle 0, from the read register and the line, with the
direct coefficients held in cycle 0. The conjugate set is multiplied in cycle
1, from the line, with the conjugate coefficients held in cycle 1. Both sets
use the same 4 x TAPS multipliers. The exact sum S of all products (Q.25) gives
the filter output in cycle 5::

   filtered = sat_16(rnd(S, 11))      (I and Q alike)

``filtered_valid`` is high in cycle 5 for each symbol, and ``filtered_data``
holds its last value otherwise.

4.4 Polarization path
---------------------

All steps below run in both ``polarization_path`` instances, H from
``u_branch_h_main`` and ``u_branch_h_diversity``, V from the other two.

=====  ====================================================================
Cycle  Register
=====  ====================================================================
6      Capture registers beside each partition
7      s = main + diversity (17 bits each part); valid = both valid
7      trig = table(phase in cycle 6)
9      r_I = sat_18(rnd(s_I cos + s_Q sin, 11)),
       r_Q = sat_18(rnd(s_Q cos - s_I sin, 11)), from s and trig of cycle 7
10     d = slice(r), e_rot = sat_16(d - r), soft = sat_14(rnd(r, 2))
11     pd = (r_Q d_I - r_I d_Q) >>> 14 (24 bits), q = e_rot_I² + e_rot_Q²
12     e_I = sat_12(rnd(e_rot_I cos - e_rot_Q sin, 14)),
       e_Q = sat_12(rnd(e_rot_Q cos + e_rot_I sin, 14)), with the trig of
       cycle 7 carried along
12     prop = rnd(pd, kp_shift); integ and mse updated (below)
13     Error broadcast register, midway between the two partitions
13     phase updated (below)
=====  ====================================================================

The sine and cosine table has 256 entries T[i] = round(2047 sin(2π(i + 0.5) /
1024)), i = 0 .. 255. For a phase p, let a = p[15:6], quadrant q = a[9:8] and
index i = a[7:0]. The table gives

====  ===========  ===========
q     sin          cos
====  ===========  ===========
0     T[i]         T[255 - i]
1     T[255 - i]   -T[i]
2     -T[i]        -T[255 - i]
3     -T[255 - i]  T[i]
====  ===========  ===========

The slicer uses the order field of the polarization's control register in
cycle 9. With L levels on each axis (log2 L = order + 1, so 2 for QPSK up to
64 for 4096-QAM) and b = 15 - log2 L, each part is sliced alone::

   m = clamp(r >>> b, -L/2, L/2 - 1)
   d = m * 2**b + 2**(b - 1)

Orders 6 and 7 act as 5. The points are odd multiples of 2\ :sup:`b-1`, so
every constellation fills about ±1.0 in Q.14.

The phase tracker updates on valid symbols only, and only while its
``track_enable`` bit is set (read in the cycle of each update):

* integ (24 bits, cycle 12) = sat_24(integ + rnd(pd, ki_shift)), from pd of
  cycle 11,
* phase (16 bits, cycle 13) = phase + prop + rnd(integ, 8), modulo 65536,
  from prop and integ of cycle 12.

Every shift of the loop rounds to nearest. The direct taps and the NCO can
both take up a phase error, so while the taps adapt they hold pd at zero
mean. A floor shift would then take half a step off every update, and the
integral would ramp without end.

The MSE estimator keeps a 32-bit unsigned mse, updated in cycle 12 on each
valid symbol from q of cycle 11::

   mse = mse + ((q - mse) >>> mse_shift)

The soft symbol passes a transport register (cycle 11) and the port register
at the pin (cycle 12). ``sym_*_data`` holds its last value while
``sym_*_valid`` is low. It has no reset, so it is undefined until the first
symbol and holds through a core reset.

4.5 LMS update
--------------

The error of symbol n stands in the partition's error port register in cycle
14. An error in cycle t is paired with the regressors x[2n] to
x[2n-TAPS+1] of the symbol whose x[2n] stood in the read register in cycle t-14.
An error in a cycle with no such symbol is ignored. A symbol with no error in
its cycle 14 gives no update, so both tap sets keep their values for it, and
the symbols after it are paired with their own errors. The top sends an error
for every symbol that a running partition holds, so only logic other than
this top can leave a symbol without one.

Each tap has the four products P1 = e_I x_I, P2 = e_Q x_Q, P3 = e_I x_Q and
P4 = e_Q x_I, and 2 x TAPS multipliers form them over two cycles, the first half (counted by
tap, then P1 to P4) in cycle 14 and the second half in cycle 15. The
accumulators are written at the end of cycle 16 and hold the new values from
cycle 17::

   h_k: acc_I = sat_24(acc_I + ((P1 + P2) >>> mu_h)),  acc_Q = sat_24(acc_Q + ((P4 - P3) >>> mu_h))
   g_k: acc_I = sat_24(acc_I + ((P1 - P2) >>> mu_g)),  acc_Q = sat_24(acc_Q + ((P3 + P4) >>> mu_g))

This is h_k += 2\ :sup:`-mu_h` e conj(x[2n-k]) and g_k += 2\ :sup:`-mu_g` e
x[2n-k]. A set adapts only while its enable bit in ``CONTROL`` is set in cycle
16. Both sets update in the same cycle, so a sample's error reaches both tap
sets together.

4.6 Decision-error loop
-----------------------

The loop is counted from the odd sample x[2n-1], which stands in the read
register one cycle before x[2n], to the first cycle in which the updated taps
hold (cycle 17). It is 18 cycles, against a limit of 22.

=====  ===================================================  ========
Cycle  Stage                                                Level
=====  ===================================================  ========
-1     x[2n-1] in the read register                         branch
0      x[2n] in the read register, direct products start    branch
1      Regressor line, conjugate products start             branch
2-4    Multipliers (two stages) and adder tree              branch
5      Sum of both sets, ``filtered_data`` port register    branch
6      Capture register beside the partition                combiner
7      Main and diversity sum                               combiner
8-9    Derotation multiplier                                combiner
10     Slicer and derotated error                           combiner
11-12  Back-rotation multiplier                             combiner
13     Error broadcast register                             combiner
14     ``error_data`` port register                         branch
15-16  Update products                                      branch
17     Tap accumulators hold the update                     branch
=====  ===================================================  ========

The top's loop stages are fixed before the partition is hardened. Flat timing
on the loop is closed by placement and buffering, never by adding registers.

5 Interfaces and budgets
========================

The ports, registers and access timing are given in the interface
specification. Every south-edge interface of the top is registered at the
pin, so each port path is one register and one wire inside the block.

The budgets of the top's ports are the specification's and are listed in the
following table.

================  =====  ==============  ============================================
Interface         Clock  Delay outside   Reason
================  =====  ==============  ============================================
``rx_*``          clk    2.9 ns input    The demodulator core abuts the south edge
``sym_*``         clk    2.9 ns output   The demodulator core abuts the south edge
``s_axi_*``       aclk   8.0 ns each     The AXI fabric is across the die
================  =====  ==============  ============================================

Every input is driven by ``sg13g2_buf_4`` and every output drives 10 fF.

Each partition port is given 40% of the period inside the partition and 60%
outside it, so its input and output delays are 0.6 x 7.272 = 4.363 ns. The
top side is the longer because its wires are. The longest top wire on a
partition port is the error broadcast, from the register midway between the
two partitions of a polarization to each partition's ``error_*`` pins: about
700 um along the strip and 240 um up to the partition edge. Its buffered
delay at the slow corner is about 0.5 ns, which with a clock-to-output of
0.5 ns, 0.2 ns of uncertainty and the 5% derate leaves more than 2.5 ns of
the 4.363 ns unused. The configuration bus runs the width of the die, about
2,800 um, and is therefore cut into three forward and two return stages of
under 1,000 um each. Inside the partition every data and configuration port
meets a register at the pin, so 2.909 ns covers the pin's input buffer and a
short wire.

6 Memories
==========

Each partition holds two ``RM_IHPSG13_2P_256x16_c2_bm_bist`` macros
(419.95 x 136.97 um), one for I and one for Q, behind the ``sram_2p_256x16``
wrapper. Port A writes and port B reads, with one cycle of read latency. Bits
15:12 are written as zero. The BIST inputs are tied inactive and A_DLY and
B_DLY are tied to 1. The top has no memory.

The read path binds at the slow corner (5.14 ns from clock to data), so each
read register stands at the SRAM's pins. The macro asks for 0.85 ns of
address hold at the slow corner, so hold is repaired at both corners.

7 Floorplan
===========

7.1 Top
-------

The top is a 2:1 rectangle of about 2,800 x 1,400 um. The four partitions
stand in one row along the north edge, from west to east h_main,
h_diversity, v_main and v_diversity, with channels of 40 um. The top logic
fills a strip along the south edge. The H path sits under the H pair and the
V path under the V pair, so each error broadcast stays in one half of the
die. The AXI slave and register file sit at the east end of the strip.

The demodulator's pin order, from west to east along the south edge, is
``rx_h_main``, ``rx_v_main``, ``rx_h_diversity``, ``rx_v_diversity``,
``sym_h`` and ``sym_v``, each bus in bit order, followed by the clock, reset
and test pins, with the AXI port at the east end. ``rx_v_main`` and
``rx_h_diversity`` therefore cross each other and ``sym_h`` runs east across
the strip. These buses are captured at the pin and registered again near
their partition or their pin, on Metal3 to TopMetal1, because they are not in
the decision-error loop.

7.2 Partition
-------------

The partition is a rectangle whose core is sized for 54% starting
utilization, counted as the area of cells and macros over the core area:

   core area = (cell area after scan swap + 2 x 57,520 um2) / 0.54

The SRAMs stand at the north end against the west edge in R0, stacked with a
channel of about 60 um, their pins facing south. The channel carries
standard-cell rows with no halo on its facing edges, and holds the upper
SRAM's read registers, input drivers and tie cells, because its read data
pins lie up to 418 um from the channel mouth and each may drive at most
64 fF. The port registers line the south edge, where every port is placed,
on Metal2 and Metal4, grouped by interface in the order of the top's buses.
The FIR and LMS trees fill the band between them.

The first estimate was about 665 x 1,130 um. The outline is set from the
first synthesis and frozen at RTL freeze (section 11).

8 Power
=======

The supply nets are VDD and VSS, and the SRAM pins VDD! and VDDARRAY! join
VDD. The static drop limit of 3% on each rail is shared as 1.5% for the
partition and 1.5% for the top, since their drops add. A partition has
Metal1 rails, Metal5 straps over the SRAM power pins, and TopMetal1 straps as
its supply pins. The top has Metal1 rails and TopMetal1 straps in the strip,
and TopMetal2 straps over the whole die that join each partition's TopMetal1
pins. The top's TopMetal2 straps are its supply pins.

8.1 Power at the workload
-------------------------

Power is sign-off's ``power_mw`` at the typical corner, on the final netlist
with extracted parasitics, at the workload run of each level's own
testbench. The partition's testbench plays the port traffic of all four
partitions in turn, so its figure is the mean of the four instances: two
bypass their delay buffer in the workload (h_main and v_diversity), and two
delay it (h_diversity by 2, v_main by 4). The top counts each partition copy
at the partition's figure, so its own logic draws 122.20 - 4 x 24.76 =
23.18 mW in release 1.0.1, before and after the ECO.

Release 1.1 lowers the partition by at least 10% and holds the top's own
figure, which no lever of this release reaches. The targets are derived in
the following table and stand as goals in the four sign-off configurations.

=================  ===========  ==========  ====================================
Configuration      1.0.1 (mW)   Goal (mW)   Derivation
=================  ===========  ==========  ====================================
``branch``         24.76        22.28       90% of release 1.0.1
``branch_eco``     25.34        22.80       90% of release 1.0.1
``branch_meco``    25.34        22.80       As ``branch_eco``
``combiner``       122.20       112.30      4 x 22.28 + 23.18
``combiner_eco``   124.52       114.38      4 x 22.80 + 23.18
``combiner_meco``  124.52       114.38      As ``combiner_eco``
=================  ===========  ==========  ====================================

Release 1.2 keeps these goals. Its spares carry no clock and no switching
input, and the metal-only ECO (section 12.3) holds the tap-leakage ECO's
goals. The top's paths keep far more setup slack than its budgets need, so
after its clock tree the top sizes cells down on paths with slack to spare
and repairs the design rules again with a 20% margin.

The saving comes from work that was done and thrown away. The SRAMs are
written only while the delay is 2 or more, the delay buffer's read sources
load only in the regime that reads them (section 4.2), and the partition's
clock tree spaces its own repeaters (section 9).

9 Clock tree and scan
=====================

The ``clk`` pin is near the middle of the south edge. The top's tree reaches
the top registers and the four partition clock pins, and allows for each
partition's insertion delay as its timing view gives it. The ``aclk`` tree is
delayed to match the ``clk`` tree at the registers that exchange data. The
kit's fanout limit of 8 binds the clock trees too. The partition's tree
builder places its repeaters where its own slew and delay aims need them,
without a fixed distance, which in release 1.0.1 filled the ungated trunk
with chains of single-load buffers.

Each partition has four scan chains that go straight to top ports. The top
has its own chains, seven for ``clk`` and one for ``aclk``, each inside one
clock domain and no longer than a partition chain, so no chain needs a
lockup latch. No chain ends on a synchronizer's first stage.

Every flop in use is on a chain. Spare flops, whose names begin with
``spare_``, are placed after the chains are stitched and stay off them: their
clock pin and scan enable are tied low and their reset is held inactive. The
stitch, the flow's checks of clocked pins and chains and the floorplan check
leave them out by that prefix. A spare flop that an ECO takes into use joins
a chain by rewiring, behind a flop of its own clock leaf.

10 Sign-off set-up
==================

The levels are named ``branch`` and ``combiner``, with the configurations
``signoff/branch.toml`` and ``signoff/combiner.toml``. Both have the modes
``func`` and ``shift``. The branch has the clock ``clk`` and the port
prefixes ``sample_``, ``filtered_``, ``error_``, ``cfg_``, ``scan_`` and
``test_mode``. The combiner has the clocks ``clk`` and ``aclk`` and the port
prefixes ``rx_``, ``sym_``, ``s_axi_``, ``scan_`` and ``test_mode``. The
workload run of the top's testbench prints ``FIGURE cycles_per_symbol``.

The partition's configurations use a testbench of their own, which drives
one partition at its ports with the port traffic of all four partitions in
the top's runs. The top sends an error for every symbol, so only there can a
symbol be left without its error (section 4.5).

The project's own scripts measure starting utilization, clock skew,
insertion delay, flat timing across both levels and the decision-error loop.

11 RTL freeze and outline
=========================

The RTL was frozen at commit 0591666, the change to two taps, for
releases 1.0 and 1.0.1. Release 1.1 reopened it for power, on the
per-instance power report of release 1.0.1, and froze it again at commit
fe51b47, which changes the delay buffer alone. Release 1.4 reopened the
top alone, for two failing tests of its resets and phase loop, and froze it
at commit 7ac044e; the top was laid out anew, and the partition kept its
RTL and database. Later RTL changes need a reason from a report, a review or
a failing test, and a change after the partition's sign-off is made as an
ECO on its database.

The partition's signal pins stand at the positions of the release 1.0.1
layout, which a generated file of the flow holds.

The outlines follow from the 54% starting utilization of the partition and
the 2:1 rectangle of the top, and are frozen with the RTL. The derivation is
given in the following table.

========================  ======================================================
Figure                    Value
========================  ======================================================
Partition cells           16,990 synthesized; 252,637 um2 in the routed layout
Partition macros          2 x 57,520 um2
Partition core            626.40 x 1062.18 um, sized for 54.1% of cells after
                          scan swap and macros at the floorplan
Partition die             635.04 x 1077.30 um, ``die_area_um2`` = 684,129
Top row                   4 x 635.04 um + 3 x 39.84 um channels = 2,659.68 um
Top strip                 About 270 um high for the top's own cells at 55%
Top die                   2,748.96 x 1,372.14 um (2.003:1),
                          ``die_area_um2`` = 3,771,958
========================  ======================================================

The channels are 39.84 um, the largest multiple of the site width under the
40 um limit. The partitions stand 11.34 um below the north edge.

12 Spare cells and the metal-only ECO
=====================================

12.1 Spare groups
-----------------

Both levels carry spare cells in their base layers, so that a change after
the base masks are made can be wired in metal. The spares stand in groups of
one mix. The mix follows from the change that it must serve and from the
cells that the design's logic uses most. A register bit with its load
multiplexer, a range test on two bits and a gate in an enable path take a
scan flop, a multiplexer, an XOR, an XNOR, an AOI or OAI gate and an
inverter. NAND2, NOR2, the second inverter and the buffers cover the
inversions and repeaters that such a change and its repair need, and the
antenna diode mends a long new net without a new cell. The following table
gives the mix of one group.

===================  =====  ======================================================
Cell                 Count  Use
===================  =====  ======================================================
``sg13g2_sdfrbpq_1``   1    Register bit, the scan flop of the flow's swap
``sg13g2_mux2_1``      1    Load or reset multiplexer, gated enable
``sg13g2_nand2_1``     1    AND and OR terms
``sg13g2_nor2_1``      1    AND and OR terms
``sg13g2_a21oi_1``     1    Merge into a read-back or next-state term
``sg13g2_o21ai_1``     1    Merge of a range test into an enable
``sg13g2_xor2_1``      1    Range and parity tests
``sg13g2_xnor2_1``     1    Range and compare tests
``sg13g2_inv_1``       1    Inversion
``sg13g2_inv_4``       1    Inversion of a loaded net
``sg13g2_buf_1``       1    Repeater, hold delay
``sg13g2_buf_4``       1    Repeater of a long or loaded net
``sg13g2_antennanp``   1    Antenna diode of a new net
``sg13g2_tiehi``       1    Flop reset and the NAND and AOI inputs (6 pins)
``sg13g2_tielo``       3    Every other input (21 pins, at most 8 a cell)
===================  =====  ======================================================

A group has 17 cells, 216 um2 and 57 um of row. Every input is tied, the
flop's clock, scan input and scan enable low and its reset high, and no tie
cell drives more than eight pins, the kit's fanout limit. Outputs are left
open. Spare gates are dont_touch, so the repair and the tree never use or
resize them, and every spare is locked in place after detailed placement.
A spare flop is not dont_touch, which would stop the tree builder. A step
that clears dont_touch sets it again on the spares.

The groups are placed after global placement and the scan stitch, on a grid
over the core, with two more groups beside each block of configuration and
update logic. In the partition the grid pitch is 156 x 152 um, and a grid
place that falls on an SRAM moves to its edge, which puts groups into the
channel between the SRAMs. In the top it is 136.4 x 136 um over the strip,
and grid places on a partition are dropped. The following table gives the
count at each level. Spare area is about 2% of the standard-cell area, and the
starting utilization of section 7.2 is counted without spares.

==========  ======  ===========  ====================================================
Level       Groups  Spare cells  Extra groups beside
==========  ======  ===========  ====================================================
Partition   29      493          ``u_config`` and the LMS update stages (2 each)
Top         42      714          ``u_register_file`` (2)
==========  ======  ===========  ====================================================

The integration notes give each group's name, place and use.

12.2 Use of the spares
----------------------

The tap-leakage ECO uses no spare and moves none. A metal-only ECO connects
spares of the groups nearest to the logic that it changes, and its route step
wires only the nets whose pins changed, with every other net held. It mends a
timing, slew or antenna fault by rerouting, by a layer change or by more
spares, never by a new or resized cell.

12.3 Metal-only ECO of release 1.2
----------------------------------

The change ``CONTROL.skip_large`` (the ECO's own specification) is made on the
tap-leakage ECO's routed partition (``branch_eco``) and gives ``branch_meco``.
It takes one spare flop for the register bit, one multiplexer for its reset,
an XOR, an XNOR, an inverter, an OAI gate and a multiplexer for the gated
pairing, and an AOI gate and an inverter for the read-back, nine spares in
all. The new flop joins a scan chain behind a flop of the control register's
clock leaf. The top merges the new partition as ``combiner_meco`` and keeps
its own layout.
