// =============================================================================
// requantizer.sv  Accumulator to INT8 scaling, four stages
// =============================================================================

module requantizer
  import tracery_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  // Channel settings
  input  logic [SLICE_CHANNELS-1:0][31:0]  biases,
  input  logic [SLICE_CHANNELS-1:0][15:0]  multipliers,
  input  logic [SLICE_CHANNELS-1:0][4:0]   shifts,

  // Accumulator in
  input  logic                             in_valid,
  input  logic [1:0]                       in_channel,
  input  logic [31:0]                      in_accumulator,

  // Result out
  output logic                             out_valid,
  output logic [1:0]                       out_channel,
  output logic [7:0]                       out_value
);

  // ---------------------------------------------------------------------------
  // Valid and channel pipeline
  // ---------------------------------------------------------------------------

  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic [1:0] channel_1;
  logic [1:0] channel_2;
  logic [1:0] channel_3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      valid_3   <= 1'b0;
      out_valid <= 1'b0;
    end
    else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      valid_3   <= valid_2;
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    channel_1   <= in_channel;
    channel_2   <= channel_1;
    channel_3   <= channel_2;
    out_channel <= channel_3;
  end

  // ---------------------------------------------------------------------------
  // Stage 1, bias add
  // ---------------------------------------------------------------------------

  logic        [31:0] bias;
  logic signed [32:0] biased;

  assign bias = biases[in_channel];

  always_ff @(posedge clk) begin
    biased <= $signed({in_accumulator[31], in_accumulator})
            + $signed({bias[31], bias});
  end

  // ---------------------------------------------------------------------------
  // Stages 2 and 3, multiply
  // ---------------------------------------------------------------------------

  // The unsigned multiplier is split into two bytes, multiplied in stage 2
  // and combined in stage 3 together with the rounding term.
  logic signed [41:0] product_low;
  logic signed [41:0] product_high;
  logic        [15:0] multiplier;

  assign multiplier = multipliers[channel_1];

  always_ff @(posedge clk) begin
    product_low  <= biased * $signed({1'b0, multiplier[7:0]});
    product_high <= biased * $signed({1'b0, multiplier[15:8]});
  end

  logic        [4:0]  shift_2;
  logic        [30:0] round_2;
  logic signed [48:0] scaled;
  logic        [4:0]  shift_3;

  assign shift_2 = shifts[channel_2];

  // Round is 2^(shift - 1), and 0 for a shift of 0.
  always_comb begin
    round_2 = '0;
    if (shift_2 != 5'd0)
      round_2[shift_2 - 5'd1] = 1'b1;
  end

  always_ff @(posedge clk) begin
    scaled  <= 49'(product_low)
             + (49'(product_high) <<< 8)
             + $signed({18'd0, round_2});
    shift_3 <= shift_2;
  end

  // ---------------------------------------------------------------------------
  // Stage 4, shift and saturate
  // ---------------------------------------------------------------------------

  logic signed [48:0] shifted;

  assign shifted = scaled >>> shift_3;

  always_ff @(posedge clk) begin
    if (shifted > 49'sd127)
      out_value <= 8'h7f;
    else if (shifted < -49'sd128)
      out_value <= 8'h80;
    else
      out_value <= shifted[7:0];
  end

endmodule
