.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and transfer rules
.. ----------------------------------------------------------------------------

=======================
Coshocton-DIV Interface
=======================

1 Top ports
===========

The top ``combiner`` has the ports below. All south-edge interfaces are
registered at the pin. Every input is driven by ``sg13g2_buf_4`` and every
output drives 10 fF.

==========================  =====  =====  ======  ===========================================
Port                        Dir    Bits   Clock   Description
==========================  =====  =====  ======  ===========================================
``clk``                     in     1              Core clock, 137.5 MHz
``rst_n``                   in     1              Core reset, active low, asynchronous
``aclk``                    in     1              AXI clock, 68.75 MHz, rising with ``clk``
``aresetn``                 in     1              AXI reset, active low, asynchronous
``rx_h_main_valid``         in     1      clk     Sample valid, H main branch
``rx_h_main_data``          in     24     clk     Sample, I in 11:0, Q in 23:12
``rx_v_main_*``             in     1+24   clk     The same, V main branch
``rx_h_diversity_*``        in     1+24   clk     The same, H diversity branch
``rx_v_diversity_*``        in     1+24   clk     The same, V diversity branch
``sym_h_valid``             out    1      clk     Soft symbol valid, H
``sym_h_data``              out    28     clk     Soft symbol, I in 13:0, Q in 27:14
``sym_v_valid``             out    1      clk     Soft symbol valid, V
``sym_v_data``              out    28     clk     Soft symbol, V
``s_axi_awvalid``           in     1      aclk    Write address valid
``s_axi_awready``           out    1      aclk    Write address ready
``s_axi_awaddr``            in     12     aclk    Write byte address
``s_axi_wvalid``            in     1      aclk    Write data valid
``s_axi_wready``            out    1      aclk    Write data ready
``s_axi_wdata``             in     32     aclk    Write data
``s_axi_wstrb``             in     4      aclk    Write strobes, ignored
``s_axi_bvalid``            out    1      aclk    Write response valid
``s_axi_bready``            in     1      aclk    Write response ready
``s_axi_bresp``             out    2      aclk    Write response, OKAY (0) or SLVERR (2)
``s_axi_arvalid``           in     1      aclk    Read address valid
``s_axi_arready``           out    1      aclk    Read address ready
``s_axi_araddr``            in     12     aclk    Read byte address
``s_axi_rvalid``            out    1      aclk    Read data valid
``s_axi_rready``            in     1      aclk    Read data ready
``s_axi_rdata``             out    32     aclk    Read data
``s_axi_rresp``             out    2      aclk    Read response, OKAY (0) or SLVERR (2)
``test_mode``               in     1              0 in function, 1 in scan
``scan_en``                 in     1              Scan shift enable
``scan_in``                 in     24             Scan chain inputs
``scan_out``                out    24             Scan chain outputs
==========================  =====  =====  ======  ===========================================

Scan chains 0 to 15 are the partitions' chains, four each, in the order
h_main, h_diversity, v_main, v_diversity. Chains 16 to 22 hold the top's
``clk`` registers and chain 23 its ``aclk`` registers.

The two branches of one polarization must assert valid in the same cycles.
A lone valid is dropped (section 8).

2 Partition ports
=================

All partition ports are on its south edge. Data and configuration ports are
registered at the partition pin. ``clk``, ``rst_n``, ``test_mode``,
``scan_en`` and the scan ports are not.

