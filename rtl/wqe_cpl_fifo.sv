// Completion beat buffer whose free entries are returned as credits.
module wqe_cpl_fifo
  import wqe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Completion port register
  input  logic                      in_valid,
  input  logic [TAG_ID_BITS-1:0]    in_tag,
  input  logic [LINE_BITS-1:0]      in_data,

  // Entry written and head
  output logic                      write,
  output logic [CPL_FIFO_DEPTH-1:0] write_onehot,
  input  logic                      pop,
  output logic [CPL_FIFO_DEPTH-1:0] read_onehot,
  output logic [TAG_ID_BITS-1:0]    head_tag,
  output logic [LINE_BITS-1:0]      head_data,

  output logic                      cpl_credit
);

  logic [CPL_FIFO_DEPTH-1:0] entry_valid;
  logic [TAG_ID_BITS-1:0]    entry_tag [CPL_FIFO_DEPTH];
  logic [LINE_BITS-1:0]      entry_data [CPL_FIFO_DEPTH];
  logic [2:0]                credits_owed;
  logic                      alive;

  // WRITE QUALIFICATION
  // The port register holds the pins of the previous cycle, so a beat is taken only when the core
  // was out of reset in that cycle as well.
  always_ff @(posedge clk) begin
    if (!rst_n) alive <= 1'b0;
    else alive <= 1'b1;
  end

  assign write = in_valid & alive;

  // POINTERS AND VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_onehot <= CPL_FIFO_DEPTH'(1);
      read_onehot <= CPL_FIFO_DEPTH'(1);
    end else begin
      entry_valid <= (entry_valid | (write_onehot & {CPL_FIFO_DEPTH{write}})) & ~(read_onehot & {CPL_FIFO_DEPTH{pop}});
      if (write) write_onehot <= {write_onehot[CPL_FIFO_DEPTH-2:0], write_onehot[CPL_FIFO_DEPTH-1]};
      if (pop) read_onehot <= {read_onehot[CPL_FIFO_DEPTH-2:0], read_onehot[CPL_FIFO_DEPTH-1]};
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < CPL_FIFO_DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [TAG_ID_BITS-1:0] stored_tag;
    logic [LINE_BITS-1:0]   stored_data;

    wqe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & write_onehot[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_tag <= in_tag;
      stored_data <= in_data;
    end

    assign entry_tag[entry] = stored_tag;
    assign entry_data[entry] = stored_data;
  end

  // HEAD SELECT
  always_comb begin
    head_tag = '0;
    for (int entry = 0; entry < CPL_FIFO_DEPTH; entry++) begin
      head_tag = head_tag | (entry_tag[entry] & {TAG_ID_BITS{read_onehot[entry]}});
    end
  end

  // HEAD DATA REGISTER
  // The head line drives the fill data of all four banks, so it leaves a flop of its own instead of the
  // entry mux. The register follows the head entry: a pop moves it to the next entry, and a beat written
  // into the entry that will be the head is taken from the port. It is not reloaded at reset, since the
  // banks take fill data only with fill_valid, which needs a beat written after the reset.
  logic [CPL_FIFO_DEPTH-1:0] head_onehot_next;
  logic [LINE_BITS-1:0]      head_data_next;
  logic                      head_data_load;
  logic                      head_data_clk;

  assign head_onehot_next = pop ? {read_onehot[CPL_FIFO_DEPTH-2:0], read_onehot[CPL_FIFO_DEPTH-1]} : read_onehot;
  assign head_data_load = pop || (write && (write_onehot & read_onehot) != '0);

  always_comb begin
    head_data_next = '0;
    for (int entry = 0; entry < CPL_FIFO_DEPTH; entry++) begin
      head_data_next = head_data_next | (entry_data[entry] & {LINE_BITS{head_onehot_next[entry]}});
    end
    if (write && (write_onehot & head_onehot_next) != '0) begin
      head_data_next = in_data;
    end
  end

  wqe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_data_load),
    .test_enable (scan_en),
    .gated_clk   (head_data_clk)
  );

  always_ff @(posedge head_data_clk) begin
    head_data <= head_data_next;
  end

  // CREDITS
  // Whole buffer after reset, then one per freed entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'(CPL_FIFO_DEPTH);
      cpl_credit <= 1'b0;
    end else begin
      cpl_credit <= pop | (credits_owed != '0);
      if (!pop && credits_owed != '0) credits_owed <= credits_owed - 3'd1;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) write |-> (entry_valid & write_onehot) == '0)
    else $error("completion beat without a free entry");

  assert property (@(posedge clk) disable iff (!rst_n) pop |-> (entry_valid & read_onehot) != '0)
    else $error("pop of an empty completion buffer");

endmodule
