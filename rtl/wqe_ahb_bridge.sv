// Request and acknowledge crossing of register accesses from hclk to clk.
module wqe_ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,

  // hclk side
  input  logic        req,
  output logic        ack_sync,
  output logic        active_sync,
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  // clk side
  output logic        start,
  input  logic        done,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  logic req_sync;
  logic ack;
  logic active;
  logic busy;
  logic armed;

  // SYNCHRONIZERS
  wqe_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  wqe_sync u_sync_ack (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  wqe_sync u_sync_active (
    .clk (hclk),
    .d   (active),
    .q   (active_sync)
  );

  // CORE SIDE HANDSHAKE
  // A new access starts only after req was seen low, so a request dropped by an AHB reset is never
  // answered: its result is thrown away when it completes. active covers the whole access and tells
  // the slave when the crossing is free again.
  assign start = req_sync & armed & ~busy & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // In reset every request is answered at once with an error. The answer is loaded only as ack
      // rises, since the slave samples it unsynchronized while ack is high.
      ack <= req_sync;
      active <= req_sync;
      busy <= 1'b0;
      armed <= 1'b1;
      if (req_sync && !ack) begin
        resp_error <= 1'b1;
        resp_rdata <= '0;
      end
    end else begin
      if (!req_sync) armed <= 1'b1;
      if (start) begin
        busy <= 1'b1;
        armed <= 1'b0;
        active <= 1'b1;
      end
      if (done) begin
        busy <= 1'b0;
        if (req_sync && !armed) begin
          ack <= 1'b1;
          resp_rdata <= done_rdata;
          resp_error <= done_error;
        end else begin
          active <= 1'b0;
        end
      end
      if (ack && !req_sync) begin
        ack <= 1'b0;
        active <= 1'b0;
      end
    end
  end

  // ASSERTIONS
  // The slave takes the read data and the error in hclk without a synchronizer, once it sees ack high
  always_ff @(posedge clk) begin
    if (ack && $past(ack)) begin
      assert (resp_rdata === $past(resp_rdata) && resp_error === $past(resp_error))
        else $error("register crossing: resp_rdata or resp_error changed while ack was high");
    end
  end

endmodule
