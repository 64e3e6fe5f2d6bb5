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

``rst_n`` and ``aresetn`` are asynchronous active-low inputs. Each clears
its synchronizer inside the block at once and is released on its own clock.
They may be asserted and released in any order and at any time. ``rst_n``
must be low at a rising edge of ``clk`` that comes at least one ``clk``
period after its fall, which a pulse of one ``clk`` cycle from a ``clk``
register meets, and any ``aresetn`` pulse of one ``clk`` period or more is
seen. The outcomes at the ports are given in the interface specification,
section 7. After ``rst_n`` is released, the core accepts
samples after about 10 ``clk`` cycles and AXI transfers after about 14; an
AXI master that holds its valid signals as the protocol requires needs no
wait of its own.

4 Test
======

``test_mode`` and ``scan_en`` are 0 in function. In scan shift both are 1 and
``test_mode`` passes each reset port past its synchronizer. Both reset ports
must be held high during shift, because they also clear the synchronizers'
flops, which lie on chains. The block has 24
scan chains, ``scan_in[23:0]`` to ``scan_out[23:0]``, each inside one clock
domain, so no lockup latch is needed between them. Every flop in use is on a
chain. The spare flops (section 6) are on none, with their clock and scan
enable tied low, so a pattern tool must leave out the cells whose names begin
with ``spare_``. After the metal-only ECO, one spare flop is in use and lies
on partition chain 3.

5 Hand-off views
================

``make handoff`` builds the views of both levels, before and after each ECO,
from the finished layouts, into ``build/handoff/LEVEL``, where LEVEL is
``branch``, ``combiner``, ``branch_eco``, ``combiner_eco``, ``branch_meco`` or
``combiner_meco``. Each folder holds a manifest with the checksum of every
file. The spare map of section 6.3 is the hand-off view of the spare cells. The views are listed in the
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

The views carry the fill. The GDS holds the metal, Activ and GatPoly fill,
the DEF and database the metal fill, and the SPEF and Liberty views come
from the router's extraction with the metal fill as it draws it. Sign-off's
own extraction leaves the fill out, so its figures describe the unfilled
block; the margins with the fill tied to ground or floating are those of
the project's flat timing (README, section 1).

6 ECOs and spare cells
======================

6.1 Tap-leakage ECO
-------------------

The late change adds leakage to the conjugate taps of each partition, set
by a new register ``LEAK`` in word 3 of each partition window (field
``leak_shift``, 0 to 15, 0 off, reset by ``rst_n`` only). It is an ECO on the
routed partition: outline, pins and SRAM placement are unchanged, and the
top's own layout is the signed-off one with the ECO partition's views and
stream. It places new cells and uses no spare. The ECO's specification is the
patch in ``eco/``, and its record is in ``runs/``.

6.2 Metal-only ECO
------------------

The change ``CONTROL.skip_large`` (bit 12 of each partition's ``CONTROL``
word, reset 0) is made on the tap-leakage ECO's partition in metal alone:
no cell is added, removed, moved or resized, and only wires, vias and the
connections of spare and tie cells change. Its specification is the second
patch in ``eco/``. A later change of the same kind follows these stages, in
this order.

#. The patched RTL is synthesized. Its netlist is the reference of the
   equivalence jobs and of sign-off's ``equiv`` check.
#. The edit script (``flow/meco/edit.tcl``) loads the routed partition,
   takes for each new function the unused spare of the group nearest to the
   logic that it joins, and makes and breaks connections. It names every
   spare used and every connection in ``edits.txt``. A spare flop joins a
   scan chain behind a flop of its own clock leaf, and its clock pin joins
   a leaf of that tree with a load pin to spare.
#. The route step (``flow/meco/route.tcl``) holds every net whose pins did
   not change as fixed wiring and routes only the changed nets. Ahead of
   the route it removes the metal fill of every 50 um tile that a changed
   net's guides, cells or old wires reach, and after it the fill of any
   further tile that the new wires reach. A spare whose pin the held wiring
   shuts in is set aside, and the edit is made again without it. A new net
   that breaks the antenna rule takes a spare diode.
#. The fill step (``flow/meco/fill.tcl``) draws the metal fill of those
   tiles again, with the partition's rules and the list of nets that the
   start's fill kept clear, and of no other tile. Activ and GatPoly fill
   follow the cells, so they do not change.
#. The stock flow's final report and stream steps extract the parasitics
   and merge the GDS, and the timing views are written one corner a
   session.
#. Sign-off runs with a ``[frozen]`` table that keeps the base layers,
   pins, pin order and outline against the tap-leakage ECO's layout, with
   no except list. The gate-to-gate equivalence job and a layer-by-layer
   comparison of both streams follow, and only metal and via layers may
   differ.

A timing, slew or antenna fault may be mended only by rerouting, a layer
change or more spares. A new cell, a moved or resized cell, a new fill cell,
a change to a held net or to any layer below Metal1 is not allowed. The
top takes the new partition's views and stream and keeps its own layout.

6.3 Spare map
-------------

