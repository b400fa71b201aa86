// =============================================================================
// accum_sram.sv  Accumulator bank memory, 128 x 64, 1R1W
// =============================================================================

module accum_sram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Each clock pin runs only in the cycles that access it. The memory's
  // Liberty charges its clock energy at every edge of each pin, so a free
  // clock drew more than the specification's own figure for the memory.
  logic read_clock;
  logic write_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
