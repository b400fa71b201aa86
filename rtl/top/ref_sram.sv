// =============================================================================
// ref_sram.sv  Encoder reference memory, 256 x 128 single port
// =============================================================================

module ref_sram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The clock pin runs only in the cycles that read or write. The memory's
  // Liberty charges its clock energy at every edge.
  logic memory_clock;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (memory_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
