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
reading, and concrete cases were worked through it. A second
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
       ordinary timed path. Only the four flops of the two reset
       synchronizers have their clear pins driven, each pair by its own
       port, and their outputs reach D inputs alone.
     - Sign-off timing in ``func``; ``scripts/check_reset_pins.py`` on the
       netlists of both levels, which fails on a synchronizer flop tied
       high or cleared by the other port.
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

4 Tap-leakage ECO
=================

The leakage of the conjugate taps, taken after sign-off as an ECO on the
partition, was reviewed in the same way. Cases were worked through the
ECO's specification, model and RTL, and wrong implementations were run
against its tests. Cases 14 to 18 were raised before
the change was written, and 19 to 21 came from the review. The cases are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - ``registers`` writes all ones to every word of a window and expects
       the reserved words to read 0. After the ECO word 3 reads the field,
       so the run fails on the ECO's RTL.
     - Moderate
     - ``registers`` changes with the ECO: its all-ones pass expects 0xF
       in word 3, and the run writes ``LEAK`` back to 0.
     - ``registers`` run of the ECO configurations.
   * - 15
     - A change of the model, the cases, the testbench or the
       specification in the tree makes the frozen design's bench, and CI,
       run new expectations against the frozen RTL.
     - Serious
     - Every such change is in the ECO's patch, which is applied to a copy
       of the tree. The frozen configurations keep their own cases.
     - CI runs the bench, coverage and mutants of both the frozen and the
       ECO configurations.
   * - 16
     - ``acc >>> 0`` at a shift of 0 replaces each conjugate tap by one
       update step, so image rejection never converges.
     - Serious
     - The leakage is 0 when the field is 0. With the field at 0 the eleven
       earlier cases are unchanged.
     - ``leakage`` run (a phase with s = 0 and adaptation on), and the
       earlier runs on the ECO's RTL.
   * - 17
     - A cone copied from a fresh netlist has no buffering, and each field
       bit drives every shifter's selects, against the fanout limit of 8.
     - Serious
     - The ECO round repairs design rules, setup at slow and hold at fast,
       the new scan hops in shift included, before routing.
     - ECO record in ``runs/``, sign-off of ``branch_eco``.
   * - 18
     - With no traffic while adaptation is off and the field is nonzero,
       either choice of gating the leakage passes the tests, whatever the
       specification says.
     - Moderate
     - The specification ties the leakage to the update. The ``leakage``
       run holds the conjugate taps with ``adapt_g`` off and s = 3 while
       errors arrive.
     - ``leakage`` run; a leakage acting with ``adapt_g`` off fails it.
   * - 19
     - A version that saturates acc + step first and then subtracts the
       leakage passed all twelve runs (G0 at 0x7FFF, s = 1, step +4,096
       reads 0x400F by the specification and 0x4000 so).
     - Moderate
     - A phase of ``leakage`` drives taps written at 0x7FFF and 0x8000
       past their rails at s = 1 and 2 with full-scale steps.
     - ``leakage`` run; the saturate-twice version fails it.
   * - 20
     - Only four shift values acted in an update, so s = 1 acting as off,
       or s = 8 to 14 acting as s - 1, passed every run.
     - Low
     - A phase of ``leakage`` lets the leakage act alone for 16 updates at
       every shift from 1 to 15 and reads the taps back.
     - ``leakage`` run; both wrong versions fail it.
   * - 21
     - The change adds an operand to the accumulator's sum, which was the
       partition's worst internal path, and the plan gave no figure for it.
     - Low
     - The plan gives the synthesis figures before and after, and the ECO
       record the timing of the layout.
     - The plan as the ECO patches it, section 11.1; ECO record in
       ``runs/``.

5 Release review
================

