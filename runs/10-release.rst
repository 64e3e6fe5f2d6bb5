.. ----------------------------------------------------------------------------
.. 10-release.rst
.. Release 1.0: make signoff from a clean clone
.. ----------------------------------------------------------------------------

==========================================
Run 10: Release 1.0 from a Clean Clone
==========================================

``make signoff THREADS=8`` was run in a fresh clone of commit b5f4e4d, the
release commit, with an empty build folder and an empty HOME. It rebuilt
the partition and the top from their sources to GDS, ran the whole sign-off
of each at the release bars (``--release``), ran the project's own checks
on both, then applied the ECO's patch, ran the ECO on the rebuilt partition,
merged the top again, ran the sign-off of both ECO configurations at the
release bars and the own checks on their netlists, and wrote the hand-off
views of all four levels. It ended with exit status 0 after 66 minutes on
15 cores. The verdicts were::

   SIGNOFF PASS branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS combiner: 31 passed; not applicable: frozen, rebuilt, faults
   loop_latency: PASS, reset_x: PASS, check_reset_pins: PASS
   scan_shift: PASS, 4 chains of branch; PASS, 24 chains of combiner
   FLAT TIMING PASS (platform Liberty), FLAT TIMING PASS (kit Liberty)
   SIGNOFF PASS branch_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS combiner_eco: 32 passed; not applicable: rebuilt, faults
   loop_latency: PASS, reset_x: PASS, check_reset_pins: PASS
   scan_shift: PASS, 4 chains of branch; PASS, 24 chains of combiner
   FLAT TIMING PASS (platform Liberty), FLAT TIMING PASS (kit Liberty)

The lock check compared the locked limits, and the record check held every
main figure within 2% of ``runs/signoff.csv``. The final DEF and GDS of
all four levels are byte for byte those of the working build that runs 08
and 09 judged, as the following table shows by the first digits of their
MD5 sums.

=================================  =============  =============
File                               Working build  Clean clone
=================================  =============  =============
``branch/final/final.def``         c57512390a7e   c57512390a7e
``branch/final/final.gds``         8ca4e921815a   8ca4e921815a
``combiner/final/final.def``       ce76bd8be86f   ce76bd8be86f
``combiner/final/final.gds``       25d2ecaa8edf   25d2ecaa8edf
``branch_eco/final/final.def``     76a85668d4f0   76a85668d4f0
``branch_eco/final/final.gds``     4b109b60933c   4b109b60933c
``combiner_eco/final/final.gds``   088eaff18d50   088eaff18d50
=================================  =============  =============

The mutant checks passed at their bars with these survivors: in both
partition configurations the write pointer's reset and ``error_port_valid``
stuck at 1 in the update pairing, and in ``combiner_eco`` the rounding mask
built for s^1 in one partition. After the release, commit 45da68f added a
phase to the ECO's ``leakage`` case that catches the last one: the mutant
check of ``combiner_eco`` on that commit gives 30 of 30 and 20 of 20, and
that of ``branch_eco`` keeps its two partition survivors.
