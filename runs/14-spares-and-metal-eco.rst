.. ----------------------------------------------------------------------------
.. 14-spares-and-metal-eco.rst
.. Spare cells in the base and the metal-only ECO
.. ----------------------------------------------------------------------------

==============================================
Run 14: Spare cells and the metal-only ECO
==============================================

1 Spare groups
==============

The spares are placed by ``flow/common/spares.tcl`` at the end of the scan
stitch, after global placement, and locked by the detailed placement's
hook. Each group holds the 13 cells of the specification's mix and four tie
cells (section 12 of the specification). The first placement dropped every
grid place whose centre fell on an SRAM. ``scripts/spare_map.py`` then
measured 233 um from the partition's farthest cell to its nearest group,
which was a clock buffer in the channel between the SRAMs. A grid place on a
macro now moves to the macro's nearer edge, and is dropped where it lands
within half a pitch of a group already placed. Three groups now stand in
the channel. The top keeps dropping grid places on a partition, since its
logic lies in the strip. The two placements are compared in the following
table.

=========================  =====================  =====================
Partition                  Grid places dropped    Moved to SRAM edges
=========================  =====================  =====================
Groups (grid, beside)      22 + 4                 25 + 4
Spare cells                442                    493
Spare area                 5,614 um2              6,261 um2
Share of the logic area    2.18%                  2.43%
Farthest cell to a group   233.4 um               111.3 um
=========================  =====================  =====================

The top has 42 groups (38 on the grid, 4 beside the register file), 714
cells and 9,068 um2, 2.25% of its logic area at placement, and its farthest
cell is 97.0 um from a group. The shares are counted against the cell area
at placement, before the tree and the repair. The starting utilization of
the partition, counted without spares, stays 53.9%.

Three checks of the flow read the spare flops as faults at first, and now
exempt the prefix ``spare_``:

* The placement gate stopped on 26 unclocked register pins, the spare
  flops' clock pins tied low. It now counts them apart and fails on any
  other unclocked pin. With the prefix set to one that matches nothing it
  failed again on all of them.
* The floorplan check counted the spare flops among the chain flops. It
  now checks them apart and fails a spare flop whose clock, scan input,
  scan enable or reset is not held. A copy of the placed DEF with one spare
  clock pin open failed it.
* The tap-leakage ECO's full-scan check stopped with 1,321 of 1,347 scan
  flops on the chains. It now counts the flops in use.

The equivalence jobs needed no change. The placed netlist's job reports
the 26 unloaded spare flops as cells that only load a net, lets them off
and passes.

2 Edit of the metal-only ECO
============================

The edit (``flow/meco/edit.tcl``) starts from ``branch_eco``'s routed
database and finds each connection by structure, from the registers that
the RTL names: the pairing gate of ``error_port_valid`` and
``symbol_stage[14]``, the error port register bits 11, 10, 23 and 22, the
control register's clock gate and data bit 12, and the CONTROL select of
the read-back, which is the net ANDed with ``adapt_direct`` in the fan-in of
``cfg_read_data[0]``. The logic that it builds is given in the following
table.

=======================  ===========================================  ==========
Function                 Spares                                       Group
=======================  ===========================================  ==========
``skip_large`` register  scan flop; multiplexer, A0 tied low, S rst_n  15; 28
Large error test         XOR of I bits 11, 10; XNOR of Q bits 23, 22   28
                         and an inverter
Gated pairing            OAI (either large, and skip_large), then a   28; 19
                         multiplexer, A0 tied low, S the OAI's output
Read-back of bit 12      AOI (select and skip_large, or the old bit),  07; 25
                         then an inverter
=======================  ===========================================  ==========

The new flop joins chain 3 behind ``u_config.step_conjugate[0]``, a flop of
the same clock leaf, so its scan hop launches with that flop's clock.

3 Route step
============

The route step (``flow/meco/route.tcl``) removes the wires of the nets whose
pins changed and routes them around the rest. It was tried three ways.

* Held nets under dont_touch alone: the router routed the 27 changed nets
  with no violation, but moved two held nets to make way, a clock leaf
  (``clknet_leaf_8__00074_``, a new jog on Metal3) and a signal net (its
  pin access on Metal1 and a Metal5 segment).
* Held nets as fixed wiring: no held net moved, but the router found no way
  into the output of ``spare_07_inv``, which the held wiring covered, and
  stopped.
* Fixed wiring, and a spare that the router reports shut in is set aside
  and the edit made again without it: on the release base, four spares
  were set aside in three rounds (``spare_07_inv``, ``spare_15_mux``,
  ``spare_27_mux`` and ``spare_14_mux``), and the fourth edit routed with no
  violation and no antenna fault.

The third way stands. Its figures are given in the following table.

=============================  ===============================================
Figure                         Value
=============================  ===============================================
Spares used                    9 (one flop, two multiplexers, XOR, XNOR, OAI,
                               AOI, two inverters)
Spares left                    368 of 377, and all 116 tie cells
Spares set aside               4, each a pin covered by base wiring
Nets routed anew               28 (the 9 new nets, 12 nets that gained or lost
                               a load, 7 spare tie nets)
Held nets moved                0
Routing violations             0
Antenna faults                 0; no spare diode used
Run time                       37 s for the stage, 4 edits, 4 routes and the
                               final report and stream
=============================  ===============================================

Only one of the two multiplexers that the edit took first could be used,
and three multiplexers were set aside. A later change may find a group's
multiplexer covered in the same way, and then takes one from a group
farther off.

