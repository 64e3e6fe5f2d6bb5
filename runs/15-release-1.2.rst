.. ----------------------------------------------------------------------------
.. 15-release-1.2.rst
.. Clean rebuild and sign-off of release 1.2
.. ----------------------------------------------------------------------------

========================
Run 15: Release 1.2
========================

1 The run
=========

The clean rebuild of release 1.2 is the command ``make signoff THREADS=8``
in a fresh clone of commit cdc9882, the release commit, with no ``build``
folder or link when make starts, an empty HOME (a new folder outside the
checkout) and an environment that holds only PATH, HOME, the kit's and the
flow's folders and the Python with KLayout. It rebuilds the partition and
the top from their sources to GDS, with their spare groups, runs the whole
sign-off of each at the release bars (``--release``) and the project's own
checks on both, then the tap-leakage ECO, the metal-only ECO, the sign-off
of all four ECO configurations at the release bars, the own checks on both
ECO pairs, the hand-off views of all six levels and both ECOs' equivalence
chains.

**This run has not been completed, and release 1.2 has no clean-rebuild
record yet.** Its attempts were:

* Commit bbeb81f: the run ended after 4,513 s with exit status 2 at the
  tap-leakage ECO's undecided equivalence job, which stopped make before
  the metal-only ECO's chain. Its sign-off runs of ``branch``,
  ``combiner``, ``branch_eco`` and ``combiner_eco`` printed SIGNOFF PASS,
  and its final DEF and GDS files equalled those of run 14. ``make
  signoff`` was then changed (commit cdc9882) to run both chains and fail
  with the status of the last that failed.
* Commit cdc9882, first try: the machine was replaced while the run was
  in its own checks of the metal-only pair, and its log and build were
  lost with it. Before that, its log showed SIGNOFF PASS at the release
  bars for all six configurations (branch 30 passed, combiner 31,
  branch_eco 31, combiner_eco 32, branch_meco 31, combiner_meco 32). As
  the log is gone, these lines cannot be read again, and this record does
  not count them as the release run.
* Commit cdc9882, second try: started again on the new machine. When
  this record was written, its log showed SIGNOFF PASS at the release bars
  for ``branch`` (30 passed) and ``combiner`` (31 passed), and it was
  still running the own checks and the ECOs.

Until a try ends, the figures of release 1.2 are those of run 14, built in
the working checkout from the same inputs, and the sections below give
them as such.

2 Figures
=========

In run 14 every level passed at the release bars with its power goal met.
Its figures are given in the following table, against release 1.1 (run 13).

===============  =========  ========  =========  =========  =========
Level            Power mW   Goal mW   1.1 mW     Setup ns   Hold ns
===============  =========  ========  =========  =========  =========
branch           20.769     22.28     20.873     +0.353     +0.064
combiner         106.25     112.30    106.70     +0.610     +0.111
branch_eco       21.435     22.80     21.506     +0.276     +0.063
combiner_eco     108.92     114.38    109.23     +0.610     +0.111
branch_meco      21.461     22.80     -          +0.278     +0.063
combiner_meco    109.02     114.38    -          +0.610     +0.111
===============  =========  ========  =========  =========  =========

Run 14's sign-off worst slacks in func mode at the slow and fast corners
are given in the following table.

===============  ============  ============  ============  ============
Level            Setup, slow   Hold, slow    Setup, fast   Hold, fast
===============  ============  ============  ============  ============
branch           +0.353 ns     +0.251 ns     +1.809 ns     +0.064 ns
combiner         +0.610 ns     +0.314 ns     +3.233 ns     +0.111 ns
branch_eco       +0.276 ns     +0.249 ns     +1.813 ns     +0.063 ns
combiner_eco     +0.610 ns     +0.314 ns     +3.235 ns     +0.111 ns
branch_meco      +0.278 ns     +0.249 ns     +1.813 ns     +0.063 ns
combiner_meco    +0.610 ns     +0.314 ns     +3.235 ns     +0.111 ns
===============  ============  ============  ============  ============

