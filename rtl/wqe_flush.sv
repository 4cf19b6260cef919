// Queue flush: flag updates for disable, placement error and victim, and the flush engine.
module wqe_flush
  import wqe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // COMMITS AND CONSUME LOOKUPS, FOR CHECKS
  input  logic                   cmt_valid,
  input  logic [QUEUE_BITS-1:0]  cmt_queue,
  input  logic                   consume_lookup,
  input  logic [QUEUE_BITS-1:0]  consume_queue,

  // FLUSH CAUSES
  input  logic                   cmt_error,
  input  logic [QUEUE_BITS-1:0]  cmt_error_queue,
  input  logic                   victim_valid,
  input  logic [QUEUE_BITS-1:0]  victim_queue,
  input  logic                   config_flag_valid,
  input  logic [QUEUE_BITS-1:0]  config_flag_queue,
  input  logic                   config_enable_write,
  input  logic                   config_enable_value,
  input  logic                   config_flush_set,

  // FLAG PORTS
  output logic                   flag_valid,
  output logic [QUEUE_BITS-1:0]  flag_queue,
  output logic                   flag_enable_write,
  output logic                   flag_enable_value,
  output logic                   flag_flush_set,
  output logic                   clear_valid,
  output logic [QUEUE_BITS-1:0]  clear_queue,

  // FINDER
  input  logic [NUM_QUEUES-1:0]  flushing_bits,

  // POINTER CACHE
  output logic                   flush_request,
  output logic [QUEUE_BITS-1:0]  flush_queue,
  input  logic                   flush_accept,
  input  logic                   b_flush,
  input  logic [3:0]             b_entry,
  output logic                   hold_valid,
  output logic [3:0]             hold_entry,
  input  logic [INDEX_BITS-1:0]  read_ci,
  input  logic [INDEX_BITS-1:0]  read_fi,
  input  logic                   read_busy,
  output logic                   flush_end_valid,

  // DRAIN CHECKS
  input  logic                   issue_busy,
  input  logic [QUEUE_BITS-1:0]  issue_queue,
  input  logic                   tracker_holds,

  // FLUSH LOOKUPS
  output logic                   lookup_valid,
  output logic [INDEX_BITS-1:0]  lookup_index,
  input  logic                   lookup_taken,

  output logic                   cfg_evt_flush
);

  localparam int ERROR_DEPTH = 4;
  localparam logic [1:0] SETTLE = 2'd3;

  // PLACEMENT ERROR QUEUE
  // At most one error arrives a cycle and only a register write can take the flag port from it.
  logic [QUEUE_BITS-1:0] error_queue [ERROR_DEPTH];
  logic [2:0]            error_count;
  logic                  error_pop;
  logic                  victim_pending;
  logic [QUEUE_BITS-1:0] victim_hold;
  logic                  victim_pop;

  assign error_pop = !config_flag_valid && error_count != '0;
  assign victim_pop = !config_flag_valid && error_count == '0 && victim_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (cmt_error && (error_count != 3'(ERROR_DEPTH) || error_pop)) begin
      error_count <= error_count + 3'd1 - 3'(error_pop);
    end else begin
      error_count <= error_count - 3'(error_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (error_pop) begin
      for (int i = 0; i < ERROR_DEPTH - 1; i++) begin
        error_queue[i] <= error_queue[i+1];
      end
    end
    for (int i = 0; i < ERROR_DEPTH; i++) begin
      if (cmt_error && 3'(i) == (error_pop ? error_count - 3'd1 : error_count)) begin
        error_queue[i] <= cmt_error_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_pending <= 1'b0;
    end else if (victim_valid && !victim_pending) begin
      victim_pending <= 1'b1;
    end else if (victim_pop) begin
      victim_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_valid && !victim_pending) begin
      victim_hold <= victim_queue;
    end
  end

  // FLAG PORT
  // The port is registered, so the bit changes one cycle after the cause; the drain wait covers it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= config_flag_valid || error_pop || victim_pop;
    end
  end

  always_ff @(posedge clk) begin
    flag_queue <= victim_hold;
    flag_enable_write <= 1'b0;
    flag_enable_value <= 1'b0;
    flag_flush_set <= 1'b1;
    if (config_flag_valid) begin
      flag_queue <= config_flag_queue;
      flag_enable_write <= config_enable_write;
      flag_enable_value <= config_enable_value;
      flag_flush_set <= config_flush_set;
    end else if (error_pop) begin
      flag_queue <= error_queue[0];
      flag_enable_write <= 1'b1;
    end
  end

  // FLUSH ENGINE
  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ROW,
    DRAIN,
    READ,
    LOOKUP,
    FINISH
  } state_t;

  state_t                state;
  logic                  pick_valid;
  logic [QUEUE_BITS-1:0] pick_queue;
  logic                  pick_take;
  logic [QUEUE_BITS-1:0] queue;
  logic [3:0]            entry;
  logic [1:0]            settle;
  logic [INDEX_BITS-1:0] last;
  logic                  drained;

  wqe_ready_sched u_finder (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (flushing_bits),
    .restart    (state == FINISH),
    .take       (pick_take),
    .pick_valid (pick_valid),
    .pick_queue (pick_queue)
  );

  assign pick_take = state == IDLE && pick_valid;
  assign drained = settle == '0 && !read_busy && !(issue_busy && issue_queue == queue) && !tracker_holds;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (pick_valid) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (flush_accept) begin
            state <= ROW;
          end
        end
        ROW: begin
          settle <= SETTLE;
          if (b_flush) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (settle != '0) begin
            settle <= settle - 2'd1;
          end
          if (drained) begin
            state <= READ;
          end
        end
        READ: begin
          state <= LOOKUP;
        end
        LOOKUP: begin
          if (!lookup_valid) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      queue <= pick_queue;
    end
    if (state == ROW && b_flush) begin
      entry <= b_entry;
    end
    if (state == READ) begin
      lookup_index <= read_ci;
      last <= read_fi;
    end else if (lookup_valid && lookup_taken) begin
      lookup_index <= lookup_index + 16'd1;
    end
  end

  assign flush_request = state == REQUEST;
  assign flush_queue = queue;
  assign hold_valid = state == DRAIN || state == READ || state == LOOKUP || state == FINISH;
  assign hold_entry = entry;
  assign lookup_valid = state == LOOKUP && lookup_index != last;
  assign flush_end_valid = state == FINISH;
  assign clear_valid = state == FINISH;
  assign clear_queue = queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_evt_flush <= 1'b0;
    end else begin
      cfg_evt_flush <= state == FINISH;
    end
  end

  // CHECKS
  // A flushing queue gets no consume lookup, and every consume of it that got one has committed before the
  // flush reads CI. No commit may change CI from then until FI is written.
  assert property (@(posedge clk) disable iff (!rst_n) (state == READ || state == LOOKUP) |-> !tracker_holds)
    else $error("flush frees the lines of a queue with a live tracker");

  assert property (@(posedge clk) disable iff (!rst_n) consume_lookup |-> !flushing_bits[consume_queue])
    else $error("consume lookup of a flushing queue");

  assert property (@(posedge clk) disable iff (!rst_n)
                   (state == READ || state == LOOKUP || state == FINISH) |-> !(cmt_valid && cmt_queue == queue))
    else $error("commit of queue %0d after its flush read CI", queue);

endmodule
