.. ----------------------------------------------------------------------------
.. 12-power-recovery.rst
.. Release 1.1 power trials on the routed partition
.. ----------------------------------------------------------------------------

=====================================
Run 12: Power Recovery of Release 1.1
=====================================

1 Baseline
==========

Release 1.0.1 (commit cbd2e6f, the tree of run 11) was rebuilt with
``make DESIGN=branch all gate level-signoff`` and the same for the top, at
eight threads. Both levels gave SIGNOFF PASS at the release bars, and the
partition's final DEF and GDS have the MD5 sums of run 11 (c57512390a7e,
8ca4e921815a), so the baseline is run 11's layout. Its power at the workload
is 24.756 mW for the partition and 122.20 mW for the block, of which the
top's own logic is 23.178 mW.

``scripts/power_split.py`` groups sign-off's per-instance power file
(``power/instances.tsv``) by kind and unit, and traces the clock from its
port to give the ungated trunk and each gated subtree. Logic belongs to the
unit of the nearest register or macro that it feeds. The partition's split
is given in the following table, before the change and for the release
(commit fe51b47, built in section 6).

=================================  ===========  ===========  ==========
Group                              1.0.1 (mW)   1.1 (mW)     Change
=================================  ===========  ===========  ==========
SRAMs                              5.873        2.272        -3.601
Registers ``u_lms``                3.455        3.474        +0.019
Registers ``u_fir``                2.682        2.631        -0.051
Registers ``u_delay``              0.769        0.540        -0.229
Registers ``u_input``              0.283        0.263        -0.020
Registers, other                   0.084        0.100        +0.016
Clock tree (buffers and gates)     2.434        2.370        -0.064
Logic ``u_fir``                    5.769        5.694        -0.075
Logic ``u_lms``                    3.148        3.237        +0.089
Logic, other                       0.258        0.294        +0.036
Total                              24.756       20.873       -3.883
=================================  ===========  ===========  ==========

The lines of the per-instance file that the RTL change acts on are the two
SRAMs (``u_delay.u_memory_i.u_macro`` 2.936 mW and
``u_delay.u_memory_q.u_macro`` 2.937 mW) and the delay buffer's registers
``bypass_sample`` (0.220 mW), ``previous_sample`` (0.216 mW) and
``memory_sample_i`` and ``_q`` (0.182 mW together).

2 Trials
========

Each trial was laid out to GDS in a clone of its own at four threads and
judged by sign-off's power, slack, electrical and clock checks alone.

==========  ======================================  ========  ========  ======
Trial       Change                                  Power mW  Setup ns  Hold ns
==========  ======================================  ========  ========  ======
1.0.1       Release 1.0.1 (run 11)                  24.756    +0.336    +0.064
t1          SRAM writes held off below a delay of   21.102    +0.235    +0.079
            2; memory read, bypass and
            previous-sample registers each behind
            a gate of their own
t2          t1, and no fixed repeater distance in   20.782    +0.386    +0.084
            the partition's clock tree
t3          fe51b47 (section 3) with t2's tree and  -         -         -
            a skew bound of 0.5 ns; stopped at the
            tree (section 7)
t4          fe51b47 with t2's tree and the clock    20.939    +0.468    +0.104
            port delayed to the insertion delay of
            1.0.1; withdrawn (section 8)
==========  ======================================  ========  ========  ======

In t1 the SRAMs fell from 5.873 to 2.274 mW, more than the plan's estimate
of 2.48 mW, and the delay buffer's registers from 0.769 to 0.466 mW. The
three new gates added 33 tree buffers, and the clock tree rose from 2.434
to 2.454 mW.

