// =============================================================================
// result_assembler.sv  Requantizer lanes to one result per READ
// =============================================================================

module result_assembler
  import tracery_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // Requantizer lanes
  input  logic [REQUANT_COUNT-1:0]          lane_valid,
  input  logic [REQUANT_COUNT-1:0][1:0]     lane_channel,
  input  logic [REQUANT_COUNT-1:0][7:0]     lane_value,

  // Result
  output logic                              res_valid,
  output logic [31:0]                       res_data
);

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  // Lanes carry consecutive channels, so a lane ahead of the lane with
  // channel 3 belongs to the READ that completes, and a lane behind it to the
  // next READ. The lane channels are compared without their valid bits, which
  // keeps the merge constant when the lane count is 4.
  logic                                  complete;
  logic [SLICE_CHANNELS-2:0][7:0]        partial;
  logic [SLICE_CHANNELS-2:0][7:0]        partial_next;
  logic [SLICE_CHANNELS-1:0][7:0]        result;

  always_comb begin
    complete     = 1'b0;
    partial_next = partial;
    result       = {8'd0, partial};

    for (int k = 0; k < REQUANT_COUNT; k++) begin
      if (lane_channel[k] == 2'd3) begin
        complete  = complete || lane_valid[k];
        result[3] = lane_value[k];
      end
      else if (lane_valid[k]) begin
        partial_next[lane_channel[k]] = lane_value[k];
      end
    end

    for (int k = 0; k < REQUANT_COUNT; k++)
      for (int j = 0; j < REQUANT_COUNT; j++)
        if (j > k && lane_channel[j] == 2'd3 && lane_channel[k] != 2'd3)
          result[lane_channel[k]] = lane_value[k];
  end

  always_ff @(posedge clk) begin
    partial <= partial_next;
  end

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  logic result_enable;
  logic result_clock;

  assign result_enable = complete || !reset_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      res_valid <= 1'b0;
    else
      res_valid <= complete;
  end

  always_ff @(posedge result_clock) begin
    res_data <= reset_n ? result : 32'd0;
  end

endmodule