Each level carries groups of 17 spare cells: one ``sg13g2_sdfrbpq_1``,
``sg13g2_mux2_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
``sg13g2_xnor2_1``, ``sg13g2_inv_1``, ``sg13g2_inv_4``, ``sg13g2_buf_1``,
``sg13g2_buf_4`` and ``sg13g2_antennanp``, one ``sg13g2_tiehi`` and three
``sg13g2_tielo`` (the specification, section 12). A group's cells are named
``spare_NN_ROLE``, where ROLE is ``flop``, ``mux``, ``nand``, ``nor``,
``aoi``, ``oai``, ``xor``, ``xnor``, ``inv``, ``invx4``, ``buf``, ``bufx4``
or ``diode``, and its ties ``spare_NN_tie_high_0`` and
``spare_NN_tie_low_0`` to ``_2``. The spare cells are locked in place and
the spare gates are dont_touch. The following tables give each group's
centre in the level's own coordinates and the spares in use after the
metal-only ECO. They are generated by ``scripts/spare_map.py`` from the final
layouts of the release run.

.. include:: spare_map.rst

7 What the integrator must keep
===============================

* ``clk`` and ``aclk`` from one source and balanced at the block's pins as
  two leaves of one tree (section 2).
* The port budgets: 2.9 ns outside every branch and symbol port, 8.0 ns
  each way on the AXI4-Lite port, and within the block the partition's
  budget above.
* ``rst_n`` and ``aresetn`` as asynchronous active-low inputs with the
  shortest pulses of section 3, both high during scan shift, and
  ``test_mode`` and ``scan_en`` at 0 in function (section 4).
* The views of one release together: the ``combiner_eco`` views contain the
  ECO partition, those of ``combiner_meco`` the metal-only ECO's, and those
  of ``combiner`` the frozen one.
* The spare cells (section 6.3), which must not be removed, moved or used
  by fill or by a repair of the chip.
* Fill: the block is filled and meets the kit's density rules as
  delivered. Both levels carry metal fill on Metal1 to Metal5 and
  TopMetal1 (the top no Metal1 fill of its own) in their databases and
  streams, and Activ and GatPoly fill in the stream alone; the top's
  TopMetal2 grid needs none. The chip's fill must keep out of the block's
  outline on every layer up to TopMetal1, and may fill TopMetal2 over it
  only where the top's grid leaves room at its own spacing rules. A change
  inside the block refills the tiles that it reaches with the block's own
  fill step (section 6.2).

8 Signed-off layouts
====================

The layouts that were signed off are listed in the following table. Release
1.3 adds metal, Activ and GatPoly fill to the layouts of release 1.2.1 and
makes the metal-only ECO again on the filled base; cells, placement, pins
and spares are those of release 1.2.1. Run 18 rebuilt all six from a fresh
clone of it. The layouts of releases 1.0 to 1.2.1 (runs 08 to 16) are
replaced by these, and views of different releases must not be mixed.

=================  ===================================  ==========  ===============
Level              Contents                             Runs        Commit
=================  ===================================  ==========  ===============
``branch``         Partition with spares and fill       17, 18      6908c3c (1.3)
``combiner``       Top with those partitions            17, 18      6908c3c (1.3)
``branch_eco``     Partition after the tap-leakage ECO  17, 18      6908c3c (1.3)
``combiner_eco``   Top with those partitions            17, 18      6908c3c (1.3)
``branch_meco``    Partition after the metal-only ECO   17, 18      6908c3c (1.3)
``combiner_meco``  Top with those partitions            17, 18      6908c3c (1.3)
=================  ===================================  ==========  ===============

9 The 150 MHz speed grade
=========================

Release 1.4, under way, adds the grade ``branch_150`` and ``combiner_150``:
``clk`` at 150 MHz (6.666 ns) and ``aclk`` at 75 MHz (13.332 ns),
75 Mbaud, with the metal-only ECO's function. Its layouts passed sign-off in
the working checkout (runs 20 and 24); the release record from a fresh clone is to
come. ``make handoff`` writes the grade's views into
``build/handoff/branch_150`` and ``build/handoff/combiner_150``, as for the
released levels (section 5), with the SDC of each mode at 150 MHz.

- Pins: the grade's partition has the released partition's pins at the
  same positions, in the same order, on the south edge and the same layers,
  and the top's pins keep their order and edges. The top's pins stand at
  other positions, since its die is larger.
- Footprint: the grade is not footprint compatible. Its partition's core is
  643.68 x 1,092.42 um against 626.40 x 1,062.18 um, because the grade's
  cells after scan would start at 57.1% in the released outline against the
  specification's 54% (run 19), and its die is 2,800.32 x 1,398.60 um
  against 2,748.96 x 1,372.14 um. A chip that takes either grade must
  reserve the larger die.
- Software: both grades read the same identification word (``ID``,
  0x43445631) and have the same registers, since the locked ``registers``
  case fixes them, so software cannot tell the grades apart by register.
- Timing views: the grade's views are written from its own constraints at
  6.666 ns, with the partition's port budget of 60% of that period outside
  every registered port (4.000 ns, against 4.363 ns) and the top's port
  budgets as before (``rx_*`` and ``sym_*`` 2.9 ns, ``s_axi_*`` 8.0 ns).
  The grade's clock trees are built from 4x and 8x buffers, so the
  partition's clock latency in its views differs from the released one,
  and a top must be balanced against the grade's own views.