The release was rebuilt as a new user would build it, from a fresh clone
with no build folder and an empty HOME, and its reports were read again.
The faults found are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - With no build folder when ``make signoff`` starts, the partition's
       two equivalence jobs ran in ``/branch/`` at the root of the file
       system, because their folder was looked up when make read its
       rules. Their result files were never written in the checkout, so
       the jobs ran again on every call.
     - Moderate
     - Each job looks up its folder when it starts, and stops if the build
       folder is missing.
     - Run 11: a fresh clone with no build folder, after which nothing was
       written outside the checkout, and a second make call ran no job.
   * - 23
     - ``error_port_valid`` stuck at 1 in the update pairing survived every
       mutant run of the partition. The top sends an error for every symbol
       that a running partition holds, and the partitions are reset one
       cycle after the top, so a symbol whose error the top's reset clears
       is cleared too. No stimulus at the block's ports leaves a symbol
       without its error.
     - Low
     - The specification states that such a symbol gives no update. The
       partition gets a testbench of its own, driven at its ports, whose
       ``adapt`` run holds one error off ``h_main`` at its pairing cycle.
     - The partition's ``adapt`` run; the mutant checks of ``branch`` and
       ``branch_eco`` catch the mutant (CI and run 11).
   * - 24
     - The write pointer's reset, stuck off, survives every mutant run.
     - None
     - No change. Reads address the SRAMs relative to the write pointer,
       and the fill count, which the reset and every ``DELAY`` write clear,
       returns zero until D samples have been written since then. A pointer
       that starts at p instead of 0 writes and reads the same samples at
       addresses moved by p, so no output differs. The survivor stays
       listed for that reason.
     - The argument alone. No test can show the difference.
   * - 25
     - The project's own equivalence job of the ECO's routed netlist
       against the patched RTL had no answer within an hour. That netlist
       holds cones of two syntheses, so neither synthesis's stages guide
       the whole proof.
     - Moderate
     - The chain is run in two steps by ``make signoff``: the ECO's
       synthesis netlist against the routed ECO netlist, gate to gate, which
       passes in seconds, and the patched RTL against that synthesis
       netlist, with its own and the frozen synthesis's stages as hints.
       The second step is still undecided, on FIR tap products that the
       ECO does not change, and stays listed.
     - Run 11; the gate-to-gate job fails on a netlist with one gate
       changed.

6 Release 1.1 review
====================

