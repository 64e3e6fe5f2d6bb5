.. ----------------------------------------------------------------------------
.. 03-branch-route-signoff.rst
.. Partition routed and signed off
.. ----------------------------------------------------------------------------

=================================================
Run 03: Partition Routing, Finishing and Sign-off
=================================================

1 Set-up
========

The partition at two taps was rebuilt from synthesis, taken through the
clock tree, routing and finishing, and judged by the whole sign-off run with
``--record``. The layout is that of commit 60e55f9.

2 Path to a clean layout
========================

Each run and its outcome are listed in the following table.

==============================  =======================  ================================================
Run                             Setup / hold ns          Outcome
==============================  =======================  ================================================
Placement, check, equivalence   +0.205 / -               Floorplan check 9 of 9, equivalent
Clock tree                      +0.340 / +0.102          426 tree buffers
Global route                    +0.380 / +0.100          3 edges over the adjusted capacity, 12 diodes
Detailed route                  -                        No access to the SRAMs' BIST_DIN[14] pins
SRAM 2.0 um above a row edge    -                        72 Metal1 spacing errors at the SRAM east edge
Row halo 0.48 um                +0.464 / +0.075 (s/o)    Sign-off DRC: NBL.c 12, NBL.d 43, NW.b1 24
Row halo 2.88 um                +0.368 / +0.057 (s/o)    Sign-off DRC: 1 NW.b1 under the lower SRAM
SRAM 3.2 um above a row edge    +0.358 / +0.058 (s/o)    0 overflow, 0 DRC, 0 antenna faults
==============================  =======================  ================================================

The rail vias just below each SRAM blocked the BIST data pins, so the SRAMs
now stand 3.2 um above a row boundary, which makes each span an even 38 rows.
The wells of the channel rows then face the SRAMs' edges the right way up.
Rows stop 2.88 um short of the SRAMs' east edge, which cleared the NBL and
NW spacing faults there.

3 Sign-off
==========

The whole run passed. These are its lines for the checks with figures::

   PASS  slack        30 of 30 items passed, 78 s
   PASS  clocks       10 of 10 items passed, 132 s
   PASS  ir           2 of 2 items passed, 269 s
   PASS  drc          3 of 3 items passed, 672 s
   PASS  lvs          10 of 10 items passed, 351 s
   figures: synth_cells=16990 die_area_um2=6.8413e+05 cell_area_um2=2.5264e+05
     power_mw=23.418 setup_slack_ns=0.3579 hold_slack_ns=0.057911
   SIGNOFF PASS branch: 28 passed; not applicable: frozen, rebuilt, levels,
     goals, faults, record

The worst setup path is a port path, ``rst_n`` to the write pointer, against
the 60% input budget (+0.358 ns at the slow corner). The worst hold path is
``sample_data[16]`` to its port register (+0.058 ns at the fast corner).
Clock latency is 1.475 ns at the slow corner, skew 0.116 ns, clock slew
47.7 ps. The static drop is 0.072% of VDD against the partition's share of
1.5%. The die is 635.04 x 1077.30 um with 19,314 placed cells.

4 Open
======

The hold margin left after extraction is 40 to 80 ps from run to run, from a
repair margin of 0.1 ns. The tree builder has no skew bound and reports
560 ps of skew, though the sign-off skew figures pass. Pin positions may
move by a track between runs, so the top is rebuilt on the final views.
