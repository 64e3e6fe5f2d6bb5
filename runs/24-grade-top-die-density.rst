.. ----------------------------------------------------------------------------
.. 24-grade-top-die-density.rst
.. The 150 MHz grade's top on its held die at placement density 0.70
.. ----------------------------------------------------------------------------

==========================================================
Run 24: The grade's top on its held die at density 0.70
==========================================================

1 Miss
======

Laid out anew from the repaired RTL with placement density 0.62 (runs 21
and 23), the grade's top drew 25.966 mW of its own at the workload against
25.629 mW before the repair, and its die, derived from the strip's cells,
had grown from 2,800.32 to 2,802.24 um across, away from the integration
notes' figure. Sign-off's instance report of run 23 split the top's own
logic by cell kind; the buffers that timing repair and timing-driven
placement add drew 2.455 mW (2,812 cells) against the released top's
1.327 mW (1.448 mW scaled by 150/137.5), of which those on nets to the
partitions drew 1.140 mW against 0.587 mW scaled, and the clock tree drew
4.444 mW against 3.926 mW scaled.

2 The stub of run 22
====================

Run 22 laid the grade's top out at density 0.70 on the derived die, and
sign-off's parasitics check found net ``_08012_`` partly annotated; the
record put it on a 5 nm Metal2 stub at an off-grid via. That layout was
made again in a trial folder (final DEF MD5 da97b9bd0100) and the check
failed on the same net. Sign-off's extraction script was then run on
copies of its DEF changed in that net alone:

=====================================================  ====================
Change to net ``_08012_``                              Loads annotated
=====================================================  ====================
None                                                   3 of 4
Stub removed, via moved onto the track                 3 of 4
Stub removed, via kept                                 3 of 4
Two Metal2 pieces that meet at the junction joined     4 of 4
Its wire paths listed in another order                 3 of 4, another load
=====================================================  ====================

The stub is not the cause: the dropped load hangs off a point where four
Metal2 pieces end at a Via1. Sign-off's routing check on the same layout
passed (no open), and the router's own extraction in the flow annotated
all four loads. Hundreds of such 5 nm stubs stand in every layout of
the top, all read whole. The points where four wire pieces on one layer
end at a via are rare (one in that layout, one in the layout kept here,
which sign-off reads whole), so the defect lies in sign-off's extraction
of some of them; it is listed in the README's open items.

3 Trials
========

Each trial took the grade's top from synthesis to its filled layout in a
trial folder (8 threads), with the die held at 2,800.32 x 1,398.60 um
(core 10.08 11.34 2,790.24 1,387.26 um) and the density target changed on
the make line, and was judged by sign-off's power, slack and parasitics
checks (``--only power,slack,parasitics``).

==============  =============  ========  ========  ==========  ===========
Density target  Clock buffers  Own mW    Clock mW  Setup ns    Parasitics
==============  =============  ========  ========  ==========  ===========
0.62 (run 23)   467            25.966    4.444     +0.407      complete
0.70            463            25.517    4.213     +0.548      complete
0.75            508            25.738    4.395     +0.430      complete
0.80            487            25.702    4.365     +0.506      complete
==============  =============  ========  ========  ==========  ===========

The clock tree's count moves with the sinks' positions by more than the
density's own gain above 0.70, as at the released top (run 22). The
grade's settings hold the die and take the top's target of 0.70
(commit 8eb3e2a).

4 Sign-off
==========

The grade's top was built in the working checkout (``make DESIGN=combiner
GRADE=150 THREADS=8 finish views check gate``, final DEF MD5 89a56fd7bb4e,
GDS 29c6395d3faf, equal to the trial's) and signed off with ``--record``:
SIGNOFF PASS, 30 checks passed. The partition ``branch_150`` is that of run
23, unchanged.

===================================  ==========================
Figure                               ``combiner_150``
===================================  ==========================
Setup, hold (sign-off)               +0.548 ns, +0.073 ns
Block power at the workload          120.72 mW
Top's own logic                      25.517 mW
Clock, combinational power           4.53 mW, 9.32 mW
IR drop                              0.117%
Die, strip                           2,800.32 x 1,398.60 um, 55.4%
Density, lowest layers               Activ 35.45%, Metal3 36.10%
===================================  ==========================

Power with the fill (``make -f tools/fill_power.mk fill-power
FILL_POWER_LEVELS='branch_150 combiner_150'``) gives the top's own logic
25.611 mW with the fill as drawn (grounded 25.693, floating 25.690 mW),
over the bound of 25.29 mW, which stays listed; the block draws 122.25 mW
against its goal of 124.78 mW. Flat timing with the fill (``make -f
tools/flat_fill.mk flat-fill FILL_PAIRS=g150``) passed all eight runs:
worst setup +0.336 ns (+0.052 ns with the kit's Liberty, grounded fill),
hold +0.068 ns. ``make own-checks-150`` passed, the top's placed and final
netlists are equivalent to its RTL (``make DESIGN=combiner GRADE=150
equivalence``), and ``make handoff HANDOFF_LEVELS=combiner_150`` wrote the
top's views again. Not run in this run: the whole ``make signoff`` and a
release run of the grade.

Excerpts of the sign-off and trial reports are in ``24-grade-top-excerpts.txt``.
