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

* Repair meets the clock with a late derate of 1.11 on data cells, 6% over
  sign-off's 5%, at both levels. The top's synthesis reads it too. The
  partition was first synthesized with it as well, which built the FIR sums
  wider, but the equivalence check of that placed netlist was undecided
  after its budget of an hour, with 96 points open at the FIR products
  (``u_fir.tap_i``, ``tap_q``). Synthesized for sign-off's derate alone, the
  same netlist as before is proved in seconds, and repair under the margin
  closes the layout.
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
* The partition's abstract states each input pin's gate area on every
  layer. It tied the area to the layer on which the partition's wire
  reaches the gate, so the top's antenna checker saw no gate below that
  layer, and one top sign-off failed a Metal3 wire into
  ``cfg_write_data[28]`` at a ratio of 388.82 (limit 200). With the gate on
  every layer the router keeps such wires short, and the flow's own
  checker now lists 14 nets into the partitions that it cannot mend with a
  diode, all of which sign-off's check passes.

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
branch     Derate in synthesis and repair        +0.40 / +0.17    +0.02 / 0.00
branch     Port hold margin with ``rst_n``       +0.09 / +0.01    +0.07 / +0.05
branch     Without ``rst_n``, outline moved      +0.41 / +0.29    +0.09 / +0.07
branch     Frozen outline                        +0.45 / +0.06    +0.04 / +0.03
branch     Derate in repair alone (signed off)   +0.34 / +0.17    +0.07 / +0.03
combiner   Frozen outline, port margin 0.1 ns    +0.49 / +0.25    +0.06 / 0.00
combiner   Port margin 0.2 ns                    +0.57 / +0.24    +0.09 / +0.07
combiner   On the final partition (signed off)   +0.64 / +0.28    +0.11 / +0.06
=========  ====================================  ===============  ===============

Global routing ended with 1 track of overflow in the partition and 28
tracks over the adjusted capacity at the top, all with free tracks, and
detailed routing with no violation at either level.

4 Sign-off and flat timing
==========================

Both levels were signed off in whole runs with ``--record`` on the layouts
of commit 965c13e::

   SIGNOFF PASS branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS combiner: 30 passed; not applicable: frozen, rebuilt, faults, record

``make own-checks`` then ran flat timing with each copy on the netlists and
parasitics of those runs. The table gives the worst slack in ns.

==============  ============  ============  ============  ============
Run             Setup, slow   Hold, fast    Shift setup   Shift hold
==============  ============  ============  ============  ============
Platform copy   +0.586        +0.065        +20.983       +0.065
Kit copy        +0.239        +0.024        +20.806       +0.024
==============  ============  ============  ============  ============

With the kit's copy the worst hold lies in the top, from a sum capture
register to the scan input of a derotation product register
(``u_path_v.main_capture_data[5]`` to ``product_i_sine[7]/SCD``), and inside
the partitions it is +0.032 ns. The top's port registers are no longer among
the worst paths. The loop-latency, reset and scan-shift checks passed as
well.

==================  ===============  ===============
Figure              Before (03, 06)  After
==================  ===============  ===============
branch setup, hold  +0.358, +0.058   +0.336, +0.064
combiner setup,     +0.447, +0.042   +0.721, +0.078
hold
Flat, platform      +0.394, +0.042   +0.586, +0.065
Flat, kit           -0.010, -0.027   +0.239, +0.024
branch cells        16,990 / 19,314  16,990 / 19,373
(synth / placed)
combiner cells      26,847 / 30,929  27,008 / 31,584
(synth / placed)
==================  ===============  ===============

5 Not checked
=============

The margins were set from one layout each and were not swept. Hold under
the kit's copy is 24 ps at its worst. Metal density is still not checked.
