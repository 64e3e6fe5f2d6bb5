.. ----------------------------------------------------------------------------
.. 20-grade-150-closure.rst
.. Closing the 150 MHz speed grade: the trials that decided the flow settings
.. ----------------------------------------------------------------------------

===================================================
Run 20: Closing the 150 MHz speed grade
===================================================

1 The runs
==========

From the baseline (run 19), each trial took a level from synthesis to its
filled, finished layout (``make DESIGN=... GRADE=150 finish``, or the same
in a trial folder with ``BUILD``, ``EXPORT_DIR`` and the changed setting on
the make line, 5 or 6 threads). Each was judged by sign-off's power and
slack checks alone (``signoff run signoff/LEVEL.toml -D build=FOLDER --only
power,slack``), which leave the fill out, and by ``scripts/place_timing.tcl``
on the finished database with the router's parasitics of the filled layout,
once with each copy of the slow Liberty. The partition took about one
minute to GDS and the top about three. The RTL is unchanged in every trial.
The settings kept are in commit defc95b.

2 Partition
===========

Every partition trial has the outline derived at 54% (core 643.68 x 1,092.42
um) and a transition limit of 0.75 ns on every net in layout. The results
are given in the following table: sign-off power without fill, sign-off's
worst setup slack, and setup with the fill as the router draws it.

==================================================  ========  =======  ========  ========
Trial                                               Power mW  Setup    Fill,     Fill,
                                                              ns       platform  kit
==================================================  ========  =======  ========  ========
1: stock tree, setup margin 0.12 ns                 24.746    +0.320   +0.297    +0.098
A: as 1, margin 0                                   24.182    +0.346   +0.247    -0.074
C: as 1, margin 0.06 ns                             24.690    +0.310   +0.270    +0.053
B: as 1, then repair_timing -recover_power 100      as 1      as 1     as 1      as 1
3: as 1, clock buffers sized to their load          24.570    +0.407   +0.384    +0.072
Tree of 4x buffers only, sized, margin 0.12 ns      24.398    +0.223   +0.284    +0.055
Tree of 4x and 8x buffers, sized, margin 0.12 ns    24.510    +0.395   +0.405    +0.178
As above, placement not timing-driven               24.692    +0.320   +0.263    -0.066
As above, margin 0.08 ns                            24.724    +0.284   +0.208    -0.126
As the 4x/8x tree, margin 0.04 ns                   24.271    +0.364   -         -
**4: tree of 4x and 8x buffers, sized, margin 0**   23.800    +0.427   +0.383    +0.080
==================================================  ========  =======  ========  ========

The power with the fill adds the rise that the router's extraction of the
filled layout gives over the same extraction without it, at sign-off's
activity: +0.354 mW in trial 1, so trial 1 would stand at 25.10 mW against
the goal of 24.87 mW. Its split showed the cause: the FIR's logic drew
7.59 mW against 6.22 mW for the metal-only ECO's scaled by 150/137.5, with
1,600 more cells, most added by repair; the clock tree drew 2.72 mW, its
leaves 8x and 16x buffers on eight sinks.

- The setup margin of 0.12 ns on top of the flow's 6% data-cell margin
  made repair upsize some 1,200 FIR cells, for 0.56 mW, without gaining
  sign-off slack (trials 1 and A). Power recovery after repair changed no
  cell (trial B): the repair already sizes cells down where paths meet.
- Sizing the stock tree's buffers to their load moved only five of them,
  since each leaf's arrival may move 10 ps at most. Building the tree from
  4x and 8x buffers cut its power to 2.43 mW and shortened its insertion
  delay, which gained 0.08 to 0.1 ns of setup on both Liberty copies.
- Placement that is not timing-driven left more repair to the tree stage
  and cost both power and slack.
- With the 4x/8x tree and no margin, the repair's choices left 23.80 mW and
  +0.080 ns with the kit's Liberty and the fill as drawn. Trial 4 is the
  grade's partition; its rebuilt layout equals that trial's, file for file.

3 Top
=====

Every top trial has the die derived from the grade's partition (2,800.32 x
1,398.60 um, channels of 39.84 um, strip at 55.2%). The results are given
in the following table, with the top's own logic at the workload (the
block's total less the four partitions) without fill.

==================================================  ========  =======  ========  ========
Trial                                               Own mW    Setup    Fill,     Fill,
                                                              ns       platform  kit
==================================================  ========  =======  ========  ========
1: stock tree, margin 0.12 ns, no transition limit  -         -        -         -
2: as 1, nets held to 0.75 ns                       26.07     +0.320   +0.260    -0.059
T1: 4x/8x tree, margin 0, 0.75 ns                   25.637    +0.223   +0.120    -0.169
T2: as T1, placement not timing-driven              25.801    +0.275   +0.186    -0.039
T3: as T1, no transition limit                      25.701    -0.308   -0.244    -0.313
T4: as T2, no transition limit                      25.607    -0.042   +0.018    -0.233
T5: as T1, margin 0.2 ns                            25.619    +0.448   +0.345    +0.044
T6: as T2, margin 0.2 ns                            25.811    +0.360   +0.231    -0.023
**T7 (5): as T5, nets held to 1.0 ns**              25.629    +0.502   +0.427    +0.141
==================================================  ========  =======  ========  ========

