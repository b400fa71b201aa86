// =============================================================================
// channel_buffer.sv  Four-entry accumulator buffer feeding the requantizers
// =============================================================================

module channel_buffer
  import tracery_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset_n,
  input  logic                                    scan_en,

  // Accumulators of one READ
  input  logic                                    push,
  input  logic [SLICE_CHANNELS-1:0][31:0]         push_accumulators,

  // Requantizer lanes
  output logic [REQUANT_COUNT-1:0]                lane_valid,
  output logic [REQUANT_COUNT-1:0][1:0]           lane_channel,
  output logic [REQUANT_COUNT-1:0][31:0]          lane_accumulator
);

  localparam int ENTRIES = 4;

  // When the lane count divides 4, the head channel stays a multiple of it,
  // and masking the head lets synthesis drop the unused lane muxes.
  localparam logic [1:0] HEAD_MASK = (4 % REQUANT_COUNT == 0) ? 2'(4 - REQUANT_COUNT) : 2'b11;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [1:0]                                   write_pointer;
  logic [ENTRIES-1:0][SLICE_CHANNELS-1:0][31:0] entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                                entry_enable;
    logic                                entry_clock;
    logic [SLICE_CHANNELS-1:0][31:0]     accumulators;

    assign entry_enable = push && write_pointer == 2'(e);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      accumulators <= push_accumulators;
    end

    assign entry[e] = accumulators;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      write_pointer <= '0;
    else if (push)
      write_pointer <= write_pointer + 2'd1;
  end

  // ---------------------------------------------------------------------------
  // Channel heads
  // ---------------------------------------------------------------------------

  // Channels leave in order, REQUANT_COUNT at most per cycle, so a group of
  // lanes can take the last channels of one READ and the first of the next.
  // Each channel keeps its own read pointer into the entries.
  logic [4:0]                            pending;
  logic [1:0]                            head_count;
  logic [1:0]                            head;
  logic [2:0]                            taken;
  logic [SLICE_CHANNELS-1:0][1:0]        read_pointer;
  logic [SLICE_CHANNELS-1:0][31:0]       head_value;
  logic [SLICE_CHANNELS-1:0][1:0]        channel_distance;
  logic [SLICE_CHANNELS-1:0]             channel_taken;

  assign head  = head_count & HEAD_MASK;
  assign taken = (pending < 5'(REQUANT_COUNT)) ? pending[2:0] : 3'(REQUANT_COUNT);

  for (genvar c = 0; c < SLICE_CHANNELS; c++) begin : g_head
    logic [ENTRIES-1:0][31:0] channel_entries;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign channel_entries[e] = entry[e][c];
    end

    assign head_value[c]       = channel_entries[read_pointer[c]];
    assign channel_distance[c] = 2'(c) - head;
    assign channel_taken[c]    = {1'b0, channel_distance[c]} < taken;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending      <= '0;
      head_count   <= '0;
      read_pointer <= '0;
    end
    else begin
      pending    <= pending - 5'(taken) + (push ? 5'd4 : 5'd0);
      head_count <= head + taken[1:0];
      for (int c = 0; c < SLICE_CHANNELS; c++)
        read_pointer[c] <= read_pointer[c] + 2'(channel_taken[c]);
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < REQUANT_COUNT; k++) begin : g_lane
    assign lane_valid[k]       = pending > 5'(k);
    assign lane_channel[k]     = head + 2'(k);
    assign lane_accumulator[k] = head_value[lane_channel[k]];
  end

endmodule
