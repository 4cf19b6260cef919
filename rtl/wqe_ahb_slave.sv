// AHB-Lite slave that hands every register access to the core clock domain.
module wqe_ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,

  // Crossing, held stable while req is high
  output logic        req,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_sync,
  input  logic        active_sync,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_END
  } state_t;

  state_t     state;
  logic [2:0] settle;
  logic       settled;
  logic       start;
  logic       bad_access;
  logic       access_bad;
  logic [1:0] reset_hold;
  logic       finish;
  logic       crossing_idle;
  logic       unused_trans_bit;

  // IDLE and BUSY transfers get a zero-wait OKAY, so only bit 1 of the transfer type matters
  assign unused_trans_bit = ahb_trans[0];
  assign start = ahb_sel & ahb_ready & ahb_trans[1];
  assign bad_access = (ahb_size != 3'b010) | (ahb_addr[1:0] != 2'b00);

  // SETTLE AFTER RESET
  // An access abandoned by this reset may still be running in the core, and its busy flag needs
  // up to about two synchronizer delays to arrive. We wait four cycles before trusting it, which
  // holds while clk is at least as fast as hclk.
  assign settled = settle[2];
  assign crossing_idle = settled & ~ack_sync & ~active_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) settle <= '0;
    else if (!settled) settle <= settle + 3'd1;
  end

  // ADDRESS PHASE
  // The address phase is taken whenever ahb_readyout is high, also in the last cycles of the
  // synchronized reset after hresetn has risen. Every master drives IDLE while hresetn is low, so a
  // transfer taken in reset started after hresetn rose. Its data phase holds ahb_readyout low through
  // the two or three cycles the synchronizer still needs, and the slave serves it once out of reset.
  // A data phase that the reset finds in progress is dropped.
  // In reset, ahb_readyout rises once reset_hold has shifted out the last transfer taken, and since
  // no transfer starts while hresetn is low, both flops settle from any power-up value.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_readyout <= ~(ahb_readyout & start) & ~|reset_hold;
      reset_hold <= {reset_hold[0], ahb_readyout & start};
    end else if (ahb_readyout) begin
      ahb_readyout <= ~start;
      reset_hold <= '0;
    end else begin
      ahb_readyout <= finish;
      reset_hold <= '0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_readyout && start) begin
      req_addr <= ahb_addr[15:2];
      req_write <= ahb_write;
      access_bad <= bad_access;
    end
  end

  // DATA PHASE
  // A data phase is pending while ahb_readyout is low and the slave is idle
  assign finish = (state == WAIT && ack_sync && !resp_error) || state == ERROR_END;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state <= IDLE;
      ahb_resp <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_resp <= 1'b0;
          if (!ahb_readyout) begin
            if (access_bad) begin
              ahb_resp <= 1'b1;
              state <= ERROR_END;
            end else begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          if (crossing_idle) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            req <= 1'b0;
            if (resp_error) begin
              ahb_resp <= 1'b1;
              state <= ERROR_END;
            end else begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ACCESS DATA
  // Write data is taken one cycle before req rises, so it is stable when the core samples it
  always_ff @(posedge hclk) begin
    if (state == IDLE && !ahb_readyout) req_wdata <= ahb_wdata;
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT && ack_sync) ahb_rdata <= resp_rdata;
  end

endmodule
