// Data macros, continuation reads, fill register and beat register of one bank.
module wqe_bank_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_hit,
  input  logic         head_possible,
  input  logic [5:0]   head_set,
  input  logic [1:0]   head_way,
  input  logic [1:0]   head_extra,
  input  logic [5:0]   head_next_ways,
  output logic         data_busy,
  input  logic         beat_cancel,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [511:0] fill_data,
  output logic         fill_pending,
  output logic [5:0]   fill_pending_set,
  output logic [1:0]   fill_pending_way,
  input  logic         fill_target_reserved,
  output logic         fill_done,
  output logic [5:0]   fill_done_set,
  output logic [1:0]   fill_done_way,
  output logic [1:0]   fill_done_extra,

  output logic         beat_valid,
  output logic [511:0] beat_data
);

  logic         cont_active;
  logic [1:0]   cont_left;
  logic [5:0]   cont_set;
  logic [5:0]   cont_ways;       // next continuation way in [1:0]

  logic         cont_go;
  logic         head_go;
  logic         fill_live;
  logic         fill_write;
  logic         fill_accept;
  logic         fill_pending_next;
  logic [511:0] fill_line;
  logic         fill_clk;

  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [511:0] ram_rdata;
  logic         read_valid;
  logic         beat_clk;

  // DATA PORT
  // A cancel stops the continuation at once, so a lookup in the same cycle can take the port.
  assign cont_go = cont_active & ~beat_cancel;
  assign head_go = head_hit & ~cont_go;
  assign fill_live = fill_pending & fill_target_reserved;
  assign fill_write = fill_live & ~cont_go & ~head_hit;
  assign data_busy = cont_go;

  // The enable takes a possible head read rather than the hit, which settles last
  assign ram_ce = cont_go | head_possible | fill_live;

  always_comb begin
    if (cont_go) begin
      ram_addr = {cont_set, cont_ways[1:0]};
    end else if (head_hit) begin
      ram_addr = {head_set, head_way};
    end else begin
      ram_addr = {fill_pending_set, fill_pending_way};
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_data
    wqe_sram_256x128 u_data (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (fill_write),
      .addr  (ram_addr),
      .wdata (fill_line[128*part +: 128]),
      .rdata (ram_rdata[128*part +: 128])
    );
  end

  // CONTINUATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cont_active <= 1'b0;
    end else if (head_go) begin
      cont_active <= head_extra != 2'd0;
    end else if (cont_go) begin
      cont_active <= cont_left != 2'd1;
    end else if (beat_cancel) begin
      cont_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_go) begin
      cont_left <= head_extra;
      cont_set <= head_set;
      cont_ways <= head_next_ways;
    end else if (cont_go) begin
      cont_left <= cont_left - 2'd1;
      cont_ways <= {2'd0, cont_ways[5:2]};
    end
  end

  // FILL REGISTER
  // A beat whose line is no longer reserved is dropped without a write.
  assign fill_accept = fill_valid & fill_ready;
  assign fill_pending_next = fill_accept | (fill_pending & ~fill_write & fill_target_reserved);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      fill_pending <= fill_pending_next;
      fill_ready <= ~fill_pending_next;
    end
  end

  wqe_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_pending_set <= fill_set;
    fill_pending_way <= fill_way;
    fill_line <= fill_data;
  end

  // The line state follows the write one cycle later, which keeps the hit off the state update paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    fill_done_set <= fill_pending_set;
    fill_done_way <= fill_pending_way;
    fill_done_extra <= wqe_pkg::line_extra(fill_line);
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_valid <= cont_go | head_go;
      beat_valid <= read_valid;
    end
  end

  wqe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= ram_rdata;
  end

endmodule
