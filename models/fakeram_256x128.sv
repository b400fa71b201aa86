// =============================================================================
// fakeram_256x128.sv  Behavioral model of the 256x128 single-port macro
// =============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // An unknown enable or address corrupts the whole array, and the read port
  // gives unknown data in a write cycle, so a design relying on it fails.
  always_ff @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
