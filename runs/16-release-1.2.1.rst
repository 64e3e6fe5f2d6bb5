.. ----------------------------------------------------------------------------
.. 16-release-1.2.1.rst
.. The top's clock buffers sized to their load, and release 1.2.1
.. ----------------------------------------------------------------------------

===============================================
Run 16: Clock Buffers of the Top, Release 1.2.1
===============================================

1 The miss
==========

In release 1.2 (runs 14 and 15) the top's own logic drew 23.175 mW at the
workload at ``combiner`` and 23.181 mW at ``combiner_eco`` and
``combiner_meco``, where the top's layout is the same and only its
activity differs. The specification holds it at the 23.18 mW of release
1.0.1, so both ECO tops were 0.001 mW over, and the item stood in
``signoff/pending``. The top's own figure is the sum of the top's lines in
sign-off's per-instance power file, which holds no line for the
partitions.

2 Cause
=======

``scripts/power_split.py`` on run 15's ``combiner`` gave the clock tree
3.958 mW of the 23.175 mW, 2.286 mW of it in the ungated trunk of ``clk``
(111 buffers for 357 sinks). The tree's cells were read from the same
per-instance file, by kind, as given in the following table.

============  =======  ===================  ==================
Cell          Count    Internal, mean uW    Switching, mean uW
============  =======  ===================  ==================
buf_16        23       18.51                21.00
buf_8         29       8.53                 7.67
buf_4         48       5.01                 5.82
buf_2         11       2.61                 4.20
buf_1         10       1.58                 2.07
inv_8         63       1.21                 6.30
inv_4         273      0.72                 3.23
============  =======  ===================  ==================

The kit's buffers draw internal power in proportion to their drive at
every clock edge, whatever their load, while its inverters draw little.
The tree builder had put 16x buffers on three leaves that drive one clock
gate 7 to 16 um away (``clkbuf_leaf_9_clk``, ``_13_`` and ``_14_``), and
8x buffers on four more such leaves, each about 18 or 8.5 uW for a load
that a 1x or 2x buffer drives.

Reading ``flow/combiner/cts.tcl`` for this change also showed two faults
in its aclk delay loop: it used the place and route tool's own trial and
undo commands, which OpenROAD does not have, against the project's rule
that the layout scripts keep to OpenROAD's commands; and its
``set_dont_touch`` on each kept delay cell found no cell, since the netlist
had made the cell's name unique (``aclk_delay_16050`` for
``aclk_delay_1``, warning ``STA-0349`` in the top's clock tree log of
run 15). The top's floorplan script also called the tool's own crosstalk
setting directly.

3 The change
============

After the clock tree is built, ``flow/combiner/cts.tcl`` sizes each clock
buffer of both clocks, leaves first, to the smallest buffer that keeps its
output slew within 100 ps (the largest slew of the built tree at its
registers) or its own slew where that is higher, and every sink below it
(register, clock gate or partition clock pin) within 10 ps of its arrival
in the built tree, latest and earliest. Inverters keep their size. Nine
buffers were sized down, as given in the following table; the other 16x
leaves that drive one gate (``clkbuf_leaf_9_clk`` and ``_14_``) moved the
arrivals of their gates' subtrees by more than 10 ps at every smaller size
and were kept.

=======================  =======  =======
Buffer                   Before   After
=======================  =======  =======
``clkbuf_leaf_13_clk``   buf_16   buf_1
``clkbuf_leaf_6_clk``    buf_8    buf_1
``clkbuf_leaf_8_clk``    buf_8    buf_1
``clkbuf_leaf_10_clk``   buf_8    buf_1
``clkbuf_5_2__f_clk``    buf_8    buf_1
``clkbuf_leaf_18_clk``   buf_8    buf_2
``clkbuf_leaf_2_aclk``   buf_8    buf_2
``clkbuf_7_18__f_clk``   buf_4    buf_1
``clkbuf_7_19__f_clk``   buf_4    buf_2
=======================  =======  =======

The aclk delay loop now puts in the slowest delay cell and steps it down
to faster ones with ``replace_cell`` while it overshoots, and deletes it
through odb where even the fastest overshoots; the kept cells are placed
and set dont_touch by the names that the netlist gave them, once every
stage stands. The deletion was tried once with a tolerance of zero, where
the third stage overshot, was taken out and left the lag as it was before
it (0.048 ns). With the project's tolerance the loop keeps two cells, as
before, and leaves clk 0.030 ns behind aclk (0.035 ns before). The
crosstalk setting moved to ``tools/top_hooks.tcl``, which the floorplan
script sources by the name that the make include gives it; the top built
again from its floorplan with it gave the same final DEF and GDS (MD5
90305de38a6c and 3319d49e60cf).

