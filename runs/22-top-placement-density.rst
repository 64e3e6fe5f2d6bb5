.. ----------------------------------------------------------------------------
.. 22-top-placement-density.rst
.. The top's placement density, for its own power with the fill
.. ----------------------------------------------------------------------------

================================================
Run 22: The top's placement density
================================================

1 Miss
======

With the top laid out anew from the repaired RTL (run 21), its own logic
with the fill as drawn was 23.182 mW at ``combiner_eco`` and
``combiner_meco`` and 23.176 mW at ``combiner``, against its bound of
23.18 mW. Sign-off split the rise over release 1.3 (23.091 to 23.106 mW at
``combiner``) into clock power (3.944 to 4.068 mW), sequential (11.442 to
11.385 mW) and combinational (7.706 to 7.653 mW) power. The instance
report put 0.131 mW of it on the clock buffers: the new ``clk`` tree had
510 buffers and 358 leaves, against 480 and 341, for the same 2,159 sinks.

2 Trials
========

The leaves are mostly 4x inverters (1,662 of the register clock pins),
each driving up to the eight sinks that the tree builder's slew target
allows. A larger sink clustering diameter did not make the clusters
fuller (80, 160 and 300 um gave 599, 514 and 497 buffers), so the
clusters are bounded by the leaves' slew target, and the sinks' spread
sets their count. The top's strip is filled to 55.5%, while its
placement density target of 0.62 spread the cells further than routing
needs, so denser targets were tried, each taking the top to GDS in a
trial folder (4 threads) and judged by sign-off's power and slack checks.

==============  =============  ========  ========  ==========  ========
Density target  Clock buffers  Own mW    Clock mW  Setup ns    Hold ns
==============  =============  ========  ========  ==========  ========
0.62 (run 21)   510            23.106    4.068     +0.463      +0.110
0.66            530            23.334    4.300     +0.564      +0.098
0.70            494            22.877    3.901     +0.512      +0.110
==============  =============  ========  ========  ==========  ========

The clock tree's count moves with the sinks' positions by more than the
density's own gain, as 0.66 shows, but at 0.70 the tree's wire is 2.4%
shorter than at 0.62 (59.8 against 61.3 mm) and the data nets switch
1% less, and both the power and the slack improve. Flat timing with the
kit's Liberty on sign-off's extraction gave +0.174 ns setup and +0.047 ns
hold at 0.70, against +0.106 and +0.040 ns at 0.62. The grade's top, whose settings include the top's, gave 25.62 mW of its
own and +0.574 ns setup at 0.70, against 25.97 mW and +0.407 ns, but its
whole sign-off failed the parasitics check: the router left net
``_08012_`` with a Metal2 stub of 5 nm at an off-grid via
(``( 833275 146580 ) ( 833280 * )``), which sign-off's extraction reads
as partial parasitics at all three corners. The grade's settings keep
0.62, which rebuilds run 21's grade top (final DEF MD5 d329b7e8a516), and
the top's target is 0.70.

The flow's own final report shows -0.002 ns at 0.70 on ``scan_en`` into
``u_branch_h_diversity``: the flow's merged constraints time ``scan_en``
at the functional clock, while sign-off times it in shift at 40 ns and
holds it at 0 in function.

3 Sign-off
==========

The four tops were signed off again in the working checkout, one whole run
at a time, with ``--record`` (the grade's at the release bars, against its
record of run 21).

==============  ========  ========  =========  ============
Level           Setup ns  Hold ns   Power mW   Top's own mW
==============  ========  ========  =========  ============
combiner        +0.512    +0.110    105.953    22.877
combiner_eco    +0.512    +0.110    108.622    22.883
combiner_meco   +0.512    +0.110    108.736    22.883
combiner_150    +0.407    +0.109    121.167    25.966
==============  ========  ========  =========  ============

The density check passes at the tops (Activ 35.59%, Metal4 36.23% at
``combiner``), the IR drop is 0.086%, and the top has 32,041 placed
cells. The project's own checks pass at all four pairs. Flat timing with
the fill passes all 32 runs; at the three 137.5 MHz pairs the worst
setup is +0.388 ns (+0.051 ns with the kit's Liberty), the worst hold
+0.082 ns (+0.031 ns with the kit's Liberty) and the worst capacitance
margin 0.0272 pF. Power with the fill as drawn gives the top's own logic
22.951 mW at ``combiner`` and 22.957 mW at both ECO tops, under 23.18 mW
(grounded fill 23.021 and 23.027 mW). The grade's top stays over its
bound, as listed.

The hand-off readback of ``combiner_eco``'s shift SDC at fast failed once
on two endpoints of equal slack listed in the other order; the comparison
now sorts both reports.