The partition's hold slack at the fast corner fell from +0.095 ns to
+0.064 ns with the spares, and setup rose from +0.297 ns to +0.353 ns. The
top's own logic draws 23.175 mW at ``combiner`` and 23.181 mW at both ECO
tops (run 14, section 6, and ``signoff/pending``). Flat timing across both
levels in run 14 gave the worst slacks in the following table, setup and hold in ns.

===========================  =================  =================
Pair                         Platform Liberty   Kit Liberty
===========================  =================  =================
Before the ECOs              +0.543 / +0.064    +0.216 / +0.052
After the tap-leakage ECO    +0.478 / +0.064    +0.165 / +0.052
After the metal-only ECO     +0.465 / +0.064    +0.165 / +0.052
===========================  =================  =================

In release 1.1 the kit's copy gave +0.066 ns of setup after the ECO.

3 Checks beside sign-off
========================

In run 14 the project's own checks passed on all three pairs of final
netlists:

* The top's testbench in the four-state simulator, all twelve runs of each
  pair's design file (``regimes`` with the base pair, ``leakage`` with the
  ECO pairs, which holds the ``skip_large`` case at the metal-only pair).
* The hand-made mutants of the delay buffer, each caught by ``regimes``
  and ``delay``.
* The decision-error loop: 18 cycles from x[2n-1] and 17 from x[2n] in
  every partition.
* The four-state reset check, 13 outputs known from the end of their reset,
  and every flop's clear pin held by a tie cell.
* The scan shift through the 4 partition chains and the 24 of the block.
  At the metal-only pair 1,322 partition flops lie on the chains, the used
  spare flop on chain 3 among them, and 28 spare flops on none.
* Flat timing with both copies of the standard-cell Liberty (section 2).
* The metal-only ECO's routed netlist against the synthesis of the RTL with
  both patches, gate to gate: equal.
* The layer-by-layer comparison of the ``branch_eco`` and ``branch_meco``
  streams: shapes changed on Metal2 to Metal5 and Via1 to Via4 only, none
  below Metal1 (run 14, section 4, gives the counts).

In run 14 the electrical check passed at all six configurations. The largest fanout
of a spare tie net is 8 at both levels, before and after the metal-only
ECO (``scripts/spare_map.py``). Sign-off's mutant checks gave 29 of 30 and
20 of 20 at the three partition configurations and 30 of 30 and 20 of 20 at
the three tops, with the write pointer's reset the one survivor, as before.

4 Layouts
=========

The final DEF and GDS files of run 14, to which a finished try of this run
is to be compared, byte for byte, are given in the following table (the
first 12 digits of each MD5).

===============  ==============  ==============
Level            DEF MD5         GDS MD5
===============  ==============  ==============
branch           0ad3b13888c2    2fc1cfd34a57
combiner         6c7c8905671d    03f7e5fc55b5
branch_eco       ee5dccfb067e    391f5bc857d6
combiner_eco     6c7c8905671d    1de2fb8f115b
branch_meco      e8b11c44e87d    54b4fbbb98d5
combiner_meco    6c7c8905671d    1cb0d55db9bd
===============  ==============  ==============

The top's DEF is the same at all three levels, since both ECOs change the
partition alone and the top takes its stream.

5 CI
====

``.ci/run`` passed (exit status 0) on a fresh clone of cdc9882 with an
empty HOME on the new machine, in 520 s, with the metal-only ECO's bench,
coverage and mutant steps on the patched copy among them.

6 What stays open
=================

* The clean rebuild of commit cdc9882 to its end, with the comparison of
  its layouts against the table above and the list of files that it
  writes outside the checkout.
* The two undecided equivalence jobs and the other items of
  ``signoff/pending``, which a finished run is expected to repeat.