4 Figures in the working checkout
=================================

The top and both ECO tops were built again in the working checkout (commit
7f1afd4, on the partitions of run 15) and signed off with ``--record``;
``runs/signoff.csv`` holds their figures. The top's split by
``scripts/power_split.py`` is given in the following table.

==================================  ===========  ===========  ==========
Group                               Run 15 (mW)  Sized (mW)   Change
==================================  ===========  ===========  ==========
Registers, polarization paths       8.273        8.274        +0.001
Logic, polarization paths           6.654        6.638        -0.016
Clock tree                          3.958        3.885        -0.073
Registers, stream inputs            2.226        2.226        0.000
Registers and delay cells, other    1.124        1.114        -0.010
Logic to partitions and ports       0.742        0.740        -0.002
Logic, other                        0.197        0.193        -0.004
Top's own logic                     23.175       23.073       -0.102
==================================  ===========  ===========  ==========

The groups are rounded apart, so their changes do not add up to the
total's to the last digit. The trunk of ``clk`` fell from 2.286 to 2.214 mW, and the gated subtrees
stayed at 1.669 mW. The group "registers, other" counts the delay cells,
which hold repair placed 17 fewer of. Sign-off's figures of the three tops
are given in the following table, against run 15.

===============  ==========  ==========  ============  ==========  ==========
Level            Power mW    Top's own   Setup, slow   Hold, fast  Verdict
===============  ==========  ==========  ============  ==========  ==========
combiner         106.149     23.073      +0.524 ns     +0.101 ns   PASS
combiner_eco     108.818     23.079      +0.524 ns     +0.101 ns   PASS
combiner_meco    108.922     23.079      +0.524 ns     +0.101 ns   PASS
Run 15           106.252 /   23.175 /    +0.610 ns     +0.111 ns
                 108.920 /   23.181 /
                 109.024     23.181
===============  ==========  ==========  ============  ==========  ==========

The top's setup path is still ``u_path_v.derotated_error_i`` into the MSE
estimator's square, and its slack fell by 0.086 ns with the timing repair
that follows the sizing; hold at the fast corner fell by 0.010 ns. Flat
timing across both levels passed at all three pairs, with the worst slacks
in the following table, setup and hold in ns, the worst over both modes
and corners.

===========================  =================  =================
Pair                         Platform Liberty   Kit Liberty
===========================  =================  =================
Before the ECOs              +0.523 / +0.064    +0.162 / +0.051
After the tap-leakage ECO    +0.478 / +0.064    +0.162 / +0.051
After the metal-only ECO     +0.465 / +0.064    +0.162 / +0.051
===========================  =================  =================

In run 15 the kit's copy gave +0.216, +0.165 and +0.165 ns of setup and
+0.052 ns of hold. The own checks passed on all three pairs, and the spare
map is unchanged.

5 Clean rebuild of release 1.2.1
================================

Release 1.2.1 is commit b849312. Its clean rebuild is the command ``make
signoff THREADS=8`` in a fresh clone of it, with no ``build`` folder or
link when make starts, an empty HOME (a new folder outside the checkout)
and an environment that holds only PATH, HOME, the kit's and the flow's
folders and the Python with KLayout, as in run 15. It ran to its end in
4,670 s (77.8 minutes) and ended with exit status 2, the status of the
metal-only ECO's RTL-to-synthesis equivalence job, which had no answer
within its budget. Every other step passed. CI (``.ci/run``) ran beside it
on a fresh clone of commit a1e29d5, which adds only this record and the
documents to b849312, with an empty HOME, and passed (exit status 0) in
192 s. The run's verdicts are given in the following table, in the order
in which they were printed.

===================================================  ====================
Step                                                 Verdict
===================================================  ====================
Sign-off of ``branch`` at the release bars           SIGNOFF PASS, 30
                                                     passed
Sign-off of ``combiner`` at the release bars         SIGNOFF PASS, 31
                                                     passed
Sign-off of ``branch_eco`` at the release bars       SIGNOFF PASS, 31
                                                     passed
Sign-off of ``combiner_eco`` at the release bars     SIGNOFF PASS, 32
                                                     passed
Sign-off of ``branch_meco`` at the release bars      SIGNOFF PASS, 31
                                                     passed
Sign-off of ``combiner_meco`` at the release bars    SIGNOFF PASS, 32
                                                     passed
Own checks on the base, ECO and metal-only pairs     all passed
Hand-off views of the six levels                     written and read back
Equivalence, RTL to synthesis and to the routed      equal
netlist, both levels
Equivalence, ECO routed netlist to its synthesis     equal
Equivalence, patched RTL to ECO synthesis            no answer at 1,200 s,
                                                     95 FIR points open
