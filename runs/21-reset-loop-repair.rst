.. ----------------------------------------------------------------------------
.. 21-reset-loop-repair.rst
.. The top's reset and phase-loop repair, laid out anew
.. ----------------------------------------------------------------------------

==================================================
Run 21: The top's reset and phase-loop repair
==================================================

1 Faults
========

Two faults of the top were found by cases worked through the plan.

* The AXI slave was reset through D by a two-stage synchronizer that
  sampled ``aresetn`` at ``aclk`` edges, so it kept acting on the bus, and
  showing its outputs, for two edges after ``aresetn`` fell. A response
  held before a one-cycle pulse was still shown after the release, and a
  master reset in the second cycle of WACCEPT had the address and data it
  left on the bus written to a register (``DELAY`` of
  ``u_branch_h_diversity``). The core synchronizer was built the same way,
  so a one-cycle ``rst_n`` pulse let a transfer presented after it be
  accepted before ``core_block`` rose, answered OKAY and then cleared.
* The phase loop shifted its integrator step, its proportional term and
  the NCO's use of the integral toward minus infinity. While the taps
  adapt they hold pd at zero mean, and the floor took half a step off
  every update, so the integral, and with it the NCO frequency, ramped
  without end and the taps turned after it.

The project's cases did not show either fault. Their expected values came
from a model that had both faults too, ``axi_reset`` never held a response
over a short pulse, and no run adapted both tap sets at the reset gains for
long enough. The testbench's AXI monitor also stopped checking for three
edges after every release of ``aresetn``.

2 Cases first
=============

The new situations were added to the case generator before the repair
(commit b661474), each checked by the generator itself: held responses and
accept states cut by ``aresetn`` at both ``aclk`` phases (``axi_reset``), a
pulse between two ``aclk`` edges with a transfer right after it
(``axi_pulse``, played in the ``axi_reset`` case), and ``tracking`` (reset
gains, no frequency offset, 16-QAM and QPSK, 2,000 symbols with the direct
taps adapting and 2,000 with both sets, played in the ``adapt`` case). On
the model as it stood the generator stopped with, among others::

   axi_reset: s_axi_bvalid high at cycle 2304 after aresetn fell at 2303
   axi_reset: read 0x204 returned 0x000000b4, expected 0x0000000d
   axi_pulse: s_axi_awready at cycle 148, slave in reset until the edge at 150
   tracking: h phase moved from -3003 to -2082 over the last 1000 symbols
   tracking: h mse 1042160 with both tap sets, 950702 before
   core_reset: read after the pulse at 2165 accepted at 2170, response 2

With the repaired model (commit 6b18130) every situation of every run
holds, and every top case was written again. On the RTL as it stood, the
locked testbench with its monitor armed from the first edge after the
release (Verilator, seed 1) gave the following.

==========  ==========================  ==========================
Run         RTL before the repair       Repaired RTL (7ac044e)
==========  ==========================  ==========================
axi_reset   5,723 errors                BENCH PASS
axi_pulse   28 errors                   BENCH PASS
tracking    20,341 errors               BENCH PASS
core_reset  1,610 errors                BENCH PASS
workload    17,579 errors               BENCH PASS
registers   BENCH PASS                  BENCH PASS
regimes     BENCH PASS                  BENCH PASS
==========  ==========================  ==========================

The other runs fail before and pass after, through the loop and the
reset timing. With the repair, ``tracking`` moves the NCO phase by 8 (H)
and 9 (V) steps over its last 1,000 symbols, against about 920 before,
and the MSE falls from -27.0 to -40.6 dB (H) and from -27.8 to -40.8 dB
(V) when the conjugate taps start.

3 Repair
========