============================  =====  =====  ================================================
Port                          Dir    Bits   Description
============================  =====  =====  ================================================
``clk``                       in     1      Core clock
``rst_n``                     in     1      Synchronous reset, active low, timed against clk
``test_mode``                 in     1      Scan mode
``scan_en``                   in     1      Scan shift enable
``scan_in``                   in     4      Scan chain inputs
``scan_out``                  out    4      Scan chain outputs
``sample_valid``              in     1      Sample valid
``sample_data``               in     24     Sample, I in 11:0, Q in 23:12
``filtered_valid``            out    1      Filter output valid, one per symbol
``filtered_data``             out    32     Filter output, I in 15:0, Q in 31:16
``error_valid``               in     1      Decision error valid
``error_data``                in     24     Decision error, I in 11:0, Q in 23:12
``cfg_write``                 in     1      Configuration write strobe
``cfg_read``                  in     1      Configuration read strobe
``cfg_address``               in     6      Word address in the partition window
``cfg_write_data``            in     32     Write data
``cfg_read_valid``            out    1      Read data valid
``cfg_read_data``             out    32     Read data, holds when not valid
============================  =====  =====  ================================================

A strobe in the ``cfg_*`` port register in cycle c acts at the end of cycle c.
A write takes effect from cycle c+1. A read returns, in the
``cfg_read_data`` port register in cycle c+1, the value that the word held in
cycle c, with ``cfg_read_valid`` high for that cycle. A read and a write in
the same cycle both act, and the read returns the old value.

``filtered_data`` is defined only in cycles with ``filtered_valid`` high.
The error of a symbol must be on the ``error_*`` port exactly 8 cycles after
the symbol's ``filtered_valid`` cycle. An error that comes in any other cycle
is ignored. A symbol whose error does not come gives no update, so every tap
keeps its value for it, and the next symbol's update uses that symbol's own
error and samples.

3 Address map
=============

AXI addresses are byte addresses. Bits 1:0 are ignored and ``s_axi_wstrb`` is
ignored, so every write writes the whole word. The map is given in the
following table.

=================  =================================================  =======================
Address            Contents                                           Response
=================  =================================================  =======================
0x000 - 0x0FF      Global registers (section 4)                       OKAY
0x100 - 0x1FF      ``u_branch_h_main`` window (section 5)             OKAY
0x200 - 0x2FF      ``u_branch_h_diversity`` window                    OKAY
0x300 - 0x3FF      ``u_branch_v_main`` window                         OKAY
0x400 - 0x4FF      ``u_branch_v_diversity`` window                    OKAY
0x500 - 0xFFF      Unmapped: reads return 0, writes are ignored       SLVERR
=================  =================================================  =======================

Every word of a window is forwarded to the partition as ``cfg_address`` =
address bits 7:2, defined or not.

4 Global registers
==================

Reserved words in 0x000 to 0x0FF read as zero and ignore writes. Fields not
listed read as zero.

========  ===============  ======  ===========  =================================================
Address   Name             Access  Reset        Fields
========  ===============  ======  ===========  =================================================
0x000     ``ID``           RO      0x43445631   Identification
0x004     ``STATUS``       W1C     0            [0] lone sample on h_main, [1] h_diversity,
                                                [2] v_main, [3] v_diversity
0x010     ``H_CONTROL``    RW      0x10080000   [2:0] slicer order, [8] track_enable,
                                                [20:16] kp_shift, [28:24] ki_shift
0x014     ``H_MSE_SHIFT``  RW      0x4          [3:0] mse_shift
0x018     ``H_MSE``        RO      0            [31:0] mse
0x01C     ``H_PHASE``      RO      0            [15:0] NCO phase
0x020     ``V_CONTROL``    RW      0x10080000   As ``H_CONTROL``
0x024     ``V_MSE_SHIFT``  RW      0x4          As ``H_MSE_SHIFT``
0x028     ``V_MSE``        RO      0            As ``H_MSE``
0x02C     ``V_PHASE``      RO      0            As ``H_PHASE``
========  ===============  ======  ===========  =================================================

The slicer order is 0 for QPSK, 1 for 16-QAM, 2 for 64-QAM, 3 for 256-QAM, 4
for 1024-QAM and 5 for 4096-QAM. Orders 6 and 7 act as 5.

A ``STATUS`` bit that is set by a lone sample and cleared by a write in the
same cycle stays set.

