.. ----------------------------------------------------------------------------
.. 18-release-1.3.rst
.. Clean rebuild and sign-off of release 1.3
.. ----------------------------------------------------------------------------

=====================
Run 18: Release 1.3
=====================

1 The run
=========

Release 1.3 is commit 6908c3c. Its clean rebuild is the command ``make
signoff THREADS=8`` in a fresh clone of it, with no ``build`` folder or link
when make starts, an empty HOME (a new folder outside the checkout) and an
environment that holds only PATH, HOME, the kit's and the flow's folders and
the Python with KLayout, as in runs 15 and 16. It builds both levels with
their fill, then both ECOs, runs the whole sign-off of all six
configurations at the release bars, the project's own checks on each pair
(the fill checks among them), the hand-off views, flat timing and power
with the fill, and both ECOs' equivalence chains.

A first start, of commit 33d73c8, was stopped after 26 minutes, once its
partition and top had signed off: its final GDS differed from the working
checkout's in the header dates alone, because the stream's Activ and
GatPoly fill step wrote timestamps. Commit 6908c3c writes without them.

The run ended after 6,197 s (103 minutes) with exit status 2, the status
of the metal-only ECO's RTL-to-synthesis equivalence job, which had no
answer within its budget, as the tap-leakage ECO's had not. Every other step
passed. It took 25 minutes longer than run 16, for the fill steps, the
unfilled finish of both levels, the density check at the three tops (about
5 minutes each), flat timing on four extractions and power with the fill.
The files that the run wrote outside its checkout were listed by a search of
the machine's disk for files newer than its start. Besides its own HOME
folder, in which KLayout made its settings folders, and temporary files,
they were the working checkout's files and logs of the work beside the run
(its build folder, records and commits, and a history file that the
synthesis tool left in ``/root`` during the working checkout's sign-off
runs). No result of the run lies outside its checkout. CI (``.ci/run``) on
a fresh clone of commit 33d73c8, whose flow equals 6908c3c but for the
stream fill's timestamps, with an empty HOME, passed in 351 s, and on a
fresh clone of commit a4ee00d, which adds the records and documents to
6908c3c, in 182 s.

2 Verdicts
==========

The run's verdicts are given in the following table, in the order in which
they were printed.

===================================================  ====================
Step                                                 Verdict
===================================================  ====================
Sign-off of ``branch`` at the release bars           SIGNOFF PASS, 30
                                                     passed
Sign-off of ``combiner`` at the release bars,        SIGNOFF PASS, 31
density included                                     passed
Sign-off of ``branch_eco`` at the release bars       SIGNOFF PASS, 31
                                                     passed
Sign-off of ``combiner_eco`` at the release bars,    SIGNOFF PASS, 32
density included                                     passed
Sign-off of ``branch_meco`` at the release bars      SIGNOFF PASS, 31
                                                     passed
Sign-off of ``combiner_meco`` at the release bars,   SIGNOFF PASS, 32
density included                                     passed
Own checks on the base, ECO and metal-only pairs,    all passed
fill checks included
Hand-off views of the six levels                     written and read back
Flat timing with the fill, 24 runs                   all passed
Power with the fill, six levels                      every goal met
Equivalence, RTL to synthesis and to the routed      equal
netlist, both levels
Equivalence, ECO routed netlist to its synthesis     equal
Equivalence, patched RTL to ECO synthesis            no answer at 1,200 s,
                                                     95 FIR points open
Equivalence, metal-only routed netlist to its        equal
synthesis
Equivalence, RTL with both patches to metal-only     no answer at 1,200 s,
synthesis                                            94 FIR points open
===================================================  ====================

The sign-off figures are given in the following table. They equal those
of the working checkout (run 17), which were recorded in
``runs/signoff.csv``.

==============  =========  ========  ==========  ============  ===========
Level           Power mW   Goal mW   Top's own   Setup, slow   Hold, fast
==============  =========  ========  ==========  ============  ===========
branch          20.769     22.28     -           +0.353 ns     +0.064 ns
combiner        106.17     112.30    23.091 mW   +0.524 ns     +0.101 ns
branch_eco      21.435     22.80     -           +0.276 ns     +0.063 ns
combiner_eco    108.84     114.38    23.098 mW   +0.524 ns     +0.101 ns
branch_meco     21.463     22.80     -           +0.306 ns     +0.063 ns
combiner_meco   108.95     114.38    23.098 mW   +0.524 ns     +0.101 ns
==============  =========  ========  ==========  ============  ===========

These figures leave the metal fill out (run 17, section 5); section 4 gives
them with the fill.

3 Fill and density
==================

Each level's fill is given in the following table, from the fill steps'
reports, with the time of each fill step (its timing of the critical nets
included). The tops after the ECOs keep the base top's database, fill
included, and the Activ and GatPoly fill follow the cells, so they are the
same in every partition and in every top.

===============  ==========  =============  ============  ===============  =========
Level            Metal       Metal area     Activ and     Nets kept        Step time
                 shapes      um2            GatPoly       clear
===============  ==========  =============  ============  ===============  =========
``branch``       132,948     987,976        197 and 65    1,598            14.0 s
``combiner``     148,238     1,174,951      9,360 and     1,129            96.6 s
                                            3,334