Trial 1 ended at -0.355 ns in the flow's own final report: repair had
strung inv_1 cells along the configuration bus to the partitions, each
driving up to 0.18 pF at a 1.1 ns slew. A transition limit cured it; without
one (T3, T4) setup fails at sign-off. The top's own arithmetic (the
derotated error into the MSE squarer, the rotation products) then missed
with the kit's Liberty, since it lost up to 0.25 ns from the global route
to the extracted, filled layout; a margin of 0.2 ns mended it at no
measurable power. T7 is the grade's top (trial 5).

The top's own logic stays over its bound of 25.29 mW in every trial. The
split of T1 against the released top's, scaled by 150/137.5, was: clock
tree 4.45 against 4.24 mW (trunk 2.30 against 2.42 mW), the path units'
registers 8.54 against 9.03 mW, their logic 7.52 against 7.24 mW, and the
logic that drives ports and partition pins 1.46 against 0.82 mW. That
last share grew most: the sample and configuration buses to the partitions
run over a die 51 um wider and 26 um taller, and laypnr's timing-driven
placement and the transition limit buffer them. The released top's own
logic already stood at 25.20 mW when scaled (S4). Three different attempts
(the 4x/8x tree sized to its load, placement without timing, and a looser
transition limit) missed the bound; the best figure with setup met is
25.62 mW (T5), and the grade's top draws 25.63 mW. The miss is listed in
the README and ``signoff/pending``.

4 Sign-off and the checks of the pair
=====================================

Both grade levels were then built in the working checkout at commit defc95b
(``make DESIGN=branch GRADE=150 THREADS=8 finish views views_route check``,
then the top's), and each passed its whole sign-off run with ``--record``,
which wrote its figures to ``runs/signoff.csv``: ``branch_150`` SIGNOFF PASS
with 29 checks passed (252 s), ``combiner_150`` SIGNOFF PASS with 30,
density included (565 s). The rebuilt layouts equal the trial
layouts (final DEF MD5 503c5ccceaaf and 74323f045982). After the move of
the clock buffer sizing into a shared script, the released ``branch`` and
``combiner`` were built again and their final DEF and GDS equal run 18's.

The sign-off figures are given in the following table.

================  ============  ============  ==========  ========  =========
Level             Setup ns      Hold ns       Power mW    Cells     Cell area
================  ============  ============  ==========  ========  =========
``branch_150``    +0.427        +0.073        23.80       19,069    291,340
``combiner_150``  +0.502        +0.109        120.83      27,166    429,330
================  ============  ============  ==========  ========  =========

Flat timing with the fill (``make -f tools/flat_fill.mk flat-fill
FILL_PAIRS=g150``, 40 s) passed all eight runs. Its worst figures are given
in the following table.

==========  ==========  ========  ========  ========  ===========
Fill        Liberty     Setup ns  Hold ns   Slew ns   Cap pF
==========  ==========  ========  ========  ========  ===========
left out    platform    +0.433    +0.067    +0.275    +0.0143
left out    kit         +0.110    +0.058    +0.274    +0.0142
drawn       platform    +0.383    +0.077    +0.266    +0.0063
drawn       kit         +0.080    +0.068    +0.266    +0.0062
grounded    platform    +0.336    +0.085    +0.250    +0.0020
grounded    kit         +0.052    +0.076    +0.249    +0.0018
floating    platform    +0.345    +0.084    +0.260    +0.0031
floating    kit         +0.060    +0.075    +0.259    +0.0030
==========  ==========  ========  ========  ========  ===========

Power with the fill (``make -f tools/fill_power.mk fill-power
FILL_POWER_LEVELS="branch_150 combiner_150"``) gave, as drawn, 24.159 mW for
the partition (goal 24.87), 122.361 mW for the block (goal 124.78) and
25.725 mW for the top's own logic (bound 25.29, missed); grounded 24.400,
123.412 and 25.812 mW, floating 24.358, 123.239 and 25.808 mW. The target
exits 1 on the top's own logic.

The densities are given in the following table: the top's from sign-off's
density log, the partition's from the kit's density deck run by hand on its
stream (74 s), which passes every rule but TopMetal2's.

===========  ==========  ================  ================
Layer        Bounds %    ``branch_150`` %  ``combiner_150`` %
===========  ==========  ================  ================
Activ        35 to 55    35.55             35.43
GatPoly      15 or more  23.15             21.50
Metal1       35 to 60    44.57             38.23
Metal2       35 to 60    36.33             36.11
Metal3       35 to 60    36.89             36.02
Metal4       35 to 60    37.67             35.95
Metal5       35 to 60    38.95             37.18
TopMetal1    25 to 70    28.57             27.44
TopMetal2    25 to 70    0.00              40.18
===========  ==========  ================  ================

``make own-checks-150`` (172 s) passed: the four-state runs of the grade's
benches, ``regimes`` on the grade's RTL and on the routed partition netlist,
the fill checks of both levels (only fill differs from the layout without
it; the fill drawn again equals; the abstract has no TopMetal2), the
decision-error loop of 18 cycles on both routed netlists, the reset checks,
the scan shift of every chain, and flat timing with both Liberty copies on
sign-off's parasitics. The ``regimes`` run failed, as it should, on a
netlist with one AND gate made an OR gate (4,052 errors) and on RTL whose
sample operand of one product was taken unsigned; RTL whose coefficient
operand was taken unsigned passed ``regimes`` and failed ``workload`` and
``adapt`` (Design Review, section 9, S6).
