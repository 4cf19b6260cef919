// Two-entry doorbell queue in front of the pointer cache.
module wqe_doorbell_queue
  import wqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  db_valid,
  output logic                  db_ready,
  input  logic [QUEUE_BITS-1:0] db_queue,
  input  logic [INDEX_BITS-1:0] db_pi,
  output logic                  doorbell_request,
  output logic [QUEUE_BITS-1:0] doorbell_queue,
  output logic [INDEX_BITS-1:0] doorbell_pi,
  input  logic                  doorbell_accept
);

  logic [QUEUE_BITS-1:0] entry_queue [2];
  logic [INDEX_BITS-1:0] entry_pi    [2];
  logic [1:0]            count;
  logic                  push;
  logic                  pop;
  logic [1:0]            count_next;

  assign push = db_valid && db_ready;
  assign pop = doorbell_accept;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      db_ready <= 1'b0;
    end else begin
      count <= count_next;
      db_ready <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry_queue[0] <= entry_queue[1];
      entry_pi[0] <= entry_pi[1];
    end
    if (push && count_next == 2'd1 && (pop || count == '0)) begin
      entry_queue[0] <= db_queue;
      entry_pi[0] <= db_pi;
    end
    if (push && count_next == 2'd2) begin
      entry_queue[1] <= db_queue;
      entry_pi[1] <= db_pi;
    end
  end

  assign doorbell_request = count != '0;
  assign doorbell_queue = entry_queue[0];
  assign doorbell_pi = entry_pi[0];

endmodule
