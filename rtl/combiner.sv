// ----------------------------------------------------------------------------
// combiner.sv
// Coshocton-DIV top level
// ----------------------------------------------------------------------------
module combiner
  import coshocton_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      aclk,
  input  logic                      aresetn,

  // Branch samples
  input  logic                      rx_h_main_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] rx_h_main_data,
  input  logic                      rx_v_main_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] rx_v_main_data,
  input  logic                      rx_h_diversity_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] rx_h_diversity_data,
  input  logic                      rx_v_diversity_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] rx_v_diversity_data,

  // Soft symbols
  output logic                      sym_h_valid,
  output logic [2*SYMBOL_WIDTH-1:0] sym_h_data,
  output logic                      sym_v_valid,
  output logic [2*SYMBOL_WIDTH-1:0] sym_v_data,

  // AXI4-Lite
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [11:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  // Test
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // Partition index: 0 h_main, 1 h_diversity, 2 v_main, 3 v_diversity
  localparam int H_MAIN      = 0;
  localparam int H_DIVERSITY = 1;
  localparam int V_MAIN      = 2;
  localparam int V_DIVERSITY = 3;

  logic                                core_synchronized_n;
  logic                                axi_reset_n;
  logic                                core_block;
  logic                                core_reset;
  logic                                core_reset_n;
  logic                                branch_reset;
  logic                                branch_reset_n;

  logic [3:0]                          sample_valid;
  logic [3:0][2*SAMPLE_WIDTH-1:0]      sample_data;
  logic [3:0]                          lone_sample;
  logic [3:0]                          filtered_valid;
  logic [3:0][2*FILTER_WIDTH-1:0]      filtered_data;

  logic [1:0]                          error_valid;
  logic [1:0][2*ERROR_WIDTH-1:0]       error_data;
  logic [1:0]                          soft_valid;
  logic [1:0][2*SYMBOL_WIDTH-1:0]      soft_data;
  logic [1:0][31:0]                    mse;
  logic [1:0][15:0]                    phase;
  logic [1:0][2:0]                     slicer_order;
  logic [1:0]                          track_enable;
  logic [1:0][4:0]                     kp_shift;
  logic [1:0][4:0]                     ki_shift;
  logic [1:0][3:0]                     mse_shift;

  logic [3:0]                          cfg_write;
  logic [3:0]                          cfg_read;
  logic [5:0]                          cfg_address;
  logic [31:0]                         cfg_write_data;
  logic [3:0]                          cfg_read_valid;
  logic [3:0][31:0]                    cfg_read_data;

  logic                                request;
  logic                                request_write;
  logic [11:2]                         request_address;
  logic [31:0]                         request_write_data;
  logic                                response_valid;
  logic                                response_error;
  logic [31:0]                         response_data;
  logic                                busy;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_synchronizer #(
    .STAGES (2)
  ) u_core_reset_synchronizer (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_synchronized_n)
  );

  reset_sequencer u_reset_sequencer (
    .clk                  (clk),
    .synchronized_reset_n (core_synchronized_n),
    .core_block           (core_block),
    .core_reset           (core_reset),
    .branch_reset         (branch_reset)
  );

  assign core_reset_n   = !core_reset;
  assign branch_reset_n = !branch_reset;

  reset_synchronizer #(
    .STAGES (2)
  ) u_axi_reset_synchronizer (
    .clk         (aclk),
    .reset_n_in  (aresetn),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  // ==========================================================================
  // Sample inputs
  // ==========================================================================

  stream_input u_stream_input_h (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .main_valid             (rx_h_main_valid),
    .main_data              (rx_h_main_data),
    .diversity_valid        (rx_h_diversity_valid),
    .diversity_data         (rx_h_diversity_data),
    .main_sample_valid      (sample_valid[H_MAIN]),
    .main_sample_data       (sample_data[H_MAIN]),
    .diversity_sample_valid (sample_valid[H_DIVERSITY]),
    .diversity_sample_data  (sample_data[H_DIVERSITY]),
    .main_lone              (lone_sample[H_MAIN]),
    .diversity_lone         (lone_sample[H_DIVERSITY])
  );

  stream_input u_stream_input_v (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .main_valid             (rx_v_main_valid),
    .main_data              (rx_v_main_data),
    .diversity_valid        (rx_v_diversity_valid),
    .diversity_data         (rx_v_diversity_data),
    .main_sample_valid      (sample_valid[V_MAIN]),
    .main_sample_data       (sample_data[V_MAIN]),
    .diversity_sample_valid (sample_valid[V_DIVERSITY]),
    .diversity_sample_data  (sample_data[V_DIVERSITY]),
    .main_lone              (lone_sample[V_MAIN]),
    .diversity_lone         (lone_sample[V_DIVERSITY])
  );

  // ==========================================================================
  // Branch partitions
  // ==========================================================================

  branch u_branch_h_main (
    .clk            (clk),
    .rst_n          (branch_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*H_MAIN +: 4]),
    .scan_out       (scan_out[4*H_MAIN +: 4]),
    .sample_valid   (sample_valid[H_MAIN]),
    .sample_data    (sample_data[H_MAIN]),
    .filtered_valid (filtered_valid[H_MAIN]),
    .filtered_data  (filtered_data[H_MAIN]),
    .error_valid    (error_valid[0]),
    .error_data     (error_data[0]),
    .cfg_write      (cfg_write[H_MAIN]),
    .cfg_read       (cfg_read[H_MAIN]),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_read_valid (cfg_read_valid[H_MAIN]),
    .cfg_read_data  (cfg_read_data[H_MAIN])
  );

  branch u_branch_h_diversity (
    .clk            (clk),
    .rst_n          (branch_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*H_DIVERSITY +: 4]),
    .scan_out       (scan_out[4*H_DIVERSITY +: 4]),
    .sample_valid   (sample_valid[H_DIVERSITY]),
    .sample_data    (sample_data[H_DIVERSITY]),
    .filtered_valid (filtered_valid[H_DIVERSITY]),
    .filtered_data  (filtered_data[H_DIVERSITY]),
    .error_valid    (error_valid[0]),
    .error_data     (error_data[0]),
    .cfg_write      (cfg_write[H_DIVERSITY]),
    .cfg_read       (cfg_read[H_DIVERSITY]),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_read_valid (cfg_read_valid[H_DIVERSITY]),
    .cfg_read_data  (cfg_read_data[H_DIVERSITY])
  );

  branch u_branch_v_main (
    .clk            (clk),
    .rst_n          (branch_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*V_MAIN +: 4]),
    .scan_out       (scan_out[4*V_MAIN +: 4]),
    .sample_valid   (sample_valid[V_MAIN]),
    .sample_data    (sample_data[V_MAIN]),
    .filtered_valid (filtered_valid[V_MAIN]),
    .filtered_data  (filtered_data[V_MAIN]),
    .error_valid    (error_valid[1]),
    .error_data     (error_data[1]),
    .cfg_write      (cfg_write[V_MAIN]),
    .cfg_read       (cfg_read[V_MAIN]),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_read_valid (cfg_read_valid[V_MAIN]),
    .cfg_read_data  (cfg_read_data[V_MAIN])
  );

  branch u_branch_v_diversity (
    .clk            (clk),
    .rst_n          (branch_reset_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*V_DIVERSITY +: 4]),
    .scan_out       (scan_out[4*V_DIVERSITY +: 4]),
    .sample_valid   (sample_valid[V_DIVERSITY]),
    .sample_data    (sample_data[V_DIVERSITY]),
    .filtered_valid (filtered_valid[V_DIVERSITY]),
    .filtered_data  (filtered_data[V_DIVERSITY]),
    .error_valid    (error_valid[1]),
    .error_data     (error_data[1]),
    .cfg_write      (cfg_write[V_DIVERSITY]),
    .cfg_read       (cfg_read[V_DIVERSITY]),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_read_valid (cfg_read_valid[V_DIVERSITY]),
    .cfg_read_data  (cfg_read_data[V_DIVERSITY])
  );

  // Top chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:4*BRANCH_CHAINS] = '0;

  // ==========================================================================
  // Polarization paths
  // ==========================================================================

  polarization_path u_path_h (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .main_valid      (filtered_valid[H_MAIN]),
    .main_data       (filtered_data[H_MAIN]),
    .diversity_valid (filtered_valid[H_DIVERSITY]),
    .diversity_data  (filtered_data[H_DIVERSITY]),
    .slicer_order    (slicer_order[0]),
    .track_enable    (track_enable[0]),
    .kp_shift        (kp_shift[0]),
    .ki_shift        (ki_shift[0]),
    .mse_shift       (mse_shift[0]),
    .error_valid     (error_valid[0]),
    .error_data      (error_data[0]),
    .soft_valid      (soft_valid[0]),
    .soft_data       (soft_data[0]),
    .mse             (mse[0]),
    .phase           (phase[0])
  );

  polarization_path u_path_v (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .main_valid      (filtered_valid[V_MAIN]),
    .main_data       (filtered_data[V_MAIN]),
    .diversity_valid (filtered_valid[V_DIVERSITY]),
    .diversity_data  (filtered_data[V_DIVERSITY]),
    .slicer_order    (slicer_order[1]),
    .track_enable    (track_enable[1]),
    .kp_shift        (kp_shift[1]),
    .ki_shift        (ki_shift[1]),
    .mse_shift       (mse_shift[1]),
    .error_valid     (error_valid[1]),
    .error_data      (error_data[1]),
    .soft_valid      (soft_valid[1]),
    .soft_data       (soft_data[1]),
    .mse             (mse[1]),
    .phase           (phase[1])
  );

  // ==========================================================================
  // Symbol outputs
  // ==========================================================================

  symbol_output u_symbol_output_h (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .soft_valid   (soft_valid[0]),
    .soft_data    (soft_data[0]),
    .symbol_valid (sym_h_valid),
    .symbol_data  (sym_h_data)
  );

  symbol_output u_symbol_output_v (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .soft_valid   (soft_valid[1]),
    .soft_data    (soft_data[1]),
    .symbol_valid (sym_v_valid),
    .symbol_data  (sym_v_data)
  );

  // ==========================================================================
  // Register access
  // ==========================================================================

  // s_axi_wstrb is left open, because every write writes the whole word
  axi_lite_slave u_axi_lite_slave (
    .clk                (aclk),
    .rst_n              (axi_reset_n),
    .scan_en            (scan_en),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_block         (core_block),
    .busy               (busy),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_data      (response_data),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data)
  );

  register_file u_register_file (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_data      (response_data),
    .busy               (busy),
    .lone_sample        (lone_sample),
    .mse                (mse),
    .phase              (phase),
    .slicer_order       (slicer_order),
    .track_enable       (track_enable),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .mse_shift          (mse_shift),
    .cfg_write          (cfg_write),
    .cfg_read           (cfg_read),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_read_valid     (cfg_read_valid),
    .cfg_read_data      (cfg_read_data)
  );

endmodule
