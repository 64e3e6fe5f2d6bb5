.. ----------------------------------------------------------------------------
.. 05-own-checks.rst
.. The project's own checks on the final netlists
.. ----------------------------------------------------------------------------

==========================================
Run 05: Own Checks on the Final Netlists
==========================================

1 Set-up
========

``make own-checks`` was run on the routed netlists of both levels (commit
18e9966, the layouts of runs 03 and 04). It runs the testbench in the
four-state simulator, the decision-error loop, four-state reset and reset
pin checks, the scan shift through every chain and flat timing across both
levels.

2 Results
=========

The checks and their results are given in the following table.

======================  ==========================================================  ======
Check                   Result                                                      Time
======================  ==========================================================  ======
Testbench, four-state   11 of 11 runs BENCH PASS                                    12 s
Decision-error loop     18 cycles from x[2n-1], 17 from x[2n], limit 22             2.3 s
Four-state reset        13 control outputs known from the end of each reset         3.9 s
Reset pins              Every clear pin of both netlists tied inactive              4.2 s
Scan shift, partition   4 chains of 329 to 330 flops, all clk                       3.1 s
Scan shift, top         24 chains: 16 through the partitions, 7 of 307 to 308 on    11.6 s
                        clk and 1 of 87 on aclk
Flat timing             func and shift at slow and fast met, table below            30 s
======================  ==========================================================  ======

The flat timing summary reads as follows (ns)::

   mode   corner  side   flat    top+views  so top  so branch
   func   slow    setup  0.394   0.421      0.447   0.358
   func   slow    hold   0.225   0.225      0.225   0.250
   func   fast    setup  3.345   3.313      3.313   1.862
   func   fast    hold   0.042   0.042      0.042   0.058
   shift  slow    setup  21.510  21.493     21.492  13.449
   shift  fast    hold   0.042   0.042      0.042   0.058
   FLAT TIMING PASS

The flat worst setup path lies inside each partition, from the second LMS
product register to the conjugate accumulator (+0.394 ns), and matches the
partition's own figure for that path to 1 ps. The partition's own worst
figure (+0.358 ns) is a port path against its 60% input budget, which the
real top wires beat in the flat run. The worst hold paths stay in the top,
from the AXI and stream inputs into their port registers.

The same run gives the clock insertion delay at the register and macro
clock pins of each level (ns, ``func``)::

   corner  clock  level                 pins  min     max     mean
   slow    clk    u_branch_h_main       1321  1.4873  2.0996  2.0360
   slow    clk    top                   2155  2.1812  2.2970  2.2469
   slow    aclk   top                   87    2.1669  2.1793  2.1737
   fast    clk    u_branch_h_main       1321  0.6380  0.8835  0.8604
   fast    clk    top                   2155  0.9199  0.9793  0.9521

Inside each partition the SRAMs are clocked earliest, which helps their read
path. The partitions' registers are clocked about 0.2 ns before the top's at
the slow corner. Every path across the boundary still meets setup and hold
flat, as the table above shows.

3 Not checked
=============

The scan check shifts only, at zero delay; capture is not simulated. The
flat run uses the platform's Liberty, the same as the flow and sign-off.
The four-state reset check drives idle inputs only and watches control
outputs, not data.
