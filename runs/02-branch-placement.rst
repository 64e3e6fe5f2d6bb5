.. ----------------------------------------------------------------------------
.. 02-branch-placement.rst
.. First placement of the partition
.. ----------------------------------------------------------------------------

=====================================
Run 02: First Placement of the Branch
=====================================

1 Set-up
========

The partition at three taps per set was synthesized at the slow corner,
floorplanned for 54% starting utilization and placed, timing driven, with
scan flops, clock gates, 5% derates and 200/50 ps uncertainty in the SDC.
The run preceded the change to two taps, so its outline is that of three
taps.

2 Results
=========

The figures of each stage are given in the following table.

==========  ==========================================================  =======
Stage       Figures                                                     Time
==========  ==========================================================  =======
Synthesis   25,173 cells, 1,592 flops, 416,687 um2 with both SRAMs      10.7 s
Floorplan   453,552 um2 after scan swap, core 703.20 x 1194.48 um,      8 s
            starting utilization 54.0%
Placement   27,242 instances, setup slack +0.262 ns, TNS 0,             21 s
            four chains of 398 flops
==========  ==========================================================  =======

The worst paths ran from the delay buffer's bypass register into the direct
coefficient products of the FIR (+0.262 to +0.39 ns, 30 to 36 levels of
logic), and from the second LMS product stage into the conjugate
accumulators (+0.375 ns, 33 levels). The upper SRAM's ``B_DOUT[0]`` carries
11.5 fF, against the macro's limit of 64 fF, because its read registers sit
in the channel between the SRAMs.

The floorplan check passed all nine items, and failed as expected on a copy
of the placed DEF with one SRAM turned to S. The placed netlist was proven
equal to the RTL with ``scan_en`` held at 0.

3 What followed
===============

The die came out at 712 x 1,210 um, larger than the first estimate of
665 x 1,130 um, because the cells were larger. The change to two taps that
followed makes the partition smaller, so the outline is derived again from
the next run. Hold was not repaired at this stage (-0.27 ns with ideal
clocks), and shift mode was not timed, since the flow's SDC held
``scan_en`` at 0.