Release 1.1 lowers the partition's power at the workload (specification,
section 8.1) and reopens the frozen RTL to do it, so its plan was reviewed
before the work, by reading. The work added five
faults of its own. Case 24 was checked again against the changed delay
buffer: the writes are held off by the delay alone, never by the write
pointer, so a pointer that starts at p still writes and reads the same
samples at addresses moved by p, and the reason given there still holds.
The cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - The top's own logic draws 122.20 - 4 x 24.76 = 23.18 mW. With each
       partition at 22.28 mW, a block target of 90% needs 2.32 mW from
       the top's own logic, whose stages after capture are already gated
       once per symbol.
     - Serious
     - The block goals are derived from the partition goals with the
       top's own figure held (112.30 and 114.38 mW), and that figure must
       not rise.
     - The ``power_mw`` goals of all four configurations; the top's own
       split before and after in runs 12 and 13.
   * - 27
     - The error port, the store entries, the products, the accumulators,
       every FIR stage and the configuration registers already load once
       per sample or symbol, so a symbol-rate lever gives nothing and the
       target rested on the SRAM writes alone.
     - Serious
     - The second lever is the registers that load while their value is
       unused, found in the per-instance report: the bypass and
       previous-sample registers while the delay is 2 or more, and the
       memory read registers while it is below 2.
     - The per-instance split by group before and after (run 12); the
       ``regimes`` case.
   * - 28
     - Cloning a clock gate toward its flops adds clock pins and wire to
       the ungated trunk, and the clock tree does not exist at placement,
       where the plan judged its levers.
     - Serious
     - Every lever is judged on a routed partition by sign-off's power
       check alone. The tree's trunk and gated subtrees are measured
       (``scripts/power_split.py``). The trunk held chains of single-load
       repeaters at the fixed 160 um distance, which is dropped. The
       gates stay by their flops: the trunk wire that serves the gates of
       low duty is about 280 fF, under 0.06 mW.
     - Run 12: trunk and subtree capacitance and buffer count of each
       routed trial.
   * - 29
     - A shorter reset tree frees no slack on another path, and the
       kit-Liberty flat setup margin after the ECO was 24 ps in run 09.
     - Serious
     - The reset tree is left as released.
     - Flat timing with both Liberty copies before and after the ECO
       (run 13).
   * - 30
     - With the bypass and previous-sample registers gated at a delay of
       2 or more, a ``DELAY`` write from 4 to 1 must still give the sample
       before at the first non-zero output. A gate condition that reads
       the delay a cycle late keeps a stale word.
     - Serious
     - Every gate condition takes the delay of the sample's own cycle.
       The ``regimes`` case, made in the model first, changes the delay
       in all six directions between 0, 1 and 2 or more, at full rate and
       in bursts; the locked ``delay`` case never goes from 1 to 0.
     - The ``regimes`` case; two hand-made mutants in which the SRAM
       write gate and the gate of the bypass and previous-sample registers
       read the delay a cycle late fail both ``regimes`` and ``delay``
       (``sim-mutants``, in CI and the own checks). A late gate of the
       memory read registers cannot be told apart, since the first SRAM
       word that is used comes two samples or more after the change.
   * - 31
     - With the changed netlist, the pin placer moved 101 of the 168
       partition pins inside their groups, while the pins must stay where
       the top and the ECO expect them.
     - Serious
     - The pins are placed from a file generated from the release 1.0.1
       layout.
     - The floorplan check's ``pin positions`` line, which failed on the
       layout with moved pins.
   * - 32
     - The locked ``delay`` case keeps the reset taps, which weight only
       the odd samples, so a wrong even sample from the delay buffer
       cannot show in its outputs.
     - Moderate
     - The locked case stays as it is. The ``regimes`` case weights both
       direct taps and a conjugate tap, so every sample moves an output.
     - The ``regimes`` case.
   * - 33
     - The sign-off bench takes twelve runs at most, and the ECO's
       configurations already list twelve, so ``regimes`` does not run at
       ``branch_eco`` and ``combiner_eco``.
     - Low
     - None in this release. The ECO changes no line of the delay buffer,
       and its netlist is proved equal to the ECO synthesis netlist gate
       to gate.
     - ``regimes`` at ``branch`` and ``combiner`` only; listed in README
       section 4.
   * - 34
     - A clock gate of its own for the previous-sample register, open at a
       delay of exactly 1, left the flow's equivalence job of the
       partition's synthesis netlist undecided, with 728 compare points
       open after 300 s, the SRAM read address among them.
     - Serious
     - The previous-sample register shares the bypass register's gate,
       open while the delay is below 2. The job is then equal in under a
       minute.
     - The partition's equivalence jobs in every ``make signoff`` (run
       13), and the synthesis trials of run 12.
   * - 35
     - The tree without a fixed repeater distance reaches the partition's
       registers 0.25 ns sooner at the slow corner. On those views the top
       had one late path after its tree, and the repair that followed put
       0.34 mW of buffers on the sample buses, so the top's own logic drew
       23.21 mW against 23.18 mW.
     - Low
     - None in release 1.1. Delay cells beside the partition's clock port
       restored the insertion delay of release 1.0.1 and brought the top's
       own logic to 23.13 mW, but the ECO partition then missed flat setup
       with the kit's Liberty by 0.066 ns, so they were withdrawn. Release
       1.2 recovered power on the top's paths with slack to spare (23.175
       mW at the base top, 23.181 mW at the ECO tops), and release 1.2.1
       sizes the top's clock buffers to their load (23.073 and 23.079 mW).
     - Runs 12 to 16; sign-off's power check with the top's per-instance
       file (run 16).

7 Release 1.2 review
====================

