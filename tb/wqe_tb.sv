`timescale 1ns / 1ps

module wqe_tb;
  import wqe_ref::*;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HOST_ROUND_TRIP_NS = 600.0;
  localparam int NUM_TAGS = 64;
  localparam int TRACKERS = 32;
  localparam int SCAN_WIDTH = 28;
  localparam int TRIP_OVERHEAD = 200;     // issue, beats, settle and consume around a host round trip
  localparam int DRAIN_SLACK = 4000;
  localparam int BACKLOG_TRIPS = 6;
  localparam real WATCHDOG_NS = 200_000.0;  // four times the longest run, within a mutant run's time limit

  // AHB ADDRESSES
  localparam bit [15:0] REG_ID = 16'h0000;
  localparam bit [15:0] REG_STATUS = 16'h0004;
  localparam bit [15:0] REG_ERROR = 16'h0008;
  localparam bit [15:0] REG_CNT_HIT = 16'h0010;
  localparam bit [15:0] REG_CNT_NOTREADY = 16'h0014;
  localparam bit [15:0] REG_CNT_PTR_DISPLACED = 16'h0018;
  localparam bit [15:0] REG_CNT_TAG_DISPLACED = 16'h001C;
  localparam bit [15:0] REG_CNT_DENY = 16'h0020;
  localparam bit [15:0] REG_CNT_FLUSH = 16'h0024;
  localparam bit [15:0] REG_CNT_DROP = 16'h0028;
  localparam bit [15:0] REG_CNT_DOORBELL = 16'h002C;
  localparam int WORD_BASE_LO = 0;
  localparam int WORD_BASE_HI = 1;
  localparam int WORD_CREDIT = 2;
  localparam int WORD_CTRL = 3;
  localparam int WORD_PTR = 4;
  localparam int WORD_CI = 5;

  // descriptor mixes
  localparam int MIX_ANY = 0;
  localparam int MIX_SINGLE = 1;
  localparam int MIX_LONG = 2;

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  bit clk = 0;
  bit hclk = 0;
  bit rst_n = 0;
  bit hresetn = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // DUT
  bit test_mode = 0;
  bit scan_en = 0;
  bit [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;
  bit db_valid = 0;
  logic db_ready;
  bit [9:0] db_queue = '0;
  bit [15:0] db_pi = '0;
  logic rdreq_valid;
  bit rdreq_ready = 0;
  logic [51:0] rdreq_addr;
  logic [5:0] rdreq_tag;
  bit cpl_valid = 0;
  bit [5:0] cpl_tag = '0;
  bit [1:0] cpl_beat = '0;
  bit [511:0] cpl_data = '0;
  logic cpl_credit;
  bit cons_valid = 0;
  logic cons_ready;
  bit [9:0] cons_queue = '0;
  logic desc_resp;
  logic desc_hit;
  logic [9:0] desc_queue;
  logic desc_valid;
  logic desc_last;
  logic [511:0] desc_data;
  bit ahb_sel = 0;
  bit [15:0] ahb_addr = '0;
  bit [1:0] ahb_trans = '0;
  bit ahb_write = 0;
  bit [2:0] ahb_size = 3'b010;
  bit [2:0] ahb_burst = '0;
  bit [3:0] ahb_prot = 4'b0011;
  bit [31:0] ahb_wdata = '0;
  logic ahb_readyout;
  logic [31:0] ahb_rdata;
  logic ahb_resp;

  wqe_cache dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .db_valid     (db_valid),
    .db_ready     (db_ready),
    .db_queue     (db_queue),
    .db_pi        (db_pi),
    .rdreq_valid  (rdreq_valid),
    .rdreq_ready  (rdreq_ready),
    .rdreq_addr   (rdreq_addr),
    .rdreq_tag    (rdreq_tag),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .cpl_beat     (cpl_beat),
    .cpl_data     (cpl_data),
    .cpl_credit   (cpl_credit),
    .cons_valid   (cons_valid),
    .cons_ready   (cons_ready),
    .cons_queue   (cons_queue),
    .desc_resp    (desc_resp),
    .desc_hit     (desc_hit),
    .desc_queue   (desc_queue),
    .desc_valid   (desc_valid),
    .desc_last    (desc_last),
    .desc_data    (desc_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp)
  );

  // BENCH STATE
  wqe_ref_model model;
  int cycle = 0;
  int errors = 0;
  string test_name = "workload";
  localparam string TEST_NAMES[22] = '{"workload", "one_line", "stream", "credit", "wrap", "rotate", "cancel", "reconfig",
                                       "core_reset", "ahb", "full", "random", "starve", "bank_corners",
                                       "fetch_corners", "ack_reset", "split_denies", "larger_than_cache",
                                       "shared_set", "stale_hold", "slow_holder", "rare_consumer"};
  int seed = 1;
  bit checking = 0;                       // outputs are judged once a reset has acted
  int rst_low_cycles = 0;
  int rst_high_cycles = 0;
  int void_until = -1;                    // answers of requests cut by a core reset are not judged
  bit verbose = 0;
  int trace_queue = -1;                   // +trace: events of one queue are printed
  int rdreq_since = 0;                    // cycle the host read at the pins first showed
  bit rdreq_seen = 0;

  typedef struct {
    int queue;
    int serial;
  } consume_t;

  typedef struct {
    int queue;
    int serial;
    int c0;
  } request_t;

  typedef struct {
    int queue;
    bit [15:0] pi;
    int offered;
  } doorbell_t;

  typedef struct {
    bit busy;
    bit [51:0] address;
    int due;
    bit [3:0] left;
    line_t lines[4];
    read_info_t info;
    int accepted;
  } host_read_t;

  consume_t consume_plan[$];
  consume_t consume_now = '{-1, -1};
  request_t in_flight[$];
  int next_serial = 0;
  byte outcome[int];                      // serial -> "H" hit, "N" not-ready, "L" not-ready carrying a continuation
  int answer_queue[int];                  // serial -> desc_queue of its answer

  doorbell_t doorbell_fifo[$];
  bit doorbell_presented = 0;
  int doorbells_accepted = 0;
  int doorbell_wait_max = 0;

  host_read_t host[NUM_TAGS];
  int host_round_trip = 600;
  int host_extra_delay = 0;
  bit host_hold = 0;                      // completions wait while set
  bit host_reverse = 0;                   // beats of a read in descending order
  bit host_in_order = 0;                  // the four beats of a read back to back in ascending order, oldest read first
  bit held_queue[int];                    // completions of these queues wait
  int held_beat_queue = -1;               // one quarter of this queue's reads waits
  int host_read_gap = 0;                  // with a gap, reads complete one at a time that many cycles apart
  int host_next_read = 0;
  int held_beat = 0;
  bit held_beat_all = 0;                  // that quarter of every read waits
  int rdreq_ready_pct = 100;
  int credits = 0;
  int credit_pulses = 0;
  int stray_beats = 0;                    // beats to send for a free tracker
  int beats_dropped_sent = 0;
  int reads_accepted = 0;
  int reads_outstanding = 0;
  int reads_of_queue[int];
  int outstanding_max = 0;
  longint allocated_beats = 0;            // beats of allocated lines delivered
  int unallocated_beats = 0;              // beats the block must drop
  int uncertain_beats = 0;                // beats that the block may drop
  bit cpl_garbage = 0;                    // drive cpl_valid during a core reset
  bit inject_data = 0;                    // +inject: one bit of one wanted beat is flipped, which the model must catch

  int last_beat_at[NUM_TAGS] = '{default: -1};  // cycle the block took the last beat of the tag's read, or -1
  bit idle_measure = 0;                   // reads taken now add their tracker's idle time
  longint idle_sum = 0;
  int idle_count = 0;

  int latency_max = 0;
  int hits_seen = 0;
  int not_ready_seen = 0;
  int lines_seen = 0;

  bit [15:0] posted[int];                 // the driver's PI per queue
  int generation[int];                    // ring region version per queue
  int active[$];                          // queues the automatic consumer serves
  bit auto_consume = 0;
  int auto_next = 0;
  int auto_busy[int];
  int random_consume_pct = 0;             // random requests to random active queues
  line_t rng_line;

  // ERRORS
  function automatic void fail(string text);
    errors++;
    $error("%0d: %s", cycle, text);
  endfunction

  // RANDOM
  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int pct);
    return int'($urandom % 100) < pct;
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int k = 0; k < 16; k++) line[32*k +: 32] = $urandom;
    return line;
  endfunction

  // Inputs are computed at the rising edge and applied at the falling edge, away from the edge the
  // block samples them at
  bit db_valid_next = 0;
  bit [9:0] db_queue_next = '0;
  bit [15:0] db_pi_next = '0;
  bit rdreq_ready_next = 0;
  bit cpl_valid_next = 0;
  bit [5:0] cpl_tag_next = '0;
  bit [1:0] cpl_beat_next = '0;
  bit [511:0] cpl_data_next = '0;
  bit cons_valid_next = 0;
  bit [9:0] cons_queue_next = '0;

  always @(negedge clk) begin
    db_valid = db_valid_next;
    db_queue = db_queue_next;
    db_pi = db_pi_next;
    rdreq_ready = rdreq_ready_next;
    cpl_valid = cpl_valid_next;
    cpl_tag = cpl_tag_next;
    cpl_beat = cpl_beat_next;
    cpl_data = cpl_data_next;
    cons_valid = cons_valid_next;
    cons_queue = cons_queue_next;
  end

  // PER-CYCLE BENCH
  // One block samples every output, feeds the model in a fixed order and drives the next inputs. Its
  // random state is seeded in its first cycle, since +seed reaches only the process that reads it.
  bit cycle_seeded;

  task automatic seed_process(int offset);
    process self;
    self = process::self();
    self.srandom(seed + offset);
  endtask

  always @(posedge clk) begin
    if (!cycle_seeded) begin
      seed_process(1);
      cycle_seeded = 1;
    end
    model.cycle = cycle;
    cycle <= cycle + 1;

    if (!rst_n) begin
      rst_low_cycles <= rst_low_cycles + 1;
      rst_high_cycles <= 0;
    end else begin
      rst_low_cycles <= 0;
      rst_high_cycles <= rst_high_cycles + 1;
    end

    if (!rst_n && rst_low_cycles == 0) begin
      core_reset_seen();
    end

    sample_doorbell();
    sample_consume();
    sample_answer();
    sample_host();

    drive_doorbell();
    drive_consume();
    drive_host();
  end

  function automatic void core_reset_seen();
    model.core_reset();
    foreach (in_flight[k]) outcome[in_flight[k].serial] = "X";
    in_flight.delete();
    void_until = cycle + LATENCY + 4;
    for (int t = 0; t < NUM_TAGS; t++) host[t].busy = 0;
    for (int t = 0; t < NUM_TAGS; t++) last_beat_at[t] = -1;
    reads_outstanding = 0;
    reads_of_queue.delete();
    credits = 0;
  endfunction

  // DOORBELLS
  function automatic void sample_doorbell();
    if (db_valid && db_ready && doorbell_presented) begin
      doorbell_t item = doorbell_fifo.pop_front();
      if (rst_n) model.doorbell(item.queue, item.pi);
      if (item.queue == trace_queue) $display("%0d: trace doorbell PI %h", cycle, item.pi);
      doorbells_accepted++;
      if (cycle - item.offered > doorbell_wait_max) doorbell_wait_max = cycle - item.offered;
      doorbell_presented = 0;
    end
  endfunction

  function automatic void drive_doorbell();
    if (doorbell_fifo.size() > 0) begin
      if (!doorbell_presented) doorbell_fifo[0].offered = cycle + 1;
      db_valid_next = 1;
      db_queue_next = 10'(doorbell_fifo[0].queue);
      db_pi_next = doorbell_fifo[0].pi;
      doorbell_presented = 1;
    end else begin
      db_valid_next = 0;
      doorbell_presented = 0;
    end
  endfunction

  // CONSUME REQUESTS
  function automatic void sample_consume();
    if (cons_valid && consume_now.queue >= 0) begin
      if (cons_ready) begin
        request_t request;
        request.queue = consume_now.queue;
        request.serial = consume_now.serial;
        request.c0 = cycle;
        if (rst_n) begin
          in_flight.push_back(request);
          model.note_request(request.queue, cycle);
        end else begin
          outcome[request.serial] = "X";
        end
        consume_now.queue = -1;
      end
    end else begin
      consume_now.queue = -1;
    end
  endfunction

  function automatic void drive_consume();
    if (consume_now.queue < 0) begin
      if (consume_plan.size() == 0 && rst_n) auto_consumer();
      if (consume_plan.size() > 0) consume_now = consume_plan.pop_front();
    end
    cons_valid_next = (consume_now.queue >= 0);
    cons_queue_next = 10'(consume_now.queue >= 0 ? consume_now.queue : 0);
  endfunction

  function automatic int plan_consume(int queue);
    consume_t item;
    item.queue = queue;
    item.serial = -1;
    if (queue >= 0) begin
      item.serial = next_serial;
      next_serial++;
    end
    consume_plan.push_back(item);
    return item.serial;
  endfunction

  // A packet engine that asks for the lines it knows are resident, one queue at a time
  function automatic void auto_consumer();
    int count;
    if (random_consume_pct > 0 && active.size() > 0 && chance(random_consume_pct)) begin
      int queue = active[pick(0, active.size() - 1)];
      int burst = pick(1, 6);
      for (int k = 0; k < burst; k++) void'(plan_consume(queue));
      return;
    end
    if (!auto_consume || active.size() == 0) return;
    count = (active.size() < 4) ? active.size() : 4;
    for (int k = 0; k < count; k++) begin
      int queue;
      int ready;
      auto_next = (auto_next + 1) % active.size();
      queue = active[auto_next];
      if (auto_busy.exists(queue) && auto_busy[queue] > cycle) continue;
      ready = model.head_ready_cycle(queue, 0);
      if (ready >= 0 && ready <= cycle) begin
        int lines = model.resident_lines(queue, cycle, 0);
        if (lines > 16) lines = 16;
        if (lines == 0) continue;
        for (int j = 0; j < lines; j++) void'(plan_consume(queue));
        auto_busy[queue] = cycle + lines + LATENCY + 4;
        return;
      end
    end
  endfunction

  // ANSWERS
  function automatic void sample_answer();
    int queue;
    int c0;
    int serial;
    bit judged;
    queue = -1;
    c0 = 0;
    serial = -1;

    if (in_flight.size() > 0 && cycle - in_flight[0].c0 > LATENCY) begin
      fail($sformatf("request %0d of queue %0d accepted in cycle %0d got no answer after %0d cycles",
                     in_flight[0].serial, in_flight[0].queue, in_flight[0].c0, LATENCY));
      void'(in_flight.pop_front());
    end

    judged = checking && rst_n && rst_low_cycles == 0 && cycle > void_until;
    if (!judged) begin
      if (desc_resp && in_flight.size() > 0) void'(in_flight.pop_front());
      return;
    end

    if (desc_resp) begin
      if (in_flight.size() == 0) begin
        fail("desc_resp with no request in flight");
        return;
      end
      begin
        request_t request = in_flight.pop_front();
        queue = request.queue;
        c0 = request.c0;
        serial = request.serial;
        if (cycle - c0 > latency_max) latency_max = cycle - c0;
        if (cycle - c0 != LATENCY) fail($sformatf("request %0d answered %0d cycles after acceptance", serial, cycle - c0));
      end
    end

    if (!model.answer(queue, c0, desc_hit, desc_valid, desc_last, desc_queue, desc_data)) begin
      fail(model.message);
    end
    if (desc_valid) lines_seen++;
    if (queue == trace_queue && queue >= 0) $display("%0d: trace answer hit %0d valid %0d CI %h", cycle, desc_hit, desc_valid, model.queues[queue].ci);
    if (desc_resp) begin
      answer_queue[serial] = int'(desc_queue);
      if (desc_hit) begin
        hits_seen++;
        outcome[serial] = "H";
      end else begin
        not_ready_seen++;
        outcome[serial] = desc_valid ? "L" : "N";
      end
    end
  endfunction

  // HOST DMA
  function automatic void sample_host();
    if (cpl_credit && rst_n) begin
      credits++;
      credit_pulses++;
      if (credits > FIFO_CREDITS) fail($sformatf("cpl_credit returned %0d credits, the buffer holds %0d", credits, FIFO_CREDITS));
    end

    if (rdreq_valid && rdreq_ready) begin
      if (!rst_n) begin
        // a read taken while the block enters reset is discarded with the others
      end else if (host[rdreq_tag].busy) begin
        fail($sformatf("host read tag %0d issued again before its four beats", rdreq_tag));
      end else if (int'(rdreq_tag) >= TRACKERS) begin
        fail($sformatf("host read tag %0d is not below NUM_TRACKERS", rdreq_tag));
      end else begin
        read_info_t info;
        if (!model.read_issued(rdreq_addr, rdreq_since, info)) fail(model.message);
        if (info.queue == trace_queue) $display("%0d: trace read tag %0d group %h possible %b certain %b", cycle, rdreq_tag, info.first[15:2], info.possible, info.certain);
        host[rdreq_tag].busy = 1;
        host[rdreq_tag].address = rdreq_addr;
        // The in-order host puts the first beat at the pins exactly host_round_trip cycles after the take,
        // one cycle ahead of the others, whose beat is driven a cycle after it is due.
        host[rdreq_tag].due = cycle + host_round_trip - (host_in_order ? 1 : 0)
                              + ((host_extra_delay > 0) ? pick(0, host_extra_delay) : 0);
        host[rdreq_tag].left = 4'hf;
        host[rdreq_tag].info = info;
        host[rdreq_tag].accepted = cycle;
        if (idle_measure && last_beat_at[rdreq_tag] >= 0) begin
          idle_sum += cycle - last_beat_at[rdreq_tag];
          idle_count++;
        end
        for (int b = 0; b < 4; b++) host[rdreq_tag].lines[b] = model.read_host(rdreq_addr + 52'(64 * b));
        reads_accepted++;
        reads_outstanding++;
        if (reads_outstanding > outstanding_max) outstanding_max = reads_outstanding;
        if (info.queue >= 0) begin
          if (!reads_of_queue.exists(info.queue)) reads_of_queue[info.queue] = 0;
          reads_of_queue[info.queue]++;
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rdreq_valid && !rdreq_seen) rdreq_since <= cycle;
    rdreq_seen <= rdreq_valid && !rdreq_ready;
  end

  function automatic void drive_host();
    int candidates[$];
    rdreq_ready_next = chance(rdreq_ready_pct);
    cpl_valid_next = 0;

    if (!rst_n) begin
      if (cpl_garbage) begin
        cpl_valid_next = 1;
        cpl_tag_next = 6'($urandom);
        cpl_beat_next = 2'($urandom);
        cpl_data_next = random_line();
      end
      return;
    end
    if (credits == 0) return;

    if (stray_beats > 0) begin
      int tag = -1;
      for (int t = TRACKERS - 1; t >= 0; t--) if (!host[t].busy) tag = t;
      if (tag >= 0) begin
        cpl_valid_next = 1;
        cpl_tag_next = 6'(tag);
        cpl_beat_next = 2'($urandom);
        cpl_data_next = random_line();
        credits--;
        stray_beats--;
        beats_dropped_sent++;
        return;
      end
    end

    if (host_hold) return;
    for (int t = 0; t < NUM_TAGS; t++) begin
      if (host[t].busy && host[t].due <= cycle && !held_queue.exists(host[t].info.queue) && beat_free(t) != 0) candidates.push_back(t);
    end
    if (host_read_gap > 0 && candidates.size() > 0) begin
      int started[$];
      foreach (candidates[k]) if (host[candidates[k]].left != 4'hf) started.push_back(candidates[k]);
      if (started.size() > 0) candidates = started;
      else if (cycle < host_next_read) return;
      else begin
        int oldest = candidates[0];
        foreach (candidates[k]) if (host[candidates[k]].due < host[oldest].due) oldest = candidates[k];
        candidates = '{oldest};
      end
    end
    if (host_in_order && candidates.size() > 0) begin
      int first = candidates[0];
      foreach (candidates[k]) begin
        int t = candidates[k];
        if (host[t].left != 4'hf && host[first].left == 4'hf) first = t;
        else if ((host[t].left != 4'hf) == (host[first].left != 4'hf) && host[t].due < host[first].due) first = t;
      end
      candidates = '{first};
    end
    if (candidates.size() == 0) return;
    begin
      int tag;
      int beat;
      bit [3:0] free;
      tag = (host_reverse || host_in_order) ? candidates[0] : candidates[pick(0, candidates.size() - 1)];
      free = beat_free(tag);
      beat = -1;
      for (int b = 0; b < 4; b++) begin
        if (free[b]) begin
          if (host_in_order) begin
            if (beat < 0) beat = b;
          end else if (host_reverse || beat < 0 || chance(50)) beat = b;
        end
      end
      cpl_valid_next = 1;
      cpl_tag_next = 6'(tag);
      cpl_beat_next = 2'(beat);
      cpl_data_next = host[tag].lines[beat];
      if (inject_data && host[tag].info.possible[beat]) begin
        int flip = pick(16, 511);
        cpl_data_next[flip] = ~cpl_data_next[flip];
        $display("%0d: bit %0d of beat %0d of tag %0d flipped", cycle, flip, beat, tag);
        inject_data = 0;
      end
      credits--;
      host[tag].left[beat] = 0;
      model.beat_delivered(host[tag].info, 2'(beat));
      if (host[tag].info.queue == trace_queue) $display("%0d: trace beat tag %0d beat %0d", cycle, tag, beat);
      if (host[tag].info.possible[beat] && host[tag].info.queue >= 0) allocated_beats++;
      if (!host[tag].info.possible[beat]) unallocated_beats++;
      else if (!host[tag].info.certain[beat]) uncertain_beats++;
      if (host[tag].left == 0) begin
        host[tag].busy = 0;
        last_beat_at[tag] = cycle + 1;
        host_next_read = cycle + host_read_gap;
        reads_outstanding--;
      end
    end
  endfunction

  // Beats of a read that the host may send now
  function automatic bit [3:0] beat_free(int tag);
    bit [3:0] free;
    free = host[tag].left;
    if (host[tag].info.queue == held_beat_queue && held_beat_queue >= 0) free[held_beat] = 0;
    if (held_beat_all) free[held_beat] = 0;
    return free;
  endfunction

  // PROTOCOL ASSERTIONS
  logic rdreq_valid_q = 0;
  logic rdreq_ready_q = 0;
  logic [51:0] rdreq_addr_q = '0;
  logic [5:0] rdreq_tag_q = '0;
  bit cons_ready_up = 0;

  always @(posedge clk) begin
    if (checking) begin
      if (!rst_n && rst_low_cycles >= 6) begin
        assert (!db_ready && !cons_ready && !rdreq_valid && !desc_resp && !desc_valid && !cpl_credit)
          else fail($sformatf("port active in core reset: db_ready %0d cons_ready %0d rdreq_valid %0d desc_resp %0d desc_valid %0d cpl_credit %0d",
                              db_ready, cons_ready, rdreq_valid, desc_resp, desc_valid, cpl_credit));
      end
      if (rst_n && rst_high_cycles == 8) begin
        assert (db_ready && cons_ready) else fail("db_ready and cons_ready not high 8 cycles after the core reset");
      end
      if (rst_n && rst_high_cycles > 8) begin
        assert (cons_ready) else fail("cons_ready low outside a core reset");
      end
      if (rst_n && rst_low_cycles == 0 && rdreq_valid_q && !rdreq_ready_q) begin
        assert (rdreq_valid && rdreq_addr == rdreq_addr_q && rdreq_tag == rdreq_tag_q)
          else fail("rdreq_valid dropped or rdreq_addr/rdreq_tag changed before the read was taken");
      end
      if (rdreq_valid) begin
        assert (rdreq_addr[7:0] == 0) else fail($sformatf("rdreq_addr %h not 256-byte aligned", rdreq_addr));
      end
      assert (!desc_hit || desc_resp) else fail("desc_hit without desc_resp");
      assert (!desc_hit || desc_valid) else fail("desc_hit without desc_valid");
      assert (!desc_last || desc_valid) else fail("desc_last without desc_valid");
    end
    rdreq_valid_q <= rdreq_valid;
    rdreq_ready_q <= rdreq_ready;
    rdreq_addr_q <= rdreq_addr;
    rdreq_tag_q <= rdreq_tag;
  end

  // fixed latency: every accepted request is answered exactly LATENCY cycles later, with its queue
  bit [LATENCY:1] accepted_pipe = '0;
  bit [9:0] accepted_queue[LATENCY:1];
  bit [LATENCY:1] accepted_void = '0;

  always @(posedge clk) begin
    for (int k = LATENCY; k > 1; k--) begin
      accepted_pipe[k] <= accepted_pipe[k-1];
      accepted_queue[k] <= accepted_queue[k-1];
      accepted_void[k] <= accepted_void[k-1] || !rst_n;
    end
    accepted_pipe[1] <= cons_valid && cons_ready;
    accepted_queue[1] <= cons_queue;
    accepted_void[1] <= !rst_n;
    if (checking && rst_n && accepted_void == 0 && cycle > void_until) begin
      assert (desc_resp == accepted_pipe[LATENCY]) else fail($sformatf("desc_resp %0d but a request was %0saccepted %0d cycles earlier",
                                                                          desc_resp, accepted_pipe[LATENCY] ? "" : "not ", LATENCY));
      // a refusal on a continuation beat names the beat's queue, which the model checks
      if (desc_resp && !desc_valid) begin
        assert (desc_queue == accepted_queue[LATENCY]) else fail("desc_queue differs from the queue accepted 7 cycles earlier");
      end
    end
  end

  // AHB-Lite response rules
  bit ahb_error_first = 0;
  bit ahb_data_phase = 0;
  always @(posedge hclk) begin
    if (checking && hresetn) begin
      if (ahb_error_first) begin
        assert (ahb_readyout && ahb_resp) else fail("AHB ERROR response not two cycles long");
      end
      if (ahb_readyout && ahb_resp) begin
        assert (ahb_error_first) else fail("AHB ERROR with ahb_readyout high in its first cycle");
      end
      if (!ahb_data_phase) begin
        assert (ahb_readyout && !ahb_resp) else fail($sformatf("AHB slave not OKAY without a wait state when no transfer is in its data phase (readyout %0d resp %0d)", ahb_readyout, ahb_resp));
      end
    end
    ahb_error_first <= hresetn && !ahb_readyout && ahb_resp;
    if (!hresetn) ahb_data_phase <= 0;
    else if (ahb_readyout) ahb_data_phase <= ahb_sel && ahb_trans[1];
  end

  int ahb_reset_cycles = 0;
  always @(posedge hclk) begin
    ahb_reset_cycles <= hresetn ? 0 : ahb_reset_cycles + 1;
    if (checking && !hresetn && ahb_reset_cycles >= 3) begin
      assert (ahb_readyout && !ahb_resp) else fail("AHB slave not idle with OKAY during its reset");
    end
  end

  function automatic int reads_of(int queue);
    return reads_of_queue.exists(queue) ? reads_of_queue[queue] : 0;
  endfunction

  // Progress lines with +verbose
  always @(posedge clk) begin
    if (verbose && cycle % 2000 == 0) begin
      $display("%0d: credits %0d reads %0d outstanding %0d answers %0d hits %0d lines %0d doorbells %0d", cycle, credits,
               reads_accepted, reads_outstanding, model.answers, hits_seen, lines_seen, doorbells_accepted);
    end
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the run did not finish in %0.0f ns of simulated time", WATCHDOG_NS));
    $display("BENCH FAIL");
    $finish;
  end

  // WAITING
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(posedge hclk);
  endtask

  // AHB MASTER
  bit ahb_abort = 0;

  // Every register access of the tests runs through one process, which keeps a single copy of the
  // transfer in the compiled bench.
  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    int ticket;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int ahb_tickets = 0;
  bit [31:0] ahb_rdata_of[int];
  bit ahb_error_of[int];

  initial begin
    forever begin
      ahb_request_t request;
      bit [31:0] rdata;
      bit error;
      while (ahb_requests.size() == 0) @(negedge hclk);
      request = ahb_requests.pop_front();
      ahb_transfer(request.write, request.address, request.wdata, request.size, rdata, error);
      ahb_rdata_of[request.ticket] = rdata;
      ahb_error_of[request.ticket] = error;
    end
  end

  task automatic ahb_access(bit write, bit [15:0] address, bit [31:0] wdata, bit [2:0] size,
                            output bit [31:0] rdata, output bit error);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.ticket = ahb_tickets;
    ahb_tickets++;
    ahb_requests.push_back(request);
    while (!ahb_error_of.exists(request.ticket)) @(posedge hclk);
    rdata = ahb_rdata_of[request.ticket];
    error = ahb_error_of[request.ticket];
    ahb_rdata_of.delete(request.ticket);
    ahb_error_of.delete(request.ticket);
  endtask

  task automatic ahb_transfer(bit write, bit [15:0] address, bit [31:0] wdata, bit [2:0] size,
                              output bit [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_drive_address(write, address, size);
    ahb_finish(write, wdata, rdata, error);
  endtask

  // Address phase driven from a falling edge of hclk; it is taken at the next rising edge with ahb_readyout high
  function automatic void ahb_drive_address(bit write, bit [15:0] address, bit [2:0] size);
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = size;
    ahb_burst = 3'(pick(0, 1));
    ahb_prot = 4'($urandom);
  endfunction

  task automatic ahb_finish(bit write, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    while (!ahb_readyout && !ahb_abort) @(negedge hclk);
    @(negedge hclk);
    ahb_sel = chance(50);
    ahb_trans = 2'b00;
    ahb_addr = 16'($urandom);
    ahb_wdata = write ? wdata : $urandom;
    while (!ahb_readyout && !ahb_abort) @(negedge hclk);
    rdata = ahb_rdata;
    error = ahb_resp;
    @(negedge hclk);
    ahb_sel = 0;
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data, bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    ahb_access(1, address, data, 3'b010, rdata, error);
    if (error != expect_error) fail($sformatf("AHB write %h of %h: %s, expected %s", address, data,
                                              error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data, input bit expect_error = 0);
    bit error;
    ahb_access(0, address, 32'd0, 3'b010, data, error);
    if (error != expect_error) fail($sformatf("AHB read %h: %s, expected %s", address,
                                              error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  function automatic bit [15:0] queue_address(int queue, int word);
    return 16'h8000 + 16'(32 * queue) + 16'(4 * word);
  endfunction

  // QUEUE SET-UP
  function automatic bit [43:0] ring_base(int queue, int version);
    bit [43:0] base;
    base = 44'((queue * 32 + (version % 16) * 2)) << 13;
    base = base + 44'(pick(0, 8191));
    if (queue % 2 == 1) base[43:40] = 4'(queue % 13 + 1);
    return base;
  endfunction

  task automatic configure(int queue, int log2_size, int credit, bit [15:0] start = 16'd0, bit enable = 1);
    bit [43:0] base;
    if (!generation.exists(queue)) generation[queue] = 0;
    generation[queue]++;
    base = ring_base(queue, generation[queue]);
    reg_write(queue_address(queue, WORD_BASE_LO), base[31:0]);
    reg_write(queue_address(queue, WORD_BASE_HI), {12'd0, 4'(log2_size), 4'd0, base[43:32]});
    reg_write(queue_address(queue, WORD_CREDIT), 32'(credit));
    reg_write(queue_address(queue, WORD_CI), {16'd0, start});
    model.configure(queue, base, 4'(log2_size), 16'(credit));
    model.set_index(queue, start);
    posted[queue] = start;
    if (enable) begin
      reg_write(queue_address(queue, WORD_CTRL), 32'd1);
      model.enable(queue);
    end
  endtask

  task automatic enable_queue(int queue);
    reg_write(queue_address(queue, WORD_CTRL), 32'd1);
    model.enable(queue);
  endtask

  // Disable and wait for the flush to end
  task automatic disable_queue(int queue);
    start_disable(queue);
    wait_flushed(queue);
  endtask

  task automatic start_disable(int queue);
    reg_write(queue_address(queue, WORD_CTRL), 32'd0);
    model.disable_queue(queue);
    if (queue == trace_queue) $display("%0d: trace disabled", cycle);
  endtask

  task automatic wait_flushed(int queue, int tries_max = 2000);
    bit [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(queue_address(queue, WORD_CTRL), data);
      if (data[0]) fail($sformatf("queue %0d reads enabled after a disable", queue));
      tries++;
    end while (data[1] && tries < tries_max);
    if (data[1]) fail($sformatf("queue %0d flush did not end", queue));
    model.flushed(queue);
    if (queue == trace_queue) $display("%0d: trace flushed", cycle);
    remove_active(queue);
  endtask

  // A ring at a given base, written while the queue is disabled
  task automatic set_base(int queue, bit [43:0] base);
    wqe_ref_queue s = model.queues[queue];
    reg_write(queue_address(queue, WORD_BASE_LO), base[31:0]);
    reg_write(queue_address(queue, WORD_BASE_HI), {12'd0, s.log2_size, 4'd0, base[43:32]});
    model.configure(queue, base, s.log2_size, s.credit);
  endtask

  function automatic void remove_active(int queue);
    foreach (active[k]) begin
      if (active[k] == queue) begin
        active.delete(k);
        return;
      end
    end
  endfunction

  // DESCRIPTORS
  function automatic line_t make_line(int queue, bit [15:0] index, int extra, bit head);
    line_t line;
    line = random_line();
    line[7:0] = head ? 8'h01 : 8'h00;
    if (head) line[9:8] = 2'(extra);
    line[31:16] = index;
    line[41:32] = 10'(queue);
    return line;
  endfunction

  // Write count lines of descriptors from the driver's PI on, following the placement rule
  function automatic void write_descriptors(int queue, int count, int mix);
    bit [15:0] index;
    int left;
    index = posted[queue];
    left = count;
    while (left > 0) begin
      int room;
      int extra;
      room = 3 - int'(index[1:0]);
      if (room > left - 1) room = left - 1;
      case (mix)
        MIX_SINGLE: extra = 0;
        MIX_LONG: extra = room;
        default: extra = pick(0, room);
      endcase
      model.write_line(queue, index, make_line(queue, index, extra, 1));
      for (int k = 1; k <= extra; k++) model.write_line(queue, index + 16'(k), make_line(queue, index + 16'(k), 0, 0));
      index += 16'(extra + 1);
      left -= extra + 1;
    end
    posted[queue] = index;
  endfunction

  function automatic int ring_room(int queue);
    int size;
    size = 1 << model.queues[queue].log2_size;
    return size - int'(distance(model.queues[queue].ci, posted[queue]));
  endfunction

  function automatic void ring_doorbell(int queue);
    doorbell_t item;
    item.queue = queue;
    item.pi = posted[queue];
    item.offered = 0;
    doorbell_fifo.push_back(item);
  endfunction

  function automatic bit post(int queue, int count, int mix);
    if (ring_room(queue) < count) return 0;
    write_descriptors(queue, count, mix);
    ring_doorbell(queue);
    return 1;
  endfunction

  task automatic wait_doorbells();
    int limit;
    limit = cycle + 5000;
    while ((doorbell_fifo.size() > 0 || db_valid) && cycle < limit) @(posedge clk);
    if (doorbell_fifo.size() > 0) fail("doorbells not taken within 5000 cycles");
  endtask

  // Wait until every posted line of the queues is surely resident
  task automatic wait_resident(int queues[$], int limit_cycles = 8000);
    int limit;
    bit done;
    limit = cycle + limit_cycles;
    wait_doorbells();
    do begin
      @(posedge clk);
      done = 1;
      foreach (queues[k]) begin
        int q = queues[k];
        if (model.resident_lines(q, cycle) < int'(distance(model.queues[q].ci, model.queues[q].pi))
            && model.resident_lines(q, cycle) < 64) done = 0;
      end
    end while (!done && cycle < limit);
    if (!done) fail($sformatf("lines not resident after %0d cycles", limit_cycles));
  endtask

  task automatic wait_reads_done(int limit_cycles = 5000);
    int limit;
    limit = cycle + limit_cycles;
    while (reads_outstanding > 0 && cycle < limit) @(posedge clk);
    if (reads_outstanding > 0) begin
      string left;
      left = "";
      for (int t = 0; t < NUM_TAGS; t++) if (host[t].busy) left = {left, $sformatf(" tag %0d queue %0d beats %b since %0d;", t, host[t].info.queue, host[t].left, host[t].accepted)};
      fail($sformatf("%0d host reads still outstanding with %0d credits:%s", reads_outstanding, credits, left));
    end
  endtask

  task automatic wait_consumes();
    while (consume_plan.size() > 0 || consume_now.queue >= 0 || in_flight.size() > 0 || model.continuation_owed()) @(posedge clk);
  endtask

  // Cycles to drain the queues. A queue holds at most its credit in lines resident or on their way and
  // fetches whole groups, so it needs one host round trip for each credit's worth of groups, and the
  // trackers bound all queues together. The factor 2 leaves room for denies and victim refetches.
  function automatic int drain_budget(int queues[$]);
    int trip;
    int rounds;
    int reads_total;
    trip = host_round_trip + host_extra_delay + TRIP_OVERHEAD;
    rounds = 0;
    reads_total = 0;
    foreach (queues[k]) begin
      int q = queues[k];
      int reads = (int'(distance(model.queues[q].ci, posted[q])) + 3) / 4 + 1;
      int parallel = int'(model.queues[q].credit) / 4;
      if ((reads + parallel - 1) / parallel > rounds) rounds = (reads + parallel - 1) / parallel;
      reads_total += reads;
    end
    if ((reads_total + TRACKERS - 1) / TRACKERS > rounds) rounds = (reads_total + TRACKERS - 1) / TRACKERS;
    return DRAIN_SLACK + 2 * rounds * trip;
  endfunction

  // Poll a queue in every cycle until everything posted is consumed
  task automatic drain(int queue);
    int limit;
    wait_doorbells();
    limit = cycle + drain_budget('{queue});
    while (model.queues[queue].ci != posted[queue] && cycle < limit) begin
      if (consume_plan.size() < 4) void'(plan_consume(queue));
      @(posedge clk);
    end
    wait_consumes();
    if (model.queues[queue].ci != posted[queue]) report_stuck(queue);
  endtask

  task automatic drain_all(int queues[$]);
    int limit;
    int turn;
    bit done;
    wait_doorbells();
    limit = cycle + drain_budget(queues);
    if (verbose) $display("%0d: drain of %0d queues within %0d cycles", cycle, queues.size(), limit - cycle);
    turn = 0;
    do begin
      done = 1;
      foreach (queues[k]) if (model.queues[queues[k]].ci != posted[queues[k]]) done = 0;
      if (consume_plan.size() < 4) begin
        // one queue per turn, in rotation, so that no queue is starved
        for (int k = 0; k < queues.size(); k++) begin
          int q = queues[(turn + k) % queues.size()];
          if (model.queues[q].ci != posted[q]) begin
            int lines = model.resident_lines(q, cycle, 0);
            for (int j = 0; j < ((lines > 0) ? lines : 1); j++) void'(plan_consume(q));
            turn = (turn + k + 1) % queues.size();
            break;
          end
        end
      end
      @(posedge clk);
    end while (!done && cycle < limit);
    wait_consumes();
    foreach (queues[k]) begin
      int q = queues[k];
      if (model.queues[q].ci != posted[q]) report_stuck(q);
    end
  endtask

  task automatic report_stuck(int queue);
    bit [31:0] pointers;
    bit [31:0] control;
    bit [31:0] flushes;
    bit [31:0] denies;
    wqe_ref_queue s = model.queues[queue];
    reg_read(queue_address(queue, WORD_PTR), pointers);
    reg_read(queue_address(queue, WORD_CTRL), control);
    reg_read(REG_CNT_FLUSH, flushes);
    reg_read(REG_CNT_DENY, denies);
    fail($sformatf("queue %0d stuck at CI %h with PI %h posted: model FI %h, line at CI %0sdelivered, %0d reads; QPTR %h QCTRL %h; %0d host reads outstanding, CNT_FLUSH %0d CNT_DENY %0d",
                   queue, s.ci, posted[queue], s.fi, s.delivered.exists(s.ci) ? "" : "not ", s.reads, pointers, control,
                   reads_outstanding, flushes, denies));
  endtask

  // Check QPTR and QCI against the model of a quiet queue
  task automatic check_pointers(int queue, bit expect_fetched);
    bit [31:0] pointers;
    bit [31:0] consumed;
    reg_read(queue_address(queue, WORD_PTR), pointers);
    reg_read(queue_address(queue, WORD_CI), consumed);
    if (pointers[15:0] != model.queues[queue].pi) fail($sformatf("queue %0d QPTR PI %h, expected %h", queue, pointers[15:0], model.queues[queue].pi));
    if (consumed[15:0] != model.queues[queue].ci) fail($sformatf("queue %0d QCI %h, expected %h", queue, consumed[15:0], model.queues[queue].ci));
    if (distance(consumed[15:0], pointers[31:16]) > distance(consumed[15:0], pointers[15:0]))
      fail($sformatf("queue %0d FI %h outside CI %h .. PI %h", queue, pointers[31:16], consumed[15:0], pointers[15:0]));
    if (distance(consumed[15:0], pointers[31:16]) > model.queues[queue].credit)
      fail($sformatf("queue %0d holds %0d lines over its credit %0d", queue, distance(consumed[15:0], pointers[31:16]), model.queues[queue].credit));
    if (expect_fetched && pointers[31:16] != model.queues[queue].fi)
      fail($sformatf("queue %0d FI %h, expected %h", queue, pointers[31:16], model.queues[queue].fi));
  endtask

  // RESETS
  task automatic core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic wait_credits();
    int limit;
    limit = cycle + 200;
    while (credits < FIFO_CREDITS && cycle < limit) @(posedge clk);
    if (credits != FIFO_CREDITS) fail($sformatf("%0d credits after the core reset, expected %0d", credits, FIFO_CREDITS));
  endtask

  // The design's assertions stay off until both resets have acted. A netlist starts from random
  // flops, and its reset pipeline holds random values for the first cycles.
  task automatic start_up();
    $assertoff(0, dut);
    rst_n = 0;
    hresetn = 0;
    clocks(24);
    checking = 1;
    @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    clocks(2);
    wait_credits();
    $asserton(0, dut);
    hclocks(10);
  endtask

  // FIGURES
  task automatic figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  task automatic figure_int(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Fetched bytes of allocated lines per cycle over a window
  longint window_beats;
  int window_start;

  task automatic window_open();
    window_beats = allocated_beats;
    window_start = cycle;
  endtask

  function automatic real window_rate();
    return real'(allocated_beats - window_beats) * 64.0 / real'(cycle - window_start);
  endfunction

  // Keep every queue of the list posted ahead by full groups
  bit feeding = 0;
  int feed_queues[$];
  int feed_ahead = 64;
  int feed_mix = MIX_ANY;
  int feed_chunk = 16;

  task automatic feeder();
    while (feeding) begin
      foreach (feed_queues[k]) begin
        int q = feed_queues[k];
        if (int'(distance(model.queues[q].ci, posted[q])) < feed_ahead && doorbell_fifo.size() < 4) begin
          void'(post(q, feed_chunk, feed_mix));
        end
      end
      @(posedge clk);
    end
  endtask

  // QUEUE NUMBERS
  // A queue whose group g sits in the given bank and set
  function automatic int queue_for(int bank, int set, bit [15:0] index, int high = 0);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (q[9:8] != 2'(high)) continue;
      if (line_bank(10'(q), index) == 2'(bank) && line_set(10'(q), index) == 6'(set)) return q;
    end
    return -1;
  endfunction

  // TESTS
  `include "wqe_tb_tests.svh"
  `include "wqe_tb_bank_tests.svh"
  `include "wqe_tb_fetch_tests.svh"

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("trace=%d", trace_queue)) trace_queue = -1;
    inject_data = $test$plusargs("inject");
    host_round_trip = int'(HOST_ROUND_TRIP_NS / period_ns + 0.5);
    start_up();
    // one run may name several tests, separated by commas
    begin
      int from;
      from = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          run_test(test_name.substr(from, k - 1));
          from = k + 1;
        end
      end
    end
    finish();
  end

  // Each test runs in a process of its own, which keeps the compiled processes small. Each seeds its own
  // random state from +seed.
  string test_now = "";

  task automatic run_test(string name);
    bit known;
    known = 0;
    foreach (TEST_NAMES[k]) if (TEST_NAMES[k] == name) known = 1;
    if (!known) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    test_now = name;
    while (test_now != "") @(posedge clk);
    seed_process(0);
  endtask

  initial begin
    while (test_now != "workload") @(posedge clk);
    seed_process(0);
    test_workload();
    test_now = "";
  end

  initial begin
    while (test_now != "one_line") @(posedge clk);
    seed_process(0);
    test_one_line();
    test_now = "";
  end

  initial begin
    while (test_now != "stream") @(posedge clk);
    seed_process(0);
    test_stream();
    test_now = "";
  end

  initial begin
    while (test_now != "credit") @(posedge clk);
    seed_process(0);
    test_credit();
    test_now = "";
  end

  initial begin
    while (test_now != "wrap") @(posedge clk);
    seed_process(0);
    test_wrap();
    test_now = "";
  end

  initial begin
    while (test_now != "rotate") @(posedge clk);
    seed_process(0);
    test_rotate();
    test_now = "";
  end

  initial begin
    while (test_now != "cancel") @(posedge clk);
    seed_process(0);
    test_cancel();
    test_now = "";
  end

  initial begin
    while (test_now != "reconfig") @(posedge clk);
    seed_process(0);
    test_reconfig();
    test_now = "";
  end

  initial begin
    while (test_now != "core_reset") @(posedge clk);
    seed_process(0);
    test_core_reset();
    test_now = "";
  end

  initial begin
    while (test_now != "ahb") @(posedge clk);
    seed_process(0);
    test_ahb();
    test_now = "";
  end

  initial begin
    while (test_now != "full") @(posedge clk);
    seed_process(0);
    test_full();
    test_now = "";
  end

  initial begin
    while (test_now != "random") @(posedge clk);
    seed_process(0);
    test_random();
    test_now = "";
  end

  initial begin
    while (test_now != "starve") @(posedge clk);
    seed_process(0);
    test_starve();
    test_now = "";
  end

  initial begin
    while (test_now != "bank_corners") @(posedge clk);
    seed_process(0);
    test_bank_corners();
    test_now = "";
  end

  initial begin
    while (test_now != "fetch_corners") @(posedge clk);
    seed_process(0);
    test_fetch_corners();
    test_now = "";
  end

  initial begin
    while (test_now != "ack_reset") @(posedge clk);
    seed_process(0);
    test_ack_reset();
    test_now = "";
  end

  initial begin
    while (test_now != "split_denies") @(posedge clk);
    seed_process(0);
    test_split_denies();
    test_now = "";
  end

  initial begin
    while (test_now != "larger_than_cache") @(posedge clk);
    seed_process(0);
    test_larger_than_cache();
    test_now = "";
  end

  initial begin
    while (test_now != "shared_set") @(posedge clk);
    seed_process(0);
    test_shared_set();
    test_now = "";
  end

  initial begin
    while (test_now != "stale_hold") @(posedge clk);
    seed_process(0);
    test_stale_hold();
    test_now = "";
  end

  initial begin
    while (test_now != "slow_holder") @(posedge clk);
    seed_process(0);
    test_slow_holder();
    test_now = "";
  end

  initial begin
    while (test_now != "rare_consumer") @(posedge clk);
    seed_process(0);
    test_rare_consumer();
    test_now = "";
  end

  task automatic finish();
    clocks(20);
    if (reads_outstanding != 0 && !host_hold) wait_reads_done();
    figure_int("consume_latency_max", latency_max);
    figure_int("cycles", cycle);
    $display("answers %0d, hits %0d, not-ready %0d, lines %0d, host reads %0d, doorbells %0d",
             model.answers, hits_seen, not_ready_seen, lines_seen, reads_accepted, doorbells_accepted);
    if (errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

endmodule
