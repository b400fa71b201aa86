// =============================================================================
// delta_encoder.sv  Reference compare and event extraction
// =============================================================================

module delta_encoder
  import tracery_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 8
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // Input stream
  input  logic [CHANNELS*8-1:0] in_data,
  input  logic                  in_last,
  input  logic                  in_valid,
  output logic                  in_ready,

  // Control
  input  logic                  ctrl_enable,
  input  logic [CHANNELS*8-1:0] thresholds,
  input  logic                  input_hold,
  input  logic                  clear_start,
  output logic                  clear_active,
  output logic                  pipeline_empty,
  output logic                  frame_open,
  output logic                  frame_closed,
  output logic                  frame_error,

  // Event queue
  output logic                  entry_valid,
  output logic                  entry_event,
  output logic                  entry_end,
  output logic [9:0]            entry_position,
  output logic [CHANNELS*9-1:0] entry_delta,
  input  logic                  entry_taken
);

  localparam int BANKS      = 3;
  localparam int BANK_WORDS = FRAME_POSITIONS / BANKS;

  logic                  accept;
  logic                  frame_end;
  logic                  early_last;
  logic                  early_last_hold;
  logic                  in_ready_q;

  logic [9:0]            count_position;
  logic [1:0]            count_bank;
  logic [7:0]            count_word;
  logic                  count_last;

  logic [3:0]            reserved;
  logic [3:0]            reserved_kept;
  logic                  discard;
  logic                  room;
  logic                  frame_open_next;
  logic                  clear_continues;
  logic [7:0]            clear_word;

  logic                  a_valid;
  logic [CHANNELS*8-1:0] a_data;
  logic [9:0]            a_position;
  logic [1:0]            a_bank;
  logic [7:0]            a_word;
  logic                  a_end;

  logic                  b_valid;
  logic [CHANNELS*8-1:0] b_data;
  logic [9:0]            b_position;
  logic [1:0]            b_bank;
  logic [7:0]            b_word;
  logic                  b_end;

  logic                  c_present;
  logic                  c_event;
  logic                  c_end;
  logic [CHANNELS*8-1:0] c_data;
  logic [CHANNELS*9-1:0] c_delta;
  logic [9:0]            c_position;
  logic [1:0]            c_bank;
  logic [7:0]            c_word;

  logic [BANKS-1:0]      bank_read;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write_enable;
  logic [7:0]            bank_address [BANKS];
  logic [CHANNELS*8-1:0] bank_read_data [BANKS];
  logic [CHANNELS*8-1:0] write_data;

  logic [CHANNELS*8-1:0] reference;
  logic [CHANNELS*9-1:0] delta;
  logic [CHANNELS-1:0]   exceeds;

  // ---------------------------------------------------------------------------
  // Input handshake
  // ---------------------------------------------------------------------------

  assign accept     = in_valid & in_ready_q;
  assign frame_end  = in_last | count_last;
  assign early_last = accept & in_last & ~count_last;

  // Queue room
  assign discard         = c_present & ~c_event & ~c_end;
  assign reserved_kept   = reserved - {3'd0, discard} - {3'd0, entry_taken};
  assign room            = ({1'b0, reserved_kept} + {4'd0, accept}) < 5'(QUEUE_ENTRIES);
  assign frame_open_next = accept ? ~frame_end : frame_open;
  assign clear_continues = clear_start | (clear_active & (clear_word != 8'(BANK_WORDS - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_kept + {3'd0, accept};
    end
  end

  // An early in_last keeps in_ready low for the next two cycles, so that
  // position 0 of the next frame is read after the last reference write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ~input_hold
                  & ~clear_continues
                  & ~early_last
                  & ~early_last_hold
                  & (ctrl_enable | frame_open_next)
                  & room;
    end
  end

  // The port's own synchronizer closes it at least one edge before rst_n
  // resets the flop.
  assign in_ready = in_ready_q & port_rst_n;

  // ---------------------------------------------------------------------------
  // Position counter and frame boundary
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_position <= '0;
      count_bank     <= '0;
      count_word     <= '0;
      count_last     <= 1'b0;
    end else if (accept) begin
      if (frame_end) begin
        count_position <= '0;
        count_bank     <= '0;
        count_word     <= '0;
        count_last     <= 1'b0;
      end else begin
        count_position <= count_position + 10'd1;
        count_last     <= count_position == 10'(FRAME_POSITIONS - 2);
        if (count_bank == 2'd2) begin
          count_bank <= '0;
          count_word <= count_word + 8'd1;
        end else begin
          count_bank <= count_bank + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open      <= 1'b0;
      frame_closed    <= 1'b0;
      frame_error     <= 1'b0;
      early_last_hold <= 1'b0;
    end else begin
      frame_open      <= frame_open_next;
      frame_closed    <= accept & frame_end;
      frame_error     <= accept & (in_last ^ count_last);
      early_last_hold <= early_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    a_data     <= in_data;
    a_position <= count_position;
    a_bank     <= count_bank;
    a_word     <= count_word;
    a_end      <= frame_end;
  end

  // ---------------------------------------------------------------------------
  // Reference read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_data     <= a_data;
    b_position <= a_position;
    b_bank     <= a_bank;
    b_word     <= a_word;
    b_end      <= a_end;
  end

  // Reference clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_word   <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_word   <= '0;
    end else if (clear_active) begin
      clear_word <= clear_word + 8'd1;
      if (clear_word == 8'(BANK_WORDS - 1)) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Reference banks
  assign write_data = clear_active ? '0 : c_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_read[b]         = a_valid & (a_bank == 2'(b));
    assign bank_write[b]        = c_event & (c_bank == 2'(b));
    assign bank_enable[b]       = bank_read[b] | bank_write[b] | clear_active;
    assign bank_write_enable[b] = bank_write[b] | clear_active;
    assign bank_address[b]      = clear_active  ? clear_word
                                : bank_write[b] ? c_word
                                :                 a_word;

    ref_sram u_ref_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (bank_enable[b]),
      .write       (bank_write_enable[b]),
      .address     (bank_address[b]),
      .write_data  (write_data),
      .read_data   (bank_read_data[b])
    );

    // Positions p, p+1 and p+2 lie in different banks, and the clear runs
    // with the pipeline empty, so a bank never sees a read with a write.
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_read[b] && (bank_write[b] || clear_active)));
  end

  // ---------------------------------------------------------------------------
  // Delta and threshold compare
  // ---------------------------------------------------------------------------

  always_comb begin
    unique case (b_bank)
      2'd1:    reference = bank_read_data[1];
      2'd2:    reference = bank_read_data[2];
      default: reference = bank_read_data[0];
    endcase
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic signed [8:0] difference;
    logic        [8:0] magnitude;

    assign difference      = signed'({b_data[8*c+7], b_data[8*c +: 8]})
                           - signed'({reference[8*c+7], reference[8*c +: 8]});
    assign magnitude       = difference[8] ? 9'(-difference) : difference;
    assign exceeds[c]      = magnitude > {1'b0, thresholds[8*c +: 8]};
    assign delta[9*c +: 9] = difference;
  end

  // ---------------------------------------------------------------------------
  // Event register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_present <= 1'b0;
      c_event   <= 1'b0;
      c_end     <= 1'b0;
    end else begin
      c_present <= b_valid;
      c_event   <= b_valid & (|exceeds);
      c_end     <= b_valid & b_end;
    end
  end

  always_ff @(posedge clk) begin
    c_data     <= b_data;
    c_delta    <= delta;
    c_position <= b_position;
    c_bank     <= b_bank;
    c_word     <= b_word;
  end

  assign entry_valid    = c_event | c_end;
  assign entry_event    = c_event;
  assign entry_end      = c_end;
  assign entry_position = c_position;
  assign entry_delta    = c_delta;
  assign pipeline_empty = ~a_valid & ~b_valid & ~c_present;

endmodule