5 Partition registers
=====================

Each partition window has 64 words. Reserved words read as zero and ignore
writes. Fields not listed read as zero. The word addresses are those of ``cfg_address``.

=======  =================  ======  ===========  ==============================================
Word     Name               Access  Reset        Fields
=======  =================  ======  ===========  ==============================================
0        ``CONTROL``        RW      0x00000880   [0] adapt_h, [1] adapt_g, [7:4] mu_h,
                                                 [11:8] mu_g
1        ``DELAY``          RW      0            [7:0] delay D in samples
2        ``FILL``           RO      1            [0] fill done (fill count >= D)
8 - 9    ``H0`` - ``H1``    RW      see below    Direct tap k: [15:0] I, [31:16] Q
12 - 13  ``G0`` - ``G1``    RW      0            Conjugate tap k: [15:0] I, [31:16] Q
=======  =================  ======  ===========  ==============================================

Words 8 to 11 and 12 to 15 hold up to four taps. With two taps, words 10,
11, 14 and 15 are reserved. ``H1`` resets to 0x00002000 (0.5 in its I part)
and every other tap to zero, so the two branches of a polarization sum to
unity out of reset.

A tap read returns bits 23:8 of its two accumulators from one cycle. A tap
write sets bits 23:8 of both accumulators and clears bits 7:0. Where a tap
write and an LMS update reach one tap at the end of one cycle, the write is
applied and the update of that tap is dropped. Updates of other taps in that
cycle are applied.

A write of ``DELAY`` takes effect for the sample in the port register in the
cycle after the write, clears the fill count and leaves the write pointer as
it is. A sample in the port register in the cycle of the write uses the old
delay and fill count.

6 Register access timing
========================

6.1 AXI slave
-------------

The slave serves one transfer at a time. Its outputs are registers. At each
``aclk`` edge it acts as the following table gives, taking the first row
that applies in its state. ``core_block`` and ``busy`` are ``clk`` registers
that the slave samples at ``aclk`` edges.

=========  =================================================  ==========
State      Condition at the edge                              Next state
=========  =================================================  ==========
any        ``areset`` (section 7)                             IDLE
IDLE       ``core_block`` or ``busy``                         IDLE
IDLE       ``s_axi_awvalid`` and ``s_axi_wvalid``             WACCEPT
IDLE       ``s_axi_arvalid``                                  RACCEPT
WACCEPT    (always; address and data are captured)            WWAIT
RACCEPT    (always; address is captured)                      RWAIT
WWAIT      response pulse seen                                BRESP
WWAIT      ``core_block``                                     BRESP, SLVERR
RWAIT      response pulse seen                                RRESP
RWAIT      ``core_block``                                     RRESP, SLVERR, data 0
BRESP      ``s_axi_bready``                                   IDLE
RRESP      ``s_axi_rready``                                   IDLE
=========  =================================================  ==========

``s_axi_awready`` and ``s_axi_wready`` are high together in WACCEPT, and
``s_axi_arready`` in RACCEPT, so each address and data phase completes at the
end of that state. A write wins over a read presented in the same cycle. A
master that drops a valid before its ready breaks the AXI protocol, and the
slave then takes the address and data present at the end of WACCEPT or
RACCEPT, unless ``areset`` is high at that edge. ``s_axi_bvalid`` is high in BRESP and ``s_axi_rvalid`` in RRESP,
with the response and read data of the transfer. ``s_axi_rdata`` and
``s_axi_bresp`` hold their last values outside these states.

The request to ``register_file`` is high for exactly the ``aclk`` cycle that
follows WACCEPT or RACCEPT (the first cycle of WWAIT or RWAIT), with the
captured address and data.

6.2 Register file
-----------------

