// ----------------------------------------------------------------------------
// branch.sv
// Delay, widely linear FIR and LMS of one branch
// ----------------------------------------------------------------------------
module branch
  import coshocton_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        sample_valid,
  input  logic [23:0] sample_data,
  output logic        filtered_valid,
  output logic [31:0] filtered_data,
  input  logic        error_valid,
  input  logic [23:0] error_data,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [5:0]  cfg_address,
  input  logic [31:0] cfg_write_data,
  output logic        cfg_read_valid,
  output logic [31:0] cfg_read_data
);

  logic                                port_valid;
  logic                                port_even;
  logic [2*SAMPLE_WIDTH-1:0]           port_data;

  logic                                read_valid;
  logic                                read_even;
  logic [2*SAMPLE_WIDTH-1:0]           read_sample;
  logic                                fill_done;

  logic [1:0][2*SAMPLE_WIDTH-1:0]      regressor_pair;
  logic                                regressor_valid;

  logic                                adapt_direct;
  logic                                adapt_conjugate;
  logic [3:0]                          step_direct;
  logic [3:0]                          step_conjugate;
  logic [7:0]                          delay;
  logic                                delay_write;
  logic [TAPS-1:0]                     direct_write;
  logic [TAPS-1:0]                     conjugate_write;
  logic [2*COEFF_WIDTH-1:0]            tap_write_data;
  logic [TAPS-1:0][2*COEFF_WIDTH-1:0]  direct_coefficient;
  logic [TAPS-1:0][2*COEFF_WIDTH-1:0]  conjugate_coefficient;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  branch_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .port_valid   (port_valid),
    .port_even    (port_even),
    .port_data    (port_data)
  );

  delay_buffer u_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_valid  (port_valid),
    .port_even   (port_even),
    .port_data   (port_data),
    .delay       (delay),
    .delay_write (delay_write),
    .fill_done   (fill_done),
    .read_valid  (read_valid),
    .read_even   (read_even),
    .read_sample (read_sample)
  );

  widely_linear_fir u_fir (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .read_valid            (read_valid),
    .read_even             (read_even),
    .read_sample           (read_sample),
    .direct_coefficient    (direct_coefficient),
    .conjugate_coefficient (conjugate_coefficient),
    .regressor_pair        (regressor_pair),
    .regressor_valid       (regressor_valid),
    .filtered_valid        (filtered_valid),
    .filtered_data         (filtered_data)
  );

  lms_update u_lms (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .error_valid           (error_valid),
    .error_data            (error_data),
    .regressor_valid       (regressor_valid),
    .regressor_pair        (regressor_pair),
    .symbol_valid          (filtered_valid),
    .adapt_direct          (adapt_direct),
    .adapt_conjugate       (adapt_conjugate),
    .step_direct           (step_direct),
    .step_conjugate        (step_conjugate),
    .direct_write          (direct_write),
    .conjugate_write       (conjugate_write),
    .tap_write_data        (tap_write_data),
    .direct_coefficient    (direct_coefficient),
    .conjugate_coefficient (conjugate_coefficient)
  );

  branch_config u_config (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .cfg_write             (cfg_write),
    .cfg_read              (cfg_read),
    .cfg_address           (cfg_address),
    .cfg_write_data        (cfg_write_data),
    .cfg_read_valid        (cfg_read_valid),
    .cfg_read_data         (cfg_read_data),
    .adapt_direct          (adapt_direct),
    .adapt_conjugate       (adapt_conjugate),
    .step_direct           (step_direct),
    .step_conjugate        (step_conjugate),
    .delay                 (delay),
    .delay_write           (delay_write),
    .fill_done             (fill_done),
    .direct_write          (direct_write),
    .conjugate_write       (conjugate_write),
    .tap_write_data        (tap_write_data),
    .direct_coefficient    (direct_coefficient),
    .conjugate_coefficient (conjugate_coefficient)
  );

endmodule
