// =============================================================================
// event_queue.sv  Event queue and slice command issue
// =============================================================================

module event_queue
  import tracery_pkg::*;
#(
  parameter int QUEUE_ENTRIES  = 8,
  parameter int RESULT_CREDITS = 12
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Encoder entries
  input  logic                  entry_valid,
  input  logic                  entry_event,
  input  logic                  entry_end,
  input  logic [9:0]            entry_position,
  input  logic [CHANNELS*9-1:0] entry_delta,
  output logic                  entry_taken,

  // Encoder state
  input  logic                  pipeline_empty,
  input  logic                  clear_active,
  input  logic                  frame_open,
  input  logic                  frame_closed,
  output logic                  input_hold,
  output logic                  clear_start,

  // Register file
  input  logic                  clear_request,
  output logic                  engine_busy,

  // Gather
  input  logic                  credit_return,
  input  logic                  frame_done,

  // Command broadcast
  output logic                  cmd_valid,
  output logic [1:0]            cmd_op,
  output logic [9:0]            cmd_position,
  output logic [CHANNELS*9-1:0] cmd_delta
);

  // The pointers wrap by overflow, so QUEUE_ENTRIES stays a power of two.
  localparam int               POINTER_BITS = 3;
  localparam logic [2:0]       TOKEN_CAP    = 3'(REQUANT_COUNT + 3);
  localparam logic [3:0]       TOKEN_STEP   = 4'(REQUANT_COUNT);
  localparam logic [9:0]       LAST_READ    = 10'(FRAME_POSITIONS - 1);

  logic [QUEUE_ENTRIES-1:0]    slot_clock;
  logic [QUEUE_ENTRIES-1:0]    slot_event;
  logic [QUEUE_ENTRIES-1:0]    slot_end;
  logic [9:0]                  slot_position [QUEUE_ENTRIES];
  logic [CHANNELS*9-1:0]       slot_delta    [QUEUE_ENTRIES];

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS:0]       count;
  logic                        head_valid;
  logic                        head_event;
  logic                        head_end;
  logic [9:0]                  head_position;
  logic [CHANNELS*9-1:0]       head_delta;

  logic                        readout;
  logic [9:0]                  read_position;
  logic [2:0]                  tokens;
  logic [3:0]                  tokens_left;
  logic [3:0]                  tokens_next;
  logic [5:0]                  credits;

  logic                        clear_pending;
  logic [1:0]                  settle;
  logic [3:0]                  frames_pending;

  logic                        last_was_event;
  logic                        queue_idle;
  logic                        issue_event;
  logic                        issue_read;
  logic                        issue_clear;
  logic                        skip_end;
  logic                        pop;
  logic [1:0]                  issue_op;

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------

  // The kind flags of a slot are reset, with its clock gate open during
  // reset, because the issue logic reads them before count masks them.
  // Unknown flags there gave an unknown out_valid in the netlist.
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((entry_valid && write_pointer == POINTER_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[i])
    );

    logic                  stored_event;
    logic                  stored_end;
    logic [9:0]            stored_position;
    logic [CHANNELS*9-1:0] stored_delta;

    always_ff @(posedge slot_clock[i]) begin
      if (!rst_n) begin
        stored_event <= 1'b0;
        stored_end   <= 1'b0;
      end else begin
        stored_event <= entry_event;
        stored_end   <= entry_end;
      end
    end

    always_ff @(posedge slot_clock[i]) begin
      stored_position <= entry_position;
      stored_delta    <= entry_delta;
    end

    assign slot_event[i]    = stored_event;
    assign slot_end[i]      = stored_end;
    assign slot_position[i] = stored_position;
    assign slot_delta[i]    = stored_delta;
  end

  assign head_valid    = count != '0;
  assign head_event    = slot_event[read_pointer];
  assign head_end      = slot_end[read_pointer];
  assign head_position = slot_position[read_pointer];
  assign head_delta    = slot_delta[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      entry_taken   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(entry_valid);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      count         <= count + (POINTER_BITS+1)'(entry_valid) - (POINTER_BITS+1)'(pop);
      entry_taken   <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue rules
  // ---------------------------------------------------------------------------

  // The command register holds the previous cycle's command, so an EVENT
  // needs it empty and a READ needs it free of an EVENT.
  assign last_was_event = cmd_valid & (cmd_op == OP_EVENT);

  assign issue_event = head_valid & head_event & ~readout & ~cmd_valid;
  assign skip_end    = head_valid & ~head_event & ~readout;
  assign pop         = issue_event | skip_end;
  assign issue_read  = readout & ~last_was_event & tokens[2] & (credits != '0);

  assign queue_idle  = ~head_valid & ~readout & pipeline_empty & ~cmd_valid;
  assign issue_clear = clear_pending & queue_idle & settle[1];

  always_comb begin
    if (issue_read) begin
      issue_op = OP_READ;
    end else if (issue_clear) begin
      issue_op = OP_CLEAR;
    end else begin
      issue_op = OP_EVENT;
    end
  end

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= issue_event | issue_read | issue_clear;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op       <= issue_op;
    cmd_position <= readout ? read_position : head_position;
    cmd_delta    <= head_delta;
  end

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout       <= 1'b0;
      read_position <= '0;
    end else if (pop && head_end) begin
      readout       <= 1'b1;
      read_position <= '0;
    end else if (issue_read) begin
      if (read_position == LAST_READ) begin
        readout       <= 1'b0;
        read_position <= '0;
      end else begin
        read_position <= read_position + 10'd1;
      end
    end
  end

  // READ pacing. Each cycle adds REQUANT_COUNT tokens and a READ spends four.
  // The cap of REQUANT_COUNT + 3 allows no burst above the average rate.
  assign tokens_left = {1'b0, tokens} - (issue_read ? 4'd4 : 4'd0);
  assign tokens_next = tokens_left + TOKEN_STEP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= TOKEN_CAP;
    end else if (tokens_next > {1'b0, TOKEN_CAP}) begin
      tokens <= TOKEN_CAP;
    end else begin
      tokens <= tokens_next[2:0];
    end
  end

  // Gather credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'(RESULT_CREDITS);
    end else begin
      credits <= credits - 6'(issue_read) + 6'(credit_return);
    end
  end

  // ---------------------------------------------------------------------------
  // CLEAR sequence
  // ---------------------------------------------------------------------------

  // The slices leave reset two edges after the top, so the CLEAR after a
  // core reset is issued at the third edge and reaches them at the fifth.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (settle != 2'd2) begin
      settle <= settle + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_start   <= 1'b0;
    end else begin
      clear_pending <= clear_request | (clear_pending & ~issue_clear);
      clear_start   <= issue_clear;
    end
  end

  assign input_hold = clear_request | clear_pending | clear_start;

  // ---------------------------------------------------------------------------
  // Engine busy
  // ---------------------------------------------------------------------------

  // Each term holds until the next one has been loaded: frame_closed covers
  // the edge at which frames_pending takes the closed frame, and
  // clear_request the edge at which clear_pending takes the request. So busy
  // has no idle edge from a frame's first input to its last beat, nor from a
  // taken CLEAR to the CLEAR's end.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames_pending <= '0;
      engine_busy    <= 1'b1;
    end else begin
      frames_pending <= frames_pending + 4'(frame_closed) - 4'(frame_done);
      engine_busy    <= clear_request
                      | clear_pending
                      | clear_start
                      | clear_active
                      | frame_open
                      | frame_closed
                      | (frames_pending != '0);
    end
  end

endmodule
