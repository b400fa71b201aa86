// =============================================================================
// fakeregfile_128x64.sv  Behavioral model of the 128x64 register file
// =============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Read port
  // A read of the word written at the same edge returns unknown data, as the
  // macro gives no order between its two ports.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];
    end
  end

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
