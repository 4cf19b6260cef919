// Consume request port register at the east edge.
module wqe_east_ports (
  input  logic       clk,
  input  logic       rst_n,

  // Consume pins
  input  logic       cons_valid,
  output logic       cons_ready,
  input  logic [9:0] cons_queue,

  // Accepted request, cycle 1
  output logic       req_valid,
  output logic [9:0] req_queue
);

  // The pipeline behind never stalls, so the port is ready whenever the core is out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cons_ready <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      cons_ready <= 1'b1;
      req_valid <= cons_valid & cons_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_queue <= cons_queue;
  end

endmodule
