.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration
.. ----------------------------------------------------------------------------

=========================
Coshocton-DIV Integration
=========================

1 Placement on the die
======================

Coshocton-DIV is a hard macro that abuts the demodulator core along its
south edge. Every wide interface (the four branch inputs and the two symbol
outputs) is on that edge, in the demodulator's frozen pin order, and is
registered at the pin on both sides. The AXI4-Lite port is at the east end of
the south edge and is given 8.0 ns each way for the fabric that crosses the
die.

The block is delivered as GDS, LEF, Liberty for the slow, typical and fast
corners, the routed netlist, SPEF and the SDC of each mode (section 5).

2 Clocks
========

``clk`` (137.5 MHz) and ``aclk`` (68.75 MHz) must come from one source, with
every ``aclk`` rising edge aligned to a ``clk`` rising edge. The block has no
synchronizer between them and times every path between the two domains as
an ordinary synchronous path. The chip's clock tree must therefore balance
the two pins as it would two leaves of one tree. In scan shift both clocks
run at 25 MHz.

3 Resets
========

``rst_n`` and ``aresetn`` are asynchronous active-low inputs, each
synchronized inside the block. They may be asserted and released in any
order and at any time. A pulse of one ``clk`` cycle on ``rst_n`` is enough
for a full core reset. The outcomes at the ports are given in the interface
specification, section 7. After ``rst_n`` is released, the core accepts
samples after about 10 ``clk`` cycles and AXI transfers after about 14; an
AXI master that holds its valid signals as the protocol requires needs no
wait of its own.

4 Test
======

``test_mode`` and ``scan_en`` are 0 in function. In scan shift both are 1 and
``test_mode`` passes each reset port past its synchronizer. The block has 24
scan chains, ``scan_in[23:0]`` to ``scan_out[23:0]``, each inside one clock
domain, so no lockup latch is needed between them.

5 Hand-off views
================

``make handoff`` builds the views of both levels, before and after the ECO,
from the finished layouts, into ``build/handoff/LEVEL``, where LEVEL is
``branch``, ``combiner``, ``branch_eco`` or ``combiner_eco``. Each folder holds
a manifest with the checksum of every file. The views are listed in the
following table, for a design D (``branch`` or ``combiner``).

==================  ===========================  ======================================
View                File                         Corner or mode
==================  ===========================  ======================================
GDS                 ``D.gds``                    Partitions merged at the top
LEF abstract        ``D.lef``
Liberty             ``D_slow.lib``,              slow 1.08 V 125 C, typical 1.20 V
                    ``D_typ.lib``,               25 C, fast 1.32 V -40 C, each written
                    ``D_fast.lib``               in a session of its own
Routed netlist      ``D.v``
SPEF                ``D_slow.spef``,             Max, nominal and min RC
                    ``D_typ.spef``,
                    ``D_fast.spef``
SDC                 ``D_MODE_CORNER.sdc``        ``func`` and ``shift``, each corner
Partition budget    ``branch_budget.csv``        Each port's share and the clock
                                                 latency it assumes
Manifest            ``manifest.txt``
==================  ===========================  ======================================

The committed mode constraints (``constraints/LEVEL/func.sdc`` and
``shift.sdc``) take the port budgets from the sign-off command's helper,
which counts them from the mean clock arrival at the registers. The hand-off
SDC is written from them on the routed layout with the budgets resolved: it
names the register whose clock arrival is nearest the mean as the reference
pin of every port delay, and reads without the helper. That register
differs by corner, so each mode has one file for each corner.

The partition's budget gives the top 60% of the period outside every data,
configuration, reset and scan port, and the partition 40%. The budget file
states it for each port, with the mean clock arrival at the partition's
registers that it assumes at each corner. The SRAM's timing comes from the
kit's Liberty views of the macro, which are taken as given.

6 The ECO
=========

The late change adds leakage to the conjugate taps of each partition, set
by a new register ``LEAK`` in word 3 of each partition window (field
``leak_shift``, 0 to 15, 0 off, reset by ``rst_n`` only). It is an ECO on the
routed partition: outline, pins and SRAM placement are unchanged, and the
top's own layout is the signed-off one with the ECO partition's views and
stream. The ECO's specification is the patch in ``eco/``, and its record is
in ``runs/``.

7 What the integrator must keep
===============================

* ``clk`` and ``aclk`` from one source and balanced at the block's pins as
  two leaves of one tree (section 2).
* The port budgets: 2.9 ns outside every branch and symbol port, 8.0 ns
  each way on the AXI4-Lite port, and within the block the partition's
  budget above.
* ``rst_n`` and ``aresetn`` as asynchronous active-low inputs (section 3),
  and ``test_mode`` and ``scan_en`` at 0 in function (section 4).
* The views of one release together: the ``combiner_eco`` views contain the
  ECO partition, and those of ``combiner`` the frozen one.

8 Signed-off layouts
====================

The layouts that were signed off are listed in the following table. Release
1.1 lowered the partition's power and changed its layout and timing views,
with its outline, pins and SRAM placement kept, so the top was laid out
again on the new views. Run 12 built them, and run 13 rebuilt all four from
a fresh clone of release 1.1, byte for byte the same. The layouts of
releases 1.0 and 1.0.1 (runs 08 to 11) are replaced by these; views of
the two releases must not be mixed.

================  ==========================  ===============  ================
Level             Contents                    Runs             Commit
================  ==========================  ===============  ================
``branch``        Partition                   12, 13           07d1750 (1.1)
``combiner``      Top with those partitions   12, 13           07d1750 (1.1)
``branch_eco``    Partition after the ECO     12, 13           07d1750 (1.1)
``combiner_eco``  Top with ECO partitions     12, 13           07d1750 (1.1)
================  ==========================  ===============  ================
