.. ----------------------------------------------------------------------------
.. 11-release-1.0.1.rst
.. Release 1.0.1: make signoff from a clean clone, with no build folder
.. ----------------------------------------------------------------------------

===============================================
Run 11: Release 1.0.1 from a Clean Clone
===============================================

1 The run
=========

``make signoff THREADS=8`` was run in a fresh clone of commit 2ca60e0, the
release commit, with no ``build`` folder or link when make started, an
empty HOME (a new folder outside the checkout) and an environment that held only
PATH, HOME, the kit's and the flow's folders and the Python with KLayout.
It rebuilt the partition and the top from their sources to GDS, ran the
whole sign-off of each at the release bars (``--release``) and the
project's own checks on both, ran the ECO on the rebuilt partition and
merged the top again, ran the sign-off of both ECO configurations at the
release bars and the own checks on their netlists, wrote the hand-off views
of all four levels and ended with the ECO's equivalence chain
(``make eco-equivalence``). It took 60 minutes on 15 cores and ended with
exit status 2, set by the last job of that chain, which is undecided
(section 4). Everything before it passed. The verdicts were::

   SIGNOFF PASS branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults
   loop_latency: PASS, reset_x: PASS, check_reset_pins: PASS, 2 netlists
   scan_shift: PASS, 4 chains of branch; PASS, 24 chains of combiner
   FLAT TIMING PASS (platform Liberty), FLAT TIMING PASS (kit Liberty)
   SIGNOFF PASS branch_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults
   loop_latency: PASS, reset_x: PASS, check_reset_pins: PASS, 2 netlists
   scan_shift: PASS, 4 chains of branch; PASS, 24 chains of combiner
   FLAT TIMING PASS (platform Liberty), FLAT TIMING PASS (kit Liberty)
   hand-off views of all four levels written and read back
   eco-equivalence-layout: equal (exit 0)
   equivalence_synth (frozen): equal (exit 0)
   equivalence_synth (ECO): undecided (exit 2), 95 compare points open

The lock check compared the locked limits, and the record check held every
main figure within 2% of ``runs/signoff.csv`` at all four levels, the
partition benches' power figures among them (re-recorded for 1.0.1, since
the partition's bench is now its own testbench).

2 Layouts
=========

The layouts did not change. The final DEF and GDS of all four levels equal
those of run 10 (release 1.0) byte for byte, as the first digits of their
MD5 sums show.

=================================  =============  =============
File                               Run 10         Run 11
=================================  =============  =============
``branch/final/final.def``         c57512390a7e   c57512390a7e
``branch/final/final.gds``         8ca4e921815a   8ca4e921815a
``combiner/final/final.def``       ce76bd8be86f   ce76bd8be86f
``combiner/final/final.gds``       25d2ecaa8edf   25d2ecaa8edf
``branch_eco/final/final.def``     76a85668d4f0   76a85668d4f0
``branch_eco/final/final.gds``     4b109b60933c   4b109b60933c
``combiner_eco/final/final.gds``   088eaff18d50   088eaff18d50
=================================  =============  =============

The partition's timing views are written one corner to a session. In this
run the clock-to-output arcs of the views were 1.89 to 4.28 ns at the slow
corner, 1.16 to 2.70 ns at the typical one and 0.76 to 1.75 ns at the fast
one, so the fast view does not carry the slow corner's delays.

3 Files outside the checkout
============================

Before the run a marker file was written; after it, every file on the root
file system newer than the marker was listed, outside the kernel's and the
run time's virtual file systems and the checkout, 3,793 paths in all. They fall into
these groups:

* Written by other work on the machine at the same time, not by the run:
  a CI run in another clone, with a temporary HOME of its own, the
  equivalence trials of section 4 in another checkout's build folder, the
  run script's own logs, and the shell's job files.
* Written by tools into the run's HOME: KLayout's settings folder
  (``.klayout``) and Yosys's command history (``.local/state/yosys``).
* Caches of the machine, written on the first use after it was set up: the
  system Python's byte code of the KLayout module in its installed folder,
  fontconfig's cache and Qt's runtime folder.

No file of the build was written outside the checkout: the folder at the
root of the file system that case 22 of the design review wrote into does
not exist, and the partition's two equivalence jobs wrote their work and
``result.txt`` under ``build/branch/equivalence`` and
``build/branch/equivalence_final``. A second call,
``make DESIGN=branch THREADS=8 equivalence``, in the same clone with the
same environment printed nothing, exited 0 and left both ``result.txt``
files with their times of the first call, so neither job ran again.

