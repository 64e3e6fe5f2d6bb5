.. ----------------------------------------------------------------------------
.. 17-fill.rst
.. Metal and active fill of both levels, trials and stage
.. ----------------------------------------------------------------------------

=============================
Run 17: Fill of Both Levels
=============================

1 The miss
==========

Neither level of release 1.2.1 drew fill, and the kit's density deck failed
both streams (run 16, section 7). A chip's fill step does not reach inside
a hard macro, so the block must carry its own fill (specification, section
13). This run adds fill to the layouts of release 1.2.1 and changes nothing
else. Every figure here comes from the working checkout on 2026-12-23, on
layouts rebuilt from commit 29c5d52 with the fill added, whose DEF equals
run 16's but for the ``FILLS`` section at ``branch``, ``combiner``,
``branch_eco`` and ``combiner_eco`` (``scripts/def_compare.py``).

2 The fill
==========

Metal fill is drawn in the database after detailed routing by
``flow/common/metal_fill.tcl``, in tiles of 50 um on a grid from the die's
lower left corner. Each tile is one call of the fill command for each group
of layers with the same fill spacing, shrunk by half that spacing, so that
fill in one tile keeps its spacing to the next without seeing it. Before the
calls, keep-outs are drawn as shapes of a temporary special net, which the
fill command keeps its spacing to: each macro's outline (a partition's only
below TopMetal2), each signal pin with 5 um into the core on its layer and
the layers next to it, each spare cell on Metal1 and Metal2, and each clock
wire widened by the spacing to wires, so that fill keeps twice that spacing.
At the top the clock keep-out also covers the layer above and below. Activ
and GatPoly fill go into the stream alone, in the design's top cell, on a
4 um lattice clear of every cell's outline by 1.2 um
(``flow/common/gds_fill.py``).

The partition's rules (``flow/branch/fill_rules.json``) draw Metal1 to
Metal5 1 to 5 um wide, 0.42 um from wires and 0.6 um apart, and TopMetal1
5 to 10 um wide, 3 um from TopMetal1 and other fill. Metal1 shapes are 2 um
high, so they fit between the rails of a row (3.34 um apart) over filler
cells. The first trial, with fill 1.2 um apart, gave the partition 30 to 34%
on Metal2 to Metal5 from the fill report alone, so the spacing was taken
down to 0.6 um.

3 Partition
===========

The kit's density deck (``run_drc.py --density_only``) on the partition's
stream gave the densities in the following table: run 16's base partition,
the first passing trial, and the fill as built into the flow (section 6).
Every rule passes but TopMetal2's, which belongs to the top. The deck took
66 s.

===========  ==========  ===========  ===========  ===========
Layer        Bounds %    Run 16 %     Trial %      Used %
===========  ==========  ===========  ===========  ===========
Activ        35 to 55    35.15        35.15        35.48
GatPoly      15 or more  23.47        23.47        23.50
Metal1       35 to 60    26.85        45.63        44.83
Metal2       35 to 60    13.40        37.03        37.01
Metal3       35 to 60    14.43        40.42        37.65
Metal4       35 to 60    14.83        40.83        38.38
Metal5       35 to 60    7.30         40.38        40.69
TopMetal1    25 to 70    5.81         27.47        28.47
TopMetal2    25 to 70    0.00         0.00         0.00
===========  ==========  ===========  ===========  ===========

In the trial the keep-out of each signal pin also covered the partition's
two supply pins, which span its height on TopMetal1, and so kept fill from
Metal5 and TopMetal1 beside them. Supply pins have no keep-out in the flow.
The used fill keeps clear of the critical and port nets (section 6), and
its Metal2 and Metal3 fill lies 0.42 um apart to make up for it.

4 Top
=====

The first trial of the top failed TopMetal1.c at 23.74%. Its fill had only
2,485 TopMetal1 shapes, because the pin keep-out had also covered the
top's TopMetal2 supply pins, which span the die, and with them the
TopMetal1 under every TopMetal2 strap. With supply pins left out, the second
trial, with the partition's rules, passed every rule (315 s).

The top's own logic then drew 0.335 mW more at the workload, from the
router's extraction with the fill (section 5), against 0.107 mW of room
under its 23.18 mW bound (D3). Each change tried against it filled the
top's routed database again, extracted it and took the power at the
workload with ``scripts/fill_power.tcl``, from sign-off's activity. The
rise and its split are given in the following table.

===========================================  ==========  ==========  ==========  ==========
Top fill                                     Clock mW    Logic mW    Flops mW    Total mW
===========================================  ==========  ==========  ==========  ==========
As the partition's, clock on its layer       +0.106      +0.133      +0.096      +0.335
The same, clock one layer around             +0.019      +0.116      +0.079      +0.214
No Metal1, 1.0 um from wires, sparser        +0.001      +0.031      +0.021      +0.053
No Metal1, 0.42 um from wires, sparser       +0.009      +0.070      +0.046      +0.126
As above, Metal2 0.7 um and denser           +0.002      +0.040      +0.026      +0.069
===========================================  ==========  ==========  ==========  ==========