``branch_eco``   125,750     935,540        197 and 65    1,839            14.1 s
``branch_meco``  125,682     935,128        197 and 65    as branch_eco    3.3 s
===============  ==========  =============  ============  ===============  =========

The metal-only ECO removed 22,860 fill shapes from the 61 tiles that its
changed nets' guides, cells and old wires reach, none beyond them, and drew
22,792 there. The tap-leakage ECO removed the 132,948 shapes of its start
and drew its own. Sign-off's density check passed at ``combiner``,
``combiner_eco`` and ``combiner_meco``. The kit's density deck, run by hand
on the partitions' final streams of this run, passes every rule but
TopMetal2's at all three. The densities are given in the following table,
the three tops' from sign-off's density log (the same at all three to the
last digit shown).

===========  ==========  ==========  ==============  ==============  ==========
Layer        Bounds %    branch %    branch_eco %    branch_meco %   Tops %
===========  ==========  ==========  ==============  ==============  ==========
Activ        35 to 55    35.48       36.16           36.16           35.56
GatPoly      15 or more  23.50       22.70           22.70           21.65
Metal1       35 to 60    44.83       44.35           44.35           37.96
Metal2       35 to 60    37.01       36.16           36.16           36.37
Metal3       35 to 60    37.65       37.09           37.08           36.60
Metal4       35 to 60    38.38       38.34           38.40           36.00
Metal5       35 to 60    40.69       39.73           39.72           38.27
TopMetal1    25 to 70    28.47       27.98           27.98           27.38
TopMetal2    25 to 70    0.00        0.00            0.00            40.23
===========  ==========  ==========  ==============  ==============  ==========

The partition's abstract (``scripts/abstract_layers.py`` on
``build/branch/views/branch.lef``) has pins on Metal2 (85), Metal4 (83) and
TopMetal1 (the two supply pins), and one obstruction over the outline on
each of Metal1 to Metal5 and TopMetal1; it has no TopMetal2 (D5). It is the
same file as run 16's, and so are the ECO partitions' abstracts' layers.
Each level's final DEF, compared with the layout without fill of the same
run (``scripts/def_compare.py``), differs only in its fill, and the fill
drawn again in seven tiles and in all tiles gives the same shapes
(``flow/common/fill_repeat.tcl``) at ``branch``, ``combiner``,
``branch_eco`` and ``branch_meco``. Compared with run 16's final DEF, every
level differs only in its fill, but ``branch_meco`` (section 5).

4 Timing and power with the fill
================================

Flat timing with the fill ran at all three pairs with both Liberty copies
on four extractions of the router's extractor (``tools/flat_fill.mk``): the
fill left out, as the extractor draws it, tied to ground, and floating by
the project's own reduction (run 17, section 5). The worst slacks over both
modes and both corners are given in the following table, in ns, and
capacitance in pF. Every run passed.

=====  ==========  ============  ============  ============  ============
Pair   Fill        Setup,        Setup, kit    Hold,         Hold, kit
                   platform                    platform
=====  ==========  ============  ============  ============  ============
base   left out    +0.4566       +0.0991       +0.0624       +0.0516
base   drawn       +0.4495       +0.0957       +0.0821       +0.0716
base   grounded    +0.3980       +0.0924       +0.0968       +0.0607
base   floating    +0.4140       +0.0924       +0.0929       +0.0606
eco    left out    +0.4215       +0.0894       +0.0621       +0.0513
eco    drawn       +0.4148       +0.0710       +0.0818       +0.0714
eco    grounded    +0.3884       +0.0613       +0.0966       +0.0607
eco    floating    +0.4032       +0.0620       +0.0928       +0.0606
meco   left out    +0.4153       +0.0893       +0.0621       +0.0513
meco   drawn       +0.4106       +0.0709       +0.0818       +0.0714
meco   grounded    +0.3883       +0.0612       +0.0966       +0.0607
meco   floating    +0.4066       +0.0619       +0.0928       +0.0606
=====  ==========  ============  ============  ============  ============

Slew keeps at least +0.2829 ns and capacitance +0.0119 pF under every
extraction. Hold is better with the fill than without it: the fill slows
the data more than the clock, whose wires keep clear of it. The kit's setup
falls most after the tap-leakage ECO, whose new cells and nets the fill
step found critical on its own layout (290 paths, against 239).

The power with the fill (``tools/fill_power.mk``) is sign-off's power of
each level plus the rise that the router's extraction with the fill gives
over the same extraction without it, at sign-off's workload activity; a
top gains its own rise and that of its four partitions. The goals are
judged on the router's extraction, which the flow, the views and the
hand-off use, and met at all six levels. The figures are given in the
following table, in mW.