The clock tree of t1 was read part by part. Its trunk held 106 buffers for
50 sinks (the gates, the SRAM clocks and 21 ungated flops), and 64 trunk
nets had a single load. Half of those joined cells 40 to 160 um apart, the
repeater distance that the settings fixed, and the tree reached 17 levels.
Trial t2 drops that distance. The trunk and the gated subtrees of each
layout are given in the following table (switched capacitance per cycle is
the switching power of the part's drivers over V\ :sup:`2` f).

===========  ========  =========  ==========  ============  ========
Layout       Buffers   Trunk      Trunk       Subtrees      Tree
             (trunk)   cap fF     switched    switched fF   mW
===========  ========  =========  ==========  ============  ========
1.0.1        472 (122) 2,166      2,139       5,754         2.434
t1           505 (106) 2,178      2,130       5,754         2.454
t2           238 (22)  1,660      1,647       4,044         2.239
1.1          257 (40)  1,559      1,530       3,871         2.370
===========  ========  =========  ==========  ============  ========

The gates stay by their flops. The trunk wire that serves only the gates of
low duty (the eight store gates, the four tap gates and the two product
stages of the update) is about 280 fF of the trunk's 1,660 fF in t2, under
0.06 mW even if all of it were gated, and moving those gates toward the
root would lengthen their enable paths.

3 Equivalence of the partition
==============================

The first full build of t2's RTL stopped at the flow's equivalence job of
the placed netlist, which was still searching after 360 s of its hour,
where release 1.0.1 proves in under a minute. The synthesis netlist's own
job left 728 compare points open after 300 s, among them the SRAM read
address and read enable. The synthesis and that job were run on variants
of the delay buffer:

=============================================  ==============================
Delay buffer                                   Synthesis netlist job
=============================================  ==============================
Release 1.0.1                                  Equal, under a minute
SRAM write hold-off alone                      Equal, under a minute
Three new gates, no write hold-off             728 points open after 300 s
Memory read gate alone                         Equal, under a minute
Memory read gate, and one gate for the bypass  Equal, under a minute
and previous-sample registers together
t1's RTL, operators built as in 1.0.1          Open after 180 s
=============================================  ==============================

The last variant is taken (commit fe51b47). The previous-sample register
then also loads at a delay of 0, where nothing reads it.

4 Delay changes under test
==========================

The gates of section 3 act at a change of the delay regime (0, 1, or 2
and more). The locked ``delay`` case reaches the changes in the following
table, by the partition's cycle of each ``DELAY`` write (read from the
model's run of that case).

=============  ======  ============================  ===============================
Window         Cycle   Change                        Traffic
=============  ======  ============================  ===============================
h_main         575     0 to 6 (0 to 2+)              Full
h_main         1379    6 to 255 (2+ to 2+)           Full
h_main         1841    255 to 0 (2+ to 0)            Full
h_main         2079    0 to 106 (0 to 2+)            Full
h_main         3767    106 to 1 (2+ to 1)            Full
h_diversity    2069    0 to 100 (0 to 2+)            Full
h_diversity    3777    100 to 1 (2+ to 1)            Full
v_main         2553    0 to 1                        Full
v_main         2883    1 to 60 (1 to 2+)             Random, no sample at the change
v_main         3337    60 to 0 (2+ to 0)             Full
v_main         3787    0 to 1                        Full
v_diversity    1031    0 to 2 (0 to 2+)              Full
v_diversity    2563    2 to 3 (2+ to 2+)             Full
v_diversity    2893    3 to 62 (2+ to 2+)            Random
v_diversity    3347    62 to 2 (2+ to 2+)            Full
v_diversity    3797    2 to 1 (2+ to 1)              Full
=============  ======  ============================  ===============================

It never changes a delay from 1 to 0, and from 1 to 2 or more only in
bursty traffic with no sample in the cycle of the change. Its taps also
weight only the odd samples. The new case ``regimes`` (model first, in
``model/gen_cases.py``) makes all six changes at full rate on h_main and
v_diversity, an SRAM delay to another, two close pairs through a delay of
1, and three changes in bursts, with both direct taps weighted. After each
change the first output that carries a word from the bypass, the
previous-sample register or the SRAM comes 8 to 18 cycles later at full
rate, and every filtered output is compared. The mutants under
``tests/mutants`` in which the SRAM write gate or the bypass gate reads the
delay a cycle late fail both ``regimes`` and ``delay``.

5 Pins
=====

The first full build also showed that the pin placer had moved 101 of the
168 partition pins inside their groups (``cfg_`` from 523-580 um to 314-580
um), since it places pins by the cells that they reach. The pins are now
placed from a file generated from the release 1.0.1 layout, and the
floorplan check compares every pin with it. In the rebuilt partition every
pin has its release 1.0.1 layer and position.

6 The release 1.1 partition
===========================

Commit fe51b47 with the tree of t2 was built with ``make DESIGN=branch all
gate level-signoff`` at eight threads. Both equivalence jobs were equal,
the floorplan check passed with every pin at its frozen position, and the
whole sign-off passed every check but ``record``, whose figures then were
written with ``--record``:

.. code-block:: text

   figures: synth_cells=16924 ... power_mw=20.873 period_ns=7.272
   setup_slack_ns=0.297 hold_slack_ns=0.094898 timed_endpoints=5592
   SIGNOFF PASS branch: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

The tree has 257 buffers and eight levels, with a latency of 0.72 to 1.28
ns and 554 ps of skew (1.03 to 1.53 ns and 498 ps in 1.0.1).

``scripts/power_split.py`` gave these parts of the tree, release 1.0.1
first and release 1.1 second:

.. code-block:: text

   part                                     buffers  sinks    cap fF switched fF  cells mW
   trunk clk                                    122     50      2166        2139     1.027
   u_fir.u_product_gate.u_cell                   42    116      1343        1294     0.322
   u_delay.u_read_gate.u_cell                    23     75       775         744     0.179
   u_fir.u_sum_gate.u_cell                       17     64       755         728     0.179
   u_fir.u_line_gate.u_cell                      17     48       475         457     0.110
   u_lms.u_second_gate.u_cell                    26     96       903         432     0.106
   u_lms.u_first_gate.u_cell                     16     96       872         420     0.104
   20 more gated subtrees                       209    776      8069        1679     0.406
   all gated subtrees                           350   1271     13192        5754     1.407

.. code-block:: text

   part                                     buffers  sinks    cap fF switched fF  cells mW
   trunk clk                                     40     50      1559        1530     0.852
   u_fir.u_product_gate.u_cell                   23    116       790         757     0.281
   u_fir.u_sum_gate.u_cell                       11     64       494         473     0.200
   u_lms.u_second_gate.u_cell                    15     96       673         322     0.134
   u_lms.u_first_gate.u_cell                     15     96       658         314     0.130
   u_fir.u_line_gate.u_cell                       8     48       326         311     0.119
   u_input.u_data_gate.u_cell                     8     24       258         246     0.078
   22 more gated subtrees                       137    827      6386        1447     0.575
   all gated subtrees                           217   1271      9585        3871     1.518

7 The top
=========

The top was laid out again on the views of the release 1.1 partition, and
its whole sign-off passed (figures recorded with ``--record``): 106.70 mW
for the block, setup +0.543 ns and hold +0.087 ns. Its own logic draws
106.70 - 4 x 20.873 = 23.21 mW against 23.18 mW in release 1.0.1. The split
of the top's own per-instance file is given in the following table.

==================================  ===========  ===========  ==========
Group                               1.0.1 (mW)   1.1 (mW)     Change
==================================  ===========  ===========  ==========
Registers, polarization paths       8.196        8.237        +0.041
Logic, polarization paths           6.612        6.652        +0.040
Clock tree                          4.316        4.061        -0.255
Registers, stream inputs            2.266        2.204        -0.062
Registers, other                    1.219        1.148        -0.071
Logic to partitions and ports       0.411        0.755        +0.344
Logic, other                        0.157        0.149        -0.008
Total                               23.177       23.206       +0.029
==================================  ===========  ===========  ==========

The top's RTL and settings did not change; its layout did, because the
partition's timing views did. The partition's clock now reaches its
registers 0.3 ns sooner (the setup time at ``sample_data[8]`` rose from
-0.240 to -0.132 ns at the fast corner and from -0.646 to -0.389 ns at the
slow one), and the top's tree was built again with 492 buffers instead of
566. After that tree one top path missed setup in the flow's view
(-0.140 ns at ``u_path_v.u_phase_tracker.cosine[6]``), where release 1.0.1
had none, and the repair that followed resized 1,761 cells, removed 628
buffers and put in 471, among them 56 buffers on the sample buses into the
partitions, where release 1.0.1 had 27. The tree saves 0.255 mW and those
buffers cost 0.344 mW.

One trial (t3) bounded the partition tree's skew at 0.5 ns, the skew of
release 1.0.1, so that the port registers would keep their place in the
tree. The tree builder then made 816 buffers instead of 257, which costs
the partition far more than the top can gain, and the trial was stopped
after the partition's clock tree.

8 Clock port delay, withdrawn
=============================

The cause was the partition's insertion delay more than its skew. After
the tree (placement parasitics) the mean clock arrival at the partition's
registers was 1.497 ns at the slow corner and 0.648 ns at the fast one in
release 1.0.1, and 1.246 and 0.587 ns with the new tree; the clock tree
path of the timing view fell from 0.98-1.51 ns to 0.59-1.17 ns at the slow
corner. Trial t4 (commit f4d5268) delayed the partition's clock port with
cells beside it, after the tree, until the mean arrival was back at
1.497 ns:

.. code-block:: text

   [INFO FLW-0984] clk stage 1: mean arrival 1.246 ns, now 1.372 ns, aim 1.497 ns.
   [INFO FLW-0984] clk stage 2: mean arrival 1.372 ns, now 1.470 ns, aim 1.497 ns.

The partition then drew 20.939 mW, with setup +0.468 ns and hold
+0.104 ns, and the top laid out on its views had no late path after its
tree, so no repair ran there. The top's own logic drew 23.125 mW, 0.053 mW
below release 1.0.1, with setup +0.604 ns, and the block 106.88 mW. All
four levels passed their whole sign-off (figures recorded in a run of
their own): branch_eco 21.578 mW with setup +0.081 ns, combiner_eco
109.44 mW.

The own checks of the ECO pair then failed. Flat setup with the kit's copy
of the standard-cell Liberty was -0.066 ns inside each ECO partition, where
it must stay positive (+0.024 ns in release 1.0.1, +0.066 ns in run 13):

.. code-block:: text

   func  slow setup   -0.066  u_branch_v_diversity/u_lms.first_product[7]$_DFF_P_/Q ->
         u_branch_v_diversity/u_lms.g_tap[0].conjugate_i[21]$_SDFF_PP0_/D  (inside u_branch_v_diversity)

The path runs through the ECO's new leakage logic, which the ECO's repair
already sets on global routes with 0.1 ns of margin beyond the layout
margin. The delay was withdrawn, with its specification text and its ECO
frozen table, and the flow builds the layouts of run 13 again. The top's
own figure of 23.21 mW stays listed as a miss of 0.03 mW (0.13%) after two
trials.