Equivalence, metal-only routed netlist to its        equal
synthesis
Equivalence, RTL with both patches to metal-only     no answer at 1,200 s,
synthesis                                            wall budget run out
===================================================  ====================

Each sign-off gave no item as not run, and every power goal was met. The
figures of this run's sign-off reports equal those of section 4 for the
three tops and those of run 15 for the three partitions, as given in the
following table.

==============  =========  ========  ==========  ============  ===========
Level           Power mW   Goal mW   Top's own   Setup, slow   Hold, fast
==============  =========  ========  ==========  ============  ===========
branch          20.769     22.28     -           +0.353 ns     +0.064 ns
combiner        106.15     112.30    23.073 mW   +0.524 ns     +0.101 ns
branch_eco      21.435     22.80     -           +0.276 ns     +0.063 ns
combiner_eco    108.82     114.38    23.079 mW   +0.524 ns     +0.101 ns
branch_meco     21.461     22.80     -           +0.278 ns     +0.063 ns
combiner_meco   108.92     114.38    23.079 mW   +0.524 ns     +0.101 ns
==============  =========  ========  ==========  ============  ===========

The metal-only edit again used 9 spares and left 368, and its route step's
fourth try routed 28 changed nets around 22,544 held nets after three tries
that the held wiring shut in (one inverter and three multiplexers set
aside); the GDS comparison showed changes on Metal2 to Metal5 and Via1 to
Via4 only, and no base-layer shape changed. Sign-off's mutant checks gave
29 of 30 and 20 of 20 at the partitions and 30 of 30 and 20 of 20 at the
tops.

The final DEF and GDS files are given in the following table (the first
12 digits of each MD5). The partitions' equal those of runs 14 and 15, and
the tops' those of the working checkout in section 4.

===============  ==============  ==============
Level            DEF MD5         GDS MD5
===============  ==============  ==============
branch           0ad3b13888c2    2fc1cfd34a57
combiner         90305de38a6c    3319d49e60cf
branch_eco       ee5dccfb067e    391f5bc857d6
combiner_eco     90305de38a6c    ef19ed3b3aeb
branch_meco      e8b11c44e87d    54b4fbbb98d5
combiner_meco    90305de38a6c    518967fa9cc9
===============  ==============  ==============

The files that the run wrote outside its checkout were listed by a search
of the machine's disk for files newer than the run's start. Besides the
run's own HOME folder, in which KLayout made its settings folders, and
temporary files, they were the CI run's HOME folder and a picture log of
the working checkout, both of work beside the run. No result of the run
lies outside the checkout.

6 What stays open
=================

* The two undecided equivalence jobs, as listed in ``signoff/pending``.
* The top's setup slack at sign-off fell from +0.610 to +0.524 ns, and the
  flat setup with the kit's Liberty before the ECOs from +0.216 to
  +0.162 ns; both stay positive.
* Two 16x leaves that drive one clock gate each (``clkbuf_leaf_9_clk`` and
  ``clkbuf_leaf_14_clk``) keep their size, since every smaller size moved
  their gates' subtrees by more than 10 ps; the sizing does not re-balance
  a subtree, and it leaves the inverters of the gated subtrees alone.
* Density, in section 7.
* The weaknesses listed in the README stand.

7 Density of the final streams
==============================

The kit's density deck (``run_drc.py --density_only`` of its KLayout
set-up) was run by hand on the final streams of ``branch_meco`` and
``combiner_meco`` of this run's clean rebuild; it is not a step of the
flow or of sign-off. Neither level draws metal or active fill, and both
fail the deck. Its densities are given in the following table.

===========  ==========  ===============  ================
Layer        Bounds %    branch_meco %    combiner_meco %
===========  ==========  ===============  ================
Activ        35 to 55    35.83            32.95
GatPoly      15 or more  22.67            20.79
Metal1       35 to 60    28.03            25.78
Metal2       35 to 60    14.01            11.84
Metal3       35 to 60    15.41            14.06
Metal4       35 to 60    15.87            12.94
Metal5       35 to 60    7.87             8.85
TopMetal1    25 to 70    5.81             6.38
TopMetal2    25 to 70    0.00             40.23
===========  ==========  ===============  ================

The partition fails the global rules of Metal1 to Metal5, TopMetal1 and
TopMetal2 (the top's grid carries TopMetal2 over it); the top fails those
of Metal1 to Metal5, TopMetal1 and Activ, and the window rules of Metal1
(1 marker) and Metal2 to Metal5 (18 markers each). The deck took 52 s on
the partition and 315 s on the top. Sign-off's DRC passes at all six
levels. Fill is left to the chip's assembly and stays open here.