Release 1.2 adds spare cells to the base of both levels and makes the
change ``CONTROL.skip_large`` as a metal-only ECO of the partition
(specification, section 12). Its plan was reviewed before the work, by
reading, in one round. The cases are given in the following table, and the
work added the three after them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - One tie-high and one tie-low cell a group would tie about 26 spare
       inputs, 13 or more to a net, above the kit's fanout limit of 8,
       which sign-off's electrical check applies and which dont_touch keeps
       the repair from mending.
     - Serious
     - Each group has one tie-high cell for 6 pins and three tie-low
       cells for 21, at most 8 a cell.
     - Sign-off's electrical check at all six configurations (runs 14 and
       15). The largest spare tie fanout is 8 at both levels, before and
       after the metal-only ECO (``scripts/spare_map.py``).
   * - M2
     - A dont_touch spare flop stops the tree builder. Spares placed before
       the stitch join chains with their clock tied low and break the
       flush, and spares placed after it are scan flops on no chain, which
       the flow's scan and clocked-pin checks report.
     - Serious
     - Spares are placed after the stitch under the prefix ``spare_``.
       Spare flops are locked in place, not dont_touch. The stitch, the
       placement gate, the floorplan check and the tap-leakage ECO's chain
       count exempt the prefix, and the floorplan check fails a spare flop
       whose clock, scan input, scan enable or reset is not held. The
       tap-leakage ECO sets dont_touch on spares again after its repair.
     - The flows through the tree at both levels and the tap-leakage ECO
       in CI and ``make signoff``; the scan flush of all three pairs; the
       equivalence jobs, which let the unloaded spare flops off and say
       so. The placement gate and the floorplan check were seen to fail on
       a spare prefix that matches nothing and on a spare flop with an
       open clock pin.
   * - M3
     - The tap-leakage ECO's route step runs detailed routing over the
       whole database, repairs antennas with new diodes and places fill
       again, so held wiring would move and a new fault would have no
       remedy. Its frozen-table step also writes the tap-leakage ECO's
       table, whose except list would waive any base change.
     - Serious
     - The metal-only ECO has an edit step and a route step of its own.
       The route step holds every unchanged net as fixed wiring and routes
       only the changed nets, and a new net that breaks the antenna rule
       takes a spare diode. ``branch_meco`` has its own frozen table with
       no except list.
     - Sign-off's ``[frozen]`` check of ``branch_meco``; the record's
       count of nets routed anew and held nets moved (none); the
       layer-by-layer GDS comparison, which shows no change below Metal1;
       flat timing with both Liberty copies after the ECO (run 14).
   * - M4
     - The ``registers`` case writes 0xFFFFFFFF to ``CONTROL`` and expects
       0xFF3, so it fails once bit 12 reads back, and the new case as a run
       of its own would be a thirteenth, which sign-off refuses.
     - Serious
     - The patch regenerates ``registers`` at both levels, and the new case
       runs after the leakage case in the ``leakage`` run of both
       testbenches. The locked cases stay as they are.
     - Sign-off's bench at ``branch_meco`` and ``combiner_meco``;
       ``signoff lock``.
   * - M5
     - The error port register holds the error in cycles 14 and 15, and the
       adapt enables are read in cycle 16. A model that reads
       ``skip_large`` in cycle 16 needs the flag carried two more cycles,
       and a netlist that gates the pairing in cycle 14 disagrees with it
       on a ``CONTROL`` write in cycle 15.
     - Serious
     - The bit is read in cycle 14 with the error and clears the pairing.
       The model follows, and the new case writes ``CONTROL`` in each cycle
       from 12 to 16 of a large-error symbol.
     - The new case at ``branch_meco`` and ``combiner_meco``; sign-off's
       mutant checks there; eight hand-made mutants (the bit ignored, read
       in cycle 15 or 16, one part only, wrong bounds), each of which fails
       the new case.
   * - M6
     - Spare groups whose grid place fell on an SRAM were dropped, which
       left the logic in the channel between the SRAMs 233 um from the
       nearest group.
     - Moderate
     - A grid place on an SRAM moves to its edge, and one that lands within
       half a pitch of a placed group is dropped. Three groups now stand in
       the channel, and every cell is within 111 um of a group.
     - ``scripts/spare_map.py`` on the final layouts (run 14).
   * - M7
     - Held under dont_touch alone, two unchanged nets (a clock leaf and a
       signal) were moved by the router to make way for the new ones.
     - Serious
     - The held nets are fixed wiring during the route step. The router
       then finds no way into some spare pins past the held wiring, so
       such a spare is set aside and the edit is made again without it.
     - The route step's record of held nets moved (none) and of spares set
       aside (run 14).
   * - M8
     - The output pins of three spare multiplexers and one spare inverter
       that the edit took were covered by the base's wiring, so a later
       change may find a group's multiplexer unusable.
     - Low
     - None in this release. The edit takes the next nearest spare, at the
       cost of longer new nets.
     - Run 14; listed in README section 4.


