// =============================================================================
// apb_core_registers.sv  Core half of the APB bridge and core registers
// =============================================================================

module apb_core_registers
  import tracery_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,

  // Bridge from the APB side
  input  logic                    request,
  input  logic                    request_write,
  input  logic [9:0]              request_word,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             answer_rdata,
  output logic                    answer_slverr,

  // Core control
  output logic                    ctrl_enable,
  output logic                    clear_request,
  output logic [CHANNELS*8-1:0]   thresholds,
  input  logic                    engine_busy,

  // Slice configuration bus
  output logic [SLICES-1:0]       cfg_valid,
  output logic                    cfg_write,
  output logic [7:0]              cfg_addr,
  output logic [31:0]             cfg_wdata,
  input  logic [SLICES*32-1:0]    cfg_rdata
);

  // cfg_rdata is taken 5 edges after cfg_valid leaves here: the repeater
  // toward the slice, the slice's sampling edge, its read register, and the
  // repeater back.
  localparam int CFG_READ_EDGES = 5;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_CFG_READ,
    CORE_ANSWER
  } core_state_t;

  core_state_t  state;
  logic         request_seen;
  logic         command_write;
  logic [9:0]   command_word;
  logic [31:0]  command_wdata;
  logic [2:0]   read_wait;
  logic         weight_written;

  logic         is_ctrl;
  logic         is_threshold;
  logic         is_slice;
  logic         is_weight;
  logic [3:0]   threshold_channel;
  logic [1:0]   slice_index;
  logic         engine_locked;
  logic         refused;
  logic         ctrl_taken;
  logic         threshold_taken;
  logic         slice_taken;
  logic         clear_now;
  logic [31:0]  core_rdata;

  logic [CHANNELS-1:0][7:0] threshold_table;
  logic [SLICES-1:0][31:0]  slice_rdata;

  assign thresholds  = threshold_table;
  assign slice_rdata = cfg_rdata;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // The request payload is held by the APB side while the request is up.
  always_ff @(posedge clk) begin
    if (state == CORE_IDLE && request_seen) begin
      command_write <= request_write;
      command_word  <= request_word;
      command_wdata <= request_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode and refusal
  // ---------------------------------------------------------------------------

  assign is_ctrl           = command_word == 10'h000;
  assign is_threshold      = command_word[9:4] == 6'b000001;
  assign is_slice          = command_word[9:8] == 2'b01 && command_word[3:0] < 4'(CFG_SHIFT + 1);
  assign is_weight         = is_slice && command_word[3:0] < 4'(CFG_WEIGHT0 + 9);
  assign threshold_channel = command_word[3:0];
  assign slice_index       = command_word[7:6];

  assign engine_locked = ctrl_enable || engine_busy;
  assign refused       = command_write && engine_locked
                      && (is_threshold || is_slice || (is_ctrl && command_wdata[1]));

  assign ctrl_taken      = state == CORE_EXECUTE && command_write && is_ctrl && !refused;
  assign threshold_taken = state == CORE_EXECUTE && command_write && is_threshold && !refused;
  assign slice_taken     = state == CORE_EXECUTE && is_slice && !refused;
  assign clear_now       = ctrl_taken && (command_wdata[1] || (command_wdata[0] && weight_written));

  always_comb begin
    core_rdata = '0;
    if (is_ctrl) begin
      core_rdata[0] = ctrl_enable;
    end else if (is_threshold) begin
      core_rdata[7:0] = threshold_table[threshold_channel];
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state       <= CORE_IDLE;
      acknowledge <= 1'b0;
      read_wait   <= '0;
    end else begin
      case (state)
        CORE_IDLE: begin
          if (request_seen) begin
            state <= CORE_EXECUTE;
          end
        end

        CORE_EXECUTE: begin
          if (slice_taken && !command_write) begin
            read_wait <= 3'(CFG_READ_EDGES - 1);
            state     <= CORE_CFG_READ;
          end else begin
            acknowledge <= 1'b1;
            state       <= CORE_ANSWER;
          end
        end

        CORE_CFG_READ: begin
          if (read_wait == '0) begin
            acknowledge <= 1'b1;
            state       <= CORE_ANSWER;
          end else begin
            read_wait <= read_wait - 1'b1;
          end
        end

        CORE_ANSWER: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state       <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Answer, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (state == CORE_EXECUTE) begin
      answer_rdata  <= core_rdata;
      answer_slverr <= refused;
    end else if (state == CORE_CFG_READ && read_wait == '0) begin
      answer_rdata  <= slice_rdata[slice_index];
    end
  end

  // ---------------------------------------------------------------------------
  // Control and thresholds
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ctrl_enable    <= 1'b0;
      clear_request  <= 1'b0;
      weight_written <= 1'b0;
      threshold_table <= '0;
    end else begin
      clear_request <= clear_now;

      if (ctrl_taken) begin
        ctrl_enable <= command_wdata[0];
      end

      if (clear_now) begin
        weight_written <= 1'b0;
      end else if (slice_taken && command_write && is_weight) begin
        weight_written <= 1'b1;
      end

      if (threshold_taken) begin
        threshold_table[threshold_channel] <= command_wdata[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
    end else begin
      cfg_valid <= '0;

      if (slice_taken) begin
        cfg_valid[slice_index] <= 1'b1;
        cfg_write              <= command_write;
        cfg_addr               <= {2'b00, command_word[5:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_taken) begin
      cfg_wdata <= command_wdata;
    end
  end

endmodule
