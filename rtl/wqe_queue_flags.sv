// Enable, flushing and ready bits of every queue, held in flops.
module wqe_queue_flags
  import wqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // FLAG WRITE PORT
  input  logic                  flag_valid,
  input  logic [QUEUE_BITS-1:0] flag_queue,
  input  logic                  flag_enable_write,
  input  logic                  flag_enable_value,
  input  logic                  flag_flush_set,

  // FLUSH CLEAR PORT
  input  logic                  clear_valid,
  input  logic [QUEUE_BITS-1:0] clear_queue,

  // READY WRITE PORT
  input  logic                  ready_valid,
  input  logic [QUEUE_BITS-1:0] ready_queue,
  input  logic                  ready_value,

  // READ PORTS
  input  logic [QUEUE_BITS-1:0] consume_queue,
  output logic                  consume_enable,
  output logic                  consume_flushing,
  input  logic [QUEUE_BITS-1:0] aux_queue,
  output logic                  aux_enable,
  output logic                  aux_flushing,

  output logic [NUM_QUEUES-1:0] enable_bits,
  output logic [NUM_QUEUES-1:0] ready_bits,
  output logic [NUM_QUEUES-1:0] flushing_bits
);

  // ENABLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_bits <= '0;
    end else if (flag_valid && flag_enable_write) begin
      enable_bits[flag_queue] <= flag_enable_value;
    end
  end

  // FLUSHING
  // A set wins over a clear of the same queue in one cycle, so a new flush is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing_bits <= '0;
    end else begin
      if (clear_valid) begin
        flushing_bits[clear_queue] <= 1'b0;
      end
      if (flag_valid && flag_flush_set) begin
        flushing_bits[flag_queue] <= 1'b1;
      end
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_bits <= '0;
    end else if (ready_valid) begin
      ready_bits[ready_queue] <= ready_value;
    end
  end

  // READ PORTS
  assign consume_enable = enable_bits[consume_queue];
  assign consume_flushing = flushing_bits[consume_queue];
  assign aux_enable = enable_bits[aux_queue];
  assign aux_flushing = flushing_bits[aux_queue];

endmodule
