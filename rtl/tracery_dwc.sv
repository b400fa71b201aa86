// =============================================================================
// tracery_dwc.sv  Temporal-delta depthwise convolution engine top
// =============================================================================

module tracery_dwc
  import tracery_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Input stream
  input  logic [127:0]           in_data,
  input  logic                   in_last,
  input  logic                   in_valid,
  output logic                   in_ready,

  // Output stream
  output logic [127:0]           out_data,
  output logic                   out_last,
  output logic                   out_valid,
  input  logic                   out_ready,

  // APB3
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // Interrupt
  output logic                   irq,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