The other expansions of a build path in ``Makefile`` and ``tools/*.mk``
were read for the same fault: the remaining ``realpath`` calls (the ECO's
gate-to-gate job) are expanded when their recipe runs, ``abspath`` does
not depend on the folder's existence, and the ``wildcard`` calls of the
top's settings read the partition's views, which an earlier make call has
written.

4 The ECO's equivalence chain
=============================

``make eco-equivalence`` runs three jobs, each with its own folder under
``build/``:

1. ``eco-equivalence-layout``: the ECO's synthesis netlist against the
   routed ECO netlist, gate to gate, registers paired, scan held off.
   Equal (exit 0) in seconds. On a copy in which one NAND2 of the routed
   netlist was made an AND2, the same job found them not equal (exit 1)
   and named that gate.
2. ``equivalence_synth`` of the frozen partition: the frozen RTL against
   the frozen synthesis netlist, with that synthesis's stages. Equal
   (exit 0) in about 20 seconds; its certificate is kept as a hint for
   the third job.
3. ``equivalence_synth`` of the ECO: the patched RTL against the ECO's
   synthesis netlist, with the ECO synthesis's stages, the frozen
   synthesis's stages and the frozen certificate as hints, for 1,200 s on
   four threads. Undecided (exit 2): 95 compare points were left, and
   the job named the first eight, the data pins of bits 6 to 13 of the
   FIR tap product ``u_fir.tap_i[1]``, which the ECO does not change.

The chain from the routed ECO netlist to the patched RTL is therefore not
closed by the project's own proof, and the third step stays listed
(``signoff/pending``, README section 4). Sign-off's own equivalence and RTL
checks of the ECO netlist pass. The following trials of the third job were
run beside and after the release run, on the same inputs, to find what
it lacks:

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Hints
     - Budget
     - Result
   * - The ECO synthesis's stages alone
     - 600 s
     - Undecided, 726 points open; the job's own ladder of the stages
       leaves points open
   * - As in ``make signoff``
     - 3,000 s
     - Undecided, 96 points open, the first at bit 5 of the same product
   * - As in ``make signoff``, the frozen stages without their guide file
     - 1,200 s
     - Undecided, 726 points open, as with the ECO's stages alone
   * - The ECO synthesis's stages and the frozen certificate
     - 1,200 s
     - Undecided, 726 points open
   * - The ECO synthesis's stages, its guide file naming the ``sums``
       netlist as a middle step too
     - 1,200 s
     - Undecided, 726 points open
   * - The ECO synthesis's stages, its guide file naming six middle
       netlists from ``words`` to ``mapped``
     - 1,200 s
     - Undecided, 726 points open
   * - As in ``make signoff``, with the frozen guide file's middle
       netlists renamed so that both ladders are taken
     - 1,200 s
     - Undecided, 726 points open
   * - The frozen stages and the frozen certificate, without the ECO
       synthesis's stages
     - 1,200 s
     - Undecided, 726 points open
   * - As in ``make signoff``, on ten threads in place of four
     - 1,200 s
     - Undecided, 96 points open

With the frozen stages given as well, the job reported that it did not
take the ECO synthesis's ladder, since both folders' guide files name
middle netlists of the same names. The frozen stages with their guide file
close all but about a hundred points; without that file, or without the
frozen stages, 726 stay open, as with the ECO's stages alone, so the ECO
synthesis's own ladder is what fails on the tap products. Guide files
written by hand, with more middle netlists or with both ladders taken, did
not help either (hints are not believed, so such files may be tried
freely). More time or more threads did not shrink the open set. The third job's settings were left as they are,
since no trial decided it.

5 Tests
=======

The mutant checks of the sign-off runs gave 29 of 30 and 20 of 20 for
``branch`` and ``branch_eco``, 30 of 30 and 20 of 20 for ``combiner`` and
``combiner_eco``. The mutant ``error_port_valid`` stuck at 1 in the update
pairing was drawn among the control mutants of both partition
configurations and caught by the partition testbench's ``adapt`` run,
which withholds one error from ``h_main`` at its pairing cycle. The one
survivor of each partition configuration is the write pointer's reset
stuck off, which no output can show (Design Review, section 5, case 24).

CI (``.ci/run``, an empty environment and HOME) passed on a fresh clone of
the same commit in 307 s.
