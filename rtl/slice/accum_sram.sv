// =============================================================================
// accum_sram.sv  Accumulator bank memory, 128 x 64, 1R1W
// =============================================================================

module accum_sram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
