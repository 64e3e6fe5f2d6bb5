.. ----------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=============
Design Review
=============

1 Scope
=======

The plan was reviewed against the requirements before design work, by
reviewers with no part in it, who worked concrete cases through it. A second
reading of the plan added three cases on resets. Every case below held for
the plan as it then stood and was fixed in the specification. The last column
names the test or run that covers it. Each was run on the design as it
stands, and the runs are listed in ``runs/``.

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The loop was counted from x[2n]. With the update tree shared between
       the tap sets, x[2n-1] reached the last conjugate tap in cycle 19,
       and the reserve made 23 cycles against the limit of 22.
     - Serious
     - Both tap sets are updated in one cycle from the same four products of
       each tap, and the loop is counted from x[2n-1]. It is 18 cycles.
     - ``scripts/loop_latency.py``: 18 cycles on RTL and on the partition's
       netlist. The ``adapt`` bench run checks the update timing cycle by
       cycle.
   * - 2
     - A repeater register added later on an error broadcast pairs e[n] with
       x[2n+1], x[2n] and x[2n-1] inside the hardened partition, and the
       taps adapt to a wrong solution.
     - Moderate
     - The top's loop stages are fixed before the partition is hardened.
       Flat timing on the loop is closed by placement and buffering only.
     - ``adapt`` bench run (taps converge to the model's taps and are read
       back); ``scripts/flat_timing.tcl`` across both levels.
   * - 3
     - One set of clocks and port prefixes for both levels: ``aclk`` and
       ``rx_*`` match nothing in the partition, and the partition's own
       ports had no budget.
     - Moderate
     - Each level has its own clocks and prefixes in its sign-off
       configuration.
     - ``signoff run --early`` at both levels in CI.
   * - 4
     - Asynchronous reset assertion let the AXI slave accept a write into a
       register file already in reset, or clear the address of a request
       in flight at different times.
     - Serious
     - Both resets are asserted and released on an edge of their own clock.
       The reset sequencer blocks the slave before the core logic enters
       reset. A transfer that a reset overtakes gets SLVERR.
     - ``core_reset`` and ``axi_reset`` bench runs, at both ``aclk`` phases,
       each followed by an access in the first cycle after release.
   * - 5
     - One lone valid left main and diversity on opposite symbol parities, so
       a polarization stopped for good.
     - Serious
     - The transport register forwards a valid only when the partner branch
       is valid too. A lone sample is dropped and sets a sticky bit.
     - ``lone`` bench run.
   * - 6
     - A scanned register on ``scan_en`` or ``rst_n`` at the partition pin
       disturbs its own chain during shift.
     - Moderate
     - Only data and configuration ports are registered at the partition
       pin.
     - ``scripts/scan_shift.py`` through every chain of both levels.
   * - 7
     - 16 um\ :sup:`2` a cell underestimated the partition, which would have
       started at 58.7% instead of 54%.
     - Moderate
     - The outline is set from the first synthesis after scan swap.
     - First synthesis record in ``runs/`` and the floorplan check script.
   * - 8
     - The upper SRAM's read pins lie up to 418 um from the mouth of the
       channel, over the 64 fF that an SRAM output may drive.
     - Moderate
     - A channel of about 60 um between the SRAMs holds standard-cell rows,
       with the upper SRAM's read registers and drivers in it.
     - ``scripts/check_floorplan.py`` (rows in the channel) and the
       electrical check of the partition's sign-off.
   * - 9
     - A core reset seen by the slave only at the ``aclk`` edge after the
       register file entered reset, and a one-cycle ``rst_n`` pulse that no
       ``aclk`` edge saw, left a transfer accepted into reset or a read
       waiting for ever.
     - Serious
     - ``core_block`` rises four cycles before the core reset and lasts at
       least eleven cycles. The slave answers a waiting transfer with
       SLVERR when it sees ``core_block``.
     - ``core_reset`` bench run with a one-cycle pulse in mid-transfer.
   * - 10
     - Reset assertion through asynchronous clear pins is untimed, so a
       symbol output or an AXI request could change between clock edges
       while a running neighbour samples it.
     - Serious
     - Every reset acts through the D input of its flops, so assertion is an
       ordinary timed path. No flop has a clear pin driven by logic.
     - Sign-off timing in ``func``; ``scripts/check_reset_pins.py`` on the
       netlists of both levels.
   * - 11
     - After ``aresetn`` alone, a window read from before the reset returned
       its data as the answer to a new read.
     - Serious
     - ``busy`` is kept in the ``clk`` domain, which ``aresetn`` does not
       clear. The slave accepts nothing until ``busy`` is low.
     - ``axi_reset`` bench run with a window read in flight.

3 Later changes
===============

Two changes after the first synthesis altered the plan: two taps per set
instead of three, and the LMS products formed over two cycles by half as
many multipliers. Both were worked through in the same way, and the cases
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Case
     - Severity
     - Outcome
     - Covered by
   * - 12
     - Two errors in consecutive cycles would meet the shared multipliers
       while the second half of the first is still being formed.
     - Serious, if reachable
     - Not reachable: an error is taken only when its symbol stood in the
       read register 14 cycles earlier, and even samples are at least two
       cycles apart, so errors are too. No change.
     - All eleven bench runs, the ``gaps`` run with bursty valids among
       them, and the loop-latency script.
   * - 13
     - With two taps the regressor line and the register map shrink, so a
       write to a word of a third tap must not reach an accumulator.
     - Moderate
     - Words 10, 11, 14 and 15 are reserved: they read as zero and ignore
       writes.
     - ``tapwrite`` and ``registers`` bench runs, which write and read every
       reserved tap word.