=================  ========  ==========  ==========  ==========  ==========
Level              Goal      Sign-off    Drawn       Grounded    Floating
=================  ========  ==========  ==========  ==========  ==========
branch             22.28     20.769      21.060      21.261      21.230
combiner           112.30    106.168     107.401     108.272     108.143
Top's own logic    23.18     23.091      23.161      23.227      23.224
branch_eco         22.80     21.435      21.707      21.894      21.865
combiner_eco       114.38    108.837     109.994     110.808     110.689
Top's own logic    23.18     23.098      23.167      23.233      23.230
branch_meco        22.80     21.463      21.735      21.922      21.893
combiner_meco      114.38    108.951     110.107     110.920     110.801
Top's own logic    23.18     23.098      23.167      23.233      23.230
=================  ========  ==========  ==========  ==========  ==========

With the fill tied to ground, or with the floating model, which bounds it
from above, the top's own logic is 0.047 to 0.053 mW over its bound; this
is listed in the README. Sign-off's own figures leave the fill out, but for
the partitions' views, whose port capacitance the router extracts with the
fill (3.75 pF in all, against 3.66 pF in run 16): they give the top's own
logic 23.091 mW, against 23.073 mW in run 16. Sign-off's static IR drop
(0.076% and 0.112%) is unchanged, since the fill floats.

5 The metal-only ECO on the filled base
=======================================

The metal-only ECO started from the filled ``branch_eco``. Its edit took
the same spares as in release 1.2 and made the same connections: every
net's connections and every cell's place in its final DEF are those of run
16's. Its route step routed the 28 changed nets around the held wiring
again, and 14 of them (``meco_pair``, ``meco_skip_large``,
``u_config.data_port[12]`` and eleven more, all of the 28) take other paths
than in run 16. Its frozen check passed with no except list. The
layer-by-layer GDS comparison with ``branch_eco`` found no change on any
base layer, Activ and GatPoly fill included, and the changed shapes given in
the following table.

=========  ==============  ============  =============  ============
Layer      Wires removed   Wires added   Fill removed   Fill added
=========  ==============  ============  =============  ============
Via1       6               15            0              0
Metal2     81              98            52             48
Via2       62              85            0              0
Metal3     48              94            99             85
Via3       25              100           0              0
Metal4     25              100           154            104
Via4       10              89            0              0
Metal5     5               44            136            91
=========  ==============  ============  =============  ============

Metal1, TopVia1 and TopMetal1 did not change. The comparison counts merged
shapes, so a fill shape that merges with its neighbour on one side counts
once.

6 Own checks seen to fail
=========================

Each check that this release adds was run once on a bad input in the
working checkout and failed, as given in the following table. The bad
inputs are not committed.

================================  ============================================  ==========================================
Check                             Bad input                                     Result
================================  ============================================  ==========================================
``scripts/def_compare.py``        The filled partition's DEF with one cell      Exit 1: ``ANTENNA_1: location changed``
                                  moved 0.48 um
``scripts/def_compare.py``        A DEF with an unknown section                 Exit 1: unknown statement or section
``scripts/abstract_layers.py``    Run 16's abstract with a TopMetal2            Exit 1: ``Found: TopMetal2 in OBS``
                                  obstruction over the outline
``flow/common/fill_repeat.tcl``   One fill shape moved 10 nm in two tiles       Exit 1: the partial refill differs in one
                                                                                tile, the full refill in both
``flow/common/fill_repeat.tcl``   Metal3 fill 0.5 um from wires in place of     Exit 1: 18,680 shapes gone, 16,926 new
                                  0.42 um
``flow/common/fill_repeat.tcl``   The metal-only ECO before its refill fix      Exit 1: two tiles differ (17 shapes gone,
                                  (run 17, section 7)                           27 new on Metal4)
``scripts/gds_compare.py``        The metal-only ECO's stream with one Activ    Exit 1: one base-layer shape changed; the
                                  fill square and one Metal2 fill box added     Metal2 fill shape counted apart
================================  ============================================  ==========================================

7 Files
=======

The MD5 digests of the final files, the first twelve characters, are
given in the following table. The tops after the ECOs keep the base top's
DEF. The DEF files equal the working checkout's (run 17).

=================  ==============  ==============
Level              final.def       final.gds
=================  ==============  ==============
``branch``         afe0250b579d    7a4a5078c825  
``combiner``       01d18080f0f1    ed45ad7ff857  
``branch_eco``     6dc97fbac4cd    4d63272d2cb9  
``combiner_eco``   01d18080f0f1    3fd2abcbbd57  
``branch_meco``    bfd667ae28e0    5b39865065c4  
``combiner_meco``  01d18080f0f1    65ff11211fcf  
=================  ==============  ==============

8 What stays open
=================

* The two undecided equivalence jobs, as listed in ``signoff/pending``.
* With the fill tied to ground, or floating by the project's model, the
  top's own logic is 23.227 to 23.233 mW, over its 23.18 mW bound; the
  goals are met on the router's extraction (section 4).
* The density margins are small at the top (Metal4 36.00%, Activ 35.56%)
  and in the ECO partitions (Metal2 36.16%).
* Sign-off's extraction leaves the fill out, so its slack, slew,
  capacitance, power and IR drop describe the unfilled block; the project's
  flat timing and power with the fill stand in for them.
* The runs of the ``regimes`` case at the ECO levels, the aimed
  ``CONTROL`` writes of ``skip_large`` outside the partition's bench, and
  the other weaknesses listed in the README stand.
