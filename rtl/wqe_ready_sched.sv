// Round-robin pick over 1,024 request bits, pipelined as a group level and a bit level of 32.
module wqe_ready_sched
  import wqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [NUM_QUEUES-1:0] request,
  input  logic                  restart,      // drop the picks in flight
  input  logic                  take,         // the pick is used
  output logic                  pick_valid,
  output logic [QUEUE_BITS-1:0] pick_queue
);

  localparam int GROUPS = 32;
  localparam int GROUP_BITS = 5;

  logic [GROUPS-1:0]     summary;
  logic                  group_valid;
  logic [GROUP_BITS-1:0] group;
  logic [GROUPS-1:0]     group_select;
  logic [GROUP_BITS-1:0] bit_start;
  logic [GROUP_BITS-1:0] group_pointer;
  logic [GROUP_BITS-1:0] bit_pointer [GROUPS];

  logic                  group_found;
  logic [GROUP_BITS-1:0] group_next;
  logic [31:0]           word;
  logic                  bit_found;
  logic [GROUP_BITS-1:0] bit_next;
  logic                  drop;

  function automatic logic [GROUP_BITS-1:0] first_one(input logic [31:0] mask);
    first_one = '0;
    for (int i = 31; i >= 0; i--) begin
      if (mask[i]) begin
        first_one = GROUP_BITS'(i);
      end
    end
  endfunction

  // First set bit at or after start, wrapping around
  function automatic logic [GROUP_BITS:0] rotate_first(input logic [31:0] mask, input logic [GROUP_BITS-1:0] start);
    logic [31:0] upper;
    upper = mask & ({32{1'b1}} << start);
    if (|upper) begin
      rotate_first = {1'b1, first_one(upper)};
    end else begin
      rotate_first = {|mask, first_one(mask)};
    end
  endfunction

  assign drop = restart || take;

  // GROUP SUMMARY
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      summary[g] <= |request[g*32 +: 32];
    end
  end

  // GROUP PICK
  assign {group_found, group_next} = rotate_first(summary, group_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_found && !drop;
    end
  end

  always_ff @(posedge clk) begin
    group <= group_next;
    group_select <= GROUPS'(1) << group_next;
  end

  // The bit pointer of the group is read with the group pick; a take in that cycle moves it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_start <= '0;
    end else if (take && pick_queue[QUEUE_BITS-1:GROUP_BITS] == group_next) begin
      bit_start <= pick_queue[GROUP_BITS-1:0] + GROUP_BITS'(1);
    end else begin
      bit_start <= bit_pointer[group_next];
    end
  end

  // BIT PICK
  always_comb begin
    word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word = word | (request[g*32 +: 32] & {32{group_select[g]}});
    end
  end

  assign {bit_found, bit_next} = rotate_first(word, bit_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= group_valid && bit_found && !drop;
    end
  end

  always_ff @(posedge clk) begin
    pick_queue <= {group, bit_next};
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_pointer <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        bit_pointer[g] <= '0;
      end
    end else if (take) begin
      group_pointer <= pick_queue[QUEUE_BITS-1:GROUP_BITS] + GROUP_BITS'(1);
      bit_pointer[pick_queue[QUEUE_BITS-1:GROUP_BITS]] <= pick_queue[GROUP_BITS-1:0] + GROUP_BITS'(1);
    end
  end

endmodule