Both stages of ``reset_synchronizer`` are now cleared by the port at once
and released on the clock, the first stage taking 1, and every flop behind
is still reset through D. The slave therefore drops its outputs and raises
no request from the first ``aclk`` edge after ``aresetn`` falls, and
``core_block`` rises at the first ``clk`` edge after ``rst_n`` falls. Both
reset ports are bounded at one ``clk`` period to any flop. The loop's three
shifts round to nearest: the step and the proportional term are shifted
one place short and their last bit is added back (a carry into the
integrator's adder, an increment before the ``prop`` register), and the
NCO adds ``integral[7]``. The decision-error loop stays at 18 cycles and
every register keeps its cycle. The project's reset pin check now requires
the four synchronizer flops to be cleared by their own ports and every
other clear pin to be tied.

4 Layout
========

The top was laid out anew from the repaired RTL with the scripts and
settings of release 1.3 (``make DESIGN=combiner finish views``, 8 threads,
about three minutes to GDS). The same command on commit 2f075d6 gives
release 1.3's final DEF and GDS again (MD5 01d18080f0f1 and ed45ad7ff857),
which the following table compares with the repaired top. The partitions
were rebuilt to their earlier MD5s (``branch`` afe0250b579d,
``branch_eco`` 6dc97fbac4cd, ``branch_meco`` bfd667ae28e0, ``branch_150``
503c5ccceaaf).

=================================  ===============  ===============
Figure (combiner)                  Release 1.3      Run 21
=================================  ===============  ===============
Synthesized cells                  27,037           27,173
Flow setup, slow (ns)              +0.101           +0.039
Flow hold, fast (ns)               +0.043           +0.036
Sign-off setup / hold (ns)         +0.524 / +0.101  +0.463 / +0.110
Sign-off power (mW)                106.17           106.18
The top's own logic (mW)           23.091           23.106
Wire length (um)                   1,632,740        1,603,440
Timing exceptions                  6                4
=================================  ===============  ===============

The flow's worst setup path is the phase detector's cross product into
``detector[19]``, logic that the repair does not touch. Sign-off's
exceptions fell from six to four because both reset ports now share one
``set_max_delay`` and one hold false path. The top's final DEF has MD5
4824ab261163.

5 Sign-off
==========

Every level was signed off again in the working checkout, one whole run
at a time: the partitions with ``--release``, the four tops with
``--record``, since the top's figures moved (the first run of
``combiner`` at the release bars failed only its record check, on the
exception count). All eight give SIGNOFF PASS. The figures are given in the
following table (power at the workload, typical corner; the top's own
logic is its power less its partitions').

==============  ========  ========  =========  ============  ==========
Level           Setup ns  Hold ns   Power mW   Top's own mW  Synth cells
==============  ========  ========  =========  ============  ==========
combiner        +0.463    +0.110    106.182    23.106        27,173
combiner_eco    +0.463    +0.110    108.851    23.112        27,173
combiner_meco   +0.463    +0.110    108.965    23.112        27,173
combiner_150    +0.407    +0.109    121.167    25.966        27,354
==============  ========  ========  =========  ============  ==========

The partitions give their figures of runs 18 and 20. Sign-off's mutant
check catches 29 of 30 at every top (30 of 30 before): the survivor is
``rst_n`` stuck at 1 at the test-mode input of the core synchronizer's
bypass mux, which no functional run reaches. Its density check passes at
the four tops; at ``combiner_150`` Activ is 35.51% and Metal3 35.97%.

The project's own checks pass at all four pairs (``make own-checks``,
``own-checks-eco``, ``own-checks-meco``, ``own-checks-150``): four-state
runs of every top case, the partition's mutants, the fill checks, the
18-cycle loop, ``reset_x``, the reset pin check, the scan shift of 28
chains and flat timing. Flat timing with the fill (``tools/flat_fill.mk``,
all 32 runs pass) gives, as the worst of the three fill treatments:

======  ================  ===========  ========  ========  =========
Pair    Setup, platform   Setup, kit   Hold      Slew      Cap pF
======  ================  ===========  ========  ========  =========
base    +0.392            +0.037       +0.056    +0.283    +0.0198
eco     +0.388            +0.037       +0.056    +0.283    +0.0198
meco    +0.388            +0.037       +0.056    +0.283    +0.0198
g150    +0.336            +0.052       +0.068    +0.249    +0.0018
======  ================  ===========  ========  ========  =========

The worst setup with the kit's Liberty is the phase detector's cross
product of ``u_path_v`` into ``detector[19]`` (+0.092 ns in release 1.3).
Power with the fill (``tools/fill_power.mk``) passes every block and
partition goal, but the top's own logic with the fill as drawn is
23.176 mW at ``combiner`` and 23.182 mW at ``combiner_eco`` and
``combiner_meco``, against 23.18 mW (23.161 and 23.167 mW in release 1.3),
and 26.060 mW at ``combiner_150`` against 25.29 mW. Sign-off splits the
top's rise: clock power 3.944 to 4.068 mW, sequential 11.442 to 11.385 mW,
combinational 7.706 to 7.653 mW. The new tree of ``clk`` has 510 buffers
and 358 leaves where release 1.3's had 480 and 341, with the same 2,159
sinks. Clusters are bounded by the leaves' slew target, not by their
size: a sink clustering diameter of 80, 160 and 300 um gave 599, 514 and
497 buffers (30 um gave 1,202), so the setting was left as it was. Both
misses are listed in ``signoff/pending``.

``make handoff`` wrote the views of all eight levels, and CI (``.ci/run``
on a fresh clone of commit e830ee8, empty HOME) passed in 349 s.

6 Not run
=========

The equivalence jobs of the ECO partitions and of ``branch_150`` were not
run again in the working checkout, because no partition changed; the
release record runs them. The top's own proof of its placed netlist
against the repaired RTL passes (``make DESIGN=combiner equivalence``).
The held-response form of ``axi_pulse`` is not run, because the
testbench's monitor samples ``aresetn`` only at ``aclk`` edges. No run
drives a reset in test mode.
