// =============================================================================
// tap_generator.sv  Tap addresses, edge masks and weight selection
// =============================================================================

module tap_generator
  import tracery_pkg::*;
(
  input  logic                                 command_valid,
  input  logic [1:0]                           command_op,
  input  logic [9:0]                           command_position,
  input  logic [SLICE_CHANNELS-1:0][8:0][7:0]  weights,

  output logic [8:0][5:0]                      tap_word,
  output logic [8:0]                           tap_write,
  output logic [8:0]                           tap_read,
  output logic [8:0][SLICE_CHANNELS-1:0][7:0]  tap_weights
);

  // ---------------------------------------------------------------------------
  // Position decode
  // ---------------------------------------------------------------------------

  logic [6:0] position_group;
  logic [2:0] row_word;
  logic [1:0] row_bank;
  logic [1:0] column_group;
  logic [4:0] column;
  logic [2:0] column_word;
  logic [1:0] column_bank;

  // A position is 8 * (3 * row + column_group) + low bits, so the row and the
  // column come from two small tables instead of a divider.
  assign position_group = command_position[9:3];

  always_comb begin
    row_word     = '0;
    row_bank     = '0;
    column_group = '0;
    for (int g = 0; g < 3 * FRAME_ROWS; g++) begin
      if (position_group == 7'(g)) begin
        row_word     = 3'(g / 9);
        row_bank     = 2'((g / 3) % 3);
        column_group = 2'(g % 3);
      end
    end
  end

  assign column = {column_group, command_position[2:0]};

  always_comb begin
    column_word = '0;
    column_bank = '0;
    for (int c = 0; c < FRAME_COLS; c++) begin
      if (column == 5'(c)) begin
        column_word = 3'(c / 3);
        column_bank = 2'(c % 3);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Touched output per bank row and bank column
  // ---------------------------------------------------------------------------

  // Offset 1 is the input's own row, 0 the row below it and 2 the row above
  // it, which is also the weight index i (and j for columns).
  logic [2:0][2:0] row_tap_word;
  logic [2:0]      row_inside;
  logic [2:0][1:0] row_offset;
  logic [2:0][2:0] column_tap_word;
  logic [2:0]      column_inside;
  logic [2:0][1:0] column_offset;

  for (genvar b = 0; b < 3; b++) begin : g_axis
    always_comb begin
      if (row_bank == 2'(b)) begin
        row_offset[b]   = 2'd1;
        row_tap_word[b] = row_word;
        row_inside[b]   = 1'b1;
      end
      else if (row_bank == 2'((b + 2) % 3)) begin
        row_offset[b]   = 2'd0;
        row_tap_word[b] = (b == 0) ? row_word + 3'd1 : row_word;
        row_inside[b]   = !(b == 0 && row_word == 3'd7);
      end
      else begin
        row_offset[b]   = 2'd2;
        row_tap_word[b] = (b == 2) ? row_word - 3'd1 : row_word;
        row_inside[b]   = !(b == 2 && row_word == 3'd0);
      end
    end

    always_comb begin
      if (column_bank == 2'(b)) begin
        column_offset[b]   = 2'd1;
        column_tap_word[b] = column_word;
        column_inside[b]   = 1'b1;
      end
      else if (column_bank == 2'((b + 2) % 3)) begin
        column_offset[b]   = 2'd0;
        column_tap_word[b] = (b == 0) ? column_word + 3'd1 : column_word;
        column_inside[b]   = !(b == 0 && column_word == 3'd7);
      end
      else begin
        column_offset[b]   = 2'd2;
        column_tap_word[b] = (b == 2) ? column_word - 3'd1 : column_word;
        column_inside[b]   = !(b == 2 && column_word == 3'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weight selection
  // ---------------------------------------------------------------------------

  logic [2:0][SLICE_CHANNELS-1:0][2:0][7:0] row_weights;

  for (genvar b = 0; b < 3; b++) begin : g_row_weights
    for (genvar k = 0; k < SLICE_CHANNELS; k++) begin : g_channel
      for (genvar j = 0; j < 3; j++) begin : g_column
        always_comb begin
          case (row_offset[b])
            2'd0:    row_weights[b][k][j] = weights[k][j];
            2'd1:    row_weights[b][k][j] = weights[k][3 + j];
            default: row_weights[b][k][j] = weights[k][6 + j];
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank outputs
  // ---------------------------------------------------------------------------

  logic command_event;
  logic command_read;

  assign command_event = command_valid && command_op == OP_EVENT;
  assign command_read  = command_valid && command_op == OP_READ;

  for (genvar r = 0; r < 3; r++) begin : g_bank_row
    for (genvar c = 0; c < 3; c++) begin : g_bank_column
      assign tap_word[3 * r + c]  = {row_tap_word[r], column_tap_word[c]};
      assign tap_write[3 * r + c] = command_event && row_inside[r] && column_inside[c];
      assign tap_read[3 * r + c]  = command_read && row_bank == 2'(r) && column_bank == 2'(c);

      for (genvar k = 0; k < SLICE_CHANNELS; k++) begin : g_channel
        always_comb begin
          case (column_offset[c])
            2'd0:    tap_weights[3 * r + c][k] = row_weights[r][k][0];
            2'd1:    tap_weights[3 * r + c][k] = row_weights[r][k][1];
            default: tap_weights[3 * r + c][k] = row_weights[r][k][2];
          endcase
        end
      end
    end
  end

endmodule
