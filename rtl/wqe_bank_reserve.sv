// Way reservation, tag port arbitration, set deny tracking and set hold of one bank.
module wqe_bank_reserve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_id,

  input  logic         lkup_empty,
  input  logic [9:0]   lkup_queue,
  input  logic [15:0]  lkup_index,
  input  logic [5:0]   lkup_set,

  input  logic         resv_valid,
  input  logic [9:0]   resv_queue,
  input  logic [15:0]  resv_index,
  input  logic [5:0]   resv_set,
  input  logic [2:0]   resv_count,
  input  logic         resv_evict,
  output logic         resv_done,
  output logic         resv_grant,
  output logic [7:0]   resv_ways,
  output logic         resv_victim,
  output logic [9:0]   resv_victim_queue,

  output logic [5:0]   state_set,
  input  logic [3:0]   state_occupied,
  input  logic [3:0]   state_filled,
  input  logic [5:0]   state_age,
  input  logic         fill_pending,
  input  logic [5:0]   fill_pending_set,
  input  logic [1:0]   fill_pending_way,
  input  logic         fill_done,
  input  logic [5:0]   fill_done_set,
  output logic         reserve_valid,
  output logic [3:0]   reserve_ways,
  output logic [7:0]   reserve_offsets,

  input  logic [3:0]   need_consume,
  input  logic [3:0]   need_flush,
  output logic [3:0]   tag_go,
  output logic         tag_write,
  output logic [3:0]   tag_pending,
  output logic [5:0]   tag_set,
  output logic [111:0] tag_wdata,
  output logic         tag_displaced,
  input  logic [111:0] tag_rdata
);

  localparam logic [2:0]  TAG_WAIT_LIMIT = 3'd4;
  localparam logic [2:0]  HOLD_DENY_LIMIT = 3'd7;
  localparam logic [5:0]  WATCH_LIMIT = 6'd63;
  localparam logic [10:0] OTHERS_LIMIT = 11'd2047;

  logic        req_valid;
  logic [9:0]  req_queue;
  logic [15:0] req_index;
  logic [5:0]  req_set;
  logic [2:0]  req_count;
  logic        req_evict;

  logic        decide_valid;
  logic [3:0]  set_occupied;
  logic [3:0]  set_filled;
  logic [5:0]  set_age;

  logic [3:0]  port_request;
  logic [2:0]  port_wait;
  logic [3:0]  port_request_next;
  logic        port_waited;
  logic        port_busy;
  logic        port_done;
  logic [7:0]  grant_ways;
  logic [103:0] tag_line;        // queue and index of the line of each way

  logic        hold_valid;
  logic [5:0]  hold_set;
  logic [9:0]  hold_queue;
  logic [63:0] fill_recent;     // a line of the set filled in this period of 64 cycles
  logic [63:0] fill_older;      // or in the one before
  logic [5:0]  fill_period;
  logic [2:0]  hold_denies;     // denies of the holder in the set since its last victim read
  logic        watch_valid;     // first other queue to request since the holder was last seen
  logic [9:0]  watch_queue;
  logic [5:0]  watch_count;
  logic [10:0] others_count;    // requests of other queues since the holder was last seen
  logic        empty_valid;     // a consume found the queue enabled with no line fetched
  logic [9:0]  empty_queue;
  logic [1:0]  empty_bank;      // bank and set of the consume's line
  logic [5:0]  empty_set;
  logic        holder_waits;
  logic        holder_here;
  logic        holder_moved;
  logic        holder_seen;
  logic        other_request;
  logic        watch_hit;
  logic        hold_lapsed;

  logic [3:0]  read_back;       // the way's tag read of the previous cycle is on rd_out
  logic [39:0] victim_queues;   // queue of the line read from each way
  logic [3:0]  victim_filled;
  logic [5:0]  victim_age;
  logic [9:0]  victim_requester;
  logic        victim_ready;

  logic [3:0]  fill_exclude;
  logic [3:0]  free;
  logic [2:0]  rank [4];
  logic [2:0]  free_count;
  logic        room;
  logic        held;
  logic        held_own;
  logic        held_out;
  logic        grant;
  logic [3:0]  chosen;
  logic [7:0]  line_ways;
  logic        victim_read;
  logic [3:0]  victim_other;
  logic [1:0]  victim_pick;
  logic [9:0]  victim_queue;

  // Oldest filled way of a mask in the pair order of the set
  function automatic logic [1:0] oldest_way(input logic [3:0] mask, input logic [5:0] age);
    logic [3:1] oldest;
    oldest[1] = mask[1] & (~mask[0] | ~age[0]) & (~mask[2] | age[3]) & (~mask[3] | age[4]);
    oldest[2] = mask[2] & (~mask[0] | ~age[1]) & (~mask[1] | ~age[3]) & (~mask[3] | age[5]);
    oldest[3] = mask[3] & (~mask[0] | ~age[2]) & (~mask[1] | ~age[4]) & (~mask[2] | ~age[5]);
    oldest_way = {oldest[3] | oldest[2], oldest[3] | oldest[1]};
  endfunction

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= resv_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (resv_valid) begin
      req_queue <= resv_queue;
      req_index <= resv_index;
      req_set <= resv_set;
      req_count <= resv_count;
      req_evict <= resv_evict;
    end
  end

  // SET STATE REGISTER
  // The set's state is read one cycle ahead of the decision. A line freed in that cycle still counts as
  // occupied, and the fill register is checked at the decision.
  assign state_set = req_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_occupied <= state_occupied;
    set_filled <= state_filled;
    set_age <= state_age;
  end

  // FREE WAYS
  assign fill_exclude = {4{fill_pending && fill_pending_set == req_set}} & (4'b0001 << fill_pending_way);
  assign free = ~set_occupied & ~fill_exclude;

  always_comb begin
    free_count = 3'd0;
    for (int way = 0; way < 4; way++) begin
      rank[way] = free_count;
      free_count = free_count + {2'd0, free[way]};
    end
  end

  // A held set is granted to its holding queue alone
  assign room = free_count >= req_count;
  assign held = hold_valid && hold_set == req_set;
  assign held_own = held && hold_queue == req_queue;
  assign held_out = held && hold_queue != req_queue;
  assign grant = room && !held_out;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      chosen[way] = free[way] && rank[way] < req_count;
    end
  end

  // Each line slot collects its way at a fixed position. A write at a variable position elaborates to a
  // shift by a negative amount, which the simulator gets wrong on the elaborated netlist.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      line_ways[2*slot +: 2] = 2'd0;
      for (int way = 0; way < 4; way++) begin
        line_ways[2*slot +: 2] = line_ways[2*slot +: 2] | ({2{chosen[way] && rank[way][1:0] == 2'(slot)}} & 2'(way));
      end
    end
  end

  assign reserve_valid = decide_valid & grant;
  assign reserve_ways = chosen;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      reserve_offsets[2*way +: 2] = req_index[1:0] + rank[way][1:0];
    end
  end

  // VICTIM
  // A request marked by the fetch partition may name a victim when the bank holds no set, and so may
  // every eighth deny of the holder in its held set, marked or not. The deny reads the tags of every
  // filled way of the set and names the oldest line of another queue. A set in which a line filled in
  // the last 64 to 128 cycles names none, which gives the line's consumer time to take it.
  assign victim_read = decide_valid && !grant && |set_filled && !fill_recent[req_set] && !fill_older[req_set]
                       && ((req_evict && !hold_valid) || (held_own && (req_evict || hold_denies == HOLD_DENY_LIMIT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_period <= 6'd0;
      fill_recent <= '0;
      fill_older <= '0;
    end else begin
      fill_period <= fill_period + 6'd1;
      for (int set = 0; set < 64; set++) begin
        if (fill_period == 6'd63) begin
          fill_older[set] <= fill_recent[set];
        end
        if (fill_done && fill_done_set == 6'(set)) begin
          fill_recent[set] <= 1'b1;
        end else if (fill_period == 6'd63) begin
          fill_recent[set] <= 1'b0;
        end
      end
    end
  end

  // SET HOLD
  // The first victim read outside a held set holds that set for the requesting queue, so the ways that
  // the flush frees go to it. The holder's own requests then name the further victims, so one consume
  // that found it waiting carries the hold to its grant. The hold ends with that grant, or at once when
  // the holder turns up elsewhere (a request for another set of the bank, or a consume that finds it
  // empty with its next line outside the held set). A holder that was disabled or moved without a
  // consume gives the set up once the bank has taken 64 requests of one other queue, or 2,048 of other
  // queues, with no request of the holder in the set and no consume of it waiting there. Between two
  // picks of a ready queue the round robin picks another queue at most 36 times and all others together
  // at most 1,027 times, so a holder whose picks reach the bank keeps the set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_valid <= 1'b0;
    end else begin
      empty_valid <= lkup_empty;
    end
  end

  always_ff @(posedge clk) begin
    empty_queue <= lkup_queue;
    empty_bank <= wqe_pkg::line_bank(lkup_queue, lkup_index);
    empty_set <= lkup_set;
  end

  assign holder_waits = hold_valid && empty_valid && empty_queue == hold_queue && empty_bank == bank_id
                        && empty_set == hold_set;
  assign holder_here = decide_valid && held_own;
  assign holder_moved = hold_valid && ((decide_valid && req_queue == hold_queue && req_set != hold_set)
                        || (empty_valid && empty_queue == hold_queue && !(empty_bank == bank_id && empty_set == hold_set)));
  assign holder_seen = holder_here || holder_waits;
  assign other_request = decide_valid && hold_valid && req_queue != hold_queue;
  assign watch_hit = watch_valid && req_queue == watch_queue;
  assign hold_lapsed = other_request && (others_count == OTHERS_LIMIT || (watch_hit && watch_count == WATCH_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (victim_read && !hold_valid) begin
      hold_valid <= 1'b1;
    end else if (holder_here && grant) begin
      hold_valid <= 1'b0;
    end else if (holder_moved || hold_lapsed) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_read && !hold_valid) begin
      hold_set <= req_set;
      hold_queue <= req_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_read) begin
      hold_denies <= 3'd0;
    end else if (holder_here && !grant && hold_denies != HOLD_DENY_LIMIT) begin
      hold_denies <= hold_denies + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_valid <= 1'b0;
      others_count <= 11'd0;
    end else if ((victim_read && !hold_valid) || holder_seen) begin
      watch_valid <= 1'b0;
      others_count <= 11'd0;
    end else if (other_request) begin
      others_count <= others_count + 11'd1;
      if (!watch_valid) begin
        watch_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (other_request && !watch_valid) begin
      watch_queue <= req_queue;
      watch_count <= 6'd1;
    end else if (other_request && watch_hit) begin
      watch_count <= watch_count + 6'd1;
    end
  end

  // TAG PORT
  // A request that has waited four cycles takes the port from a consume lookup, never from a flush lookup.
  assign port_waited = port_wait == TAG_WAIT_LIMIT;
  assign tag_go = port_request & ~need_flush & (~need_consume | {4{port_waited}});
  assign tag_displaced = |(tag_go & need_consume);
  assign tag_pending = port_request & {4{tag_write}};
  assign port_request_next = port_request & ~tag_go;

  // The answer waits one cycle after the last port access, which keeps the lookup's port needs off the
  // answer registers. A victim answer waits one more cycle, for the tags read in that cycle to be held.
  assign port_done = port_busy && port_request == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_request <= 4'd0;
      port_wait <= 3'd0;
      port_busy <= 1'b0;
      tag_write <= 1'b0;
    end else if (decide_valid && grant) begin
      port_request <= chosen;
      port_wait <= 3'd0;
      port_busy <= chosen != 4'd0;
      tag_write <= 1'b1;
    end else if (victim_read) begin
      port_request <= set_filled;
      port_wait <= 3'd0;
      port_busy <= 1'b1;
      tag_write <= 1'b0;
    end else begin
      port_request <= port_request_next;
      if (port_request != 4'd0 && !port_waited) begin
        port_wait <= port_wait + 3'd1;
      end
      if (port_done) begin
        port_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      tag_set <= req_set;
      victim_filled <= set_filled;
      victim_age <= set_age;
      victim_requester <= req_queue;
      grant_ways <= line_ways;
      for (int way = 0; way < 4; way++) begin
        tag_line[26*way +: 26] <= {req_queue, req_index + {13'd0, rank[way]}};
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_wdata[28*way +: 28] = wqe_pkg::tag_word(tag_line[26*way + 16 +: 10], tag_line[26*way +: 16]);
    end
  end

  // VICTIM TAGS
  // A victim read takes every filled way of the set, each in the first cycle its macro is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_back <= 4'd0;
      victim_ready <= 1'b0;
    end else begin
      read_back <= tag_go & {4{~tag_write}};
      victim_ready <= port_done && !tag_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      if (read_back[way]) begin
        victim_queues[10*way +: 10] <= tag_rdata[28*way + 16 +: 10];
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      victim_other[way] = victim_filled[way] && victim_queues[10*way +: 10] != victim_requester;
    end
  end

  assign victim_pick = oldest_way(victim_other, victim_age);

  always_comb begin
    victim_queue = 10'd0;
    for (int way = 0; way < 4; way++) begin
      victim_queue = victim_queue | ({10{victim_pick == 2'(way)}} & victim_queues[10*way +: 10]);
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_done <= 1'b0;
      resv_grant <= 1'b0;
      resv_victim <= 1'b0;
    end else if (decide_valid && grant && chosen == 4'd0) begin
      resv_done <= 1'b1;
      resv_grant <= 1'b1;
      resv_victim <= 1'b0;
    end else if (decide_valid && !grant && !victim_read) begin
      resv_done <= 1'b1;
      resv_grant <= 1'b0;
      resv_victim <= 1'b0;
    end else if (port_done && tag_write) begin
      resv_done <= 1'b1;
      resv_grant <= 1'b1;
      resv_victim <= 1'b0;
    end else if (victim_ready) begin
      resv_done <= 1'b1;
      resv_grant <= 1'b0;
      resv_victim <= |victim_other;
    end else begin
      resv_done <= 1'b0;
      resv_grant <= 1'b0;
      resv_victim <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid && grant && chosen == 4'd0) begin
      resv_ways <= 8'd0;
    end else if (port_done && tag_write) begin
      resv_ways <= grant_ways;
    end
    if (victim_ready) begin
      resv_victim_queue <= victim_queue;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(resv_valid && (req_valid || decide_valid || port_busy || victim_ready)))
        else $error("bank %0d: reservation request while another is in progress", bank_id);
    end
  end

endmodule
