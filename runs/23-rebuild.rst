.. ----------------------------------------------------------------------------
.. 23-rebuild.rst
.. Every level rebuilt from an empty build folder
.. ----------------------------------------------------------------------------

================================================
Run 23: Every level rebuilt from committed files
================================================

1 Run
=====

The checkout was laid anew with no build folder, so ``make signoff
THREADS=8`` ran at commit 3526309 from an empty build folder, in the
working checkout, with the developer's environment (not a fresh clone with
an empty HOME, which the release record needs). It started at 03:59 and
ended at 07:46 (227 minutes), with exit status 2, from the
steps at its end whose misses are listed as open: power with the fill at
``combiner_150`` (section 3) and three equivalence jobs (section 4).

==============  ===========  ===============  ===============
Level           Sign-off at  Verdict          Checks passed
==============  ===========  ===============  ===============
branch          04:04        SIGNOFF PASS     30
combiner        04:19        SIGNOFF PASS     31
branch_eco      04:28        SIGNOFF PASS     31
combiner_eco    04:41        SIGNOFF PASS     32
branch_meco     04:49        SIGNOFF PASS     31
combiner_meco   05:03        SIGNOFF PASS     32
branch_150      05:12        SIGNOFF PASS     30
combiner_150    05:30        SIGNOFF PASS     31
==============  ===========  ===============  ===============

Every run was at the release bars (``--release``); the tops' benches
include ``axi_reset`` with the locked AXI monitor checking from the first
``aclk`` edge after the release of ``aresetn``.

2 Final files
=============

Every final DEF and GDS equals the working build of runs 21 and 22 (first
twelve hex digits of the MD5):

==============  ============  ============
Level           DEF           GDS
==============  ============  ============
branch          afe0250b579d  7a4a5078c825
combiner        8a0c6f1d3278  e0a48532ae5b
branch_eco      6dc97fbac4cd  4d63272d2cb9
combiner_eco    8a0c6f1d3278  ef2bbb10e80b
branch_meco     bfd667ae28e0  5b39865065c4
combiner_meco   8a0c6f1d3278  50fde2e9a2df
branch_150      503c5ccceaaf  90472a67cf73
combiner_150    d329b7e8a516  914287c916b6
==============  ============  ============

3 Figures
=========

Sign-off's figures equal those of runs 21 and 22:

==============  ========  ========  =========  ========
Level           Setup ns  Hold ns   Power mW   IR drop
==============  ========  ========  =========  ========
branch          +0.353    +0.064    20.769     0.076%
combiner        +0.512    +0.110    105.953    0.086%
branch_eco      +0.276    +0.063    21.435     0.076%
combiner_eco    +0.512    +0.110    108.622    0.086%
branch_meco     +0.306    +0.063    21.463     0.076%
combiner_meco   +0.512    +0.110    108.736    0.086%
branch_150      +0.427    +0.073    23.800     0.122%
combiner_150    +0.407    +0.109    121.167    0.094%
==============  ========  ========  =========  ========

The project's own checks passed at all four pairs (four-state reset, the
hand-made mutants, fill checks, the 18-cycle loop, reset pins, scan shift
and flat timing with both Liberty copies), and ``make handoff`` wrote the
views of all eight levels, each hand-off SDC read back equal.

Flat timing with the fill passed all 32 runs. The worst figures of the
three 137.5 MHz pairs are setup +0.388 ns (+0.051 ns with the kit's
Liberty), hold +0.062 ns (+0.031 ns with the kit's Liberty) and a
capacitance margin of 0.0272 pF; the grade's pair gives setup +0.336 ns
(+0.052 ns with the kit's Liberty), hold +0.058 ns and 0.0018 pF.

Power with the fill as drawn: the top's own logic is 22.951 mW at
``combiner`` and 22.957 mW at both ECO tops, under 23.18 mW, and 26.060 mW
at ``combiner_150``, over its 25.29 mW, so the fill power step exited
non-zero, as listed in the open items.

4 Equivalence at the end
========================

``make signoff`` runs the listed equivalence jobs last and sets its exit
status from them:

* Tap-leakage ECO: the gate-to-gate job from the ECO synthesis netlist to
  the routed netlist and the frozen RTL-to-synthesis job are equal; the
  patched RTL against the ECO synthesis netlist ran out of its 1,200 s
  budget (INCONCLUSIVE, listed as ``eco_equivalence_synth``).
* Metal-only ECO: the gate-to-gate job passed in the ECO's own build; the
  RTL with both patches against its synthesis netlist ran out of its
  1,200 s budget (listed as ``meco_equivalence_synth``).
* ``branch_150``: the placed netlist against the RTL ran out of its
  3,600 s budget (listed as ``branch_150_equivalence_place``).
* ``combiner_150``: the placed and the final netlist are each equal to the
  RTL.

Sign-off's own ``equiv`` and ``rtl`` checks passed at every level.
The jobs' verdict lines are kept with the other log excerpts of the
tools (``tools/README.rst``); the sign-off lines, flat timing and power
with the fill are excerpted in ``23-rebuild-excerpts.txt``.

5 Simulation include
====================

The four-state and mutant steps printed a Python traceback while the
simulation include was read, since the combiner's design description has
no ``+cases=`` argument. No result depended on it. After this run the
folder is read only by the single-case target, which now stops unless the
design gives exactly one folder (d882a09; seen to fail on the combiner's
description, and ``regimes`` on ``branch_150``'s RTL and routed netlist
passes).
