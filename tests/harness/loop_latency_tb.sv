// ----------------------------------------------------------------------------
// loop_latency_tb.sv
// Decision-error loop latency of the four partitions
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module loop_latency_tb;

  localparam int PARTITIONS = 4;
  localparam int TAPS       = coshocton_pkg::TAPS;
  localparam int FIELDS     = 4 * TAPS;   // direct I, direct Q, conjugate I, conjugate Q
  localparam int ACC_WIDTH  = coshocton_pkg::ACC_WIDTH;
  localparam int SPACING    = 64;         // samples between impulses
  localparam int PATIENCE   = 40;         // cycles to wait for an update

  // Impulse of -0.75 in I. Through a tap of 0.5 it turns the decision of
  // its own symbol, so that symbol's error is negative in I where every
  // other error is positive, and only an update with its own error raises
  // the direct I accumulator of the tap that holds the impulse.
  localparam logic [23:0] IMPULSE      = 24'h000a00;
  localparam logic [31:0] CONTROL      = 32'h00000883;   // adapt both sets, mu 8
  localparam logic [31:0] HALF_TAP     = 32'h00002000;
  localparam logic [11:0] CONTROL_WORD = 12'h000;
  localparam logic [11:0] H0_WORD      = 12'h020;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic [3:0]  rx_valid;
  logic [3:0][23:0] rx_data;
  logic        sym_h_valid;
  logic [27:0] sym_h_data;
  logic        sym_v_valid;
  logic [27:0] sym_v_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [23:0] scan_out;

  // Partition order: h_main, h_diversity, v_main, v_diversity
  combiner dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .aclk                 (aclk),
    .aresetn              (aresetn),
    .rx_h_main_valid      (rx_valid[0]),
    .rx_h_main_data       (rx_data[0]),
    .rx_h_diversity_valid (rx_valid[1]),
    .rx_h_diversity_data  (rx_data[1]),
    .rx_v_main_valid      (rx_valid[2]),
    .rx_v_main_data       (rx_data[2]),
    .rx_v_diversity_valid (rx_valid[3]),
    .rx_v_diversity_data  (rx_data[3]),
    .sym_h_valid          (sym_h_valid),
    .sym_h_data           (sym_h_data),
    .sym_v_valid          (sym_v_valid),
    .sym_v_data           (sym_v_data),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (4'hf),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (1'b1),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (1'b0),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (12'd0),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (1'b1),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (24'd0),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================
  // The script writes the include for the sources in use: RTL names, or the
  // Q pins of the matching flops of a netlist. Tap fields are numbered
  // 4 * tap + (0 direct I, 1 direct Q, 2 conjugate I, 3 conjugate Q).
  logic [PARTITIONS-1:0]                               read_valid;
  logic [PARTITIONS-1:0]                               read_even;
  logic [PARTITIONS-1:0][FIELDS-1:0][ACC_WIDTH-1:0]    taps;

  `include "loop_probes.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real period_ns;
  int  cycle;
  int  error_count;

  // aclk rises with clk at the start of every even cycle
  initial begin : clocks
    period_ns = 7.272;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    aclk = 1'b0;
    cycle = -1;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1'b1;
      aclk = (cycle % 2 == 0);
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs change a quarter period after the edge
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("LOOP_ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Register writes
  // ==========================================================================
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;

    while (cycle % 2 != 0) begin
      next_cycle();
    end
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;

    waited = 0;
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 200) begin
      next_cycle();
      waited++;
    end
    next_cycle();
    while (cycle % 2 != 0) begin
      next_cycle();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    while (s_axi_bvalid !== 1'b1 && waited < 200) begin
      next_cycle();
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("write of %03h not answered", address));
    end else if (s_axi_bresp !== 2'd0) begin
      fail($sformatf("write of %03h answered with %b", address, s_axi_bresp));
    end
    next_cycle();
    next_cycle();
  endtask

  // ==========================================================================
  // Impulses
  // ==========================================================================
  // Impulse j goes to partition j / 2, odd sample first. Sample k is the
  // k-th valid sample since reset, and x[2n-1] has k odd.
  localparam int IMPULSES = 2 * PARTITIONS;

  function automatic int impulse_sample(input int impulse);
    return SPACING * (impulse + 1) + ((impulse % 2 == 0) ? 1 : 0);
  endfunction

  function automatic int watched_field(input int impulse);
    return (impulse % 2 == 0) ? 4 : 0;    // direct I of tap 1 (odd) or tap 0 (even)
  endfunction

  function automatic string tap_names(input logic [FIELDS-1:0] changed);
    string names;
    string kinds [4] = '{"hI", "hQ", "gI", "gQ"};
    names = "";
    for (int field = 0; field < FIELDS; field++) begin
      if (changed[field]) begin
        names = (names == "") ? $sformatf("%s%0d", kinds[field % 4], field / 4)
                              : $sformatf("%s,%s%0d", names, kinds[field % 4], field / 4);
      end
    end
    return (names == "") ? "none" : names;
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Sampled three quarters into each cycle, so a register's value in cycle
  // t is the one loaded at edge t.
  logic                                               monitoring;
  int                                                 read_count [PARTITIONS];
  int                                                 read_cycle [IMPULSES];
  int                                                 update_cycle [IMPULSES];
  logic [PARTITIONS-1:0][FIELDS-1:0][ACC_WIDTH-1:0]   previous_taps;

  initial begin : monitor
    monitoring = 1'b0;
    for (int impulse = 0; impulse < IMPULSES; impulse++) begin
      read_cycle[impulse] = -1;
      update_cycle[impulse] = -1;
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      read_count[partition] = 0;
    end
    wait (monitoring);
    forever begin
      @(negedge clk);
      #(period_ns / 4.0);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        watch_partition(partition);
      end
      previous_taps = taps;
    end
  end

  task automatic watch_partition(input int partition);
    logic [FIELDS-1:0] changed;

    if ($isunknown(read_valid[partition]) || $isunknown(taps[partition])) begin
      fail($sformatf("partition %0d probes unknown", partition));
      return;
    end
    for (int field = 0; field < FIELDS; field++) begin
      changed[field] = taps[partition][field] != previous_taps[partition][field];
    end

    // Sample in the read register
    if (read_valid[partition]) begin
      for (int impulse = 2 * partition; impulse < 2 * partition + 2; impulse++) begin
        if (read_count[partition] == impulse_sample(impulse)) begin
          read_cycle[impulse] = cycle;
          if (read_even[partition] !== ((impulse % 2 == 1) ? 1'b1 : 1'b0)) begin
            fail($sformatf("impulse %0d read with parity flag %b", impulse, read_even[partition]));
          end
        end
      end
      read_count[partition]++;
    end

    // Taps move only through an impulse, since every other sample is zero
    if (changed != '0) begin
      int owner;
      owner = -1;
      for (int impulse = 2 * partition; impulse < 2 * partition + 2; impulse++) begin
        if (read_cycle[impulse] >= 0) begin
          owner = impulse;
        end
      end
      if (owner < 0) begin
        fail($sformatf("partition %0d taps %s moved before any impulse", partition, tap_names(changed)));
      end else if (update_cycle[owner] < 0) begin
        int field;
        field = watched_field(owner);
        if ($signed(taps[partition][field]) > $signed(previous_taps[partition][field])) begin
          update_cycle[owner] = cycle;
          $display("LOOP partition=%0d parity=%s sample=%0d read_cycle=%0d update_cycle=%0d taps=%s",
                   partition, (owner % 2 == 0) ? "odd" : "even", impulse_sample(owner),
                   read_cycle[owner], cycle, tap_names(changed));
        end else begin
          $display("LOOP_NOTE partition=%0d cycle=%0d taps=%s moved with another symbol's error",
                   partition, cycle, tap_names(changed));
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    int sample;
    int last_sample;

    error_count = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    rx_valid = '0;
    rx_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;

    // Reset, then wait out the AXI block
    repeat (20) next_cycle();
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (30) next_cycle();

    // Adaptation on, and H0 at 0.5 so that an even impulse turns its decision
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      axi_write(12'h100 * (partition + 1) + CONTROL_WORD, CONTROL);
      axi_write(12'h100 * (partition + 1) + H0_WORD, HALF_TAP);
    end
    repeat (10) next_cycle();
    previous_taps = taps;
    monitoring = 1'b1;

    // Stream of zeros on all four branches with one impulse at a time
    last_sample = impulse_sample(IMPULSES - 1) + SPACING;
    for (sample = 0; sample <= last_sample; sample++) begin
      rx_valid = '1;
      rx_data = '0;
      for (int impulse = 0; impulse < IMPULSES; impulse++) begin
        if (sample == impulse_sample(impulse)) begin
          rx_data[impulse / 2] = IMPULSE;
        end
      end
      next_cycle();
    end
    rx_valid = '0;
    rx_data = '0;
    repeat (PATIENCE) next_cycle();

    for (int impulse = 0; impulse < IMPULSES; impulse++) begin
      if (read_cycle[impulse] < 0) begin
        fail($sformatf("impulse %0d never reached the read register", impulse));
      end else if (update_cycle[impulse] < 0) begin
        fail($sformatf("impulse %0d: no update with its own error", impulse));
      end
    end
    $display("LOOP done errors=%0d", error_count);
    $finish;
  end

endmodule
