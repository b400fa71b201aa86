// =============================================================================
// tracery_dwc_tb.sv  Self-checking testbench of the engine top
// =============================================================================

`timescale 1ns / 1ps

module tracery_dwc_tb;

  import tracery_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real    PCLK_PERIOD_NS  = 10.0;
  localparam real    PCLK_PHASE_NS   = 3.37;
  localparam real    RESET_NS        = 4.0 * PCLK_PERIOD_NS;
  localparam real    DRIVE_NS        = 1.0;
  localparam real    WATCHDOG_NS     = 5.0e5;

  localparam int     RECORD_DEPTH    = 16384;
  localparam int     SLOTS           = 4;
  localparam int     RING_FRAMES     = 8;
  localparam int     HISTORY         = 64;
  localparam int     ERROR_LIMIT     = 10;

  localparam int     APB_WAIT_LIMIT  = 40;
  localparam int     CLEAR_CYCLES    = 300;
  localparam int     IDLE_LIMIT      = 200000;
  localparam int     STATUS_MARGIN   = 60;
  localparam int     WAIT_LIMIT      = 20000;

  // Setup edges against a frame's last input. The low end starts two cycles
  // early because the bridge's request synchronizer delays the decision.
  localparam int     SWEEP_FIRST     = -12;
  localparam int     SWEEP_LAST      = 20;
  localparam int     TAIL_BEATS      = 20;
  localparam int     POST_EDGES      = 4;

  // Record kinds of the vector files
  localparam logic [3:0] KIND_STEP        = 4'h1;
  localparam logic [3:0] KIND_FRAME       = 4'h2;
  localparam logic [3:0] KIND_INPUT       = 4'h3;
  localparam logic [3:0] KIND_EXPECT      = 4'h4;
  localparam logic [3:0] KIND_FILL_INPUT  = 4'h5;
  localparam logic [3:0] KIND_FILL_EXPECT = 4'h6;
  localparam logic [3:0] KIND_WRITE       = 4'h7;
  localparam logic [3:0] KIND_CHECK       = 4'h8;
  localparam logic [3:0] KIND_IDLE        = 4'h9;
  localparam logic [3:0] KIND_WAIT        = 4'hA;
  localparam logic [3:0] KIND_OUTPUT      = 4'hB;
  localparam logic [3:0] KIND_REPLAY      = 4'hC;
  localparam logic [3:0] KIND_END         = 4'hF;

  // Registers
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_INFO       = 12'h00C;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_CLEAR      = 32'h2;
  localparam logic [31:0] STATUS_BUSY     = 32'h1;
  localparam logic [31:0] STATUS_DONE     = 32'h2;
  localparam logic [31:0] STATUS_ERROR    = 32'h4;
  localparam logic [31:0] STATUS_RESET    = 32'h8;

  // out_ready behaviour
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_SPARSE = 3;

  // APB outcomes
  localparam int EXPECT_OK     = 0;
  localparam int EXPECT_ERROR  = 1;
  localparam int EXPECT_EITHER = 2;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                   clk;
  logic                   rst_n;
  logic [127:0]           in_data;
  logic                   in_last;
  logic                   in_valid;
  logic                   in_ready;
  logic [127:0]           out_data;
  logic                   out_last;
  logic                   out_valid;
  logic                   out_ready;
  logic                   pclk;
  logic                   presetn;
  logic                   apb_sel;
  logic                   apb_enable;
  logic                   apb_write;
  logic [11:0]            apb_addr;
  logic [31:0]            apb_wdata;
  logic [31:0]            apb_rdata;
  logic                   apb_ready;
  logic                   apb_slverr;
  logic                   irq;
  logic                   test_mode;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tracery_dwc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Clocks, failures and random numbers
  // ===========================================================================

  real    clk_period_ns = 1.0;
  longint clk_cycle     = 0;
  int     error_count   = 0;

  // pclk is offset by a fraction of a clk period, so the two never share an edge
  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", clk_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: the run did not finish by %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // Own generators, one for each process that draws on the same edge, so
  // that runs repeat whatever the simulator's seed or process order
  localparam int GAP_STREAM   = 0;
  localparam int READY_STREAM = 1;
  localparam int TEST_STREAM  = 2;

  logic [31:0] random_state [3] = '{32'h2545_F491, 32'h9E37_79B9, 32'h6C07_8965};

  function automatic int unsigned next_random(input int stream);
    random_state[stream] ^= random_state[stream] << 13;
    random_state[stream] ^= random_state[stream] >> 17;
    random_state[stream] ^= random_state[stream] << 5;
    return random_state[stream];
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return (next_random(stream) % 100) < percent;
  endfunction

  // ===========================================================================
  // Reset observers
  // ===========================================================================

  // Copies of the two-flop synchronizers: a domain is in reset while the
  // second stage holds 0. They start at 1, so nothing is judged before the
  // first reset has reached the logic.
  logic [1:0] core_reset_pipe  = 2'b11;
  logic [1:0] apb_reset_pipe   = 2'b11;
  bit         core_reset_acted = 1'b0;
  bit         apb_reset_acted  = 1'b0;

  always @(posedge clk) begin
    core_reset_pipe <= {core_reset_pipe[0], rst_n};
    if (!core_reset_pipe[1]) begin
      core_reset_acted <= 1'b1;
      if (in_ready)
        fail("in_ready high while the core is in reset");
      if (out_valid)
        fail("out_valid high while the core is in reset");
    end
  end

  // With test_mode at 1 the reset inputs bypass the synchronizers, so the
  // masked outputs must already be low at the first edge that sees the input low
  always @(posedge clk) begin
    if (test_mode && !rst_n) begin
      if (in_ready)
        fail("in_ready high at an edge with rst_n low and test_mode at 1");
      if (out_valid)
        fail("out_valid high at an edge with rst_n low and test_mode at 1");
    end
  end

  always @(posedge pclk) begin
    if (test_mode && !presetn) begin
      if (apb_ready)
        fail("apb_ready high at an edge with presetn low and test_mode at 1");
      if (irq)
        fail("irq high at an edge with presetn low and test_mode at 1");
    end
  end

  always @(posedge pclk) begin
    apb_reset_pipe <= {apb_reset_pipe[0], presetn};
    if (!apb_reset_pipe[1]) begin
      apb_reset_acted <= 1'b1;
      if (apb_ready)
        fail("apb_ready high while the APB side is in reset");
      if (irq)
        fail("irq high while the APB side is in reset");
    end
  end

  // ===========================================================================
  // Input stream
  // ===========================================================================

  logic [128:0] beat_queue [$];
  int           gap_percent  = 0;
  int           in_position  = 0;
  int           input_frames = 0;
  int           input_beats  = 0;
  int           hold_cycles  = 0;
  bit           input_locked = 1'b1;
  longint       input_start [HISTORY];

  bit           flush_request    = 1'b0;
  int           tail_hold        = 0;
  longint       last_input_cycle = 0;

  // Source: valid stays up until the transfer, gaps come only between beats.
  // The last tail_hold beats of the queue wait until the test releases them.
  always @(posedge clk) begin
    if (in_valid && in_ready && beat_queue.size() != 0)
      void'(beat_queue.pop_front());
    if (flush_request) begin
      beat_queue.delete();
      in_valid <= 1'b0;
      flush_request = 1'b0;
    end else if (!in_valid || in_ready) begin
      if (beat_queue.size() > tail_hold && !chance(GAP_STREAM, gap_percent)) begin
        in_valid <= 1'b1;
        in_last  <= beat_queue[0][128];
        in_data  <= beat_queue[0][127:0];
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Position count and the hold after an early in_last
  always @(posedge clk) begin
    if (!core_reset_pipe[1]) begin
      in_position = 0;
      hold_cycles = 0;
    end else if (core_reset_acted) begin
      if (hold_cycles != 0) begin
        if (in_ready)
          fail($sformatf("in_ready high %0d cycles after an early in_last", 3 - hold_cycles));
        hold_cycles--;
      end
      if (in_valid && in_ready) begin
        if (input_locked)
          fail("input accepted before CTRL.ENABLE was set");
        if (in_position == 0 && input_frames < HISTORY)
          input_start[input_frames] = clk_cycle;
        input_beats++;
        if (in_last || in_position == FRAME_POSITIONS - 1) begin
          if (in_last && in_position != FRAME_POSITIONS - 1)
            hold_cycles = 2;
          last_input_cycle = clk_cycle;
          in_position = 0;
          input_frames++;
        end else begin
          in_position++;
        end
      end
    end
  end

  // ===========================================================================
  // Output stream
  // ===========================================================================

  logic [127:0] expected_ring [RING_FRAMES * FRAME_POSITIONS];
  int           ring_head     = 0;
  int           ring_count    = 0;
  int           out_position  = 0;
  int           output_frames = 0;
  int           output_beats  = 0;
  longint       output_first [HISTORY];
  longint       output_last  [HISTORY];
  int           ready_mode    = READY_HIGH;
  int           ready_percent = 100;
  bit           output_waiting = 1'b0;
  logic [128:0] output_held;

  // Sparse mode takes one beat in 16, so the result FIFO stays full while
  // new results arrive behind the beat that was taken.
  int ready_phase = 0;

  always @(posedge clk) begin
    ready_phase <= (ready_phase + 1) % 16;
    case (ready_mode)
      READY_HIGH:   out_ready <= 1'b1;
      READY_RANDOM: out_ready <= chance(READY_STREAM, ready_percent);
      READY_SPARSE: out_ready <= ready_phase == 0;
      default:      out_ready <= 1'b0;
    endcase
  end

  // Scoreboard
  always @(posedge clk) begin
    if (core_reset_acted && core_reset_pipe[1] && out_valid && out_ready) begin
      if (ring_count == 0) begin
        fail($sformatf("output beat %h with no frame expected", out_data));
      end else begin
        if (out_data !== expected_ring[ring_head * FRAME_POSITIONS + out_position])
          fail($sformatf("output frame %0d position %0d: got %h, expected %h", output_frames,
                         out_position, out_data,
                         expected_ring[ring_head * FRAME_POSITIONS + out_position]));
        if (out_last !== (out_position == FRAME_POSITIONS - 1))
          fail($sformatf("out_last %b at position %0d", out_last, out_position));
        if (out_position == 0 && output_frames < HISTORY)
          output_first[output_frames] = clk_cycle;
        output_beats++;
        if (out_position == FRAME_POSITIONS - 1) begin
          if (output_frames < HISTORY)
            output_last[output_frames] = clk_cycle;
          output_frames++;
          ring_head  = (ring_head + 1) % RING_FRAMES;
          ring_count--;
          out_position = 0;
        end else begin
          out_position++;
        end
      end
    end
  end

  // A waiting beat stays until it is taken, unless a core reset intervenes
  always @(posedge clk) begin
    if (output_waiting && rst_n && core_reset_pipe == 2'b11) begin
      if (!out_valid)
        fail("out_valid fell before the transfer");
      else if ({out_last, out_data} !== output_held)
        fail("out_data or out_last changed before the transfer");
    end
    output_waiting = core_reset_acted && rst_n && core_reset_pipe == 2'b11 && out_valid && !out_ready;
    output_held    = {out_last, out_data};
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  int          apb_setups        = 0;
  int          apb_most_waits    = 0;
  logic [2:1]  irq_enable_shadow = 2'b00;
  int          irq_quiet         = 0;

  function automatic bit is_local(logic [11:0] address);
    return address[11:2] == ADDR_STATUS[11:2] || address[11:2] == ADDR_IRQ_ENABLE[11:2]
        || address[11:2] == ADDR_INFO[11:2];
  endfunction

  // Callers post a request and wait, so that the transfer itself is one
  // process and the simulator does not copy it into every caller.
  bit          apb_request = 1'b0;
  logic [11:0] request_address;
  bit          request_write;
  logic [31:0] request_wdata;
  logic [31:0] result_rdata;
  bit          result_error;
  bit          result_aborted;

  // Back to back, a request posted as the last access ends starts its setup
  // phase in the next cycle, as APB3 allows
  bit          apb_back_to_back = 1'b0;
  realtime     access_end       = -1.0;

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    if (apb_request)
      fail("testbench started two APB transfers at once");
    request_address = address;
    request_write   = write;
    request_wdata   = wdata;
    apb_request     = 1'b1;
    wait (!apb_request);
    rdata   = result_rdata;
    error   = result_error;
    aborted = result_aborted;
  endtask

  // One transfer at a time; the master drops it when presetn falls. Inputs
  // change DRIVE_NS after the edge, because under Verilator a nonblocking
  // assignment made by a task after an edge can reach the design at that
  // same edge.
  initial begin : apb_master
    int waits;
    bit quiet;

    forever begin
      wait (apb_request);
      result_aborted = 1'b0;

      // Setup phase
      if (!apb_back_to_back || $realtime != access_end) begin
        @(posedge pclk);
        #(DRIVE_NS);
      end
      if (request_write && request_address[11:2] == ADDR_CTRL[11:2] && request_wdata[0])
        input_locked = 1'b0;
      apb_sel    = 1'b1;
      apb_enable = 1'b0;
      apb_write  = request_write;
      apb_addr   = request_address;
      apb_wdata  = request_wdata;
      apb_setups++;

      // Access phase
      @(posedge pclk);
      quiet = presetn && apb_reset_pipe == 2'b11;
      #(DRIVE_NS);
      apb_enable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          result_aborted = 1'b1;
          break;
        end
        if (apb_ready)
          break;
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %h not answered in %0d cycles", request_address, APB_WAIT_LIMIT));
          result_aborted = 1'b1;
          break;
        end
      end
      result_rdata = apb_rdata;
      result_error = apb_slverr;
      #(DRIVE_NS);
      apb_sel    = 1'b0;
      apb_enable = 1'b0;

      if (!result_aborted && quiet && is_local(request_address) && waits != 0)
        fail($sformatf("local register %h answered after %0d wait states", request_address, waits));
      if (!result_aborted && waits > apb_most_waits)
        apb_most_waits = waits;
      if (!result_aborted && request_write && !result_error && request_address[11:2] == ADDR_IRQ_ENABLE[11:2])
        irq_enable_shadow = request_wdata[2:1];
      access_end  = result_aborted ? -1.0 : $realtime;
      apb_request = 1'b0;
    end
  end

  task automatic apb_write_expect(input logic [11:0] address, input logic [31:0] data,
                                  input int outcome, output bit error);
    logic [31:0] rdata;
    bit          aborted;

    apb_access(address, 1'b1, data, rdata, error, aborted);
    if (aborted)
      fail($sformatf("write to %h dropped", address));
    else if (outcome == EXPECT_OK && error)
      fail($sformatf("write of %h to %h ended with apb_slverr", data, address));
    else if (outcome == EXPECT_ERROR && !error)
      fail($sformatf("write of %h to %h was taken, expected apb_slverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;

    apb_access(address, 1'b0, '0, data, error, aborted);
    if (aborted)
      fail($sformatf("read of %h dropped", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    bit          error;

    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h ended with apb_slverr", address));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // Cycle count at the last setup edge
  longint setup_cycle = 0;

  always @(posedge pclk) begin
    if (apb_sel && !apb_enable)
      setup_cycle = clk_cycle;
  end

  // apb_rdata changes only with apb_ready
  logic [31:0] rdata_seen = '0;

  always @(posedge pclk) begin
    if (apb_reset_acted && presetn && apb_reset_pipe == 2'b11 && !apb_ready && apb_rdata !== rdata_seen)
      fail($sformatf("apb_rdata changed from %h to %h without apb_ready", rdata_seen, apb_rdata));
    rdata_seen = apb_rdata;
  end

  // irq stays low with both enables cleared
  always @(posedge pclk) begin
    if (!apb_reset_pipe[1])
      irq_enable_shadow = 2'b00;
    else if (apb_reset_acted && irq_quiet >= 2 && irq)
      fail("irq high with IRQ_ENABLE at 0");
    irq_quiet = irq_enable_shadow == 2'b00 ? irq_quiet + 1 : 0;
  end

  // ===========================================================================
  // Vectors
  // ===========================================================================

  // A record holds data [143:16], an address [15:4] or a slot [15:14] and
  // position [13:4], and its kind [3:0].
  logic [143:0] records [RECORD_DEPTH];
  int           record_index = 0;
  logic [127:0] input_slots    [SLOTS * FRAME_POSITIONS];
  logic [127:0] expected_slots [SLOTS * FRAME_POSITIONS];

  task automatic load_vectors(input string path);
    bit found;

    for (int index = 0; index < RECORD_DEPTH; index++)
      records[index] = '0;
    for (int index = 0; index < SLOTS * FRAME_POSITIONS; index++) begin
      input_slots[index]    = '0;
      expected_slots[index] = '0;
    end
    $readmemh(path, records);
    found = 1'b0;
    for (int index = 0; index < RECORD_DEPTH; index++)
      if (records[index][3:0] == KIND_END)
        found = 1'b1;
    if (!found) begin
      fail($sformatf("no complete vector file at %s", path));
      $finish;
    end
  endtask

  task automatic queue_frame(input logic [127:0] header);
    int beats;
    int last;
    int slot;

    beats = int'(header[9:0]);
    last  = int'(header[25:16]);
    slot  = int'(header[33:32]);
    for (int beat = 0; beat < beats; beat++)
      beat_queue.push_back({1'(beat == last), input_slots[slot * FRAME_POSITIONS + beat]});
  endtask

  task automatic queue_expected(input int slot);
    int tail;

    while (ring_count == RING_FRAMES)
      @(posedge clk);
    tail = (ring_head + ring_count) % RING_FRAMES;
    for (int position = 0; position < FRAME_POSITIONS; position++)
      expected_ring[tail * FRAME_POSITIONS + position] = expected_slots[slot * FRAME_POSITIONS + position];
    ring_count++;
  endtask

  task automatic register_record(input logic [143:0] record);
    logic [11:0]  address;
    logic [127:0] data;
    bit           error;

    address = record[15:4];
    data    = record[143:16];
    for (int word = 0; word <= int'(data[79:64]); word++) begin
      if (record[3:0] == KIND_WRITE)
        apb_write_expect(address + 12'(4 * word), data[31:0], EXPECT_OK, error);
      else
        apb_check(address + 12'(4 * word), data[31:0], data[63:32]);
    end
  endtask

  // Runs one record and returns its kind
  task automatic run_record(output logic [3:0] kind, output logic [127:0] data);
    logic [143:0] record;
    int           slot;
    int           position;

    record   = records[record_index];
    record_index++;
    kind     = record[3:0];
    data     = record[143:16];
    slot     = int'(record[15:14]);
    position = int'(record[13:4]);
    case (kind)
      KIND_INPUT:
        input_slots[slot * FRAME_POSITIONS + position] = data;
      KIND_EXPECT:
        expected_slots[slot * FRAME_POSITIONS + position] = data;
      KIND_FILL_INPUT:
        for (int index = 0; index < FRAME_POSITIONS; index++)
          input_slots[slot * FRAME_POSITIONS + index] = data;
      KIND_FILL_EXPECT:
        for (int index = 0; index < FRAME_POSITIONS; index++)
          expected_slots[slot * FRAME_POSITIONS + index] = data;
      KIND_WRITE, KIND_CHECK:
        register_record(record);
      KIND_REPLAY:
        for (int index = int'(data[15:0]); index < int'(data[15:0]) + int'(data[31:16]); index++)
          register_record(records[index]);
      KIND_FRAME:
        queue_frame(data);
      KIND_OUTPUT:
        queue_expected(int'(data[37:36]));
      KIND_IDLE:
        wait_idle(int'(data[31:0]));
      KIND_WAIT:
        repeat (int'(data[31:0])) @(posedge clk);
      KIND_STEP, KIND_END:
        ;
      default: begin
        fail($sformatf("unknown record %h at %0d", record, record_index - 1));
        $finish;
      end
    endcase
  endtask

  // The records run in one process; run_to_step and run_to_end hand it a
  // target and wait, for the same reason as the APB master
  bit player_request = 1'b0;
  int player_target  = 0;

  task automatic run_to_step(input int number);
    player_target  = number;
    player_request = 1'b1;
    wait (!player_request);
  endtask

  task automatic run_to_end();
    run_to_step(-1);
  endtask

  initial begin : player
    logic [3:0]   kind;
    logic [127:0] data;

    forever begin
      wait (player_request);
      forever begin
        run_record(kind, data);
        if (kind == KIND_STEP && player_target < 0) begin
          fail($sformatf("vectors hold step %0d that the testbench does not take", data[31:0]));
          $finish;
        end
        if (kind == KIND_STEP && int'(data[31:0]) != player_target) begin
          fail($sformatf("vectors at step %0d, testbench at step %0d", data[31:0], player_target));
          $finish;
        end
        if (kind == KIND_END && player_target >= 0) begin
          fail($sformatf("vectors ended before step %0d", player_target));
          $finish;
        end
        if (kind == KIND_STEP || kind == KIND_END)
          break;
      end
      player_request = 1'b0;
    end
  end

  // ===========================================================================
  // Common sequences
  // ===========================================================================

  task automatic wait_idle(input int extra);
    int waited;

    waited = 0;
    while (beat_queue.size() != 0 || in_valid || ring_count != 0) begin
      @(posedge clk);
      waited++;
      if (waited > IDLE_LIMIT) begin
        fail($sformatf("frames not finished after %0d cycles (%0d beats to send, %0d frames due)",
                       IDLE_LIMIT, beat_queue.size(), ring_count));
        $finish;
      end
    end
    if (in_position != 0)
      fail($sformatf("idle point reached at input position %0d", in_position));
    repeat (STATUS_MARGIN + extra) @(posedge clk);
  endtask

  task automatic wait_input(input int position);
    int waited;

    waited = 0;
    while (in_position < position) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("input stalled at position %0d", in_position));
        $finish;
      end
    end
  endtask

  task automatic wait_output_beats(input int beats);
    int waited;

    waited = 0;
    while (output_beats < beats) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("output stalled after %0d beats", output_beats));
        $finish;
      end
    end
  endtask

  task automatic flush_streams();
    flush_request = 1'b1;
    while (flush_request)
      @(posedge clk);
    ring_count   = 0;
    out_position = 0;
    input_locked = 1'b1;
  endtask

  realtime reset_fall = 0.0;

  task automatic assert_resets(input bit core, input bit apb);
    @(posedge clk);
    #0.2;
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    reset_fall = $realtime;
    if (core) begin
      while (core_reset_pipe[1])
        @(posedge clk);
      flush_streams();
    end
  endtask

  task automatic release_resets();
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  // Both inputs held for the minimum length, from their common fall
  task automatic pulse_resets(input bit core, input bit apb);
    assert_resets(core, apb);
    #(RESET_NS - ($realtime - reset_fall));
    release_resets();
  endtask

  // The APB side leaves reset at the second pclk edge after presetn rises.
  // Called after the rise, this returns after the first edge, so that the
  // next transfer drives its setup phase in the first cycle out of reset.
  task automatic wait_apb_reset_end();
    while (!presetn)
      @(posedge pclk);
    @(posedge pclk);
  endtask

  task automatic expect_irq(input logic level);
    int waited;

    waited = 0;
    while (irq !== level) begin
      @(posedge pclk);
      waited++;
      if (waited > 4) begin
        fail($sformatf("irq not %b within 4 pclk cycles", level));
        return;
      end
    end
    repeat (2) @(posedge pclk);
    if (irq !== level)
      fail($sformatf("irq did not stay %b", level));
  endtask

  task automatic check_info();
    apb_check(ADDR_INFO, 32'h0000_0100 | 32'(REQUANT_COUNT), 32'hFFFF_FFFF);
  endtask

  // Every flop may start at random, so the design's own assertions are held
  // off until the first reset has reached its logic.
  task automatic power_up();
    $assertoff(0, dut);
    #(RESET_NS + 2.0 * PCLK_PERIOD_NS);
    if (!core_reset_acted || !apb_reset_acted)
      fail("resets did not reach the logic");
    $asserton(0, dut);
    @(posedge pclk);
    #0.3;
    release_resets();
    repeat (CLEAR_CYCLES) @(posedge clk);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  task automatic test_workload();
    logic [31:0] info;
    bit          error;
    longint      frame_cycles;
    longint      frame_period;
    longint      readout_cycles;

    run_to_end();
    if (output_frames < 3) begin
      fail($sformatf("workload produced %0d frames", output_frames));
      return;
    end
    apb_read(ADDR_INFO, info, error);
    frame_cycles   = output_first[0] - input_start[0];
    frame_period   = output_first[output_frames - 1] - output_first[output_frames - 2];
    readout_cycles = output_last[output_frames - 1] - output_first[output_frames - 1] + 1;
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE frame_period %0d", frame_period);
    $display("FIGURE readout_cycles %0d", readout_cycles);
    $display("FIGURE requantizers %0d", info[3:0]);
  endtask

  task automatic test_random();
    gap_percent   = 25;
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    run_to_end();
  endtask

  // Each register is read, written with changed bits and read again
  task automatic refused_writes();
    logic [11:0] addresses [5] = '{12'h048, 12'h550, 12'h664, 12'h728, 12'h7EC};
    logic [31:0] flips     [5] = '{32'hA5, 32'h5A, 32'h00A5_A5A5, 32'hA5A5, 32'h15};
    logic [31:0] value;
    bit          error;

    foreach (addresses[index]) begin
      apb_read(addresses[index], value, error);
      apb_write_expect(addresses[index], value ^ flips[index], EXPECT_ERROR, error);
      apb_check(addresses[index], value, 32'hFFFF_FFFF);
    end
  endtask

  task automatic test_config();
    bit error;
    int waited;

    apb_back_to_back = 1'b1;
    run_to_step(1);
    check_info();

    // During a frame, with CTRL.ENABLE at 1
    gap_percent = 70;
    run_to_step(2);
    wait_input(50);
    refused_writes();
    apb_write_expect(ADDR_CTRL, CTRL_CLEAR | CTRL_ENABLE, EXPECT_ERROR, error);
    apb_check(ADDR_CTRL, CTRL_ENABLE, 32'hFFFF_FFFF);

    // During the readout, disabled, with out_ready low
    ready_mode = READY_LOW;
    waited = 0;
    while (beat_queue.size() != 0 || in_valid || in_position != 0 || !out_valid) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("readout did not start");
        return;
      end
    end
    apb_write_expect(ADDR_CTRL, 32'h0, EXPECT_OK, error);
    refused_writes();
    apb_write_expect(ADDR_CTRL, CTRL_CLEAR, EXPECT_ERROR, error);
    apb_check(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_RESET);
    apb_check(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    ready_mode  = READY_HIGH;
    gap_percent = 0;
    run_to_end();
  endtask

  task automatic test_framing();
    bit error;
    int frames;
    int beats;
    int waited;

    run_to_step(1);
    expect_irq(1'b0);
    run_to_step(2);
    expect_irq(1'b1);
    run_to_step(3);
    expect_irq(1'b0);
    run_to_step(4);
    expect_irq(1'b1);
    run_to_step(5);
    expect_irq(1'b0);
    run_to_step(6);
    pulse_resets(1'b1, 1'b0);
    run_to_step(7);

    // CTRL.ENABLE cleared in the middle of a frame stops input at its end
    gap_percent = 50;
    frames = input_frames;
    run_to_step(8);
    wait_input(100);
    apb_write_expect(ADDR_CTRL, 32'h0, EXPECT_OK, error);
    waited = 0;
    while (input_frames == frames) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("input stopped at position %0d after CTRL.ENABLE was cleared", in_position));
        return;
      end
    end
    beats = input_beats;
    repeat (3000) @(posedge clk);
    if (input_beats != beats)
      fail("input accepted after CTRL.ENABLE was cleared and the frame ended");
    apb_check(ADDR_STATUS, 32'h0, STATUS_BUSY);
    apb_write_expect(ADDR_CTRL, CTRL_ENABLE, EXPECT_OK, error);
    gap_percent = 0;
    run_to_end();
  endtask

  task automatic test_requant();
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    run_to_end();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit          error;
    bit          taken;
    int          waited;

    // Mid-frame, at the minimum length, with input and an access at once after
    run_to_step(1);
    wait_input(300);
    pulse_resets(1'b1, 1'b0);
    run_to_step(2);
    apb_write_expect(12'h04C, 32'hA5, EXPECT_EITHER, error);
    taken = !error;
    run_to_step(3);
    apb_check(12'h04C, taken ? 32'hA5 : 32'h0, 32'hFFFF_FFFF);
    run_to_step(4);

    // Mid-readout, with READs in flight
    wait_output_beats(output_beats + 200);
    pulse_resets(1'b1, 1'b0);
    run_to_step(5);
    apb_read(ADDR_CTRL, value, error);
    if (!error && value != 0)
      fail($sformatf("CTRL reads %h right after a core reset", value));
    run_to_step(6);

    // Mid-readout, with out_ready held low
    wait_output_beats(output_beats + 200);
    ready_mode = READY_LOW;
    repeat (50) @(posedge clk);
    pulse_resets(1'b1, 1'b0);
    ready_mode = READY_HIGH;
    run_to_step(7);
    run_to_step(8);

    // Long reset with accesses inside it
    wait_input(100);
    assert_resets(1'b1, 1'b0);
    repeat (5) @(posedge pclk);
    apb_check(ADDR_STATUS, STATUS_RESET, STATUS_RESET);
    apb_write_expect(ADDR_IRQ_ENABLE, 32'h6, EXPECT_OK, error);
    apb_check(ADDR_IRQ_ENABLE, 32'h6, 32'hFFFF_FFFF);
    apb_write_expect(ADDR_IRQ_ENABLE, 32'h0, EXPECT_OK, error);
    check_info();
    apb_read(ADDR_CTRL, value, error);
    if (!error)
      fail("CTRL read during a core reset was answered");
    apb_write_expect(12'h040, 32'h33, EXPECT_ERROR, error);
    apb_read(12'h4C0, value, error);
    if (!error)
      fail("WEIGHT read during a core reset was answered");
    apb_write_expect(12'h5E4, 32'h1234, EXPECT_ERROR, error);
    release_resets();

    // CORE_RESET falls within a few pclk cycles
    waited = 0;
    do begin
      apb_read(ADDR_STATUS, value, error);
      waited++;
    end while (value[3] && waited < 4);
    if (value[3])
      fail("STATUS.CORE_RESET still set after the core reset ended");
    run_to_end();
  endtask

  // Resets during a bridged write of THRESHOLD[9], swept over the transfer
  task automatic sweep_resets(input bit core, input bit apb, input int stride);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    bit          landed;
    int          setups;
    longint      start;
    int          span;

    apb_read(12'h064, previous, error);
    start = clk_cycle;
    apb_write_expect(12'h064, previous, EXPECT_OK, error);
    span = int'(clk_cycle - start) + 10;

    for (int offset = 0; offset <= span; offset += stride) begin
      apb_read(12'h064, previous, error);
      written = 32'((offset * 37 + 11) & 8'hFF);
      if (written == previous)
        written = written ^ 32'h80;
      setups = apb_setups;
      fork
        apb_access(12'h064, 1'b1, written, rdata, error, aborted);
        begin
          while (apb_setups == setups)
            @(posedge clk);
          repeat (offset) @(posedge clk);
          pulse_resets(core, apb);
        end
      join
      if (core)
        repeat (CLEAR_CYCLES) @(posedge clk);
      if (apb)
        wait_apb_reset_end();
      apb_read(12'h064, value, landed);
      if (landed)
        fail($sformatf("offset %0d: read after the reset ended with apb_slverr", offset));

      // A write with apb_slverr has no effect, one taken lands unless the core reset follows
      if (core && !aborted && error && value != 0)
        fail($sformatf("offset %0d: refused write left THRESHOLD[9] at %h", offset, value));
      else if (core && value != 0 && value != written)
        fail($sformatf("offset %0d: THRESHOLD[9] reads %h after a core reset", offset, value));
      else if (!core && !aborted && (error || value != written))
        fail($sformatf("offset %0d: write answered %b before the APB reset, THRESHOLD[9] reads %h",
                       offset, error, value));
      else if (!core && value != previous && value != written)
        fail($sformatf("offset %0d: THRESHOLD[9] reads %h after an APB reset", offset, value));

      // The bridge still works
      apb_write_expect(12'h068, 32'(offset + 1), EXPECT_OK, error);
      apb_check(12'h068, 32'(offset + 1), 32'hFFFF_FFFF);
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic [31:0] original;
    logic [31:0] neighbour;
    bit          error;
    bit          aborted;
    int          setups;

    run_to_step(1);
    expect_irq(1'b1);

    // In the middle of a bridged read while frames run
    run_to_step(2);
    wait_input(200);
    setups = apb_setups;
    fork
      apb_access(12'h054, 1'b0, '0, rdata, error, aborted);
      begin
        while (apb_setups == setups)
          @(posedge pclk);
        @(posedge pclk);
        pulse_resets(1'b0, 1'b1);
      end
    join
    if (!aborted)
      fail("APB reset did not end the transfer in flight");

    // Access in the first cycle after, then the cleared local registers
    wait_apb_reset_end();
    apb_write_expect(ADDR_IRQ_ENABLE, 32'h2, EXPECT_OK, error);
    apb_check(ADDR_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, 32'h0, STATUS_DONE | STATUS_ERROR | STATUS_RESET);
    if (irq)
      fail("irq high after an APB reset cleared STATUS");
    run_to_step(3);
    expect_irq(1'b1);

    // Sweeps over a bridged write, then the two thresholds put back
    run_to_step(4);
    apb_read(12'h064, original, error);
    apb_read(12'h068, neighbour, error);
    sweep_resets(1'b0, 1'b1, 3);
    apb_write_expect(12'h064, original, EXPECT_OK, error);
    apb_write_expect(12'h068, neighbour, EXPECT_OK, error);
    run_to_end();
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    bit          error;

    // At random points of traffic, with accesses in the first cycle after
    for (int point = 0; point < 3; point++) begin
      run_to_step(1 + 2 * point);
      repeat (50 + next_random(TEST_STREAM) % 2600) @(posedge clk);
      pulse_resets(1'b1, 1'b1);
      run_to_step(2 + 2 * point);
      wait_apb_reset_end();
      apb_read(ADDR_STATUS, value, error);
      if (error)
        fail("STATUS read after both resets ended with apb_slverr");
      apb_read(ADDR_CTRL, value, error);
      if (!error && value != 0)
        fail($sformatf("CTRL reads %h right after both resets", value));
    end

    // Core reset at every clk cycle of a bridged write, then both, then APB
    run_to_step(10);
    sweep_resets(1'b1, 1'b0, 1);
    sweep_resets(1'b1, 1'b1, 2);
    sweep_resets(1'b0, 1'b1, 3);
    pulse_resets(1'b1, 1'b1);
    run_to_end();
  endtask

  // Core reset at the first edge with in_ready, or with a waiting output beat
  task automatic bypass_core_reset(input bit on_output);
    int waited;

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail(on_output ? "no output beat waiting" : "in_ready stayed low");
        return;
      end
    end while (on_output ? !(out_valid && !out_ready) : !in_ready);
    #0.2;
    rst_n      = 1'b0;
    reset_fall = $realtime;
    while (core_reset_pipe[1])
      @(posedge clk);
    flush_streams();
    #(RESET_NS - ($realtime - reset_fall));
    rst_n = 1'b1;
  endtask

  // With test_mode at 1 a core reset needs one clk edge, since the core logic
  // and every slice take rst_n at that edge
  task automatic edge_core_reset();
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    flush_streams();
  endtask

  // The whole run has test_mode at 1 and scan_en at 0
  task automatic test_reset_bypass();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          setups;

    run_to_step(1);
    expect_irq(1'b1);

    // APB reset while a local read is answered. The observers check irq and
    // apb_ready at the first pclk edge with presetn low.
    setups = apb_setups;
    fork
      apb_access(ADDR_INFO, 1'b0, '0, rdata, error, aborted);
      begin
        while (apb_setups == setups)
          @(posedge pclk);
        pulse_resets(1'b0, 1'b1);
      end
    join
    if (!aborted)
      fail("APB reset did not end the local read in flight");

    // The setup phase lands on the second pclk edge after presetn rises,
    // which the synchronizer would still hold in reset
    apb_write_expect(ADDR_IRQ_ENABLE, 32'h2, EXPECT_OK, error);
    apb_check(ADDR_IRQ_ENABLE, 32'h2, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, 32'h0, STATUS_DONE | STATUS_ERROR);
    run_to_step(2);

    // Core reset in the middle of a frame, at an edge with in_ready high
    run_to_step(3);
    wait_input(150);
    bypass_core_reset(1'b0);
    apb_read(ADDR_CTRL, value, error);
    if (!error && value != 0)
      fail($sformatf("CTRL reads %h right after a core reset", value));

    // Core reset with an output beat waiting
    run_to_step(4);
    wait_output_beats(output_beats + 100);
    ready_mode = READY_LOW;
    bypass_core_reset(1'b1);
    ready_mode = READY_HIGH;

    // One-edge core resets while results stream out, at each phase of the
    // READ pacing
    for (int phase = 0; phase < 4; phase++) begin
      run_to_step(5 + phase);
      wait_output_beats(output_beats + 150);
      repeat (phase) @(posedge clk);
      edge_core_reset();
    end
    run_to_end();
  endtask

  // A BIAS or CLEAR write whose setup edge lies offset cycles from the
  // frame's last input. The last beats are held back and released a counted
  // number of clk edges after a pclk edge, which moves the last input against
  // the pclk grid one cycle per point.
  task automatic busy_point(input int beats, input bit clear_write, input int offset, input int step);
    logic [11:0] address;
    logic [31:0] bias;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          tail;
    int          frames;
    int          release_delay;
    int          landed;
    string       name;

    run_to_step(step);
    address = 12'h424 + 12'(64 * ((offset - SWEEP_FIRST) % CHANNELS));
    apb_read(address, bias, error);

    // A bias step of 2^22 saturates every output of the channel
    data = bias ^ 32'h0040_0000;
    name = $sformatf("BIAS at %h", address);
    if (clear_write) begin
      address = ADDR_CTRL;
      data    = CTRL_CLEAR;
      name    = "CLEAR";
    end

    // Frame up to its held tail, with CTRL.ENABLE cleared inside it
    apb_write_expect(ADDR_CTRL, CTRL_ENABLE, EXPECT_OK, error);
    tail      = beats < TAIL_BEATS ? beats : TAIL_BEATS;
    tail_hold = tail;
    frames    = input_frames;
    run_to_step(step + 1);
    if (beats == FRAME_POSITIONS) begin
      wait_input(100);
      apb_write_expect(ADDR_CTRL, 32'h0, EXPECT_OK, error);
    end
    wait_input(beats - tail);

    // The setup edge comes two pclk periods after the request is posted, and
    // the last held beat is taken tail edges after the release delay
    release_delay = (POST_EDGES + 2) * int'(PCLK_PERIOD_NS / clk_period_ns) - tail - offset;
    @(posedge pclk);
    fork
      begin
        repeat (POST_EDGES) @(posedge pclk);
        apb_access(address, 1'b1, data, rdata, error, aborted);
      end
      begin
        repeat (release_delay) @(posedge clk);
        #0.2;
        tail_hold = 0;
      end
    join

    landed = int'(setup_cycle - last_input_cycle);
    if (input_frames != frames + 1)
      fail($sformatf("offset %0d: the %0d-position frame did not end", offset, beats));
    else if (landed != offset)
      fail($sformatf("offset %0d: setup edge landed %0d cycles from the last input", offset, landed));
    if (aborted)
      fail($sformatf("offset %0d: %s write dropped", offset, name));
    else if (!error)
      fail($sformatf("offset %0d: %s write taken around the end of a %0d-position frame", offset, name,
                     beats));

    // A frame of one position can't start with CTRL.ENABLE at 0, so the swept
    // write meets ENABLE at 1. The same write once ENABLE is cleared must be
    // refused by busy alone.
    if (beats != FRAME_POSITIONS) begin
      apb_write_expect(ADDR_CTRL, 32'h0, EXPECT_OK, error);
      apb_write_expect(address, data, EXPECT_ERROR, error);
    end
    if (!clear_write)
      apb_check(address, bias, 32'hFFFF_FFFF);
  endtask

  // Full frames, then frames of one position
  task automatic test_busy_sweep();
    int sizes [2] = '{FRAME_POSITIONS, 1};
    int step;

    step = 1;
    foreach (sizes[size])
      for (int kind = 0; kind < 2; kind++)
        for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
          busy_point(sizes[size], kind == 1, offset, step);
          step += 2;
        end
    run_to_end();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : main
    string test_name;
    string path;
    int    seed;

    rst_n      = 1'b0;
    presetn    = 1'b0;
    in_data    = '0;
    in_last    = 1'b0;
    in_valid   = 1'b0;
    out_ready  = 1'b0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      $finish;
    end
    path = $sformatf("tests/cases/%s.hex", test_name);
    if ($value$plusargs("seed=%d", seed)) begin
      path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
      foreach (random_state[stream])
        random_state[stream] = random_state[stream] ^ (32'(seed) * 32'h9E37_79B9);
    end
    load_vectors(path);
    test_mode = test_name == "reset_bypass";

    power_up();
    check_info();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "sparse": begin
        ready_mode = READY_SPARSE;
        run_to_end();
      end
      "config":       test_config();
      "framing":      test_framing();
      "requant":      test_requant();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "both_resets":  test_both_resets();
      "reset_bypass": test_reset_bypass();
      "busy_sweep":   test_busy_sweep();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase

    // Nothing left over
    repeat (100) @(posedge clk);
    if (ring_count != 0 || beat_queue.size() != 0)
      fail($sformatf("%0d frames due and %0d beats unsent at the end", ring_count, beat_queue.size()));
    $display("Most APB wait states %0d, %0d output frames, %0d cycles", apb_most_waits, output_frames,
             clk_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
