// Global registers, event counters and per-queue access forwarding in the core clock domain.
module wqe_regs
  import wqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Access from the crossing; fields are stable from the start pulse on
  input  logic                  start,
  input  logic                  access_write,
  input  logic [13:0]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic                  done,
  output logic [31:0]           done_rdata,
  output logic                  done_error,

  // Per-queue access to the fetch
  output logic                  cfg_valid,
  output logic                  cfg_write,
  output logic [QUEUE_BITS-1:0] cfg_queue,
  output logic [2:0]            cfg_word,
  output logic [31:0]           cfg_wdata,
  input  logic                  cfg_done,
  input  logic                  cfg_error,
  input  logic [31:0]           cfg_rdata,

  // Events
  input  logic                  hit_event,
  input  logic                  notready_event,
  input  logic                  ptr_displaced_event,
  input  logic [NUM_BANKS-1:0]  tag_displaced_event,
  input  logic                  deny_event,
  input  logic                  flush_event,
  input  logic                  drop_event,
  input  logic                  doorbell_event,
  input  logic                  error_event,
  input  logic [QUEUE_BITS-1:0] error_queue
);

  localparam logic [31:0] ID_VALUE = 32'h5143_0001;

  // Word addresses (byte address / 4)
  localparam logic [3:0] WORD_ID = 4'h0;
  localparam logic [3:0] WORD_STATUS = 4'h1;
  localparam logic [3:0] WORD_ERROR = 4'h2;
  localparam logic [3:0] WORD_HIT = 4'h4;
  localparam logic [3:0] WORD_NOTREADY = 4'h5;
  localparam logic [3:0] WORD_PTR_DISPLACED = 4'h6;
  localparam logic [3:0] WORD_TAG_DISPLACED = 4'h7;
  localparam logic [3:0] WORD_DENY = 4'h8;
  localparam logic [3:0] WORD_FLUSH = 4'h9;
  localparam logic [3:0] WORD_DROP = 4'hA;
  localparam logic [3:0] WORD_DOORBELL = 4'hB;

  // EVENT REGISTERS
  logic                  hit_seen;
  logic                  notready_seen;
  logic                  ptr_displaced_seen;
  logic [NUM_BANKS-1:0]  tag_displaced_seen;
  logic                  deny_seen;
  logic                  flush_seen;
  logic                  drop_seen;
  logic                  doorbell_seen;
  logic                  error_seen;
  logic [QUEUE_BITS-1:0] error_seen_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_seen <= 1'b0;
      notready_seen <= 1'b0;
      ptr_displaced_seen <= 1'b0;
      tag_displaced_seen <= '0;
      deny_seen <= 1'b0;
      flush_seen <= 1'b0;
      drop_seen <= 1'b0;
      doorbell_seen <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      hit_seen <= hit_event;
      notready_seen <= notready_event;
      ptr_displaced_seen <= ptr_displaced_event;
      tag_displaced_seen <= tag_displaced_event;
      deny_seen <= deny_event;
      flush_seen <= flush_event;
      drop_seen <= drop_event;
      doorbell_seen <= doorbell_event;
      error_seen <= error_event;
    end
  end

  always_ff @(posedge clk) begin
    error_seen_queue <= error_queue;
  end

  // COUNTERS
  logic [31:0] count_hit;
  logic [31:0] count_notready;
  logic [31:0] count_ptr_displaced;
  logic [31:0] count_tag_displaced;
  logic [31:0] count_deny;
  logic [31:0] count_flush;
  logic [31:0] count_drop;
  logic [31:0] count_doorbell;
  logic [2:0]  tag_displaced_sum;

  assign tag_displaced_sum = 3'(tag_displaced_seen[0]) + 3'(tag_displaced_seen[1]) + 3'(tag_displaced_seen[2]) + 3'(tag_displaced_seen[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hit <= '0;
      count_notready <= '0;
      count_ptr_displaced <= '0;
      count_tag_displaced <= '0;
      count_deny <= '0;
      count_flush <= '0;
      count_drop <= '0;
      count_doorbell <= '0;
    end else begin
      count_hit <= count_hit + 32'(hit_seen);
      count_notready <= count_notready + 32'(notready_seen);
      count_ptr_displaced <= count_ptr_displaced + 32'(ptr_displaced_seen);
      count_tag_displaced <= count_tag_displaced + 32'(tag_displaced_sum);
      count_deny <= count_deny + 32'(deny_seen);
      count_flush <= count_flush + 32'(flush_seen);
      count_drop <= count_drop + 32'(drop_seen);
      count_doorbell <= count_doorbell + 32'(doorbell_seen);
    end
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    CFG_WAIT
  } state_t;

  state_t                state;
  logic [13:0]           access_addr_held;
  logic                  per_queue;
  logic                  global_word;
  logic                  error_clear;
  logic                  error_valid;
  logic [QUEUE_BITS-1:0] error_queue_held;

  // Per-queue windows start at 0x8000, and the fetch answers all eight words of a window
  assign per_queue = access_addr_held[13];
  assign global_word = access_addr_held[13:4] == '0;
  assign error_clear = state == DECODE && global_word && cfg_write && access_addr_held[3:0] == WORD_ERROR && cfg_wdata[31];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) state <= DECODE;
        end
        DECODE: begin
          if (per_queue) begin
            cfg_valid <= 1'b1;
            state <= CFG_WAIT;
          end else begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        CFG_WAIT: begin
          if (cfg_done) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ACCESS FIELDS
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr_held <= access_addr;
      cfg_write <= access_write;
      cfg_wdata <= access_wdata;
    end
  end

  assign cfg_queue = access_addr_held[12:3];
  assign cfg_word = access_addr_held[2:0];

  // READ DATA
  logic [31:0] global_rdata;

  always_comb begin
    global_rdata = '0;
    if (global_word) begin
      case (access_addr_held[3:0])
        WORD_ID: global_rdata = ID_VALUE;
        WORD_STATUS: global_rdata = 32'd1;
        WORD_ERROR: global_rdata = {error_valid, 21'd0, error_queue_held};
        WORD_HIT: global_rdata = count_hit;
        WORD_NOTREADY: global_rdata = count_notready;
        WORD_PTR_DISPLACED: global_rdata = count_ptr_displaced;
        WORD_TAG_DISPLACED: global_rdata = count_tag_displaced;
        WORD_DENY: global_rdata = count_deny;
        WORD_FLUSH: global_rdata = count_flush;
        WORD_DROP: global_rdata = count_drop;
        WORD_DOORBELL: global_rdata = count_doorbell;
        default: global_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && !per_queue) begin
      done_rdata <= global_rdata;
      done_error <= 1'b0;
    end else if (state == CFG_WAIT && cfg_done) begin
      done_rdata <= cfg_rdata;
      done_error <= cfg_error;
    end
  end

  // PLACEMENT ERROR REGISTER
  // A new error in the cycle of a clear is kept, so no error goes unseen
  always_ff @(posedge clk) begin
    if (!rst_n) error_valid <= 1'b0;
    else if (error_seen && (!error_valid || error_clear)) error_valid <= 1'b1;
    else if (error_clear) error_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) error_queue_held <= '0;
    else if (error_seen && (!error_valid || error_clear)) error_queue_held <= error_seen_queue;
    else if (error_clear) error_queue_held <= '0;
  end

endmodule