8 Release 1.3 review
====================

Release 1.3 adds metal and active fill to both levels and changes nothing
else (specification, section 13). Its plan was reviewed before the work, by
reading, and the cases D1 to D5 were raised then. The work added D6 to D9.
The cases are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's Metal1 is 25.78% of its area, and the row-free area cannot
       hold the missing 348,000 um2. The platform's example fill asks for
       Metal1 shapes that need 4 um between the rails, which leave 3.34 um,
       so the locked density check fails at all three tops.
     - Serious
     - Each level has its own fill rules from the kit's (fill 0.42 um from
       wires, 1 to 5 um wide), with Metal1 shapes 2 um high that fit
       between the rails over filler cells. With the partitions filled to
       45% on Metal1, the merged top reaches 38.6% without Metal1 fill of
       its own, so the top draws none.
     - The density tables of runs 17 and 18 (the kit's deck on both
       levels); sign-off's density check at the three tops.
   * - D2
     - Sign-off's extraction leaves fill out, so its slack, slew,
       capacitance and power describe the unfilled block, and grounded
       fill alone does not bound hold.
     - Moderate
     - Sign-off's parasitics of the filled partition equal the unfilled
       ones (run 17, section 6). Flat timing runs on four extractions of
       the router's extractor: the fill left out, as the extractor draws
       it, tied to ground, and floating, reduced node by node
       (``scripts/fill_parasitics.tcl``), each with both Liberty copies.
       The fill keeps clear of the nets of paths within 0.45 ns (D6).
     - ``tools/flat_fill.mk`` at the three pairs (run 18).
   * - D3
     - The top's own logic has 0.10 mW of room, and fill lies beside every
       wire of its clock tree and data paths.
     - Serious
     - Clock wires keep twice the spacing to fill on their layer, and at
       the top no fill lies on the layer above or below them. The top's
       fill keeps 0.7 to 1.0 um from wires and lies sparser than the
       partition's. Port nets of both levels keep clear of fill (D7).
     - The power trials of run 17 (the rise fell from +0.335 to +0.069 mW)
       and ``tools/fill_power.mk`` at all six levels (run 18).
   * - D4
     - The fill command does not treat fill already there as an obstacle,
       so a refill of a filled layout can merge shapes over 5 um.
     - Moderate
     - Fill is drawn in fixed tiles, each shrunk by half its group's fill
       spacing. The tap-leakage ECO removes all fill first and draws it
       again, and the metal-only ECO clears and refills whole tiles.
     - ``flow/common/fill_repeat.tcl`` (the same fill after a refill of
       some tiles and of all), seen to fail on a moved shape and on other
       rules; sign-off's DRC at all six levels.
   * - D5
     - TopMetal2 fill in the partition would put a TopMetal2 obstruction
       into its abstract, under the top's straps.
     - Moderate
     - The partition's rules hold no TopMetal2.
     - ``scripts/abstract_layers.py`` on every partition abstract, seen to
       fail on an abstract with a TopMetal2 obstruction; sign-off's
       routing check at the tops.
   * - D6
     - With the fill as first drawn, flat setup with the kit's Liberty fell
       from +0.10 ns to -0.02 ns (as drawn), -0.12 ns (grounded) and
       -0.10 ns (floating), on the FIR's tap paths in the partition.
     - Serious
     - The fill stage times the layout without fill under the flow's
       constraints and keeps the nets of every path within 0.45 ns, and
       every net over 0.2 pF, clear of fill as clock wires. The list is
       written once and read by every refill, so the same tiles get the
       same fill.
     - ``tools/flat_fill.mk`` at the three pairs (run 18).
   * - D7
     - Partition fill beside the port nets raised the partition's input
       capacitance from 3.66 to 4.30 pF, and sign-off then gave the top's
       own logic 0.095 mW more through the partition's views.
     - Serious
     - The nets of every signal port keep clear of fill.
     - The partition's views (3.75 pF) and the top's power (run 18).
   * - D8
     - The metal-only ECO cleared the tiles of its nets' guides and cells,
       not those where a changed net's old wire ran, so its fill differed
       from a full refill in two tiles.
     - Moderate
     - The edit step records the tiles of every net's wires, and the route
       step also clears those of the changed nets.
     - ``flow/common/fill_repeat.tcl`` on ``branch_meco``.
   * - D9
     - GatPoly fill bars 0.6 um apart broke GFil.c (0.8 um) at 26 places.
     - Low
     - The bars are 1.0 um apart.
     - Sign-off's DRC at ``branch``.