Fill above and below a clock wire cost most of the clock's share, and the
keep-out one layer around cut it from 0.106 to 0.019 mW. The data nets
gained most from the spacing to wires. With the partitions filled, the
merged top's Metal1 is 38% with no fill of the top's own, so the top draws
no Metal1 fill, against the plan's estimate, which assumed unfilled
partitions (D1). The critical and port nets of section 6 then kept clear of
fill too, which cost the top's Metal2 to Metal5 about a percent each, and
the top's fill was made denser again where power allowed. The used rules
(``flow/combiner/fill_rules.json``) keep Metal2 fill 0.6 um from wires,
Metal3 and Metal4 fill 0.8 um and Metal5 fill 1.0 um, and TopMetal1 fill
3 um. With them the top's own logic rises 0.069 mW on the router's
extraction (0.135 mW with the fill grounded), and a sparser Metal4 and
Metal5 saved 0.007 mW at most. The deck gave the densities in the
following table.

===========  ==========  ===============  ===============  ===============
Layer        Bounds %    Run 16 %         Second trial %   Used %
===========  ==========  ===============  ===============  ===============
Activ        35 to 55    32.95            35.56            35.56
GatPoly      15 or more  20.79            21.69            21.65
Metal1       35 to 60    25.78            47.12            37.96
Metal2       35 to 60    11.84            38.43            36.37
Metal3       35 to 60    14.06            40.44            36.60
Metal4       35 to 60    12.94            42.76            36.00
Metal5       35 to 60    8.85             43.50            38.27
TopMetal1    25 to 70    6.38             31.12            27.38
TopMetal2    25 to 70    40.23            40.23            40.23
===========  ==========  ===============  ===============  ===============

Run 16's column is that of its ``combiner_meco`` (run 16, section 7). One
trial between the second and the used fill failed Metal2 to Metal5 and
TopMetal1.c (34.0 to 34.9%, TopMetal1 23.4%), after the critical and port
nets had taken their share; the denser rules mended it. The deck took
276 s on the used fill, and sign-off's density check gives the same
figures.

5 Extraction and the fill
=========================

Sign-off's extraction leaves the fill out: its parasitics of the filled
partition equal run 16's but for their header, and its setup, hold and
power figures of the filled partition are run 16's to the last digit
(+0.35309 ns, +0.063778 ns, 20.769 mW). Its report names no fill. The
router's extraction, which the flow's final report, the views and the
hand-off use, reads the fill on every layer: it adds capacitance to ground
and leaves the couplings as they are (the partition's total rose from
115.12 to 125.97 pF, 64.49 to 75.34 pF of it to ground). Tied to ground, the
same fill gives 132.85 pF and shields the couplings (50.63 to 44.09 pF). The
extractor has no floating model. The project's own
(``scripts/fill_parasitics.tcl``) makes each fill shape a node of its own,
extracts its couplings and reduces it to ground with its neighbours held,
so a coupling c to a fill of total capacitance C becomes c(C - c)/C. That
bounds floating fill from above; about 84% of the couplings survive, close
to grounded fill.

6 Timing with the fill
======================

Flat timing on the first fill (``tools/flat_fill.mk``) failed with the
kit's Liberty at every pair: setup fell from +0.099 ns without fill to
-0.023 ns on the router's extraction, -0.122 ns grounded and -0.105 ns
floating, on the FIR's tap paths (``u_fir.symbol_stage[1]`` to
``u_fir.tap_q[1][26]``). Grounded fill at the ECO tops also broke the
capacitance limit of a top buffer (``rebuffer3676/X``, -0.0054 pF). The
fill step now times the layout without fill at the slow corner under the
flow's constraints, whose 1.11 late derate stands for the kit's Liberty,
and keeps clear of fill, as clock wires, the nets of every path within
0.45 ns (1,430 nets of 239 paths in the partition, 654 at the top), every
net over 0.2 pF (5 and 158) and every port net (163 and 317). The partition
alone then kept +0.04 ns on grounded fill under those constraints, where
without fill it has +0.10 ns; a keep-out two layers around gained 0.02 ns
but left TopMetal1 at about 22%, from its fill report.

Fill beside the partition's port nets had also raised its input
capacitance in its views from 3.66 to 4.30 pF, and sign-off gave the top's
own logic 0.095 mW more through them (23.168 mW). With the port nets clear
it is 3.75 pF, and sign-off gives 23.091 mW.

7 Faults found on the way
=========================

Sign-off's DRC failed GFil.c (GatPoly fill 0.8 um apart) at 26 places in the
partition's channels: the GatPoly bars stood 0.6 um apart in a column. They
are now 3.0 um high on the 4 um lattice, 1.0 um apart.

A full refill of the metal-only ECO's partition differed from its own fill
in two tiles, 17 shapes gone and 27 new on Metal4: its route step had
cleared the tiles of the changed nets' guides and cells, but not those
where a changed net's old wire ran (``u_config.data_port[12]`` on Metal4 at
x = 600.48 um). The edit step now records the tiles of every net's wires
before it changes anything, and the route step clears those of the changed
nets too (61 tiles).

Routed again on the filled base, some of the metal-only ECO's 28 changed
nets take other paths than in release 1.2 (15 in a build before the refill
fix, 14 in run 18). The cells, their places and every
net's connections are those of run 16, so the spares in use are the same.

8 Run times
===========

The fill stage took 14 s on the partition and 102 s on the top (1,540 tiles
of five groups), its timing included; the stream's Activ and GatPoly fill
took 16 s on the top.
