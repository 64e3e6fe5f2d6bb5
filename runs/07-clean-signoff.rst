.. ----------------------------------------------------------------------------
.. 07-clean-signoff.rst
.. make signoff from a clean checkout
.. ----------------------------------------------------------------------------

=======================================
Run 07: Sign-off from a Clean Checkout
=======================================

``make signoff`` was run in a fresh clone of commit d279902 with an empty
build folder and an empty HOME. It rebuilt the partition and the top from
their sources to GDS, ran the whole sign-off of each level, and then the
project's own checks. The first attempt stopped at the top's pin placement,
because the outer make had included the partition's settings and exported
its pin hook into the top's make call; the goals that span both levels now
include no level's settings.

The second attempt ended with exit status 0::

   SIGNOFF PASS branch: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, goals, faults
   SIGNOFF PASS combiner: 30 passed; not applicable: lock, frozen, rebuilt,
     faults
   loop_latency: PASS (1.9 s)
   scan_shift: PASS, 4 chains of branch (2.5 s)
   scan_shift: PASS, 24 chains of combiner (8.2 s)
   FLAT TIMING PASS

The final DEF and GDS of both levels are byte for byte those of the working
build that runs 03 to 06 judged. The lock check had nothing to compare in
the clone, which holds no locked folder beside it; it passes in the working
checkout. The whole run took 29.5 minutes on 15 cores.