``register_file`` acts on a request in the first ``clk`` cycle in which the
request is high (cycle a). In that cycle a global register write is applied
(effective from a+1), and a global read takes the register's value of cycle
a. A window access is forwarded through three ``clk`` stages of the
configuration bus (cycles a+1 to a+3) and stands in the partition's ``cfg_*``
port register in cycle a+4. Read data return in the partition's port register
in cycle a+5, pass two transport stages (a+6, a+7) and reach the register
file's response register in cycle a+8.

The response pulse is high for exactly two ``clk`` cycles, so the slave sees
it at exactly one ``aclk`` edge. It starts in cycle a+1 for every write and
for a global read, and in cycle a+8 for a window read. A window write is
therefore posted. A later access to the same partition follows it down the
same bus, so it reads the written value. ``busy`` is high from cycle a+1 to
the last cycle of the response pulse.

7 Resets
========

A reset of one domain alone has the outcomes below. Each reset port clears
its synchronizer at once and is released on its clock (plan, section 3.2).
``rst_n`` is low in cycles k to k+p-1, so the core reset sequence of the
plan, section 3.2, has ``request`` high in cycles k to k+p+1. ``areset`` is the output
of the ``aclk`` synchronizer, high from the fall of ``aresetn`` until the
second ``aclk`` edge after its release.

``rst_n`` must be low at a rising edge of ``clk`` that comes at least one
``clk`` period after its fall. A pulse of one ``clk`` cycle from a ``clk``
register meets this, and an asynchronous pulse of two ``clk`` periods always
does. A shorter pulse that clears the synchronizer is still seen, but the
slave may then accept a transfer presented just after it, and the core reset
can clear that transfer's write. Any ``aresetn`` pulse of one ``clk`` period
or longer is seen.

==================================  ============================================================
Case                                Outcome
==================================  ============================================================
``rst_n`` asserted                  From cycle k+1 the slave sees ``core_block`` at its next
                                    edge and accepts no new transfer. The core logic is in
                                    reset from cycle k+5, the partitions from k+6. Samples are
                                    ignored while the core logic is in reset, and
                                    ``sym_*_valid`` is low from cycle k+6 until symbols of
                                    samples taken after the release arrive. Every register of
                                    the top and the partitions returns to its reset value.
Transfer in flight at ``rst_n``     Answered with SLVERR (read data 0) unless its response
                                    pulse reached the slave first. A write accepted before the
                                    block may have been applied, and the reset then clears it.
``rst_n`` released                  The core logic leaves reset in cycle k+p+10, the
                                    partitions in k+p+11, and ``core_block`` falls in cycle
                                    k+p+14. A transfer presented in the first cycle after the
                                    release is accepted once the slave sees ``core_block`` low.
``aresetn`` asserted                The slave takes the reset at the latest at the first
                                    ``aclk`` edge that comes one ``clk`` period or more after
                                    ``aresetn`` falls. From that edge it is in IDLE with all
                                    its outputs low, and while ``areset`` is high it takes
                                    nothing from the bus and raises no request. The data path
                                    keeps running with its configuration. A request already
                                    handed to the register file completes, and its response
                                    is discarded.
``aresetn`` released                The slave accepts its first transfer only once ``busy`` is
                                    low, so a response from before the reset never answers a
                                    later transfer. A transfer presented in the first cycle
                                    after the release is accepted once ``areset`` has fallen.
==================================  ============================================================

8 Data stream rules
===================

The outcomes where requests meet are these:

* A lone valid on one branch of a pair is dropped at the transport register
  and sets its ``STATUS`` bit. The partner's sample of that cycle is dropped
  too, so both partitions of a polarization always count the same samples.
  Symbols resume at the next symbol slot.
* A ``DELAY`` write in traffic restarts the fill count. Samples read while
  the buffer refills are zero and keep their valid bits, so symbol parity is
  unchanged.
* Samples, symbols and errors are never stalled. The block has no
  back-pressure, and its throughput is one sample per branch per cycle and
  one symbol per polarization every two cycles.
