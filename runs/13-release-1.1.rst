.. ----------------------------------------------------------------------------
.. 13-release-1.1.rst
.. Clean rebuild and sign-off of release 1.1
.. ----------------------------------------------------------------------------

========================
Run 13: Release 1.1
========================

1 The run
=========

``make signoff THREADS=8`` was run in a fresh clone of commit 07d1750, the
release commit, with no ``build`` folder or link when make started, an
empty HOME (a new folder outside the checkout) and an environment that held
only PATH, HOME, the kit's and the flow's folders and the Python with
KLayout. It rebuilt the partition and the top from their sources to GDS,
ran the whole sign-off of each at the release bars (``--release``) and the
project's own checks on both, ran the ECO on the rebuilt partition and
merged the top again, ran the sign-off of both ECO configurations at the
release bars and the own checks on that pair, wrote the hand-off views and
ended with the ECO's equivalence chain (``make eco-equivalence``). It took
52 minutes (3,105 s) on 15 cores and ended with exit status 2, from the
last job, as listed in ``signoff/pending``.

The verdicts were:

.. code-block:: text

   SIGNOFF PASS branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS branch_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults
   FLAT TIMING PASS (four runs: both pairs, both Liberty copies)
   equivalence (placed, final) of branch and combiner: EQUIVALENT (exit 0)
   eco-equivalence-layout: EQUIVALENT (exit 0)
   equivalence_synth (frozen): EQUIVALENT (exit 0)
   equivalence_synth (ECO): INCONCLUSIVE (exit 2): budget-exhausted the
   wall budget ran out

2 Figures
=========

Every level passed at the release bars with its power goal met. The
figures are given in the following table, against release 1.0.1 (run 11).

==============  ============  ============  ===========  ===========  =========
Level           Power mW      Goal mW       1.0.1 mW     Setup ns     Hold ns
==============  ============  ============  ===========  ===========  =========
branch          20.873        22.28         24.756       +0.297       +0.095
combiner        106.70        112.30        122.20       +0.543       +0.087
branch_eco      21.506        22.80         25.336       +0.175       +0.095
combiner_eco    109.23        114.38        124.52       +0.543       +0.087
==============  ============  ============  ===========  ===========  =========

Sign-off's worst slacks in func mode at the slow and fast corners are
given in the following table.

==============  ==============  ==============  ==============  ==============
Level           Setup, slow     Hold, slow      Setup, fast     Hold, fast
==============  ==============  ==============  ==============  ==============
branch          +0.297 ns       +0.337 ns       +1.756 ns       +0.095 ns
combiner        +0.543 ns       +0.313 ns       +3.187 ns       +0.087 ns
branch_eco      +0.175 ns       +0.337 ns       +1.769 ns       +0.095 ns
combiner_eco    +0.543 ns       +0.313 ns       +3.186 ns       +0.087 ns
==============  ==============  ==============  ==============  ==============

The partition's power fell by 15.7% and the ECO partition's by 15.1%. The
top's own logic draws 106.70 - 4 x 20.873 = 23.21 mW, 0.03 mW more than in
release 1.0.1 (run 12, section 7, and ``signoff/pending``). Flat timing
across both levels, with the partitions' netlists and parasitics in the
top, gave the worst slacks in the following table (func mode; shift has
more margin).

==================  ==================  ==================
Flat timing         Platform Liberty    Kit's Liberty
==================  ==================  ==================
Setup, before ECO   +0.475 ns           +0.166 ns
Hold, before ECO    +0.087 ns           +0.034 ns
Setup, after ECO    +0.344    +0.066
Hold, after ECO     +0.087     +0.034
==================  ==================  ==================

In release 1.0.1 the same figures were +0.586, +0.065, +0.280 and +0.065
ns with the platform's copy and +0.239, +0.024, +0.024 and +0.024 ns with
the kit's.

3 Checks beside sign-off
========================

The project's own checks passed on both pairs of final netlists:

* The testbench in the four-state simulator, all twelve runs of each
  pair's design file (``regimes`` with the pre-ECO pair, ``leakage`` with
  the ECO pair).
* The hand-made mutants of the delay buffer: the RTL as it stands passes
  ``regimes`` and ``delay``, and the SRAM write gate and the bypass gate
  that read the delay a cycle late are each caught by both.
* The decision-error loop: 18 cycles from x[2n-1] and 17 from x[2n] in
  every partition, on the routed netlists of both pairs.
* The four-state reset check: 13 outputs known from the end of their
  reset in four reset orders; every flop's clear pin held by a tie cell.
* The scan shift through all 4 partition chains and 24 top chains, before
  and after the ECO.
* Flat timing with both copies of the standard-cell Liberty, before and
  after the ECO (section 2).

Sign-off's mutant checks gave 29 of 30 and 20 of 20 at ``branch`` and
``branch_eco``, and 30 of 30 and 20 of 20 at both tops. The survivor is the
write pointer's reset, as before (Design Review, section 5, case 24), whose
reason still holds with the write hold-off (Design Review, section 6).

4 Layouts
=========

Every final DEF and GDS equals that of run 12, built in the working
checkout from the same inputs, byte for byte:

==============  ==============  ==============
Level           DEF MD5         GDS MD5
==============  ==============  ==============
branch          c5fd8fee03eb    02eaa0361517
combiner        0a90bb92e98f    df286ca0d2c0
branch_eco      d5e699273d32    52cdbfcf963d
combiner_eco    0a90bb92e98f    f338170f41f0
==============  ==============  ==============

The top's DEF is the same before and after the ECO, since the ECO changes
the partition alone and the top takes its stream. Every partition pin
stands at its release 1.0.1 position (floorplan check), and the ECO's
frozen check of outline, pins, pin order and placement passed. The
pictures in ``runs/`` were drawn again from these layouts.

5 Outside the checkout
======================

Before the run a marker file was written; after it, every file newer than
the marker was listed, outside the kernel's and the run time's virtual file
systems and the checkout, 3,390 paths. Apart from the run's HOME, where
KLayout wrote its settings folder and Yosys its command history, all of
them came from other work on the machine at the same time: a CI run in
another clone (3,274 paths, with its own temporary HOME), edits, pictures
and commits in the working checkout and its build folder, and the command
runner's job files. No file of the build was written outside the checkout,
and no folder stands at the root of the file system where case 22 of the
design review once wrote.

6 CI
====

``.ci/run`` passed on a fresh clone of 07d1750 with an empty HOME in 273 s,
the mutant probes included (``rtl as it stands passes regimes delay``,
``delay_bypass_late caught by regimes delay``, ``delay_write_late caught
by regimes delay``).
