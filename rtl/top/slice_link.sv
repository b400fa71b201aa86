// =============================================================================
// slice_link.sv  North band repeater registers for one slice
// =============================================================================

module slice_link
  import tracery_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,

  // Queue and gather side
  input  logic                        cmd_valid,
  input  logic [1:0]                  cmd_op,
  input  logic [9:0]                  cmd_position,
  input  logic [SLICE_CHANNELS*9-1:0] cmd_delta,
  output logic                        result_valid,
  output logic [SLICE_CHANNELS*8-1:0] result_data,

  // Register file side
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,

  // Slice side
  output logic                        slice_rst_n,
  output logic                        slice_cmd_valid,
  output logic [1:0]                  slice_cmd_op,
  output logic [9:0]                  slice_cmd_position,
  output logic [SLICE_CHANNELS*9-1:0] slice_cmd_delta,
  input  logic                        slice_res_valid,
  input  logic [SLICE_CHANNELS*8-1:0] slice_res_data,
  output logic                        slice_cfg_valid,
  output logic                        slice_cfg_write,
  output logic [7:0]                  slice_cfg_addr,
  output logic [31:0]                 slice_cfg_wdata,
  input  logic [31:0]                 slice_cfg_rdata
);

  logic reset_stage;
  logic cfg_clock;

  // Slice reset
  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
  end

  assign slice_rst_n = test_mode ? rst_n : reset_stage;

  // ---------------------------------------------------------------------------
  // Command and result repeaters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cmd_valid <= 1'b0;
      result_valid    <= 1'b0;
    end else begin
      slice_cmd_valid <= cmd_valid;
      result_valid    <= slice_res_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_cmd_op       <= cmd_op;
    slice_cmd_position <= cmd_position;
    slice_cmd_delta    <= cmd_delta;
    result_data        <= slice_res_data;
  end

  // ---------------------------------------------------------------------------
  // Configuration repeaters
  // ---------------------------------------------------------------------------

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clock)
  );

  always_ff @(posedge cfg_clock) begin
    slice_cfg_write <= cfg_write;
    slice_cfg_addr  <= cfg_addr;
    slice_cfg_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_cfg_valid <= 1'b0;
    end else begin
      slice_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= slice_cfg_rdata;
  end

endmodule
