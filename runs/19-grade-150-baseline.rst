.. ----------------------------------------------------------------------------
.. 19-grade-150-baseline.rst
.. First synthesis and placement of the 150 MHz speed grade, RTL unchanged
.. ----------------------------------------------------------------------------

==========================================================
Run 19: Baseline of the 150 MHz speed grade
==========================================================

1 The run
=========

The grade's levels ``branch_150`` and ``combiner_150`` were synthesized and
placed at 150 MHz (``clk`` 6.666 ns, ``aclk`` 13.332 ns) from the RTL with
both ECO patches and the grade's own patch, which at this point changes only
the specification's clock, baud rate and port budget figures, so the RTL is
the metal-only ECO's, unchanged. Commit 6ab3c5c holds the set-up. Each level
ran ``make DESIGN=... GRADE=150 THREADS=8 place`` with the released outlines
and the released flow settings; the top was placed against the partition's
early views from the grade's own clock-tree stage.

Timing at placement was read by ``scripts/place_timing.tcl`` on each placed
database under the sign-off mode ``func`` (the grade's ``func.sdc``: 5% OCV,
200 ps setup uncertainty, scan flops and clock gates in, ideal clocks,
placement parasitics), once with the platform's copy of the slow
standard-cell Liberty and once with the kit's own, and summarized by
``scripts/place_timing_summary.py``. The flow's own report at placement uses
its layout constraints, whose data cells carry 6% more late delay.

2 Cells and area
================

The synthesized cells of each level are given in the following table, with
the sign-off bar of 1.5 times the locked ``cells`` of 30,000.

===============  ==============  =============  ==========================
Level            Synthesized     Bar            Release 1.3 (run 18)
===============  ==============  =============  ==========================
``branch_150``   19,071          45,000         18,648 (``branch_meco``)
``combiner_150`` 27,327          45,000         27,041 (``combiner``)
===============  ==============  =============  ==========================

The partition's synthesized area is 349,015 um2 with both SRAMs (metal-only
ECO at 137.5 MHz: 343,978 um2; frozen partition: 327,663 um2). In the
released outline (core 626.40 x 1,062.18 um) its floorplan starts at 57.1%
(the floorplan check fails: 54% within 1%), which is about 264,900 um2 of
cells after scan against the 250,900 um2 that 55% allows. A synthesis whose
constraints failed to load (no clock, so the tool built for area alone) gave
17,580 cells and 335,334 um2, which would start at about 55.1%: even an
area-only mapping does not fit the released outline. The operators that
synthesis reports building whole are radix-4 sums of products with one final
adder (four 29-bit sums of two 16 x 12 products in the FIR, four 24-bit
12 x 12 products in the LMS update), the structure that section 14.3 of the
architecture names as the area-saving rewrite. The top's strip starts at
55.7% (target 55% within 1%, passes).

3 Timing at placement
=====================

The worst setup slack and the failing endpoints at placement are given in
the following table.

===============  ==================  ==================  ==================
Level            Platform Liberty    Kit Liberty         Flow's report
===============  ==================  ==================  ==================
``branch_150``   +0.020 ns, 0 ends   -0.223 ns, 23 ends  -0.325 ns
``combiner_150`` +0.188 ns, 0 ends   -0.004 ns, 2 ends   -0.150 ns
===============  ==================  ==================  ==================

For comparison, the released frozen partition placed at 137.5 MHz reads
+0.473 ns and +0.239 ns on the same script. The histogram of the partition's
endpoint slack with the kit's Liberty (endpoints within 1 ns) is given in
the following table.

==================  ==========
Slack, ns           Endpoints
==================  ==========
-0.3 to -0.2        1
-0.2 to -0.1        10
-0.1 to 0.0         12
0.0 to +0.1         20
+0.1 to +0.2        33
+0.2 to +0.3        104
+0.3 to +0.4        112
+0.4 to +0.5        40
+0.5 to +1.0        144
==================  ==========

With the platform's Liberty no endpoint fails; 5 lie within 0.1 ns and 142
between +0.5 and +0.6 ns. The failing endpoints by unit and cause are given
in the following table.

======================  ==============================  ====  ========  =====
Endpoint unit           Cause (startpoint)              Ends  Worst ns  Depth
======================  ==============================  ====  ========  =====
``u_fir.tap_q``         ``u_fir.regressor_line``        11    -0.223    36
``u_fir.tap_i``         ``u_fir.regressor_line``        12    -0.171    37
``u_path_h``            ``u_phase_tracker.sine`` into   2     -0.004    25
``decision_error_q``    the back-rotation (top)
======================  ==============================  ====  ========  =====

Every failing partition path is a FIR tap sum: regressor line, the
direct/conjugate sample select, two 16 x 12 products and their sum into the
tap register. The SRAM read paths, the LMS update products and the reset
fanout from ``rst_n`` are not within the failing set at placement.

4 What was decided
==================

- The partition cannot start at 54% in the released outline, whatever the
  mapping, so the grade's outline is derived at 54% (S2). Its cause is the
  ECOs' logic (+6.5% cell area), not the arithmetic's form.
- The timing misses at placement are within 5% of the period on both
  copies (0.33 ns), so the grade went on to the clock tree and routing with
  the RTL unchanged, and the levers of section 14.3 were taken in the flow
  (runs 20 and on).
