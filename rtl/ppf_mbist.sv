// ============================================================================
// ppf_mbist.sv  Memory BIST controller
// ============================================================================

module ppf_mbist #(
  parameter int NUM_BANKS = 6
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        bist_start,
  input  logic        units_idle,
  input  logic        dir_init_busy,
  output logic        bist_busy,
  output logic        bist_starting,
  output logic        bist_init_request,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [27:0] bist_result,

  output logic        bist_active,
  output logic [6:0]  bist_select,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_invert,
  output logic        bist_clear,
  input  logic [27:0] bist_fail
);

  localparam int WINDOW_GROUP = NUM_BANKS;
  localparam int DRAIN_CYCLES = 4;

  // Result bits of the banks that this build has and of the window group
  localparam logic [27:0] RESULT_MASK = {4'hF, 24'((64'd1 << (4 * NUM_BANKS)) - 64'd1)};

  // ==========================================================================
  // Request
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE  = 3'd0,
    STATE_WAIT  = 3'd1,
    STATE_CLEAR = 3'd2,
    STATE_RUN   = 3'd3,
    STATE_DRAIN = 3'd4,
    STATE_INIT  = 3'd5
  } state_t;

  state_t     state;
  logic       start_seen;
  logic       start_rise;
  logic [9:0] step;
  logic [2:0] group;
  logic [2:0] drain_count;
  logic       last_step;
  logic       last_group;

  // The copy of START follows it during a core reset, so that a reset never
  // starts BIST by itself.
  always_ff @(posedge clk) begin
    start_seen <= bist_start;
  end

  assign start_rise = bist_start & ~start_seen;
  assign last_step = step == 10'd1023;
  assign last_group = group == 3'(WINDOW_GROUP);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_rise) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (units_idle) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          state <= STATE_RUN;
        end
        STATE_RUN: begin
          if (last_step && last_group) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= STATE_INIT;
          end
        end
        STATE_INIT: begin
          if (dir_init_busy) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != STATE_RUN) begin
      step <= 10'd0;
    end else begin
      step <= step + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != STATE_RUN) begin
      group <= 3'd0;
    end else if (last_step) begin
      group <= group + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state != STATE_DRAIN) begin
      drain_count <= 3'd0;
    end else begin
      drain_count <= drain_count + 3'd1;
    end
  end

  // ==========================================================================
  // March elements
  // ==========================================================================

  // Steps 0-255 write the pattern upwards. Steps 256-767 read each word and
  // then write its inverse, upwards. Steps 768-1023 read the inverse
  // downwards.
  logic       step_read;
  logic       step_write;
  logic [7:0] step_addr;
  logic       step_invert;
  logic [7:0] pair_addr;

  assign pair_addr = step[8:1] ^ 8'h80;

  always_comb begin
    step_read = 1'b0;
    step_write = 1'b0;
    step_addr = step[7:0];
    step_invert = 1'b0;
    if (step < 10'd256) begin
      step_write = 1'b1;
    end else if (step < 10'd768) begin
      step_addr = pair_addr;
      step_read = ~step[0];
      step_write = step[0];
      step_invert = step[0];
    end else begin
      step_read = 1'b1;
      step_addr = ~step[7:0];
      step_invert = 1'b1;
    end
  end

  // ==========================================================================
  // Wrapper controls
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_active <= 1'b0;
      bist_select <= 7'd0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_active <= (state == STATE_CLEAR) | (state == STATE_RUN) | (state == STATE_DRAIN);
      bist_clear <= state == STATE_CLEAR;
      bist_read <= (state == STATE_RUN) & step_read;
      bist_write <= (state == STATE_RUN) & step_write;
      bist_select <= 7'd0;
      if (state == STATE_RUN) begin
        if (last_group) begin
          bist_select[6] <= 1'b1;
        end else begin
          bist_select[group] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= step_addr;
    bist_invert <= step_invert;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_result <= 28'd0;
    end else if (state == STATE_IDLE && start_rise) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_result <= 28'd0;
    end else if (state == STATE_DRAIN && drain_count == 3'(DRAIN_CYCLES - 1)) begin
      bist_done <= 1'b1;
      bist_pass <= (bist_fail & RESULT_MASK) == 28'd0;
      bist_result <= bist_fail & RESULT_MASK;
    end
  end

  assign bist_busy = state != STATE_IDLE;

  // The tile queue's registered ready takes the request a cycle early, so
  // that no tile is accepted in the cycle in which the wait sees idle
  assign bist_starting = (state == STATE_IDLE) & start_rise;
  assign bist_init_request = state == STATE_INIT;

endmodule
