// =============================================================================
// dwc_slice.sv  Four-channel accumulate and requantize partition
// =============================================================================

module dwc_slice
  import tracery_pkg::*;
(
  // Clock and reset
  input  logic                         clk,
  input  logic                         rst_n,

  // Command
  input  logic                         cmd_valid,
  input  logic [1:0]                   cmd_op,
  input  logic [9:0]                   cmd_position,
  input  logic [35:0]                  cmd_delta,

  // Result
  output logic                         res_valid,
  output logic [31:0]                  res_data,

  // Configuration
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rdata,

  // Test
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

endmodule
