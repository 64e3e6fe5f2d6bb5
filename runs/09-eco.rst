.. ----------------------------------------------------------------------------
.. 09-eco.rst
.. The tap-leakage ECO on the routed partition
.. ----------------------------------------------------------------------------

=============================
Run 09: The Tap-Leakage ECO
=============================

1 The change
============

Each conjugate tap of a partition decays by its accumulator divided by
2\ :sup:`s` per update, rounded toward zero, where s is the new field
``leak_shift`` (0 to 15, 0 off) of the partition register ``LEAK`` in word 3.
The specification, model, cases and RTL of the change are the patch in
``eco/``, and its review is in the design review, section 4. The top's RTL is
unchanged.

2 The ECO stage
===============

``make eco-build`` applies the patch to a copy of the tree, synthesizes the
patched partition with the frozen design's script, and runs the ECO steps on
the frozen partition's routed database (run 08):

* The changed endpoints are the D pins of the 96 conjugate accumulator
  flops, read-back bits 3:0, the four new ``leak_shift`` flops and the GATE
  of their new clock gate, 115 pins in all. Their cones, 4,071 cells, were
  copied from the new netlist and joined to the same-named registers'
  nets, and the 2,021 cells of the old cones that were then dead were
  removed.
* Only the new cells were placed, with every other cell locked. The new
  flops were swapped to their scan twins and joined chain 2 at the hops
  nearest them (329, 329, 333 and 330 flops), and the new gate took a
  clock leaf with spare fanout.
* Design rules, setup at slow and hold at fast (scan hops in shift
  included) were repaired on global routes, with the unchanged cells and
  nets held. The touched nets were routed again, the rows refilled, and
  the finish extracted each corner and merged the stream.

The stage takes about 90 seconds on four threads. The top keeps its layout
and takes the ECO partition's abstract, views and stream. The partition
after the ECO is shown below, from its final stream; the frozen one is
``branch-final.png``.

.. image:: branch-eco.png
   :width: 320

3 Timing
========

Setup was judged on global routes, under the flow's late data derate of
1.11. The first repair, with the stock area trade, left -0.065 ns. Repair
with a higher price of area per period (20) or a setup margin of 0.25 ns
left -0.24 and -0.07 ns. With area held at no price the repair left
+0.035 ns, and that setting stands. After routing the worst paths lie in
the leakage's shifter, rounding and adder into the conjugate accumulators,
and on a direct accumulator, whose product nets now also drive the new
cones.

The sign-off figures and flat timing after the ECO are given in the
following table, in ns. Flat timing ran on the netlists and parasitics of
the whole sign-off runs of ``branch_eco`` and ``combiner_eco``.

=============================  ===============  ===============
Figure                         Before (08)      After
=============================  ===============  ===============
branch setup, slow             +0.336           +0.149
branch hold, fast              +0.064           +0.064
combiner setup, slow           +0.721           +0.721
combiner hold, fast            +0.078           +0.078
Flat setup, platform Liberty   +0.586           +0.280
Flat hold, platform Liberty    +0.065           +0.065
Flat setup, kit Liberty        +0.239           +0.024
Flat hold, kit Liberty         +0.024           +0.024
=============================  ===============  ===============

The worst flat setup with the kit's copy lies inside the partitions, on the
ECO's paths. The top's own paths keep their slack, because the partition's
ports and their timing arcs are those of the frozen layout within a few ps.
The own checks on the ECO's netlists passed: the decision-error loop is
still 18 cycles, every reset output is known after its reset, no flop has a
clear pin driven by logic, and all 28 chains shift, with the four new flops
on partition chain 2.

4 Frozen check
==============

The frozen check of ``branch_eco`` compares the ECO's layout with the frozen
partition's final DEF and passes. It keeps ports, pins, pin order, outline
and placement, with the 2,022 removed start cells listed::

   cells_added 4924, cells_removed 2022, cells_resized 0, cells_moved 0,
   nets_rerouted 7943

The partition has 22,275 placed cells after the ECO (19,373 before) and
18,620 synthesized.

5 Sign-off
==========

Both ECO configurations include the same locked limits as the frozen
levels. Their whole runs with ``--record`` on the layouts of commit ce740dc
gave::

   SIGNOFF PASS branch_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL combiner_eco: 30 passed; failed: frozen

The top's frozen check then started from its own final DEF, which the ECO
copies unchanged, and sign-off refuses a start that is the final layout
itself. It now starts from the frozen top's routed netlist and keeps ports,
netlist, clock tree and logic, and a run of that check alone passed. The
release runs of all four configurations are in run 10.

6 Not checked and weak points
=============================

* The equivalence job of the ECO's netlist against the patched RTL
  (``eco-equivalence``) had no answer within its hour (724 points open), so
  it is not a pass. Sign-off's equivalence check of the ECO's netlist
  against the patched RTL's synthesis, and its RTL check, pass.
* The cones were copied whole, so the patch replaced the conjugate update
  logic (4,071 cells) rather than adding the leakage to it. Matching equal
  nets of the two netlists would make it smaller.
* The new cones load the product registers' nets, which also feed the
  direct accumulators, and the repair holds the unchanged cells. A direct
  accumulator path lost about 0.2 ns, and the ECO's setup margin with the
  kit's Liberty copy is 24 ps.
* One mutant of ``combiner_eco`` survived: ``leak_shift[0]`` inverted inside
  the rounding mask of ``u_branch_v_diversity`` (a one-LSB change of the
  accumulator's rounding). The mutant check passes at its bar, but no case
  yet catches that mutant.
