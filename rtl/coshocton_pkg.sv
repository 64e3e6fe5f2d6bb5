// ----------------------------------------------------------------------------
// coshocton_pkg.sv
// Shared widths and sizes
// ----------------------------------------------------------------------------
package coshocton_pkg;

  // Filter size
  localparam int TAPS = 2;

  // Word widths
  localparam int SAMPLE_WIDTH   = 12;
  localparam int COEFF_WIDTH    = 16;
  localparam int ACC_WIDTH      = 24;
  localparam int FILTER_WIDTH   = 16;
  localparam int ERROR_WIDTH    = 12;
  localparam int SYMBOL_WIDTH   = 14;

  // Scan
  localparam int BRANCH_CHAINS  = 4;
  localparam int TOP_CHAINS     = 8;
  localparam int SCAN_CHAINS    = 4 * BRANCH_CHAINS + TOP_CHAINS;

endpackage
