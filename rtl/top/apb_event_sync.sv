// =============================================================================
// apb_event_sync.sv  Core event pulse carried into the APB domain
// =============================================================================

module apb_event_sync (
  // Core side
  input  logic clk,
  input  logic core_rst_n,
  input  logic event_pulse,

  // APB side
  input  logic pclk,
  input  logic apb_rst_n,
  input  logic detect_enable,
  output logic event_seen
);

  localparam int HOLD_CYCLES = 32;
  localparam int HOLD_WIDTH  = $clog2(HOLD_CYCLES);

  logic                  level;
  logic                  pending;
  logic [HOLD_WIDTH-1:0] hold_count;
  logic                  rise;
  logic                  level_seen;
  logic                  level_previous;

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // The event is sent as a level held high and then low for 32 clk cycles
  // each, so pclk samples every phase at least once, and an event during the
  // hold waits in pending. A toggle would cancel out on two close events, and
  // the core reset of a toggle would look like an event.
  assign rise = hold_count == '0 && !level && (pending || event_pulse);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      level      <= 1'b0;
      pending    <= 1'b0;
      hold_count <= '0;
    end else begin
      pending <= !rise && (pending || event_pulse);

      if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end else if (level || rise) begin
        level      <= !level;
        hold_count <= HOLD_WIDTH'(HOLD_CYCLES - 1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  sync_2ff u_level_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (level),
    .q     (level_seen)
  );

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      level_previous <= 1'b0;
    end else begin
      level_previous <= level_seen;
    end
  end

  assign event_seen = detect_enable && level_seen && !level_previous;

endmodule
