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

The views of the top are built by ``make DESIGN=combiner finish views``
from the committed sources, after the partition's own (``DESIGN=branch``).
They are listed in the following table.

==========  ===============================================================
View        File
==========  ===============================================================
GDS         ``build/combiner/final/final.gds``, partitions merged
LEF         ``build/combiner/views/combiner.lef``
Liberty     ``build/combiner/views/combiner_{slow,typ,fast}.lib``
Netlist     ``build/combiner/final/final.v``
SPEF        ``build/combiner/final/{slow,typ,fast}.spef``
SDC         ``constraints/combiner/func.sdc`` and ``shift.sdc``
==========  ===============================================================

The partition's views lie under ``build/branch`` in the same places. Its
budget file is ``constraints/branch/ports.sdc``, which gives every data,
configuration and scan port 60% of the period outside the partition. The SRAM's timing comes
from the kit's Liberty views of the macro, which are taken as given.
