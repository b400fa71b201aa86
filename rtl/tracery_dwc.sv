// =============================================================================
// tracery_dwc.sv  Temporal-delta depthwise convolution engine top
// =============================================================================

module tracery_dwc
  import tracery_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Input stream
  input  logic [127:0]           in_data,
  input  logic                   in_last,
  input  logic                   in_valid,
  output logic                   in_ready,

  // Output stream
  output logic [127:0]           out_data,
  output logic                   out_last,
  output logic                   out_valid,
  input  logic                   out_ready,

  // APB3
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  // Interrupt
  output logic                   irq,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUE_ENTRIES  = 8;

  // A READ result leaves the slices at most READ_LATENCY cycles after they
  // take it (13 with one requantizer, 10 to 11 with more). A credit comes
  // back to the queue READ_LATENCY + 7 cycles after its READ is issued, so
  // that many cycles of READs at REQUANT_COUNT / 4 a cycle are in flight.
  // The output register holds one of them.
  localparam int READ_LATENCY   = 13;
  localparam int RESULT_CREDITS = ((READ_LATENCY + 7) * REQUANT_COUNT + 3) / 4;
  localparam int RESULT_ENTRIES = RESULT_CREDITS - 1;

  logic                                    core_domain_rst_n;
  logic                                    core_reset_stage;
  logic                                    core_rst_n;
  logic                                    input_rst_n;
  logic                                    output_rst_n;
  logic                                    apb_rst_n;

  logic                                    ctrl_enable;
  logic                                    clear_request;
  logic [CHANNELS*8-1:0]                   thresholds;
  logic                                    engine_busy;
  logic                                    frame_done;
  logic                                    frame_error;

  logic                                    input_hold;
  logic                                    clear_start;
  logic                                    clear_active;
  logic                                    pipeline_empty;
  logic                                    frame_open;
  logic                                    frame_closed;

  logic                                    entry_valid;
  logic                                    entry_event;
  logic                                    entry_end;
  logic [9:0]                              entry_position;
  logic [CHANNELS*9-1:0]                   entry_delta;
  logic                                    entry_taken;

  logic                                    cmd_valid;
  logic [1:0]                              cmd_op;
  logic [9:0]                              cmd_position;
  logic [CHANNELS*9-1:0]                   cmd_delta;
  logic                                    credit_return;

  logic [SLICES-1:0]                       result_valid;
  logic [SLICES-1:0][SLICE_CHANNELS*8-1:0] result_data;

  logic [SLICES-1:0]                       cfg_valid;
  logic                                    cfg_write;
  logic [7:0]                              cfg_addr;
  logic [31:0]                             cfg_wdata;
  logic [SLICES-1:0][31:0]                 cfg_rdata;

  logic [SLICES-1:0]                       slice_rst_n;
  logic [SLICES-1:0]                       slice_cmd_valid;
  logic [SLICES-1:0][1:0]                  slice_cmd_op;
  logic [SLICES-1:0][9:0]                  slice_cmd_position;
  logic [SLICES-1:0][SLICE_CHANNELS*9-1:0] slice_cmd_delta;
  logic [SLICES-1:0]                       slice_res_valid;
  logic [SLICES-1:0][SLICE_CHANNELS*8-1:0] slice_res_data;
  logic [SLICES-1:0]                       slice_cfg_valid;
  logic [SLICES-1:0]                       slice_cfg_write;
  logic [SLICES-1:0][7:0]                  slice_cfg_addr;
  logic [SLICES-1:0][31:0]                 slice_cfg_wdata;
  logic [SLICES-1:0][31:0]                 slice_cfg_rdata;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_domain_rst_n)
  );

  // The stream ports close on synchronizers of their own beside the pins,
  // which can see rst_n one edge after u_core_reset does. The core logic
  // therefore takes its reset one edge later, so that a port is always
  // closed before the logic behind it is reset.
  always_ff @(posedge clk) begin
    core_reset_stage <= core_domain_rst_n;
  end

  assign core_rst_n = test_mode ? rst_n : core_reset_stage;

  // Stream port masks
  reset_sync u_input_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (input_rst_n)
  );

  reset_sync u_output_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (output_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  apb_regfile u_regfile (
    .pclk              (pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_addr          (apb_addr),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .irq               (irq),
    .clk               (clk),
    .core_domain_rst_n (core_domain_rst_n),
    .core_rst_n        (core_rst_n),
    .ctrl_enable       (ctrl_enable),
    .clear_request     (clear_request),
    .thresholds        (thresholds),
    .engine_busy       (engine_busy),
    .frame_done        (frame_done),
    .frame_error       (frame_error),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Delta encoder
  // ---------------------------------------------------------------------------

  delta_encoder #(
    .QUEUE_ENTRIES (QUEUE_ENTRIES)
  ) u_encoder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (input_rst_n),
    .scan_en        (scan_en),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .ctrl_enable    (ctrl_enable),
    .thresholds     (thresholds),
    .input_hold     (input_hold),
    .clear_start    (clear_start),
    .clear_active   (clear_active),
    .pipeline_empty (pipeline_empty),
    .frame_open     (frame_open),
    .frame_closed   (frame_closed),
    .frame_error    (frame_error),
    .entry_valid    (entry_valid),
    .entry_event    (entry_event),
    .entry_end      (entry_end),
    .entry_position (entry_position),
    .entry_delta    (entry_delta),
    .entry_taken    (entry_taken)
  );

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------

  event_queue #(
    .QUEUE_ENTRIES  (QUEUE_ENTRIES),
    .RESULT_CREDITS (RESULT_CREDITS)
  ) u_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_event    (entry_event),
    .entry_end      (entry_end),
    .entry_position (entry_position),
    .entry_delta    (entry_delta),
    .entry_taken    (entry_taken),
    .pipeline_empty (pipeline_empty),
    .clear_active   (clear_active),
    .frame_open     (frame_open),
    .frame_closed   (frame_closed),
    .input_hold     (input_hold),
    .clear_start    (clear_start),
    .clear_request  (clear_request),
    .engine_busy    (engine_busy),
    .credit_return  (credit_return),
    .frame_done     (frame_done),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_position   (cmd_position),
    .cmd_delta      (cmd_delta)
  );

  // ---------------------------------------------------------------------------
  // Output gather
  // ---------------------------------------------------------------------------

  output_gather #(
    .ENTRIES (RESULT_ENTRIES)
  ) u_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (output_rst_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .out_data      (out_data),
    .out_last      (out_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .credit_return (credit_return),
    .frame_done    (frame_done)
  );

  // ---------------------------------------------------------------------------
  // North band links
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    slice_link u_link (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .test_mode          (test_mode),
      .scan_en            (scan_en),
      .cmd_valid          (cmd_valid),
      .cmd_op             (cmd_op),
      .cmd_position       (cmd_position),
      .cmd_delta          (cmd_delta[SLICE_CHANNELS*9*s +: SLICE_CHANNELS*9]),
      .result_valid       (result_valid[s]),
      .result_data        (result_data[s]),
      .cfg_valid          (cfg_valid[s]),
      .cfg_write          (cfg_write),
      .cfg_addr           (cfg_addr),
      .cfg_wdata          (cfg_wdata),
      .cfg_rdata          (cfg_rdata[s]),
      .slice_rst_n        (slice_rst_n[s]),
      .slice_cmd_valid    (slice_cmd_valid[s]),
      .slice_cmd_op       (slice_cmd_op[s]),
      .slice_cmd_position (slice_cmd_position[s]),
      .slice_cmd_delta    (slice_cmd_delta[s]),
      .slice_res_valid    (slice_res_valid[s]),
      .slice_res_data     (slice_res_data[s]),
      .slice_cfg_valid    (slice_cfg_valid[s]),
      .slice_cfg_write    (slice_cfg_write[s]),
      .slice_cfg_addr     (slice_cfg_addr[s]),
      .slice_cfg_wdata    (slice_cfg_wdata[s]),
      .slice_cfg_rdata    (slice_cfg_rdata[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  dwc_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .cmd_valid    (slice_cmd_valid[0]),
    .cmd_op       (slice_cmd_op[0]),
    .cmd_position (slice_cmd_position[0]),
    .cmd_delta    (slice_cmd_delta[0]),
    .res_valid    (slice_res_valid[0]),
    .res_data     (slice_res_data[0]),
    .cfg_valid    (slice_cfg_valid[0]),
    .cfg_write    (slice_cfg_write[0]),
    .cfg_addr     (slice_cfg_addr[0]),
    .cfg_wdata    (slice_cfg_wdata[0]),
    .cfg_rdata    (slice_cfg_rdata[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out     (slice_scan_out[0])
  );

  dwc_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .cmd_valid    (slice_cmd_valid[1]),
    .cmd_op       (slice_cmd_op[1]),
    .cmd_position (slice_cmd_position[1]),
    .cmd_delta    (slice_cmd_delta[1]),
    .res_valid    (slice_res_valid[1]),
    .res_data     (slice_res_data[1]),
    .cfg_valid    (slice_cfg_valid[1]),
    .cfg_write    (slice_cfg_write[1]),
    .cfg_addr     (slice_cfg_addr[1]),
    .cfg_wdata    (slice_cfg_wdata[1]),
    .cfg_rdata    (slice_cfg_rdata[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out     (slice_scan_out[1])
  );

  dwc_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .cmd_valid    (slice_cmd_valid[2]),
    .cmd_op       (slice_cmd_op[2]),
    .cmd_position (slice_cmd_position[2]),
    .cmd_delta    (slice_cmd_delta[2]),
    .res_valid    (slice_res_valid[2]),
    .res_data     (slice_res_data[2]),
    .cfg_valid    (slice_cfg_valid[2]),
    .cfg_write    (slice_cfg_write[2]),
    .cfg_addr     (slice_cfg_addr[2]),
    .cfg_wdata    (slice_cfg_wdata[2]),
    .cfg_rdata    (slice_cfg_rdata[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out     (slice_scan_out[2])
  );

  dwc_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .cmd_valid    (slice_cmd_valid[3]),
    .cmd_op       (slice_cmd_op[3]),
    .cmd_position (slice_cmd_position[3]),
    .cmd_delta    (slice_cmd_delta[3]),
    .res_valid    (slice_res_valid[3]),
    .res_data     (slice_res_data[3]),
    .cfg_valid    (slice_cfg_valid[3]),
    .cfg_write    (slice_cfg_write[3]),
    .cfg_addr     (slice_cfg_addr[3]),
    .cfg_wdata    (slice_cfg_wdata[3]),
    .cfg_rdata    (slice_cfg_rdata[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out     (slice_scan_out[3])
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = {slice_scan_out, {TOP_SCAN_CHAINS{1'b0}}};

endmodule
