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

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic reset_registered;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_registered <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_registered;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Command register, edge 0
  // ---------------------------------------------------------------------------

  logic                                command_valid;
  logic [1:0]                          command_op;
  logic [9:0]                          command_position;
  logic [SLICE_CHANNELS-1:0][8:0]      command_delta;

  always_ff @(posedge clk) begin
    if (!reset_n)
      command_valid <= 1'b0;
    else
      command_valid <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    command_op       <= cmd_op;
    command_position <= cmd_position;
    command_delta    <= cmd_delta;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [SLICE_CHANNELS-1:0][8:0][7:0] weights;
  logic [SLICE_CHANNELS-1:0][31:0]     biases;
  logic [SLICE_CHANNELS-1:0][15:0]     multipliers;
  logic [SLICE_CHANNELS-1:0][4:0]      shifts;

  slice_config u_config (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .weights     (weights),
    .biases      (biases),
    .multipliers (multipliers),
    .shifts      (shifts)
  );

  // ---------------------------------------------------------------------------
  // Tap generation
  // ---------------------------------------------------------------------------

  logic [8:0][5:0]                     tap_word;
  logic [8:0]                          tap_write;
  logic [8:0]                          tap_read;
  logic [8:0][SLICE_CHANNELS-1:0][7:0] tap_weights;

  tap_generator u_tap (
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_position (command_position),
    .weights          (weights),
    .tap_word         (tap_word),
    .tap_write        (tap_write),
    .tap_read         (tap_read),
    .tap_weights      (tap_weights)
  );

  // Deltas
  // READ and CLEAR carry zero deltas, so a READ adds nothing on its way
  // through the accumulate path.
  logic                           command_event;
  logic [SLICE_CHANNELS-1:0][8:0] event_delta;
  logic [1:0][8:0]                next_deltas;

  assign command_event = command_valid && command_op == OP_EVENT;
  assign event_delta   = command_event ? command_delta : '0;

  always_ff @(posedge clk) begin
    next_deltas <= event_delta[3:2];
  end

  // ---------------------------------------------------------------------------
  // Clear
  // ---------------------------------------------------------------------------

  // The first clear write lands at edge 4 of the CLEAR, after the last write
  // of an EVENT two cycles ahead of it.
  logic       clear_1;
  logic       clear_2;
  logic       clear_active;
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_1      <= 1'b0;
      clear_2      <= 1'b0;
      clear_active <= 1'b0;
    end
    else begin
      clear_1 <= command_valid && command_op == OP_CLEAR;
      clear_2 <= clear_1;
      if (clear_2)
        clear_active <= 1'b1;
      else if (clear_address == 7'd127)
        clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_2)
      clear_address <= '0;
    else if (clear_active)
      clear_address <= clear_address + 7'd1;
  end

  // ---------------------------------------------------------------------------
  // Accumulator banks
  // ---------------------------------------------------------------------------

  logic [8:0][63:0] readout_pair0;
  logic [8:0][63:0] readout_pair1;

  for (genvar b = 0; b < 9; b++) begin : g_bank
    accum_bank u_bank (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .tap_valid     (command_valid),
      .tap_word      (tap_word[b]),
      .tap_write     (tap_write[b]),
      .tap_read      (tap_read[b]),
      .tap_weights   (tap_weights[b]),
      .tap_deltas    (event_delta[1:0]),
      .next_deltas   (next_deltas),
      .clear_active  (clear_active),
      .clear_address (clear_address),
      .readout_pair0 (readout_pair0[b]),
      .readout_pair1 (readout_pair1[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  // Back-to-back READs hit different banks, so pair 1 of one READ and pair 0
  // of the next are on the two buses in the same cycle.
  logic [63:0] readout_bus0;
  logic [63:0] readout_bus1;
  logic [63:0] pair0_hold;
  logic [3:0]  read_stage;

  always_comb begin
    readout_bus0 = '0;
    readout_bus1 = '0;
    for (int b = 0; b < 9; b++) begin
      readout_bus0 = readout_bus0 | readout_pair0[b];
      readout_bus1 = readout_bus1 | readout_pair1[b];
    end
  end

  always_ff @(posedge clk) begin
    pair0_hold <= readout_bus0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_stage <= '0;
    else
      read_stage <= {read_stage[2:0], command_valid && command_op == OP_READ};
  end

  // ---------------------------------------------------------------------------
  // Requantization
  // ---------------------------------------------------------------------------

  logic [REQUANT_COUNT-1:0]       lane_valid;
  logic [REQUANT_COUNT-1:0][1:0]  lane_channel;
  logic [REQUANT_COUNT-1:0][31:0] lane_accumulator;
  logic [REQUANT_COUNT-1:0]       result_valid;
  logic [REQUANT_COUNT-1:0][1:0]  result_channel;
  logic [REQUANT_COUNT-1:0][7:0]  result_value;

  channel_buffer u_buffer (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .push              (read_stage[3]),
    .push_accumulators ({readout_bus1, pair0_hold}),
    .lane_valid        (lane_valid),
    .lane_channel      (lane_channel),
    .lane_accumulator  (lane_accumulator)
  );

  for (genvar k = 0; k < REQUANT_COUNT; k++) begin : g_requantizer
    requantizer u_requantizer (
      .clk            (clk),
      .reset_n        (reset_n),
      .biases         (biases),
      .multipliers    (multipliers),
      .shifts         (shifts),
      .in_valid       (lane_valid[k]),
      .in_channel     (lane_channel[k]),
      .in_accumulator (lane_accumulator[k]),
      .out_valid      (result_valid[k]),
      .out_channel    (result_channel[k]),
      .out_value      (result_value[k])
    );
  end

  result_assembler u_assembler (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .lane_valid   (result_valid),
    .lane_channel (result_channel),
    .lane_value   (result_value),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

endmodule
