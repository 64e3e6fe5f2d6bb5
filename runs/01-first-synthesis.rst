.. ----------------------------------------------------------------------------
.. 01-first-synthesis.rst
.. First synthesis and the choice of taps
.. ----------------------------------------------------------------------------

==============================================
Run 01: First Synthesis and the Choice of Taps
==============================================

1 Purpose
=========

The plan sets the number of taps in each set once the first synthesis gives
the area, between 2 and 4, to come nearest 15,000 placed cells a partition
and 75,000 in all.

2 Runs
======

Each partition was synthesized at the slow corner (1.08 V, 125 C) with the
kit's tech LEF for wire estimates, clk at 7.272 ns, 1.0 ns of uncertainty as
margin and the 60% partition budget on every data port. The scan area is
estimated by taking every flop at 63.5 um2. The figures are the synthesis
tool's own.

The first synthesis at three taps, with one LMS multiplier for every update
product, gave 29,065 cells. An error reaches a partition at most every
second cycle, so the update products were then formed over two cycles by
half as many multipliers, with the accumulators still written in cycle 16.
Port behaviour is unchanged and the bench passes unchanged. The table gives
the partition before and after that change.

======  ==================  ======  ===========  ==================  ===================  =========
Taps    LMS multipliers     Cells   Flops        Std-cell area um2   With scan flops um2  Slack ns
======  ==================  ======  ===========  ==================  ===================  =========
2       16 (before)         19,812  1,317        241,019             260,079              > 0
2       8                   17,616  1,317        221,821             240,840              +0.020
3       24 (before)         29,065  1,592        339,539             362,456              > 0
3       12                  25,919  1,592        311,546             334,446              +0.008
4       16                  33,541  1,866        394,868             421,764              +0.010
======  ==================  ======  ===========  ==================  ===================  =========

The top was synthesized with the partitions as views: 26,626 cells and
2,218 flops, of which each ``polarization_path`` has about 12,500 cells and
762 flops. Its eight rotation multipliers and the MSE squares are most of
it.

3 Decision
==========

Two taps in each set give about 17,600 synthesized cells a partition, the
nearest of the three to 15,000. The block then holds about 4 x 17,600 +
26,600 = 97,000 cells before layout, against the plan's 75,000. Three taps
would give about 130,000. ``TAPS`` is set to 2 in the package, and the
register map keeps room for four taps.

4 Open
======

The top is about 75% over its estimate of 15,000 cells. Forming each
derotation and back-rotation product by three multipliers instead of four,
which gives the same exact sums, was tried after the top was routed, in a
separate checkout: the top then synthesized to 25,770 cells instead of
26,879 (4.1% fewer), all eleven bench runs and the mutants still passed,
but the slicer and product stages grew by up to 0.6 ns at synthesis and an
equivalence proof of the two forms did not finish in 600 s. The saving did
not justify reopening the frozen RTL, so the four-multiplier form stands.
