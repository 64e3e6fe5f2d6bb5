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

Three tries were made. The first two did not end, and the third is this
run's record:

* Commit bbeb81f: the run ended after 4,513 s with exit status 2 at the
  tap-leakage ECO's undecided equivalence job, which stopped make before
  the metal-only ECO's chain. Its sign-off runs of ``branch``,
  ``combiner``, ``branch_eco`` and ``combiner_eco`` printed SIGNOFF PASS,
  and its final DEF and GDS files equalled those of run 14. ``make
  signoff`` was then changed (commit cdc9882) to run both chains and fail
  with the status of the last that failed.
* Commit cdc9882, first and second tries: each was lost with its log and
  build when the machine was replaced while it ran. Neither is counted.
* Commit cdc9882, third try (this record): started on a new machine with
  nothing else running on it, ran to its end in 4,735 s (78.9 minutes) at
  eight threads, and ended with exit status 2, the status of the metal-only
  ECO's RTL-to-synthesis equivalence job, which had no answer within its
  budget (section 3). Every other step passed.

The run's log gives the verdicts in the following table, in the order in
which they were printed.

===================================================  ====================
Step                                                 Verdict
===================================================  ====================
Sign-off of ``branch`` at the release bars           SIGNOFF PASS, 30
                                                     passed
Sign-off of ``combiner`` at the release bars         SIGNOFF PASS, 31
                                                     passed
Sign-off of ``branch_eco`` at the release bars       SIGNOFF PASS, 31
                                                     passed
Sign-off of ``combiner_eco`` at the release bars     SIGNOFF PASS, 32
                                                     passed
Sign-off of ``branch_meco`` at the release bars      SIGNOFF PASS, 31
                                                     passed
Sign-off of ``combiner_meco`` at the release bars    SIGNOFF PASS, 32
                                                     passed
Own checks on the base, ECO and metal-only pairs     all passed
Hand-off views of the six levels                     written and read back
Equivalence, RTL to synthesis, base partition        equal
Equivalence, ECO routed netlist to its synthesis     equal
Equivalence, patched RTL to ECO synthesis            no answer at 1,200 s
Equivalence, metal-only routed netlist to its        equal
synthesis
Equivalence, RTL with both patches to metal-only     no answer at 1,200 s
synthesis
===================================================  ====================

Each sign-off gave no item as not run. The items that sign-off counts as
not applicable are the ``frozen`` table at the two base levels, which have
none, ``rebuilt``, ``faults``, and ``levels`` at the partition levels.

2 Figures
=========

Every level passed at the release bars with its power goal met. The
figures of this run's sign-off reports are given in the following table,
against release 1.1 (run 13). They equal those of run 14 to the digits
given.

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

The sign-off worst slacks in func mode at the slow and fast corners are
given in the following table.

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

The top's own logic draws 23.175 mW at ``combiner`` and 23.181 mW at both
ECO tops, the sum of the top's lines in each sign-off per-instance power
file of this run, which holds no line for the partitions. The figure at
the ECO tops is 0.001 mW over the 23.18 mW bound unrounded, and stays in
``signoff/pending``. Flat timing across both levels gave the worst slacks in
the following table, setup and hold in ns, the worst over both modes and
corners.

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

The project's own checks passed on all three pairs of final netlists in
this run:

* The top's testbench in the four-state simulator, all twelve runs of each
  pair's design file, 36 runs in all (``regimes`` with the base pair,
  ``leakage`` with the ECO pairs, which holds the ``skip_large`` case at the
  metal-only pair).
* The hand-made mutants of the delay buffer, each caught by ``regimes``
  and ``delay``.
* The decision-error loop: 18 cycles from x[2n-1] and 17 from x[2n] in
  every partition, at each pair (limit 22).
* The four-state reset check, 13 outputs known from the end of their reset,
  and every flop's clear pin held by a tie cell.
* The scan shift through the 4 partition chains and the 24 of the block.
  At the metal-only pair 1,322 partition flops lie on the chains, the used
  spare flop among them, and 28 spare flops on none (29 at the other two
  pairs).
* Flat timing with both copies of the standard-cell Liberty (section 2).
* The metal-only edit: 9 spares used and 368 left. The route step's first
  three tries each stopped at spare output pins that the held wiring
  shuts in (``DRT-0073``: one inverter and three multiplexers in all), and
  the edit set those spares aside and took others; the fourth routed 28
  changed nets around 22,544 held nets, as in run 14.
* The layer-by-layer comparison of the ``branch_eco`` and ``branch_meco``
  streams: shapes changed on Metal2 to Metal5 and Via1 to Via4 only, and
  no base-layer shape changed.

Of the equivalence chains, the synthesis of the RTL and the routed
netlists of both ECOs against their synthesis netlists were proved equal.
The two jobs from the patched RTL to the ECOs' synthesis netlists ended
without an answer at their 1,200 s budgets: the tap-leakage ECO's with 95
compare points open on the FIR's tap product bits (``_593_[6]`` to
``_593_[13]`` and more), and the metal-only ECO's with its wall budget run
out before any open point was reported. Both are listed in
``signoff/pending``, and ``make signoff`` ends with exit status 2 for them.

The electrical check passed at all six configurations. Sign-off's mutant
checks gave 29 of 30 and 20 of 20 at the three partition configurations and
30 of 30 and 20 of 20 at the three tops, with the write pointer's reset the
one survivor, as before.

4 Layouts
=========

The final DEF and GDS files of this run equal those of run 14, byte for
byte. The first 12 digits of each MD5 are given in the following table,
the same in both runs.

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
partition alone and the top takes its stream. The layout pictures in
``runs/`` (run 14) therefore show the release's layouts.

The files that the run wrote outside its checkout were listed by a search
of the machine's disk for files newer than the run's start. Besides the
run's own HOME folder and temporary files, they were KLayout's Python
byte-code caches under ``/usr/lib/klayout/pymod``, the font cache under
``/var/cache/fontconfig`` and a runtime folder under ``/tmp``, which the
picture steps make. No result of the run lies outside the checkout.

5 CI
====

``.ci/run`` passed (exit status 0) on a fresh clone of cdc9882 with an
empty HOME on a previous machine, in 520 s, with the metal-only ECO's
bench, coverage and mutant steps on the patched copy among them.

6 What stays open
=================

* The two undecided equivalence jobs and the top's own power at the ECO
  tops, as listed in ``signoff/pending``.
* The weaknesses listed in the README: the ``regimes`` run is not at the
  ECO levels; ``skip_large``'s aimed ``CONTROL`` writes run only in the
  partition bench; four spares whose pins the held wiring covers were set
  aside; metal density is not checked beyond sign-off.
