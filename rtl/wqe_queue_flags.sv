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

  // READ PORTS (one-hot group and bit of the queue)
  input  logic [31:0]           consume_group,
  input  logic [31:0]           consume_bit,
  output logic                  consume_enable,
  output logic                  consume_flushing,
  input  logic [31:0]           aux_group,
  input  logic [31:0]           aux_bit,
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
  // The selects come one-hot from flops, so a read is an AND-OR tree with no wide select fanout.
  function automatic logic read_flag(input logic [NUM_QUEUES-1:0] bits, input logic [31:0] group,
                                     input logic [31:0] position);
    logic [31:0] word;
    word = '0;
    for (int g = 0; g < 32; g++) begin
      word = word | (bits[g*32 +: 32] & {32{group[g]}});
    end
    read_flag = |(word & position);
  endfunction

  assign consume_enable = read_flag(enable_bits, consume_group, consume_bit);
  assign consume_flushing = read_flag(flushing_bits, consume_group, consume_bit);
  assign aux_enable = read_flag(enable_bits, aux_group, aux_bit);
  assign aux_flushing = read_flag(flushing_bits, aux_group, aux_bit);

endmodule
