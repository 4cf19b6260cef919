// Fetch issue: row read, line count, credit check, way reservation, tracker fill and host read.
module wqe_issue
  import wqe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // SCHEDULER
  input  logic                   pick_valid,
  input  logic [QUEUE_BITS-1:0]  pick_queue,
  output logic                   pick_take,

  // READINESS AND FLAG UPDATES
  input  logic                   ready_valid,
  input  logic [QUEUE_BITS-1:0]  ready_queue,
  input  logic                   ready_value,
  input  logic                   flag_valid,
  input  logic [QUEUE_BITS-1:0]  flag_queue,
  input  logic                   flag_enable_write,
  input  logic                   flag_enable_value,
  input  logic                   flag_flush_set,

  // POINTER CACHE
  output logic                   issue_request,
  output logic [QUEUE_BITS-1:0]  issue_queue,
  input  logic                   issue_accept,
  input  logic                   b_issue,
  input  logic [3:0]             b_entry,
  input  logic [ROW_DENIES_LSB+2:0] b_row,
  input  logic                   b_enable,
  input  logic                   b_flushing,
  output logic                   grant_valid,
  output logic [3:0]             grant_entry,
  output logic [INDEX_BITS-1:0]  grant_fi,
  output logic                   issue_eval_valid,
  output logic                   deny_valid,
  output logic                   deny_restart,
  output logic                   deny_wanted,
  output logic                   hold_valid,
  output logic [3:0]             hold_entry,

  // TRACKERS
  input  logic                   free_valid,
  input  logic [TAG_ID_BITS-1:0] free_tag,
  input  logic                   free_many,
  output logic                   alloc_valid,
  output logic [TAG_ID_BITS-1:0] alloc_tag,
  output logic [1:0]             alloc_bank,
  output logic [SET_BITS-1:0]    alloc_set,
  output logic [7:0]             alloc_ways,
  output logic [3:0]             alloc_quarters,

  // RESERVATION
  output logic [3:0]             resv_valid,
  output logic [QUEUE_BITS-1:0]  resv_queue,
  output logic [INDEX_BITS-1:0]  resv_index,
  output logic [SET_BITS-1:0]    resv_set,
  output logic [2:0]             resv_count,
  output logic                   resv_evict,
  input  logic [3:0]             resv_done,
  input  logic [3:0]             resv_grant,
  input  logic [3:0]             resv_victim,
  input  logic [7:0]             resv_ways_0,
  input  logic [7:0]             resv_ways_1,
  input  logic [7:0]             resv_ways_2,
  input  logic [7:0]             resv_ways_3,
  input  logic [QUEUE_BITS-1:0]  resv_victim_queue_0,
  input  logic [QUEUE_BITS-1:0]  resv_victim_queue_1,
  input  logic [QUEUE_BITS-1:0]  resv_victim_queue_2,
  input  logic [QUEUE_BITS-1:0]  resv_victim_queue_3,

  // HOST READ
  output logic                   rdreq_valid,
  input  logic                   rdreq_ready,
  output logic [ADDR_BITS-1:0]   rdreq_addr,
  output logic [TAG_ID_BITS-1:0] rdreq_tag,

  // FLUSH AND EVENTS
  output logic                   busy,
  output logic                   victim_valid,
  output logic [QUEUE_BITS-1:0]  victim_queue,
  output logic                   cfg_evt_deny
);

  typedef enum logic [3:0] {
    IDLE,
    REQUEST,
    ROW,
    COUNT,
    ROOM,
    DECIDE,
    RESERVE,
    TRACK,
    SEND
  } state_t;

  state_t state;

  logic [QUEUE_BITS-1:0]  queue;
  logic [TAG_ID_BITS-1:0] tag;
  logic [3:0]             entry;
  logic                   active;
  logic [INDEX_BITS-1:0]  pi;
  logic [INDEX_BITS-1:0]  fi;
  logic [INDEX_BITS-1:0]  ci;
  logic [BASE_BITS-1:0]   base;
  logic [3:0]             size;
  logic [CREDIT_BITS-1:0] credit;
  logic                   wanted;
  logic [2:0]             denies;
  logic [INDEX_BITS-1:0]  posted;
  logic [INDEX_BITS-1:0]  fetched;
  logic [2:0]             group_left;
  logic [2:0]             count;
  logic [INDEX_BITS:0]    room;
  logic [1:0]             bank;
  logic [SET_BITS-1:0]    set;
  logic [ADDR_BITS-1:0]   address;

  logic                   done;
  logic                   granted;
  logic                   denied_victim;
  logic [7:0]             ways;
  logic [QUEUE_BITS-1:0]  denied_victim_queue;
  logic                   go;
  logic                   take;
  logic                   abort;
  logic [7:0]             ways_by_offset;
  logic [3:0]             quarters;

  logic                   tracked_valid;
  logic [QUEUE_BITS-1:0]  tracked_queue;
  logic [3:0]             tracked_holds;
  logic                   tracked_here;   // the queue in issue is the tracked one
  logic                   tracked_first;  // the tracked queue goes ahead of the pick
  logic                   tracked_stop;
  logic                   start;
  logic                   fits;
  logic                   bound;
  logic                   held_back;

  localparam logic [3:0] HOLD_BACK_LIMIT = 4'd8;

  // BANK ANSWER
  always_comb begin
    case (bank)
      2'd0: ways = resv_ways_0;
      2'd1: ways = resv_ways_1;
      2'd2: ways = resv_ways_2;
      default: ways = resv_ways_3;
    endcase
    case (bank)
      2'd0: denied_victim_queue = resv_victim_queue_0;
      2'd1: denied_victim_queue = resv_victim_queue_1;
      2'd2: denied_victim_queue = resv_victim_queue_2;
      default: denied_victim_queue = resv_victim_queue_3;
    endcase
  end

  assign done = resv_done[bank];
  assign granted = resv_grant[bank];
  assign denied_victim = resv_victim[bank];

  // Line k of the request sits at offset fi[1:0] + k of the group
  always_comb begin
    quarters = '0;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < count) begin
        quarters[fi[1:0] + 2'(k)] = 1'b1;
      end
    end
  end

  // Each offset picks its way at a fixed position. A write at a variable position elaborates to a shift by a
  // negative amount, which the simulator gets wrong on the elaborated netlist.
  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      ways_by_offset[2*offset +: 2] = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < count && {1'b0, fi[1:0]} + 3'(k) == 3'(offset)) begin
          ways_by_offset[2*offset +: 2] = ways[2*k +: 2];
        end
      end
    end
  end

  // DECISION
  assign fits = active && posted != '0 && !room[INDEX_BITS] && room[INDEX_BITS-1:0] >= 16'(count);
  assign bound = tracked_valid && tracked_here && tracked_holds == HOLD_BACK_LIMIT;
  assign go = fits && (count == group_left || free_many || bound);
  assign held_back = state == DECIDE && fits && !go;
  assign abort = state == DECIDE && !go;

  // PARTIAL GROUP BOUND
  // The first queue whose partial group is held back is tracked, and after its eighth hold-back it takes
  // the next free tracker ahead of the pick. A deny of the tracked queue starts its count again, so a
  // full set never keeps the issue on one queue.
  assign tracked_first = tracked_valid && tracked_holds == HOLD_BACK_LIMIT;
  assign tracked_stop = (ready_valid && !ready_value && ready_queue == tracked_queue)
                        || (flag_valid && flag_queue == tracked_queue
                            && (flag_flush_set || (flag_enable_write && !flag_enable_value)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracked_valid <= 1'b0;
      tracked_holds <= 4'd0;
    end else if (tracked_valid && tracked_stop) begin
      tracked_valid <= 1'b0;
    end else if (state == DECIDE && tracked_valid && tracked_here) begin
      if (held_back) begin
        tracked_holds <= tracked_holds + 4'd1;
      end else if (!fits) begin
        tracked_valid <= 1'b0;
      end
    end else if (state == DECIDE && held_back && !tracked_valid) begin
      tracked_valid <= 1'b1;
      tracked_holds <= 4'd1;
    end else if (state == RESERVE && done && tracked_valid && tracked_here) begin
      if (granted) begin
        tracked_valid <= 1'b0;
      end else begin
        tracked_holds <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE && held_back && !tracked_valid) begin
      tracked_queue <= queue;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (issue_accept) begin
            state <= ROW;
          end
        end
        ROW: begin
          if (b_issue) begin
            state <= COUNT;
          end
        end
        COUNT: begin
          state <= ROOM;
        end
        ROOM: begin
          state <= DECIDE;
        end
        DECIDE: begin
          state <= go ? RESERVE : IDLE;
        end
        RESERVE: begin
          if (done && !granted) begin
            state <= IDLE;
          end else if (done) begin
            state <= free_valid ? SEND : TRACK;
          end
        end
        TRACK: begin
          if (free_valid) begin
            state <= SEND;
          end
        end
        default: begin
          if (!rdreq_valid || rdreq_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // An issue starts while every tracker is busy, and a grant waits for the first one to free
  assign start = state == IDLE && (pick_valid || tracked_first);
  assign pick_take = start && !tracked_first;
  assign issue_request = state == REQUEST;
  assign issue_queue = queue;
  // The flush drain sees the tracker of a grant only two cycles later, so SEND still counts as busy
  assign busy = state != IDLE;
  assign hold_valid = state == COUNT || state == ROOM || state == DECIDE || state == RESERVE;
  assign hold_entry = entry;
  assign grant_valid = state == RESERVE && done && granted;
  assign grant_entry = entry;
  assign grant_fi = fi + 16'(count);
  assign issue_eval_valid = abort || (state == RESERVE && done && !granted);
  assign deny_valid = state == RESERVE && done && !granted;
  assign deny_restart = resv_evict;
  assign deny_wanted = wanted;

  // REQUEST DATA
  always_ff @(posedge clk) begin
    if (start) begin
      queue <= tracked_first ? tracked_queue : pick_queue;
    end
    if (take) begin
      tag <= free_tag;
    end
    if (state == ROW && b_issue) begin
      entry <= b_entry;
      active <= b_enable && !b_flushing;
      pi <= b_row[ROW_PI_LSB +: INDEX_BITS];
      fi <= b_row[ROW_FI_LSB +: INDEX_BITS];
      ci <= b_row[ROW_CI_LSB +: INDEX_BITS];
      base <= b_row[ROW_BASE_LSB +: BASE_BITS];
      size <= b_row[ROW_SIZE_LSB +: 4];
      credit <= b_row[ROW_CREDIT_LSB +: CREDIT_BITS];
      wanted <= b_row[ROW_WANTED_BIT];
      denies <= b_row[ROW_DENIES_LSB +: 3];
    end
    if (state == COUNT) begin
      posted <= pi - fi;
      fetched <= fi - ci;
      group_left <= 3'd4 - {1'b0, fi[1:0]};
      bank <= line_bank(queue, fi);
      set <= line_set(queue, fi);
      address <= group_address(base, size, fi);
    end
    if (state == ROOM) begin
      count <= posted < 16'(group_left) ? posted[2:0] : group_left;
      room <= {1'b0, credit} - {1'b0, fetched};
      tracked_here <= tracked_queue == queue;
    end
  end

  // RESERVATION REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_valid <= '0;
    end else begin
      resv_valid <= (state == DECIDE && go) ? (4'b0001 << bank) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      resv_queue <= queue;
      resv_index <= fi;
      resv_set <= set;
      resv_count <= count;
      resv_evict <= wanted && denies == 3'd7;
    end
  end

  // TRACKER FILL
  assign take = (state == RESERVE && done && granted && free_valid) || (state == TRACK && free_valid);
  assign alloc_valid = take;
  assign alloc_tag = free_tag;
  assign alloc_bank = bank;
  assign alloc_set = set;
  assign alloc_ways = ways_by_offset;
  assign alloc_quarters = quarters;

  // HOST READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdreq_valid <= 1'b0;
    end else if (state == SEND && (!rdreq_valid || rdreq_ready)) begin
      rdreq_valid <= 1'b1;
    end else if (rdreq_ready) begin
      rdreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEND && (!rdreq_valid || rdreq_ready)) begin
      rdreq_addr <= address;
      rdreq_tag <= tag;
    end
  end

  // DENY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_evt_deny <= 1'b0;
      victim_valid <= 1'b0;
    end else begin
      cfg_evt_deny <= state == RESERVE && done && !granted;
      victim_valid <= state == RESERVE && done && !granted && denied_victim;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESERVE && done) begin
      victim_queue <= denied_victim_queue;
    end
  end

endmodule