9 Release 1.4 review
====================

Release 1.4 adds the 150 MHz speed grade, ``branch_150`` and
``combiner_150``, with the metal-only ECO's function (specification,
section 14). Its plan was reviewed before the work, by reading, and the
cases S1 to S5 were raised then. The work added S6 to S8. The cases are
given in the following table; figures name the run that made them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A first draft of the grade's limits set ``cells`` to twice the
       planned sizes, which would raise sign-off's bar of 1.5 times
       ``cells`` from 45,000 to 52,800 and 79,800.
     - Serious
     - Both grade limits keep ``cells = 30000``.
     - Sign-off's size check at both grade levels: 19,069 and 27,166
       synthesized cells against 45,000 (runs 19 and 20).
   * - S2
     - The grade starts at 57.1% in the released partition outline (CI's
       floorplan check asks for 54% within 1%).
     - Serious
     - Synthesis already builds every product it reports as a radix-4
       sum of products with one final adder, and even an area-only
       synthesis would start at 55.1%, so no rewrite of the arithmetic
       can fit the outline. The grade's outline is derived at 54% (core
       643.68 x 1,092.42 um), the top's die from it (2,800.32 x 1,398.60
       um, channels 39.84 um); pins keep their order and edges, the
       partition's pins their positions. The footprint claim is
       withdrawn.
     - The floorplan check at both grade levels in the flow (54.0%,
       strip 55.2%); run 19 for the released outline.
   * - S3
     - Rewritten arithmetic would be neither proved nor covered by the
       ECO benches, which leave ``regimes`` out.
     - Serious
     - No multiplier or adder tree was rewritten: the grade's RTL is the
       metal-only ECO's, file for file (the grade's patch changes only
       the specification), so there is no module to prove and the
       register-for-register comparison is an identity of the sources.
       ``regimes`` runs on the grade's RTL and on its routed partition
       netlist (``make -f tools/sim.mk sim-case``, in ``own-checks-150``).
     - The ``regimes`` run, seen to fail on a netlist with one gate
       changed and on RTL whose sample operand lost its sign (S6).
       Sign-off's equivalence and RTL checks pass at both grade levels;
       the project's own proof of the grade partition's placed netlist
       against its RTL had no answer within its hour on the FIR tap
       products (``signoff/pending``), while the top's passes.
   * - S4
     - The top's own power has no room at 150 MHz: the released top's
       23.10 mW scales to 25.20 mW against 25.29 mW.
     - Serious
     - The top's own logic is held to 25.29 mW in the power summary with
       the fill. Clock trees of 4x and 8x buffers sized to their load cut
       the top from 26.07 to 25.63 mW; placement without timing-driven
       buffering, a looser transition limit and placement density
       targets of 0.75 and 0.80 did not go lower; the die held at
       2,800.32 x 1,398.60 um with a density target of 0.70 gave
       25.52 mW.
     - Not met: 25.52 mW at sign-off and 25.61 mW with the fill as
       drawn (run 24), listed in ``signoff/pending`` and the README.
   * - S5
     - Fill trades against timing and density with no room on either
       side.
     - Serious
     - The fill keeps the nets of paths within 0.45 ns clear as before.
       The partition's margin for the fill comes from the flow's 6%
       data-cell margin (setup with the kit's Liberty and the drawn fill
       +0.080 ns), the top's from a 0.2 ns setup margin (+0.141 ns).
       Denser fill in tiles without kept nets is not built.
     - Flat timing with the fill at the grade's pair; sign-off's density
       check at ``combiner_150`` passes, but Activ (35.45%) lies under
       the one-point margin (run 24), listed in ``signoff/pending``.
   * - S6
     - ``regimes`` passes on RTL whose FIR coefficient operand of one
       product is taken unsigned; ``workload`` and ``adapt`` fail on it.
       A wrong sign on the sample operand fails ``regimes`` too.
     - Moderate
     - The sign-off bench runs ``workload`` and ``adapt`` at the grade,
       and ``regimes`` runs beside it, so each sign error is caught by
       one of them.
     - The grade's bench at sign-off and ``own-checks-150`` (run 20).
   * - S7
     - The floorplan check took a scan chain through a pair of
       inverters, which repair put on the top's scan nets, for a broken
       chain.
     - Low
     - The check follows buffers and pairs of inverters, and an odd
       count of inverters fails it.
     - ``scripts/check_floorplan.py``, seen to fail on a DEF with one
       inverter of a pair made a buffer.
   * - S8
     - A setup margin of 0.12 ns in the partition's repair added 0.56 mW
       at the workload (1,200 more upsized FIR cells) and no sign-off
       slack, which put the partition over its goal with the fill.
     - Serious
     - The partition repairs to zero slack under the flow's constraints,
       whose 6% data-cell margin stands in for the kit's Liberty.
     - Run 20's partition trials; flat timing with the fill.

