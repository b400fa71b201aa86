// =============================================================================
// accum_bank.sv  One accumulator bank with multipliers and forwarding
// =============================================================================

module accum_bank (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // Tap stage
  input  logic              tap_valid,
  input  logic [5:0]        tap_word,
  input  logic              tap_write,
  input  logic              tap_read,
  input  logic [3:0][7:0]   tap_weights,
  input  logic [1:0][8:0]   tap_deltas,
  input  logic [1:0][8:0]   next_deltas,

  // Clear
  input  logic              clear_active,
  input  logic [6:0]        clear_address,

  // Readout
  output logic [63:0]       readout_pair0,
  output logic [63:0]       readout_pair1
);

  // ---------------------------------------------------------------------------
  // Stage flags and word addresses
  // ---------------------------------------------------------------------------

  // Stage a reads pair 0, stage b reads pair 1, stage c writes pair 0 and
  // stage d writes pair 1.
  logic       write_a;
  logic       write_b;
  logic       write_c;
  logic       write_d;
  logic       result_a;
  logic       result_b;
  logic       result_c;
  logic       result_d;
  logic [5:0] word_a;
  logic [5:0] word_b;
  logic [5:0] word_c;
  logic [5:0] word_d;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_a  <= 1'b0;
      write_b  <= 1'b0;
      write_c  <= 1'b0;
      write_d  <= 1'b0;
      result_a <= 1'b0;
      result_b <= 1'b0;
      result_c <= 1'b0;
      result_d <= 1'b0;
    end
    else begin
      write_a  <= tap_write;
      write_b  <= write_a;
      write_c  <= write_b;
      write_d  <= write_c;
      result_a <= tap_read;
      result_b <= result_a;
      result_c <= result_b;
      result_d <= result_c;
    end
  end

  always_ff @(posedge clk) begin
    word_a <= tap_word;
    word_b <= word_a;
    word_c <= word_b;
    word_d <= word_c;
  end

  // ---------------------------------------------------------------------------
  // Multiplier operands and products
  // ---------------------------------------------------------------------------

  // Pair 0 operands load from the tap stage, and pair 1 operands follow on
  // the next edge, so both multipliers start from registers.
  logic [1:0][7:0]  weight_now;
  logic [1:0][7:0]  weight_next;
  logic [1:0][8:0]  delta_now;
  logic [1:0][16:0] product;

  always_ff @(posedge clk) begin
    if (tap_valid) begin
      weight_now <= tap_weights[1:0];
      delta_now  <= tap_deltas;
    end
    else begin
      weight_now <= weight_next;
      delta_now  <= next_deltas;
    end
    weight_next <= tap_weights[3:2];
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      product[k] <= 17'($signed(delta_now[k]) * $signed(weight_now[k]));
  end

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------

  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [1:0][31:0] sum;

  assign read_enable  = write_a || result_a || write_b || result_b;
  assign read_address = (write_b || result_b) ? {word_b, 1'b1} : {word_a, 1'b0};

  assign write_enable = clear_active || write_c || write_d;

  always_comb begin
    if (clear_active)
      write_address = clear_address;
    else if (write_d)
      write_address = {word_d, 1'b1};
    else
      write_address = {word_c, 1'b0};
  end

  assign write_data = clear_active ? 64'd0 : sum;

  accum_sram u_sram (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // ---------------------------------------------------------------------------
  // Hazard register
  // ---------------------------------------------------------------------------

  // The address compare is done a cycle early and registered, so the
  // accumulate cycle holds only the operand mux and the add.
  logic        forward;
  logic [63:0] hazard_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      forward <= 1'b0;
    else
      forward <= write_enable && write_address == read_address;
  end

  always_ff @(posedge clk) begin
    hazard_data <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Accumulate and forward
  // ---------------------------------------------------------------------------

  logic [63:0] operand;

  assign operand = forward ? hazard_data : read_data;

  for (genvar k = 0; k < 2; k++) begin : g_accumulate
    always_ff @(posedge clk) begin
      sum[k] <= operand[32 * k +: 32] + {{15{product[k][16]}}, product[k]};
    end
  end

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  assign readout_pair0 = sum & {64{result_c}};
  assign readout_pair1 = sum & {64{result_d}};

endmodule
