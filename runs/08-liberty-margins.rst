.. ----------------------------------------------------------------------------
.. 08-liberty-margins.rst
.. Closure against both copies of the standard-cell Liberty
.. ----------------------------------------------------------------------------

=====================================================
Run 08: Timing Margin against the Kit's Liberty Copy
=====================================================

1 Starting point
================

The layouts of runs 03 and 06 pass sign-off, which reads the platform's copy
of the standard-cell Liberty, as the flow does. Flat timing of the same
layouts with the kit's own copy, whose pin capacitance ranges are wider,
failed at two places::

   func  slow setup  -0.010  u_branch_v_diversity/u_fir.tap_i[1][1]/Q -> u_fir.sum_i[31]/D
   func  fast hold   -0.027  rx_v_diversity_data[4] -> u_stream_input_v.diversity_port_data[4]/D

The delay tables of the two copies agree. The kit's copy gives larger pin
capacitances for late paths and smaller ones for early paths. The long adder
chains in the partition and the top lost about 6% of their data delay, so
0.40 ns on the FIR sum above, and the top's own paths lost 0.42 ns. On the
hold path, the port registers stand behind clock gates 0.10 to 0.18 ns
later than the mean clock arrival that the port budgets count from, and that
offset grew by 74 ps under the kit's copy.

2 Fixes
=======

Each fix is in the layout constraints, which only synthesis and the flow
read. Sign-off and the timing views keep the committed mode constraints.

* Synthesis and repair meet the clock with a late derate of 1.11 on data
  cells, 6% over sign-off's 5%, at both levels. Synthesis then built the
  FIR sums wider (17,250 cells instead of 16,990).
* Every input with a port budget is repaired beyond sign-off's hold: 0.1 ns
  at the partition, 0.2 ns at the top. At the partition ``rst_n`` is left
  out, because it also reaches clock gates early in the tree. With it, two
  hold buffers on ``rst_n`` left the conjugate tap gate with 9 ps of setup.
* The outlines are fixed in the flow settings. Until then they were derived
  from the netlist on every run, and the wider netlist moved the partition
  die to 636.96 x 1,081.08 um, off its frozen outline. That run was stopped
  before sign-off.
* The final GDS is rebuilt with the other final files. An incremental finish
  had left the partition's previous stream in place.

3 Runs
======

Each layout was judged at global routing and again after extraction, with
both Liberty copies. The table gives the worst slack in the flow's
extraction, in ns, against sign-off's mode constraints.

=========  ====================================  ===============  ===============
Level      Run                                   Setup, platform  Hold, platform
                                                 / kit            / kit
=========  ====================================  ===============  ===============
branch     Run 03 layout                         +0.30 / -0.10    +0.07 / -0.01
branch     Derate only                           +0.40 / +0.17    +0.02 / 0.00
branch     Port hold margin with ``rst_n``       +0.09 / +0.01    +0.07 / +0.05
branch     Without ``rst_n``, outline moved      +0.41 / +0.29    +0.09 / +0.07
branch     Frozen outline (signed off)           +0.45 / +0.06    +0.04 / +0.03
combiner   Frozen outline, port margin 0.1 ns    +0.49 / +0.25    +0.06 / 0.00
combiner   Port margin 0.2 ns (signed off)       +0.57 / +0.24    +0.09 / +0.07
=========  ====================================  ===============  ===============

Global routing ended with 2 tracks of overflow in the partition and 21
tracks over the adjusted capacity at the top, all with free tracks, and
detailed routing with no violation at either level.

4 Sign-off and flat timing
==========================

Both levels were signed off in whole runs with ``--record`` on the layouts
of commit 652bef6::

   SIGNOFF PASS branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS combiner: 30 passed; not applicable: frozen, rebuilt, faults, record

``make own-checks`` then ran flat timing with each copy on the netlists and
parasitics of those runs. The table gives the worst slack in ns.

==============  ============  ============  ============  ============
Run             Setup, slow   Hold, fast    Shift setup   Shift hold
==============  ============  ============  ============  ============
Platform copy   +0.543        +0.052        +21.218       +0.052
Kit copy        +0.155        +0.038        +21.065       +0.038
==============  ============  ============  ============  ============

The worst hold of both runs lies inside the partitions, from the sample
port register to the SRAM data input (``u_input.port_data[23]`` to
``A_DIN[11]``), and equals the partition's own sign-off figure. The top's
port registers have +0.066 ns with the kit's copy. The loop-latency, reset
and scan-shift checks passed as well.

==================  ===============  ===============
Figure              Before (03, 06)  After
==================  ===============  ===============
branch setup, hold  +0.358, +0.058   +0.459, +0.052
combiner setup,     +0.447, +0.042   +0.643, +0.112
hold
Flat, platform      +0.394, +0.042   +0.543, +0.052
Flat, kit           -0.010, -0.027   +0.155, +0.038
branch cells        16,990 / 19,314  17,248 / 19,560
(synth / placed)
combiner cells      26,847 / 30,929  27,000 / 31,151
(synth / placed)
==================  ===============  ===============

5 Not checked
=============

The margins were set from one layout each and were not swept. The
partition's hold inside its SRAM inputs stays near 40 to 50 ps under either
copy. Metal density is still not checked.