10 Reset and loop repair
========================

The repair changes the top alone: both reset synchronizers are cleared at
once by their ports, and every shift of the phase loop rounds to nearest
(plan, sections 3.2 and 4.4). The partition is unchanged. The change was
reviewed by reading, with the cases below worked through the plan; figures
name the run that made them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write response held with ``s_axi_bready`` low, and ``aresetn``
       low in one cycle across one ``aclk`` edge: the slave, reset two
       edges late through its synchronizer, still shows BVALID after the
       release, and a master reset by the same ``aresetn`` takes it for a
       write that it never made. A read held in RRESP does the same.
     - Serious
     - The port clears the synchronizer at once, and the slave, reset
       through D from it, drops its outputs at the first ``aclk`` edge
       after the fall.
     - ``axi_reset`` (held responses at both ``aclk`` phases) with the
       testbench's protocol monitor armed from the first edge after the
       release.
   * - R2
     - A master reset in the second cycle of WACCEPT drops its valids and
       leaves the ``DELAY`` address of ``u_branch_h_diversity`` on the
       bus: the slave, not yet in reset, takes it and the register file
       writes it.
     - Serious
     - As R1: at every edge that sees ``areset`` the slave raises no
       request.
     - ``axi_reset`` (accept states cut at both phases, read-backs of
       ``DELAY`` and ``V_MSE_SHIFT``).
   * - R3
     - With the taps adapting, pd averages zero and the floor shift of
       the integrator takes half a step off every update: ``H_PHASE``
       ramps without end and the 16-QAM decisions fail after about
       20,000 symbols.
     - Serious
     - ``rnd`` in place of ``>>>`` for the integrator step, the
       proportional term and the NCO's use of the integral.
     - ``tracking``: decisions, settled phase and the fall of the MSE
       when the conjugate taps start, checked by the generator.
   * - R4
     - A one-cycle ``rst_n`` pulse followed by a write: the write is
       accepted before ``core_block`` rises, applied, answered OKAY and
       cleared by the core reset.
     - Moderate
     - With the synchronizer cleared at once, ``core_block`` rises at
       the first ``clk`` edge after the fall. The interface
       specification, section 7, gives the shortest pulse that is sure
       to block the slave.
     - ``core_reset`` (pulses at both phases).
   * - R5
     - An ``aresetn`` pulse that spans no ``aclk`` edge now resets the
       slave, while a master that samples its reset at ``aclk`` edges
       does not see it, so a response that such a master still waits for
       is dropped.
     - Low
     - None in the design. The interface specification, section 7, has
       ``aresetn`` low across an ``aclk`` edge while a response may be
       held, as AXI4 asks of a reset. The testbench's monitor samples
       ``aresetn`` at ``aclk`` edges too, so such a pulse is run only
       with the slave idle.
     - ``axi_pulse``.
   * - R6
     - Sign-off's mutant check on the repaired top leaves one survivor:
       ``rst_n`` stuck at 1 at the test-mode input of the core
       synchronizer's bypass mux. The pin acts only with ``test_mode``
       high, which no functional run can set.
     - Low
     - None in the design. The testbench holds ``test_mode`` at 0, and the
       scan shift simulation holds both reset ports high, so no run of
       the project sees this pin. The mutant check passes at its bar
       (29 of 30, run 21), and the survivor is listed in the README.
     - Not covered.
   * - R7
     - A valid or lone pulse of the top that keeps its value through the
       core reset acts in the first cycle after the release. Kept in the
       back-rotation stage (cycle 11), a symbol in that stage when the
       reset is taken adds its square, shifted by the reset ``MSE_SHIFT``,
       to the leaky average; a kept lone pulse sets its ``STATUS`` bit.
       The ``core_reset`` run reads neither average nor ``STATUS``, and
       the twelve bench runs pass with either reset dropped.
     - Moderate
     - None in the design: the plan, section 3.2, has ``core_reset``
       clear every register of the top but the sequencer and the
       synchronizer and the data registers that a valid qualifies, and
       the RTL does so.
     - ``core_flush``: four resets, two with a symbol in each stage of
       both paths (both phases) and two with a lone sample on each branch,
       with both averages, both phases and ``STATUS`` read before the
       streams start again. ``make ci`` runs it on the RTL and on three
       hand-made mutants in ``tests/mutants/combiner`` (the back-rotation
       valid's reset and each lone pulse's reset dropped), and fails
       unless each is caught.
   * - R8
     - Six other resets of the top can be dropped with no run failing,
       ``core_flush`` included: the capture valids of each path
       (``main_capture_valid``, ``diversity_capture_valid``), the
       transport valids of each pair (``main_sample_valid``,
       ``diversity_sample_valid``), and the path's ``decision_error_valid``
       and ``error_valid``. By reading the RTL, no output can show them.
       A kept value acts only in the first cycle after the release. The
       branch sum loads only when both capture valids are high, and the
       partner's was cleared. The partitions leave reset one cycle after
       the core, so a transport valid or an ``error_valid`` of that cycle
       meets a partition still in reset. A kept ``decision_error_valid``
       gives one ``error_valid`` a cycle later, which a partition pairs
       only with a symbol in its stage 14, and its stages were cleared
       by its reset; the phase loop takes it only with ``track`` set,
       which the reset clears and which no write can set before
       ``core_block`` falls, four cycles after ``core_reset``.
     - Low
     - None in the design.
     - Not covered: no output can show them. The reasoning was not
       checked by a proof.
