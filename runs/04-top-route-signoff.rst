.. ----------------------------------------------------------------------------
.. 04-top-route-signoff.rst
.. Top routed and judged by sign-off
.. ----------------------------------------------------------------------------

===========================================
Run 04: Top Routing, Finishing and Sign-off
===========================================

1 Set-up
========

The top was synthesized with the partitions as their views, floorplanned as
a 2:1 rectangle with the partitions in one row along the north edge, and
taken through scan, placement, clock tree, routing and finishing on the
partition's final views. The GDS is merged with the partition's GDS. The
layout was built from commit f22216c, on the partition of run 03.

2 Path to a clean layout
========================

Each run and its outcome are listed in the following table.

====  ==========================================  ==================================================
Run   Outcome                                     Cause and fix
====  ==========================================  ==================================================
1     2,284 Metal1 shorts after routing           The strip's rails ended against the partitions'
                                                  Metal1. The rows above the strip were removed.
2     Supply connectivity fault at finishing      The TopMetal2 straps over the partitions never met
                                                  the strip's grid. A TopMetal1/TopMetal2 ring in
                                                  the die margin closes it.
3     Slack passed (+0.395 / +0.029 ns);          Chain 23 was budgeted at 40% of the clk period
      sdc and structure failed                    instead of aclk's. The AXI address bits 1:0,
                                                  ``wstrb`` and the constant response bit 0, which
                                                  the specification leaves unread or constant, are
                                                  listed with their reason.
4     Extraction broke on 112 nets                The partition's views changed while the layout was
                                                  read. The top's stages now follow the views.
5     Crossings failed                            Chain 23 ended on the aclk synchronizer's first
                                                  stage, because a name match missed escaped
                                                  brackets. Fixed.
6     Hold +0.012 ns at the fast corner           The hold repair margin was raised from 0.05 to
                                                  0.1 ns. Final: +0.447 / +0.042 ns.
====  ==========================================  ==================================================

3 Sign-off
==========

The whole run passed every check but the record, which needs the figures
written to ``runs/signoff.csv`` by a run with ``--record``::

   PASS  slack        36 of 36 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 558 s
   PASS  ir           2 of 2 items passed, 856 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: synth_cells=26847 die_area_um2=3.772e+06 cell_area_um2=4.0744e+05
     power_mw=116.35 setup_slack_ns=0.44661 hold_slack_ns=0.041554

The worst setup path runs from the H path's derotated error into the MSE
square (+0.447 ns at the slow corner). The worst hold paths run from
``s_axi_wdata[4]`` and ``rx_v_diversity_data[4]`` into their port registers
(+0.042 ns at the fast corner). Clock skew is 0.111 ns and clock latency
2.14 ns at the slow corner; the ``aclk`` tree is matched to ``clk`` by delay
cells at its root, and the mean arrivals differ by 70 ps. The static drop is
0.090% against the top's share of 1.5%. The strict antenna deck found no
marker on the merged GDS (21 minutes).

The H path has 99.5% of its registers under the H pair and the V path
97.4% under the V pair, by connectivity alone. The AXI slave and register
file core are fenced at the east end.

4 Record run
============

After the final GDS of both levels was streamed without timestamps, the
top was rebuilt (its DEF unchanged) and judged again with ``--record``,
at commit 9e1a4aa::

   PASS  drc          3 of 3 items passed, 726 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS combiner: 30 passed; not applicable: frozen, rebuilt,
     faults, record

The figures are the same as above and stand in ``runs/signoff.csv``.

5 Open
======

The top synthesizes to 26,847 cells and places 30,929, about twice the
estimate of 15,000, and the placed count is 3% over the 30,000 that the
limits give as the planned figure (sign-off's size check, which bounds the
synthesized count at 1.5 times that figure, passes). Sign-off's core area is
the strip alone, since the rows above it were removed, so its utilization
figure counts the partitions against the strip. Metal density was not
checked, as the note of the DRC check says.