4 Stream comparison
===================

``scripts/gds_compare.py`` compares the flattened shapes of the
``branch_eco`` and ``branch_meco`` streams on every layer and datatype. The
layers that changed are given in the following table. Every other layer,
Metal1 and all layers below it included, shows no change.

===========  =====  ========  ======  ===========
Layer        GDS    Removed   Added   Area (um2)
===========  =====  ========  ======  ===========
Metal2       10/0   83        109     111.5
Via1         19/0   7         16      0.8
Via2         29/0   57        86      5.2
Metal3       30/0   44        87      236.5
Via3         49/0   23        86      3.9
Metal4       50/0   17        100     922.4
Via4         66/0   10        101     4.0
Metal5       67/0   5         50      115.7
===========  =====  ========  ======  ===========

A removed or added shape is a merged polygon of the difference, so a wire
that was lengthened counts once each way. The fab would remake the masks of
Via1 to Via4 and Metal2 to Metal5.

5 Equivalence
=============

The routed ``branch_meco`` netlist was proved equal to the synthesis of the
RTL with both patches, gate to gate, in under two seconds. The job from
the patched RTL to that synthesis netlist is the tap-leakage ECO's FIR
problem again. It ended without an answer at its 1,200 s budget, with 95
compare points on the FIR's tap product bits open (``_606_[6]`` to
``_606_[13]`` and more), logic that neither ECO touches, and it is listed in
``signoff/pending``. Sign-off's ``equiv`` check, with the patched RTL's
synthesis as its reference, and its ``rtl`` check pass at ``branch_meco``.

6 The top's own power
=====================

The levels were built again on the new base and signed off with
``--record``. The top's own logic, the block's figure less four times the
partition's, drew 106.28 - 4 x 20.769 = 23.205 mW, over the 23.18 mW of
release 1.0.1 that the specification holds, while the top's sign-off setup
slack was +0.80 ns. The spares add 0.0001 mW. This is the third trial on
this miss, after the two of run 12. After its clock tree and timing repair
the top now recovers power on the paths with slack to spare
(``repair_timing -recover_power 100`` in ``flow/combiner/cts.tcl``).

The first build with the recovery failed sign-off's electrical check: one
register of the register file drove 335.5 fF at the slow corner against
300 fF once routed, since the recovery had sized it down on placement
estimates. A design-rule repair with a 20% margin after the recovery, which
covers the slow corner's capacitance scale of 1.12, mended it. The top's
own figures are given in the following table, with the split of the base
level's per-instance file by ``scripts/power_split.py``.

==================================  ===========  ===========  ==========
Group                               Base (mW)    Recovered    Change
==================================  ===========  ===========  ==========
Registers, polarization paths       8.281        8.273        -0.008
Logic, polarization paths           6.705        6.654        -0.051
Clock tree                          3.960        3.958        -0.002
Registers, stream inputs            2.222        2.226        +0.004
Registers, other                    1.116        1.124        +0.008
Logic to partitions and ports       0.738        0.742        +0.004
Logic, other                        0.182        0.197        +0.015
Top's own logic                     23.205       23.175       -0.030
Setup slack (sign-off)              +0.803 ns    +0.610 ns
Hold slack (sign-off)               +0.106 ns    +0.111 ns
==================================  ===========  ===========  ==========

At the ECO levels the top's layout is the same and the subtracted partition
figure is the ECO partition's: 108.920 - 4 x 21.435 = 23.181 mW at
``combiner_eco`` and 109.024 - 4 x 21.461 = 23.181 mW at ``combiner_meco``,
equal to the bound at its two decimals and 0.001 mW over it unrounded. The
item stays in ``signoff/pending`` with these figures.

7 Sign-off of the six levels
============================

Every level was signed off with ``--record`` on the final layouts of this
run, and ``runs/signoff.csv`` holds their figures. The figures are given in
the following table.

===============  =========  ========  =========  ========  ==================
Level            Power mW   Goal mW   Setup ns   Hold ns   Verdict
===============  =========  ========  =========  ========  ==================
branch           20.769     22.28     +0.353     +0.064    SIGNOFF PASS
combiner         106.25     112.30    +0.610     +0.111    SIGNOFF PASS
branch_eco       21.435     22.80     +0.276     +0.063    SIGNOFF PASS
combiner_eco     108.92     114.38    +0.610     +0.111    SIGNOFF PASS
branch_meco      21.461     22.80     +0.278     +0.063    SIGNOFF PASS
combiner_meco    109.02     114.38    +0.610     +0.111    SIGNOFF PASS
===============  =========  ========  =========  ========  ==================

The own checks passed on all three pairs: the top bench's twelve runs in
four states, the decision-error loop of 18 cycles, the four-state reset
check, the reset pins, the scan flush of every chain (at ``branch_meco``
1,322 flops on the four chains, the used spare flop among them, and 28
spare flops on none) and flat timing, given in the following table.

===========================  =================  =================
Pair                         Platform Liberty   Kit Liberty
===========================  =================  =================
Before the ECOs              +0.543 / +0.064    +0.216 / +0.052
After the tap-leakage ECO    +0.478 / +0.064    +0.165 / +0.052
After the metal-only ECO     +0.465 / +0.064    +0.165 / +0.052
===========================  =================  =================

Each cell gives the flat setup and hold slack in ns, the worst over both
modes and corners.

