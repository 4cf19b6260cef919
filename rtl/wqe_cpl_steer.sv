// Steers buffered completion beats to the fill register of their bank.
module wqe_cpl_steer
  import wqe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Buffer side
  input  logic                      write,
  input  logic [CPL_FIFO_DEPTH-1:0] write_onehot,
  input  logic [TAG_ID_BITS-1:0]    port_tag,
  input  logic [1:0]                port_beat,
  input  logic [CPL_FIFO_DEPTH-1:0] read_onehot,
  input  logic [TAG_ID_BITS-1:0]    head_tag,
  output logic                      pop,

  // Tracker lookup
  output logic                      trk_valid,
  output logic [TAG_ID_BITS-1:0]    trk_tag,
  output logic [1:0]                trk_beat,
  input  logic                      trk_hit,
  input  logic [1:0]                trk_bank,
  input  logic [SET_BITS-1:0]       trk_set,
  input  logic [WAY_BITS-1:0]       trk_way,
  output logic                      trk_done,
  output logic [TAG_ID_BITS-1:0]    trk_done_tag,

  // Fill register of each bank
  output logic [NUM_BANKS-1:0]      fill_valid,
  input  logic [NUM_BANKS-1:0]      fill_ready,
  output logic [SET_BITS-1:0]       fill_set,
  output logic [WAY_BITS-1:0]       fill_way,

  output logic                      drop_event
);

  localparam int DEPTH = CPL_FIFO_DEPTH;

  logic [DEPTH-1:0]    lookup_entry_d1;
  logic [DEPTH-1:0]    lookup_entry_d2;
  logic [DEPTH-1:0]    result_valid;
  logic [DEPTH-1:0]    result_hit;
  logic [1:0]          result_bank [DEPTH];
  logic [SET_BITS-1:0] result_set [DEPTH];
  logic [WAY_BITS-1:0] result_way [DEPTH];

  // LOOKUP ISSUE
  // Every beat is looked up in the cycle it enters the buffer, so lookups never wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      lookup_entry_d1 <= '0;
      lookup_entry_d2 <= '0;
    end else begin
      trk_valid <= write;
      lookup_entry_d1 <= write_onehot & {DEPTH{write}};
      lookup_entry_d2 <= lookup_entry_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      trk_tag <= port_tag;
      trk_beat <= port_beat;
    end
  end

  // LOOKUP RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) result_valid <= '0;
    else result_valid <= (result_valid | lookup_entry_d2) & ~(read_onehot & {DEPTH{pop}});
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (lookup_entry_d2[entry]) begin
        result_hit[entry] <= trk_hit;
        result_bank[entry] <= trk_bank;
        result_set[entry] <= trk_set;
        result_way[entry] <= trk_way;
      end
    end
  end

  // HEAD AND NEXT RESULT
  logic [DEPTH-1:0]    next_onehot;
  logic                head_valid;
  logic                head_hit;
  logic [1:0]          head_bank;
  logic [SET_BITS-1:0] head_set;
  logic [WAY_BITS-1:0] head_way;
  logic                next_valid;
  logic                next_hit;
  logic [1:0]          next_bank;
  logic [SET_BITS-1:0] next_set;
  logic [WAY_BITS-1:0] next_way;

  assign next_onehot = {read_onehot[DEPTH-2:0], read_onehot[DEPTH-1]};

  always_comb begin
    head_valid = |(result_valid & read_onehot);
    head_hit = |(result_hit & read_onehot);
    next_valid = |(result_valid & next_onehot);
    next_hit = |(result_hit & next_onehot);
    head_bank = '0;
    head_set = '0;
    head_way = '0;
    next_bank = '0;
    next_set = '0;
    next_way = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_bank = head_bank | (result_bank[entry] & {2{read_onehot[entry]}});
      head_set = head_set | (result_set[entry] & {SET_BITS{read_onehot[entry]}});
      head_way = head_way | (result_way[entry] & {WAY_BITS{read_onehot[entry]}});
      next_bank = next_bank | (result_bank[entry] & {2{next_onehot[entry]}});
      next_set = next_set | (result_set[entry] & {SET_BITS{next_onehot[entry]}});
      next_way = next_way | (result_way[entry] & {WAY_BITS{next_onehot[entry]}});
    end
  end

  // FILL SLOT
  // The slot always holds the buffer head, so fill_data is the head entry. Both candidates are
  // prepared from flops and fill_ready only picks one of them.
  logic                fill_busy;
  logic                accept;
  logic                drop;
  logic                slot_free;
  logic                load_fill;
  logic [1:0]          load_bank;
  logic [SET_BITS-1:0] load_set;
  logic [WAY_BITS-1:0] load_way;

  assign fill_busy = |fill_valid;
  assign accept = |(fill_valid & fill_ready);
  assign drop = ~fill_busy & head_valid & ~head_hit;
  assign pop = accept | drop;
  assign slot_free = ~fill_busy | accept;
  assign load_fill = pop ? (next_valid & next_hit) : (head_valid & head_hit);
  assign load_bank = pop ? next_bank : head_bank;
  assign load_set = pop ? next_set : head_set;
  assign load_way = pop ? next_way : head_way;

  always_ff @(posedge clk) begin
    if (!rst_n) fill_valid <= '0;
    else if (slot_free) fill_valid <= {NUM_BANKS{load_fill}} & (NUM_BANKS'(1) << load_bank);
  end

  always_ff @(posedge clk) begin
    if (slot_free && load_fill) begin
      fill_set <= load_set;
      fill_way <= load_way;
    end
  end

  // TRACKER RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_done <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      trk_done <= pop;
      drop_event <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) trk_done_tag <= head_tag;
  end

endmodule
