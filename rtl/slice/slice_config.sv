// =============================================================================
// slice_config.sv  Weights, biases and scales of the slice channels
// =============================================================================

module slice_config
  import tracery_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_en,

  // Configuration bus
  input  logic                                 cfg_valid,
  input  logic                                 cfg_write,
  input  logic [7:0]                           cfg_addr,
  input  logic [31:0]                          cfg_wdata,
  output logic [31:0]                          cfg_rdata,

  // Channel settings
  output logic [SLICE_CHANNELS-1:0][8:0][7:0]  weights,
  output logic [SLICE_CHANNELS-1:0][31:0]      biases,
  output logic [SLICE_CHANNELS-1:0][15:0]      multipliers,
  output logic [SLICE_CHANNELS-1:0][4:0]       shifts
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       address_mapped;
  logic [1:0] address_channel;
  logic [3:0] address_word;
  logic       write_access;
  logic       read_access;

  assign address_mapped  = cfg_addr[7:6] == 2'b00;
  assign address_channel = cfg_addr[5:4];
  assign address_word    = cfg_addr[3:0];
  assign write_access    = cfg_valid && cfg_write && address_mapped;
  assign read_access     = cfg_valid && !cfg_write;

  // ---------------------------------------------------------------------------
  // Gated registers
  // ---------------------------------------------------------------------------

  logic [SLICE_CHANNELS-1:0][31:0] channel_value;

  // Each word has its own clock gate. The gate also opens during reset,
  // because the synchronous reset needs a clock edge to load the zeros.
  for (genvar k = 0; k < SLICE_CHANNELS; k++) begin : g_channel
    logic [11:0]       word_enable;
    logic [11:0]       word_clock;
    logic [11:0][31:0] word_value;

    for (genvar w = 0; w < 12; w++) begin : g_word
      assign word_enable[w] = !reset_n
                           || (write_access && address_channel == 2'(k) && address_word == 4'(w));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (word_enable[w]),
        .test_enable (scan_en),
        .gated_clk   (word_clock[w])
      );
    end

    for (genvar w = 0; w < 9; w++) begin : g_weight
      logic [7:0] weight;

      always_ff @(posedge word_clock[CFG_WEIGHT0 + w]) begin
        weight <= reset_n ? cfg_wdata[7:0] : 8'd0;
      end

      assign weights[k][w]                = weight;
      assign word_value[CFG_WEIGHT0 + w] = {24'd0, weight};
    end

    logic [31:0] bias;
    logic [15:0] multiplier;
    logic [4:0]  shift;

    always_ff @(posedge word_clock[CFG_BIAS]) begin
      bias <= reset_n ? cfg_wdata : 32'd0;
    end

    always_ff @(posedge word_clock[CFG_MULT]) begin
      multiplier <= reset_n ? cfg_wdata[15:0] : 16'd0;
    end

    always_ff @(posedge word_clock[CFG_SHIFT]) begin
      shift <= reset_n ? cfg_wdata[4:0] : 5'd0;
    end

    assign biases[k]      = bias;
    assign multipliers[k] = multiplier;
    assign shifts[k]      = shift;

    assign word_value[CFG_BIAS]  = bias;
    assign word_value[CFG_MULT]  = {16'd0, multiplier};
    assign word_value[CFG_SHIFT] = {27'd0, shift};
    assign channel_value[k]      = word_value[address_word];
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_enable;
  logic        read_clock;

  always_comb begin
    read_value = '0;
    if (address_mapped && address_word < 4'd12)
      read_value = channel_value[address_channel];
  end

  assign read_enable = !reset_n || read_access;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    cfg_rdata <= reset_n ? read_value : 32'd0;
  end

endmodule
