// Answer slot decision, commit control and descriptor output merge.
module wqe_merge
  import wqe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Accepted request, cycle 1
  input  logic                                req_valid,
  input  logic [QUEUE_BITS-1:0]               req_queue,

  // Lookup from the fetch, cycle 3
  input  logic                                lkup_req,
  input  logic [NUM_BANKS-1:0]                lkup_valid,
  input  logic                                lkup_flush,
  input  logic [1:0]                          lkup_offset,
  input  logic [SET_BITS-1:0]                 lkup_set,
  input  logic [2:0]                          lkup_count,
  input  logic                                lkup_counted,

  // Lookup results and beats of the banks
  input  logic [NUM_BANKS-1:0]                lres_valid,
  input  logic [NUM_BANKS-1:0]                lres_hit,
  input  logic [NUM_BANKS-1:0]                lres_cross,
  input  logic [NUM_BANKS-1:0][1:0]           lres_extra,
  input  logic [NUM_BANKS-1:0][2*NUM_WAYS-1:0] lres_ways,
  input  logic [NUM_BANKS-1:0]                beat_valid,
  input  logic [NUM_BANKS-1:0][LINE_BITS-1:0] beat_data,

  // Bank control
  output logic [NUM_BANKS-1:0]                beat_cancel,
  output logic [NUM_BANKS-1:0]                evict_valid,
  output logic [SET_BITS-1:0]                 evict_set,
  output logic [WAY_BITS-1:0]                 evict_way,

  // Commit to the fetch
  output logic                                cmt_valid,
  output logic [QUEUE_BITS-1:0]               cmt_queue,
  output logic                                cmt_repair,
  output logic [QUEUE_BITS-1:0]               cmt_repair_queue,
  output logic                                cmt_error,
  output logic [QUEUE_BITS-1:0]               cmt_error_queue,

  // Descriptor pins
  output logic                                desc_resp,
  output logic                                desc_hit,
  output logic [QUEUE_BITS-1:0]               desc_queue,
  output logic                                desc_valid,
  output logic                                desc_last,
  output logic [LINE_BITS-1:0]                desc_data
);

  // REQUEST PIPELINE
  // A local copy of the request times the answer, so the latency never depends on a partition
  logic [6:2]            stage_valid;
  logic [QUEUE_BITS-1:0] stage_queue [2:6];

  always_ff @(posedge clk) begin
    if (!rst_n) stage_valid <= '0;
    else stage_valid <= {stage_valid[5:2], req_valid};
  end

  always_ff @(posedge clk) begin
    stage_queue[2] <= req_queue;
    for (int stage = 3; stage <= 6; stage++) begin
      stage_queue[stage] <= stage_queue[stage-1];
    end
  end

  // LOOKUP PIPELINE
  logic [NUM_BANKS-1:0]  look_bank_c4;
  logic [NUM_BANKS-1:0]  look_bank_c5;
  logic [1:0]            look_offset_c4;
  logic [1:0]            look_offset_c5;
  logic [SET_BITS-1:0]   look_set_c4;
  logic [SET_BITS-1:0]   look_set_c5;
  logic [2:0]            look_count_c4;
  logic [2:0]            look_count_c5;
  logic                  look_counted_c4;
  logic                  look_counted_c5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_bank_c4 <= '0;
      look_bank_c5 <= '0;
    end else begin
      look_bank_c4 <= lkup_valid & {NUM_BANKS{lkup_req & ~lkup_flush}};
      look_bank_c5 <= look_bank_c4;
    end
  end

  always_ff @(posedge clk) begin
    look_offset_c4 <= lkup_offset;
    look_set_c4 <= lkup_set;
    look_count_c4 <= lkup_count;
    look_counted_c4 <= lkup_counted;
    look_offset_c5 <= look_offset_c4;
    look_set_c5 <= look_set_c4;
    look_count_c5 <= look_count_c4;
    look_counted_c5 <= look_counted_c4;
  end

  // SLOT STATE
  logic [1:0]            cont_left;
  logic [NUM_BANKS-1:0]  cont_bank;
  logic [QUEUE_BITS-1:0] cont_queue;
  logic [SET_BITS-1:0]   cont_set;
  logic [2*NUM_WAYS-1:0] cont_ways;
  logic [1:0]            cont_offset;
  logic [2:0]            history_valid;
  logic [QUEUE_BITS-1:0] history_queue [3];
  logic [1:0]            history_matches;
  logic [1:0]            history_matches_next;
  logic                  last_slot_match;

  // SELECTED BANK RESULT
  logic                  has_lookup;
  logic                  result_hit;
  logic                  result_cross;
  logic [1:0]            result_extra;
  logic [2*NUM_WAYS-1:0] result_ways;

  always_comb begin
    has_lookup = |look_bank_c5;
    result_hit = |(look_bank_c5 & lres_valid & lres_hit);
    result_cross = |(look_bank_c5 & lres_valid & lres_cross);
    result_extra = '0;
    result_ways = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      result_extra = result_extra | (lres_extra[bank] & {2{look_bank_c5[bank]}});
      result_ways = result_ways | (lres_ways[bank] & {2*NUM_WAYS{look_bank_c5[bank]}});
    end
  end

  // SLOT DECISION
  logic [2:0]            commits_seen;
  logic                  count_ok;
  logic                  in_cont;
  logic                  head_slot;
  logic                  take_hit;
  logic                  take_error;
  logic                  repair;
  logic                  commit;
  logic [QUEUE_BITS-1:0] commit_queue;
  logic [NUM_BANKS-1:0]  commit_bank;
  logic [SET_BITS-1:0]   commit_set;
  logic [WAY_BITS-1:0]   commit_way;
  logic                  last_line;
  logic [1:0]            cont_left_next;
  logic [NUM_BANKS-1:0]  cont_bank_next;
  logic [NUM_BANKS-1:0]  precancel;

  // The three older slots are matched one cycle ahead, the slot just decided joins here
  assign commits_seen = {1'b0, history_matches} + {2'b00, history_valid[0] & last_slot_match};
  assign count_ok = look_count_c5 == commits_seen;
  assign in_cont = cont_left != '0;
  assign head_slot = ~in_cont & stage_valid[5] & has_lookup;
  assign take_hit = head_slot & count_ok & result_hit & ~result_cross;
  assign take_error = head_slot & count_ok & result_cross;

  // A request of the continuing queue keeps its count, since the continuation commits that queue
  assign repair = (head_slot & ~take_hit & ~take_error)
                | (in_cont & stage_valid[5] & has_lookup & look_counted_c5 & ~last_slot_match);

  assign commit = in_cont | take_hit;
  assign commit_queue = in_cont ? cont_queue : stage_queue[5];
  assign commit_bank = in_cont ? cont_bank : look_bank_c5;
  assign commit_set = in_cont ? cont_set : look_set_c5;
  assign commit_way = in_cont ? cont_ways[2*cont_offset +: 2] : result_ways[2*look_offset_c5 +: 2];
  assign last_line = in_cont ? (cont_left == 2'd1) : (result_extra == '0);

  always_comb begin
    cont_left_next = '0;
    if (in_cont) cont_left_next = cont_left - 2'd1;
    else if (take_hit) cont_left_next = result_extra;
  end

  // Pre-cancel stops the continuation of the next request before it reads a line
  assign cont_bank_next = in_cont ? cont_bank : look_bank_c5;
  assign precancel = {NUM_BANKS{cont_left_next != '0}} & look_bank_c4 & ~cont_bank_next;

  // EARLY CANCEL
  // The count of the next request is checked one slot ahead, with this slot's commit included, and a
  // wrong count stops its continuation before the first read, so that read never takes the data port
  // from the head read behind it. Its own slot then sends no cancel, which could stop the continuation
  // of the request after it.
  logic                  next_count_low;
  logic                  next_count_high;
  logic                  next_cont_match;
  logic                  next_head_match;
  logic                  next_slot_match;
  logic                  next_count_wrong;
  logic [NUM_BANKS-1:0]  early_cancel;

  assign next_count_low = look_count_c4 == {1'b0, history_matches_next};
  assign next_count_high = look_count_c4 == {1'b0, history_matches_next} + 3'd1;
  assign next_cont_match = cont_queue == stage_queue[4];
  assign next_head_match = stage_queue[5] == stage_queue[4];
  assign next_slot_match = in_cont ? next_cont_match : (take_hit & next_head_match);
  assign next_count_wrong = next_slot_match ? ~next_count_high : ~next_count_low;
  assign early_cancel = {NUM_BANKS{cont_left_next == '0 && next_count_wrong}} & look_bank_c4;

  // SLOT REGISTERS
  logic                  slot_hit;
  logic                  slot_valid;
  logic                  slot_last;
  logic [QUEUE_BITS-1:0] slot_queue;
  logic [NUM_BANKS-1:0]  beat_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cont_left <= '0;
      history_valid <= '0;
      beat_cancel <= '0;
      evict_valid <= '0;
      cmt_valid <= 1'b0;
      cmt_repair <= 1'b0;
      cmt_error <= 1'b0;
      beat_select <= '0;
      slot_hit <= 1'b0;
      slot_valid <= 1'b0;
      slot_last <= 1'b0;
    end else begin
      cont_left <= cont_left_next;
      history_valid <= {history_valid[1:0], commit};
      beat_cancel <= precancel | early_cancel;
      evict_valid <= commit_bank & {NUM_BANKS{commit}};
      cmt_valid <= commit;
      cmt_repair <= repair;
      cmt_error <= take_error;
      beat_select <= commit_bank & {NUM_BANKS{commit}};
      slot_hit <= take_hit;
      slot_valid <= commit;
      slot_last <= commit & last_line;
    end
  end

  always_ff @(posedge clk) begin
    if (in_cont) begin
      cont_offset <= cont_offset + 2'd1;
    end else if (take_hit) begin
      cont_bank <= look_bank_c5;
      cont_queue <= stage_queue[5];
      cont_set <= look_set_c5;
      cont_ways <= result_ways;
      cont_offset <= look_offset_c5 + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    history_queue[0] <= commit_queue;
    history_queue[1] <= history_queue[0];
    history_queue[2] <= history_queue[1];
    evict_set <= commit_set;
    evict_way <= commit_way;
    cmt_queue <= commit_queue;
    slot_queue <= commit_queue;
    cmt_repair_queue <= stage_queue[5];
    cmt_error_queue <= stage_queue[5];
  end

  // COMMIT COUNT AHEAD
  // For the request now in cycle 4: same-queue commits in the three slots before the one being
  // decided, and whether the slot being decided commits its queue.
  always_comb begin
    history_matches_next = '0;
    for (int slot = 0; slot < 3; slot++) begin
      history_matches_next = history_matches_next + {1'b0, history_valid[slot] & (history_queue[slot] == stage_queue[4])};
    end
  end

  always_ff @(posedge clk) begin
    history_matches <= history_matches_next;
    last_slot_match <= commit_queue == stage_queue[4];
  end

  // DESCRIPTOR REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_resp <= 1'b0;
      desc_hit <= 1'b0;
      desc_valid <= 1'b0;
      desc_last <= 1'b0;
    end else begin
      desc_resp <= stage_valid[6];
      desc_hit <= slot_hit;
      desc_valid <= slot_valid;
      desc_last <= slot_last;
    end
  end

  // A line on desc_data names its own queue, also when a refusal of another queue shares the cycle
  always_ff @(posedge clk) begin
    if (slot_valid) begin
      desc_queue <= slot_queue;
    end else if (stage_valid[6]) begin
      desc_queue <= stage_queue[6];
    end
  end

  // BEAT MERGE
  logic                 data_clk;
  logic [LINE_BITS-1:0] west_pair;
  logic [LINE_BITS-1:0] east_pair;

  assign west_pair = (beat_data[0] & {LINE_BITS{beat_select[0]}}) | (beat_data[1] & {LINE_BITS{beat_select[1]}});
  assign east_pair = (beat_data[2] & {LINE_BITS{beat_select[2]}}) | (beat_data[3] & {LINE_BITS{beat_select[3]}});

  wqe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|beat_select),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    desc_data <= west_pair | east_pair;
  end

  // CHECKS
  // The checks wait for a known reset, since the pipeline flops start unknown in a four-state simulation.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lkup_req == stage_valid[3])
    else $error("lookup slot out of step with the request pipeline");

  assert property (@(posedge clk) disable iff (!rst_n) has_lookup |-> |(look_bank_c5 & lres_valid))
    else $error("no lookup result from the looked-up bank");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (beat_select & ~beat_valid) == '0)
    else $error("selected bank holds no beat");

endmodule
