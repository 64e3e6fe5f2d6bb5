.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Slacks are
at the slow corner for setup and at the fast corner for hold, from the
flow's own timer unless the stage column says sign-off. Area is the
standard-cell and macro area of the level. A dash means the figure does not
exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
     - Record
   * - 01
     - branch
     - 0591666
     - Synthesis, 2 to 4 taps
     - see record
     - -
     - -
     - -
     - -
     - see record
     - ``01-first-synthesis.rst``
   * - 02
     - branch
     - 6e6c229
     - Placement, 3 taps
     - +0.262
     - 0
     - -0.27 (ideal clock)
     - -
     - -
     - 456,117
     - ``02-branch-placement.rst``
   * - 03
     - branch
     - 60e55f9
     - Sign-off, SIGNOFF PASS
     - +0.358
     - 0
     - +0.058
     - 0
     - 0
     - 252,637 + 115,041
     - ``03-branch-route-signoff.rst``
   * - 04
     - combiner
     - f22216c
     - Sign-off, all but record
     - +0.447
     - 0
     - +0.042
     - 24 tracks at global route
     - 0
     - 407,436 + 4 partitions
     - ``04-top-route-signoff.rst``
   * - 05
     - both
     - 18e9966
     - Own checks on final netlists
     - +0.394 (flat)
     - 0
     - +0.042 (flat)
     - -
     - -
     - -
     - ``05-own-checks.rst``
   * - 06
     - combiner
     - 9e1a4aa
     - Sign-off, SIGNOFF PASS
     - +0.447
     - 0
     - +0.042
     - 24 tracks at global route
     - 0
     - 407,436 + 4 partitions
     - ``04-top-route-signoff.rst``
   * - 07
     - both
     - d279902
     - make signoff, clean checkout
     - +0.358 / +0.447
     - 0
     - +0.058 / +0.042
     - -
     - 0
     - as runs 03, 06
     - ``07-clean-signoff.rst``
   * - 08
     - branch
     - 965c13e
     - Sign-off, SIGNOFF PASS
     - +0.336
     - 0
     - +0.064
     - 1 track at global route
     - 0
     - 254,822 + 115,041
     - ``08-liberty-margins.rst``
   * - 08
     - combiner
     - 965c13e
     - Sign-off, SIGNOFF PASS
     - +0.721
     - 0
     - +0.078
     - 28 tracks at global route
     - 0
     - 415,755 + 4 partitions
     - ``08-liberty-margins.rst``
   * - 08
     - both
     - 965c13e
     - Flat timing, both Liberty copies
     - +0.586 / +0.239 (flat)
     - 0
     - +0.065 / +0.024 (flat)
     - -
     - -
     - -
     - ``08-liberty-margins.rst``
   * - 09
     - branch_eco
     - ce740dc
     - ECO, sign-off, SIGNOFF PASS
     - +0.149
     - 0
     - +0.064
     - -
     - 0
     - 283,576 + 115,041
     - ``09-eco.rst``
   * - 09
     - combiner_eco
     - 984f026
     - ECO, sign-off, frozen check failed
     - +0.721
     - 0
     - +0.078
     - -
     - 0
     - 415,755 + 4 partitions
     - ``09-eco.rst``
   * - 09
     - both ECO
     - 984f026
     - Flat timing, both Liberty copies
     - +0.280 / +0.024 (flat)
     - 0
     - +0.065 / +0.024 (flat)
     - -
     - -
     - -
     - ``09-eco.rst``
   * - 10
     - all four
     - b5f4e4d
     - make signoff from a clean clone, release bars, SIGNOFF PASS at
       every level
     - as runs 08, 09
     - 0
     - as runs 08, 09
     - -
     - 0
     - as runs 08, 09
     - ``10-release.rst``
   * - 11
     - all four
     - 2ca60e0
     - make signoff from a clean clone with no build folder, release bars,
       SIGNOFF PASS at every level; ECO RTL equivalence step undecided
     - as runs 08, 09
     - 0
     - as runs 08, 09
     - -
     - 0
     - as runs 08, 09
     - ``11-release-1.0.1.rst``
   * - 12
     - branch, combiner
     - fe51b47
     - Power trials t1 to t4 on routed partitions, equivalence trials of the
       delay buffer, then both levels and both ECO levels to sign-off
       (figures recorded)
     - branch +0.297, combiner +0.543
     - 0
     - branch +0.095, combiner +0.087
     - -
     - 0
     - branch 254,491; combiner 410,740
     - ``12-power-recovery.rst``
   * - 13
     - all four
     - 07d1750
     - make signoff from a fresh clone with no build folder, release bars,
       SIGNOFF PASS at every level with the power goals met; ECO RTL
       equivalence step undecided
     - branch +0.297, combiner +0.543, branch_eco +0.175
     - 0
     - branch +0.095, combiner +0.087
     - -
     - 0
     - as run 12; branch_eco 280,824
     - ``13-release-1.1.rst``
   * - 14
     - all six
     - fe51b47
     - Spare groups in the base of both levels, the metal-only ECO of
       ``CONTROL.skip_large`` (route step tried three ways), power recovery
       in the top, all six levels to sign-off (figures recorded)
     - branch +0.353, combiner +0.610, branch_eco +0.276, branch_meco
       +0.278
     - 0
     - branch +0.064, combiner +0.111
     - -
     - 0
     - branch 260,120; combiner 418,836; branch_eco and branch_meco
       287,940
     - ``14-spares-and-metal-eco.rst``
   * - 15
     - all six
     - cdc9882
     - Clean rebuild of release 1.2 from a fresh clone (third try, two lost
       with the machine): SIGNOFF PASS at all six levels, layouts equal to
       run 14's; exit status 2 for the two undecided ECO equivalence jobs
     - as run 14
     - 0
     - as run 14
     - -
     - 0
     - as run 14
     - ``15-release-1.2.rst``
   * - 16
     - combiner, both ECO tops; all six
     - 7f1afd4, b849312
     - The top's clock buffers sized to their load: sign-off of the three
       tops recorded in the working checkout, the top's own logic 23.073
       and 23.079 mW; clean rebuild of release 1.2.1 from a fresh clone,
       SIGNOFF PASS at all six levels, exit status 2 for the two undecided
       ECO equivalence jobs
     - combiner +0.524
     - 0
     - combiner +0.101
     - -
     - 0
     - combiner 417,974
     - ``16-release-1.2.1.rst``
   * - 17
     - all six
     - 3e41704 to 33d73c8
     - Metal fill in fixed tiles and Activ and GatPoly fill in the stream;
       density trials with the kit's deck, the top's fill tuned against its
       own power, critical and port nets kept clear of fill after flat
       timing with the kit's Liberty failed on the first fill; sign-off of
       ``branch`` and ``combiner`` with the fill in the working checkout
       (SIGNOFF PASS, density passing at the top)
     - branch +0.353, combiner +0.524 (sign-off, fill left out)
     - 0
     - branch +0.064, combiner +0.101
     - -
     - 0
     - as run 16
     - ``17-fill.rst``
   * - 18
     - all six
     - 6908c3c
     - Clean rebuild of release 1.3 from a fresh clone: SIGNOFF PASS at all
       six levels at the release bars, density passing at the three tops;
       flat timing and power with the fill passing; exit status 2 for the
       two undecided ECO equivalence jobs (6,197 s)
     - branch +0.353, combiner +0.524, branch_eco +0.276, branch_meco
       +0.306 (sign-off); flat with fill +0.388, kit +0.061
     - 0
     - branch +0.064, combiner +0.101; flat with fill +0.082, kit +0.061
     - -
     - 0
     - as run 16
     - ``18-release-1.3.rst``
   * - 19
     - branch_150, combiner_150
     - 6ab3c5c
     - Baseline of the 150 MHz grade with the RTL unchanged: synthesis and
       placement in the released outlines; the partition starts at 57.1%
       and fails the floorplan check
     - placed, func: branch_150 +0.020 (kit -0.223), combiner_150 +0.188
       (kit -0.004)
     - kit -2.066, -0.006
     - -
     - -
     - -
     - partition 57.1% of 665,350 core
     - ``19-grade-150-baseline.rst``
   * - 20
     - branch_150, combiner_150
     - defc95b
     - Closure trials of the grade to GDS (derived outline, 4x/8x clock
       trees sized to their load, transition limits, setup margins); whole
       sign-off with ``--record`` in the working checkout: SIGNOFF PASS at
       both, density passing at the top; flat timing with the fill passing;
       the top's own power over its bound
     - branch_150 +0.427, combiner_150 +0.502 (sign-off); flat with the
       fill +0.336, kit +0.052
     - 0
     - +0.073, +0.109; flat with the fill +0.058
     - 0
     - 0
     - partition core 703,170; die 3,916,500
     - ``20-grade-150-closure.rst``
   * - 21
     - combiner, combiner_eco, combiner_meco, combiner_150
     - 7ac044e
     - The top laid out anew from the repaired RTL (reset synchronizers
       cleared at once, phase loop rounded to nearest), every partition
       rebuilt to its earlier MD5; whole sign-off in the working checkout:
       SIGNOFF PASS at all eight levels, the tops recorded with
       ``--record``
     - combiner +0.463 (sign-off), flow +0.039
     - 0
     - combiner +0.110 (sign-off), flow +0.036
     - 0
     - 0
     - combiner cells 420,366
     - ``21-reset-loop-repair.rst``
   * - 22
     - combiner, combiner_eco, combiner_meco, combiner_150
     - eeea57f
     - The top's placement density target 0.70 in place of 0.62, for its
       own power with the fill; trials at 0.66 and 0.70 and of the sink
       clustering diameter; the grade's top keeps 0.62 (at 0.70 one net
       had partial parasitics); whole sign-off of the four tops in the
       working checkout: SIGNOFF PASS
     - combiner +0.512 (sign-off); flow -0.002 on ``scan_en`` (flow
       constraints only)
     - 0
     - combiner +0.110 (sign-off)
     - 0
     - 0
     - combiner cells 419,703
     - ``22-top-placement-density.rst``
   * - 23
     - all eight levels
     - 3526309
     - Whole ``make signoff`` from an empty build folder in the working
       checkout: SIGNOFF PASS at all eight levels, every final DEF and GDS
       equal to runs 21 and 22
     - combiner +0.512 (sign-off)
     - 0
     - combiner +0.110 (sign-off)
     - 0
     - 0
     - combiner cells 419,703
     - ``23-rebuild.rst``
   * - 24
     - combiner_150
     - 8eb3e2a
     - The grade's top with its die held at 2,800.32 x 1,398.60 um and a
       placement density target of 0.70; trials at 0.75 and 0.80 and on
       the derived die (sign-off's extraction left one load of a net
       unannotated there); sign-off with ``--record`` in the working
       checkout: SIGNOFF PASS
     - combiner_150 +0.548 (sign-off)
     - 0
     - combiner_150 +0.073 (sign-off)
     - 0
     - 0
     - combiner_150 cells 429,350
     - ``24-grade-top-die-density.rst``
