// Pointer macros, write-back pointer cache, macro arbitration and readiness evaluation.
module wqe_ptr_table
  import wqe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CONSUME C1
  input  logic                    cons_valid,
  input  logic [QUEUE_BITS-1:0]   cons_queue,

  // CONSUME C2
  output logic                    c2_valid,
  output logic [QUEUE_BITS-1:0]   c2_queue,
  output logic [31:0]             c2_group_select,
  output logic [31:0]             c2_bit_select,
  input  logic                    c2_enable,
  input  logic                    c2_flushing,
  output logic                    c2_usable,
  output logic                    c2_active,
  output logic                    c2_displaced,
  output logic [INDEX_BITS-1:0]   c2_ci,
  output logic [INDEX_BITS-1:0]   c2_fi,
  input  logic                    c2_lookup,

  // COMMITS
  input  logic                    cmt_valid,
  input  logic [QUEUE_BITS-1:0]   cmt_queue,
  input  logic                    cmt_error,
  input  logic [QUEUE_BITS-1:0]   cmt_error_queue,

  // AUX PORT REQUESTS
  input  logic                    issue_request,
  input  logic [QUEUE_BITS-1:0]   issue_queue,
  output logic                    issue_accept,
  input  logic                    doorbell_request,
  input  logic [QUEUE_BITS-1:0]   doorbell_queue,
  input  logic [INDEX_BITS-1:0]   doorbell_pi,
  output logic                    doorbell_accept,
  input  logic                    config_request,
  input  logic [QUEUE_BITS-1:0]   config_queue,
  output logic                    config_accept,
  input  logic                    flush_request,
  input  logic [QUEUE_BITS-1:0]   flush_queue,
  output logic                    flush_accept,

  // AUX PORT STAGE A FLAG READ
  output logic [31:0]             aux_group_select,
  output logic [31:0]             aux_bit_select,
  input  logic                    aux_enable,
  input  logic                    aux_flushing,

  // AUX PORT STAGE B
  output logic                    b_issue,
  output logic                    b_config,
  output logic                    b_flush,
  output logic [3:0]              b_entry,
  output logic [127:0]            b_row,
  output logic                    b_enable,
  output logic                    b_flushing,

  // REGISTER WRITES IN STAGE B
  input  logic                    config_write_base_low,
  input  logic                    config_write_base_high,
  input  logic                    config_write_credit,
  input  logic                    config_write_index,
  input  logic                    config_clear_error,
  input  logic [31:0]             config_wdata,

  // FI WRITES
  input  logic                    grant_valid,
  input  logic [3:0]              grant_entry,
  input  logic [INDEX_BITS-1:0]   grant_fi,
  input  logic                    flush_end_valid,
  input  logic [3:0]              flush_end_entry,
  input  logic                    issue_eval_valid,
  input  logic [3:0]              issue_eval_entry,

  // DENY COUNT
  input  logic                    deny_valid,
  input  logic                    deny_restart,
  input  logic                    deny_wanted,    // the denied request read WANTED set
  input  logic [3:0]              deny_entry,

  // HOLDS
  input  logic                    issue_hold_valid,
  input  logic [3:0]              issue_hold_entry,
  input  logic                    flush_hold_valid,
  input  logic [3:0]              flush_hold_entry,

  // FLUSH READ
  input  logic [3:0]              flush_read_entry,
  output logic [INDEX_BITS-1:0]   flush_read_ci,
  output logic [INDEX_BITS-1:0]   flush_read_fi,
  output logic                    flush_read_busy,

  // READINESS
  output logic                    ready_valid,
  output logic [QUEUE_BITS-1:0]   ready_queue,
  output logic                    ready_value
);

  localparam int ENTRIES = PTR_CACHE_ENTRIES;
  localparam int WAIT_LIMIT = 4;
  localparam int RESERVE = 3;
  localparam int WRITE_BACK_LEVEL = 6;
  localparam logic [3:0] LOOKUP_HOLD = 4'd8;

  // ENTRY STATE
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES-1:0]    entry_dirty;
  logic [ENTRIES-1:0]    entry_pending;
  logic [QUEUE_BITS-1:0] entry_queue  [ENTRIES];
  logic [INDEX_BITS-1:0] entry_pi     [ENTRIES];
  logic [INDEX_BITS-1:0] entry_fi     [ENTRIES];
  logic [INDEX_BITS-1:0] entry_ci     [ENTRIES];
  logic [BASE_BITS-1:0]  entry_base   [ENTRIES];
  logic [3:0]            entry_size   [ENTRIES];
  logic [CREDIT_BITS-1:0] entry_credit [ENTRIES];
  logic [ENTRIES-1:0]    entry_error;
  logic [ENTRIES-1:0]    entry_wanted;
  logic [2:0]            entry_denies [ENTRIES];
  logic [3:0]            lookup_hold  [ENTRIES];

  // STAGE REGISTERS
  logic                  a_valid;
  logic [3:0]            a_kind;        // issue, doorbell, config, flush
  logic [QUEUE_BITS-1:0] a_queue;
  logic [INDEX_BITS-1:0] a_pi;
  logic [2:0]            a_wait;
  logic [3:0]            port_wait [4];

  logic                  b_valid;
  logic [3:0]            b_kind;
  logic [INDEX_BITS-1:0] b_pi;
  logic [ENTRIES-1:0]    b_onehot;
  logic                  b_fill;
  logic [1:0]            b_macro;

  logic [ENTRIES-1:0]    c2_onehot;
  logic                  c2_fill;

  logic                  s3_valid;
  logic [ENTRIES-1:0]    s3_onehot;
  logic                  s3_wanted;     // the consume in C2 found no line fetched and no grant came

  logic                  write_back_valid;
  logic [3:0]            write_back_entry;
  logic [2:0]            write_back_wait;
  logic [4:0]            spare_count;

  // MACRO SIGNALS
  logic [3:0]            macro_ce;
  logic [3:0]            macro_we;
  logic [7:0]            macro_addr  [4];
  logic [127:0]          macro_rdata [4];
  logic [127:0]          write_back_row;

  // ROW PACKING
  function automatic logic [127:0] pack_row(input logic [INDEX_BITS-1:0] pi, input logic [INDEX_BITS-1:0] fi,
                                            input logic [INDEX_BITS-1:0] ci, input logic [BASE_BITS-1:0] base,
                                            input logic [3:0] size, input logic [CREDIT_BITS-1:0] credit,
                                            input logic error, input logic wanted, input logic [2:0] denies);
    pack_row = '0;
    pack_row[ROW_PI_LSB +: INDEX_BITS] = pi;
    pack_row[ROW_FI_LSB +: INDEX_BITS] = fi;
    pack_row[ROW_CI_LSB +: INDEX_BITS] = ci;
    pack_row[ROW_BASE_LSB +: BASE_BITS] = base;
    pack_row[ROW_SIZE_LSB +: 4] = size;
    pack_row[ROW_CREDIT_LSB +: CREDIT_BITS] = credit;
    pack_row[ROW_ERROR_BIT] = error;
    pack_row[ROW_WANTED_BIT] = wanted;
    pack_row[ROW_DENIES_LSB +: 3] = denies;
  endfunction

  function automatic logic [3:0] first_index(input logic [ENTRIES-1:0] mask);
    first_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        first_index = 4'(i);
      end
    end
  endfunction

  function automatic logic [3:0] last_index(input logic [ENTRIES-1:0] mask);
    last_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (mask[i]) begin
        last_index = 4'(i);
      end
    end
  endfunction

  function automatic logic [3:0] onehot_index(input logic [ENTRIES-1:0] onehot);
    onehot_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        onehot_index = onehot_index | 4'(i);
      end
    end
  endfunction

  // PINS AND CANDIDATES
  logic [ENTRIES-1:0] pinned;
  logic [ENTRIES-1:0] lookup_busy;
  logic [ENTRIES-1:0] candidate;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_busy[e] = (lookup_hold[e] != '0) || (s3_valid && s3_onehot[e]);
      pinned[e] = lookup_busy[e]
                  || (c2_valid && c2_onehot[e])
                  || (s3_wanted && s3_onehot[e])
                  || (b_valid && b_onehot[e])
                  || (issue_hold_valid && issue_hold_entry == 4'(e))
                  || (flush_hold_valid && flush_hold_entry == 4'(e));
      candidate[e] = !entry_valid[e] || (!entry_dirty[e] && !pinned[e] && !entry_pending[e]);
    end
  end

  // AUX PORT ARBITRATION
  logic [3:0] port_request;
  logic [3:0] port_aged;
  logic [3:0] port_select;
  logic [QUEUE_BITS-1:0] port_queue;
  logic       a_load;
  logic       a_advance;

  assign port_request = {flush_request, config_request, doorbell_request, issue_request};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_aged[i] = port_request[i] && (port_wait[i] >= 4'(WAIT_LIMIT));
    end
    port_select = '0;
    if (|port_aged) begin
      port_select = port_aged & (~port_aged + 4'd1);
    end else begin
      port_select = port_request & (~port_request + 4'd1);
    end
  end

  always_comb begin
    port_queue = issue_queue;
    if (port_select[1]) begin
      port_queue = doorbell_queue;
    end else if (port_select[2]) begin
      port_queue = config_queue;
    end else if (port_select[3]) begin
      port_queue = flush_queue;
    end
  end

  assign a_load = !a_valid || a_advance;
  assign issue_accept = a_load && port_select[0];
  assign doorbell_accept = a_load && port_select[1];
  assign config_accept = a_load && port_select[2];
  assign flush_accept = a_load && port_select[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        port_wait[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (!port_request[i] || (a_load && port_select[i])) begin
          port_wait[i] <= '0;
        end else if (port_wait[i] != 4'hf) begin
          port_wait[i] <= port_wait[i] + 4'd1;
        end
      end
    end
  end

  // STAGE A
  logic [ENTRIES-1:0] cons_hit_vector;
  logic [ENTRIES-1:0] aux_hit_vector;
  logic [ENTRIES-1:0] commit_hit_vector;
  logic [ENTRIES-1:0] error_hit_vector;
  logic               cons_hit;
  logic               cons_miss;
  logic               aux_hit;
  logic               aux_share;
  logic               aux_miss;
  logic [ENTRIES-1:0] victim_base;
  logic [ENTRIES-1:0] victim_rest;
  logic [ENTRIES-1:0] victim_last;
  logic [ENTRIES-1:0] victim_next;
  logic [3:0]         cons_victim;
  logic [3:0]         base_last;
  logic [3:0]         base_next;
  logic               base_any;
  logic               base_two;
  logic               cons_takes_last;
  logic               aux_alloc_ok;
  logic               spare_ok;
  logic               write_back_need;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cons_hit_vector[e] = entry_valid[e] && entry_queue[e] == cons_queue;
      aux_hit_vector[e] = entry_valid[e] && entry_queue[e] == a_queue;
      commit_hit_vector[e] = cmt_valid && entry_valid[e] && entry_queue[e] == cmt_queue;
      error_hit_vector[e] = cmt_error && entry_valid[e] && entry_queue[e] == cmt_error_queue;
    end
  end

  assign cons_hit = |cons_hit_vector;
  assign cons_miss = cons_valid && !cons_hit;
  assign aux_hit = |aux_hit_vector;
  assign aux_share = a_valid && !aux_hit && cons_miss && a_queue == cons_queue;
  assign aux_miss = a_valid && !aux_hit && !aux_share;

  // VICTIMS
  // The victims are chosen among the candidates before the consume search ends. A consume that hits takes
  // its own entry out of the choice, and since a queue sits in one entry at most, only a hit on the last
  // candidate moves the aux victim to the next one down.
  assign victim_base = candidate & ~(a_valid ? aux_hit_vector : '0);
  assign base_last = last_index(victim_base);
  assign base_any = |victim_base;
  assign victim_last = base_any ? ENTRIES'(1) << base_last : '0;
  assign victim_rest = victim_base & ~victim_last;
  assign base_next = last_index(victim_rest);
  assign base_two = |victim_rest;
  assign victim_next = base_two ? ENTRIES'(1) << base_next : '0;
  assign cons_victim = first_index(victim_base);

  assign cons_takes_last = cons_valid && |(cons_hit_vector & victim_last);
  assign spare_ok = spare_count > 5'(RESERVE);
  assign write_back_need = spare_count < 5'(WRITE_BACK_LEVEL);
  assign aux_alloc_ok = spare_ok && ((cons_miss || cons_takes_last) ? base_two : base_any);

  // MACRO ARBITRATION
  // A request that waited WAIT_LIMIT cycles goes first; the consume it displaces is answered not-ready.
  logic       aux_aged;
  logic       aux_high;
  logic       write_back_aged;
  logic       write_back_dirty;
  logic [1:0] write_back_macro;
  logic [3:0] cons_grant;
  logic [3:0] aux_grant;
  logic [3:0] write_back_grant;
  logic       cons_alloc;
  logic       aux_alloc;
  logic       write_back_go;

  assign aux_aged = a_wait >= 3'(WAIT_LIMIT);
  assign aux_high = a_kind[0] || a_kind[1];
  assign write_back_dirty = write_back_valid && entry_dirty[write_back_entry];
  assign write_back_macro = entry_queue[write_back_entry][1:0];
  assign write_back_aged = write_back_need && write_back_wait >= 3'(WAIT_LIMIT);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic cons_want;
      logic aux_want;
      logic write_back_want;
      cons_want = cons_miss && base_any && cons_queue[1:0] == 2'(m);
      aux_want = aux_miss && aux_alloc_ok && a_queue[1:0] == 2'(m);
      write_back_want = write_back_dirty && write_back_macro == 2'(m);
      cons_grant[m] = 1'b0;
      aux_grant[m] = 1'b0;
      write_back_grant[m] = 1'b0;
      if (aux_want && aux_aged) begin
        aux_grant[m] = 1'b1;
      end else if (write_back_want && write_back_aged) begin
        write_back_grant[m] = 1'b1;
      end else if (cons_want) begin
        cons_grant[m] = 1'b1;
      end else if (aux_want && aux_high) begin
        aux_grant[m] = 1'b1;
      end else if (write_back_want && write_back_need) begin
        write_back_grant[m] = 1'b1;
      end else if (aux_want) begin
        aux_grant[m] = 1'b1;
      end else if (write_back_want) begin
        write_back_grant[m] = 1'b1;
      end
    end
  end

  assign cons_alloc = |cons_grant;
  assign aux_alloc = |aux_grant;
  assign write_back_go = |write_back_grant;
  assign a_advance = a_valid && (aux_hit || (aux_share && cons_alloc) || aux_alloc);

  // STAGE A REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_wait <= '0;
    end else begin
      if (a_load) begin
        a_valid <= |port_request;
        a_wait <= '0;
      end else if (a_wait != 3'd7) begin
        a_wait <= a_wait + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_kind <= port_select;
      a_pi <= doorbell_pi;
      a_queue <= port_queue;
      aux_group_select <= 32'd1 << port_queue[QUEUE_BITS-1:5];
      aux_bit_select <= 32'd1 << port_queue[4:0];
    end
  end

  // STAGE B REGISTERS
  logic [ENTRIES-1:0] aux_alloc_onehot;
  logic [ENTRIES-1:0] cons_alloc_onehot;

  always_comb begin
    aux_alloc_onehot = '0;
    cons_alloc_onehot = '0;
    if (aux_alloc) begin
      aux_alloc_onehot = cons_takes_last ? victim_next : victim_last;
    end
    cons_alloc_onehot[cons_victim] = cons_alloc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (a_advance) begin
      b_kind <= a_kind;
      b_pi <= a_pi;
      b_macro <= a_queue[1:0];
      b_fill <= !aux_hit;
      b_enable <= aux_enable;
      b_flushing <= aux_flushing;
      if (aux_hit) begin
        b_onehot <= aux_hit_vector;
      end else if (aux_alloc) begin
        b_onehot <= aux_alloc_onehot;
      end else begin
        b_onehot <= cons_alloc_onehot;
      end
    end
  end

  assign b_issue = b_valid && b_kind[0];
  assign b_config = b_valid && b_kind[2];
  assign b_flush = b_valid && b_kind[3];
  assign b_entry = onehot_index(b_onehot);

  // C2 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_wanted <= 1'b0;
    end else begin
      c2_valid <= cons_valid;
      s3_valid <= c2_lookup;
      s3_wanted <= c2_valid && c2_usable && c2_active && c2_fi == c2_ci && !(grant_valid && c2_onehot[grant_entry]);
    end
  end

  always_ff @(posedge clk) begin
    c2_queue <= cons_queue;
    c2_group_select <= 32'd1 << cons_queue[QUEUE_BITS-1:5];
    c2_bit_select <= 32'd1 << cons_queue[4:0];
    c2_onehot <= cons_hit ? cons_hit_vector : cons_alloc_onehot;
    c2_fill <= cons_alloc;
    c2_usable <= cons_hit || cons_alloc;
    c2_displaced <= cons_valid && !cons_hit && !cons_alloc;
    s3_onehot <= c2_onehot;
  end

  // FILL DATA
  logic [127:0] cons_fill_row;
  logic [127:0] aux_fill_row;

  assign cons_fill_row = macro_rdata[c2_queue[1:0]];
  assign aux_fill_row = macro_rdata[b_macro];

  // C2 READ
  always_comb begin
    c2_ci = '0;
    c2_fi = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      c2_ci = c2_ci | (c2_onehot[e] ? entry_ci[e] : '0);
      c2_fi = c2_fi | (c2_onehot[e] ? entry_fi[e] : '0);
    end
    if (c2_fill) begin
      c2_ci = cons_fill_row[ROW_CI_LSB +: INDEX_BITS];
      c2_fi = cons_fill_row[ROW_FI_LSB +: INDEX_BITS];
    end
  end

  assign c2_active = c2_enable && !c2_flushing;

  // STAGE B READ
  always_comb begin
    b_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (b_onehot[e]) begin
        b_row = b_row | pack_row(entry_pi[e], entry_fi[e], entry_ci[e], entry_base[e], entry_size[e],
                                 entry_credit[e], entry_error[e], entry_wanted[e], entry_denies[e]);
      end
    end
    if (b_fill) begin
      b_row = aux_fill_row;
    end
  end

  // ENTRY UPDATE
  logic [ENTRIES-1:0] entry_fill;
  logic [ENTRIES-1:0] entry_changed;
  logic [ENTRIES-1:0] entry_marked;
  logic [ENTRIES-1:0] entry_alloc;
  logic [ENTRIES-1:0] eval_onehot;
  logic [ENTRIES-1:0] write_back_onehot;
  logic               eval_pick;
  logic [3:0]         eval_entry;
  logic [3:0]         size_clamped;
  logic [CREDIT_BITS-1:0] credit_raised;

  assign size_clamped = config_wdata[19:16] < 4'd2 ? 4'd2 : config_wdata[19:16];
  assign credit_raised = config_wdata[15:0] < 16'd4 ? 16'd4 : config_wdata[15:0];
  assign eval_pick = |entry_pending;
  assign eval_entry = first_index(entry_pending);

  always_comb begin
    eval_onehot = '0;
    write_back_onehot = '0;
    eval_onehot[eval_entry] = eval_pick;
    write_back_onehot[write_back_entry] = write_back_go;
  end

  assign entry_alloc = cons_alloc_onehot | aux_alloc_onehot;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   fill;
    logic [127:0]           fill_row;
    logic                   write_pi;
    logic                   write_index;
    logic                   write_commit;
    logic                   write_grant;
    logic                   write_flush_end;
    logic                   write_base_low;
    logic                   write_base_high;
    logic                   write_credit;
    logic                   write_error;
    logic                   clear_error;
    logic                   set_wanted;
    logic                   write_deny;
    logic [2:0]             denies_next;
    logic                   pointer_load;
    logic                   setting_load;
    logic                   pointer_clk;
    logic                   setting_clk;
    logic [INDEX_BITS-1:0]  pi_q;
    logic [INDEX_BITS-1:0]  fi_q;
    logic [INDEX_BITS-1:0]  ci_q;
    logic [BASE_BITS-1:0]   base_q;
    logic [3:0]             size_q;
    logic [CREDIT_BITS-1:0] credit_q;
    logic                   error_q;
    logic                   wanted_q;
    logic [2:0]             denies_q;
    logic [QUEUE_BITS-1:0]  queue_q;

    assign fill = (c2_valid && c2_fill && c2_onehot[e]) || (b_valid && b_fill && b_onehot[e]);
    assign fill_row = (c2_valid && c2_fill && c2_onehot[e]) ? cons_fill_row : aux_fill_row;
    assign write_pi = b_valid && b_kind[1] && b_onehot[e];
    assign write_index = config_write_index && b_onehot[e];
    assign write_base_low = config_write_base_low && b_onehot[e];
    assign write_base_high = config_write_base_high && b_onehot[e];
    assign write_credit = config_write_credit && b_onehot[e];
    assign clear_error = config_clear_error && b_onehot[e];
    assign write_commit = commit_hit_vector[e];
    assign write_error = error_hit_vector[e];
    assign write_grant = grant_valid && grant_entry == 4'(e);
    assign write_flush_end = flush_end_valid && flush_end_entry == 4'(e);
    assign set_wanted = s3_wanted && s3_onehot[e] && (!wanted_q || write_deny);
    assign write_deny = deny_valid && deny_entry == 4'(e);
    assign pointer_load = fill || write_pi || write_index || write_commit || write_grant || write_flush_end;
    assign setting_load = fill || write_base_low || write_base_high || write_credit || clear_error || write_error;
    assign entry_changed[e] = write_pi || write_index || write_commit || write_grant || write_flush_end
                              || write_base_low || write_base_high || write_credit || clear_error || write_error;
    assign denies_next = deny_restart ? 3'd0 : denies_q + {2'd0, denies_q != 3'd7};
    assign entry_marked[e] = set_wanted || (write_deny && ((deny_wanted && wanted_q) || denies_next != denies_q));

    // POINTER FIELDS
    wqe_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (pointer_load),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (write_index) begin
        pi_q <= config_wdata[15:0];
      end else if (write_pi) begin
        pi_q <= b_pi;
      end else if (fill) begin
        pi_q <= fill_row[ROW_PI_LSB +: INDEX_BITS];
      end
      if (write_index) begin
        fi_q <= config_wdata[15:0];
      end else if (write_flush_end) begin
        fi_q <= ci_q;
      end else if (write_grant) begin
        fi_q <= grant_fi;
      end else if (fill) begin
        fi_q <= fill_row[ROW_FI_LSB +: INDEX_BITS];
      end
      if (write_index) begin
        ci_q <= config_wdata[15:0];
      end else if (write_commit) begin
        ci_q <= ci_q + 16'd1;
      end else if (fill) begin
        ci_q <= fill_row[ROW_CI_LSB +: INDEX_BITS];
      end
    end

    // SETTING FIELDS
    wqe_clock_gate u_setting_gate (
      .clk         (clk),
      .enable      (setting_load),
      .test_enable (scan_en),
      .gated_clk   (setting_clk)
    );

    always_ff @(posedge setting_clk) begin
      if (write_base_low) begin
        base_q[31:0] <= config_wdata;
      end else if (fill) begin
        base_q[31:0] <= fill_row[ROW_BASE_LSB +: 32];
      end
      if (write_base_high) begin
        base_q[43:32] <= config_wdata[11:0];
        size_q <= size_clamped;
      end else if (fill) begin
        base_q[43:32] <= fill_row[ROW_BASE_LSB + 32 +: 12];
        size_q <= fill_row[ROW_SIZE_LSB +: 4];
      end
      if (write_credit) begin
        credit_q <= credit_raised;
      end else if (fill) begin
        credit_q <= fill_row[ROW_CREDIT_LSB +: CREDIT_BITS];
      end
      if (clear_error) begin
        error_q <= 1'b0;
      end else if (write_error) begin
        error_q <= 1'b1;
      end else if (fill) begin
        error_q <= fill_row[ROW_ERROR_BIT];
      end
    end

    // WANTED AND DENY COUNT
    // A grant, the end of a flush and a write of the indices clear both. A deny clears WANTED only if its
    // request read it set, so a consume since that row read still marks the next request. The count
    // stays at 7 until a deny of a request that could name a victim starts it again.
    always_ff @(posedge clk) begin
      if (write_index || write_grant || write_flush_end) begin
        wanted_q <= 1'b0;
      end else if (set_wanted) begin
        wanted_q <= 1'b1;
      end else if (write_deny && deny_wanted) begin
        wanted_q <= 1'b0;
      end else if (fill) begin
        wanted_q <= fill_row[ROW_WANTED_BIT];
      end
      if (write_index || write_grant || write_flush_end) begin
        denies_q <= 3'd0;
      end else if (write_deny) begin
        denies_q <= denies_next;
      end else if (fill) begin
        denies_q <= fill_row[ROW_DENIES_LSB +: 3];
      end
    end

    // TAG
    always_ff @(posedge clk) begin
      if (entry_alloc[e]) begin
        queue_q <= cons_alloc_onehot[e] ? cons_queue : a_queue;
      end
    end

    assign entry_pi[e] = pi_q;
    assign entry_fi[e] = fi_q;
    assign entry_ci[e] = ci_q;
    assign entry_base[e] = base_q;
    assign entry_size[e] = size_q;
    assign entry_credit[e] = credit_q;
    assign entry_error[e] = error_q;
    assign entry_wanted[e] = wanted_q;
    assign entry_denies[e] = denies_q;
    assign entry_queue[e] = queue_q;
    assign entry_fill[e] = fill;
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
      entry_pending <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        lookup_hold[e] <= '0;
      end
    end else begin
      entry_valid <= entry_valid | entry_alloc;
      entry_dirty <= ((entry_dirty & ~write_back_onehot) | entry_changed | entry_marked) & ~entry_alloc;
      entry_pending <= ((entry_pending & ~eval_onehot) | entry_changed) & ~entry_alloc;
      if (issue_eval_valid) begin
        entry_pending[issue_eval_entry] <= 1'b1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (s3_valid && s3_onehot[e]) begin
          lookup_hold[e] <= LOOKUP_HOLD;
        end else if (lookup_hold[e] != '0) begin
          lookup_hold[e] <= lookup_hold[e] - 4'd1;
        end
      end
    end
  end

  // SPARE ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count <= 5'(ENTRIES);
    end else begin
      spare_count <= 5'($countones(candidate));
    end
  end

  // WRITE-BACK
  logic [ENTRIES-1:0] write_back_mask;
  logic [ENTRIES-1:0] write_back_rotated;
  logic [3:0]         write_back_next;

  assign write_back_mask = entry_valid & entry_dirty & ~pinned & ~entry_fill;
  assign write_back_rotated = write_back_mask & ({ENTRIES{1'b1}} << (write_back_entry + 4'd1));
  assign write_back_next = |write_back_rotated ? first_index(write_back_rotated) : first_index(write_back_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_valid <= 1'b0;
      write_back_entry <= '0;
      write_back_wait <= '0;
    end else if (write_back_dirty && !write_back_go) begin
      if (write_back_need && write_back_wait != 3'd7) begin
        write_back_wait <= write_back_wait + 3'd1;
      end
    end else begin
      write_back_valid <= |write_back_mask;
      write_back_entry <= write_back_next;
      write_back_wait <= '0;
    end
  end

  assign write_back_row = pack_row(entry_pi[write_back_entry], entry_fi[write_back_entry], entry_ci[write_back_entry],
                                   entry_base[write_back_entry], entry_size[write_back_entry],
                                   entry_credit[write_back_entry], entry_error[write_back_entry],
                                   entry_wanted[write_back_entry], entry_denies[write_back_entry]);

  // POINTER MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    always_comb begin
      macro_ce[m] = cons_grant[m] || aux_grant[m] || write_back_grant[m];
      macro_we[m] = write_back_grant[m];
      if (cons_grant[m]) begin
        macro_addr[m] = cons_queue[QUEUE_BITS-1:2];
      end else if (aux_grant[m]) begin
        macro_addr[m] = a_queue[QUEUE_BITS-1:2];
      end else begin
        macro_addr[m] = entry_queue[write_back_entry][QUEUE_BITS-1:2];
      end
    end

    wqe_sram_256x128 u_pointer_ram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (write_back_row),
      .rdata (macro_rdata[m])
    );
  end

  // FLUSH READ
  assign flush_read_ci = entry_ci[flush_read_entry];
  assign flush_read_fi = entry_fi[flush_read_entry];
  assign flush_read_busy = lookup_busy[flush_read_entry];

  // READINESS EVALUATION
  // Every change of an entry marks it pending; the pipeline below evaluates one entry a cycle. The ready
  // bit holds the pointer and credit terms only; the scheduler masks it with the enable and flushing bits.
  logic                    eval1_valid;
  logic [QUEUE_BITS-1:0]   eval1_queue;
  logic [INDEX_BITS-1:0]   eval1_pi;
  logic [INDEX_BITS-1:0]   eval1_fi;
  logic [INDEX_BITS-1:0]   eval1_ci;
  logic [CREDIT_BITS-1:0]  eval1_credit;
  logic                    eval2_valid;
  logic [QUEUE_BITS-1:0]   eval2_queue;
  logic [INDEX_BITS-1:0]   eval2_posted;
  logic [2:0]              eval2_group_left;
  logic [INDEX_BITS:0]     eval2_room;
  logic [INDEX_BITS-1:0]   eval_fetched;
  logic [2:0]              eval_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eval1_valid <= 1'b0;
      eval2_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      eval1_valid <= eval_pick;
      eval2_valid <= eval1_valid;
      ready_valid <= eval2_valid;
    end
  end

  always_ff @(posedge clk) begin
    eval1_queue <= entry_queue[eval_entry];
    eval1_pi <= entry_pi[eval_entry];
    eval1_fi <= entry_fi[eval_entry];
    eval1_ci <= entry_ci[eval_entry];
    eval1_credit <= entry_credit[eval_entry];
  end

  assign eval_fetched = eval1_fi - eval1_ci;

  always_ff @(posedge clk) begin
    eval2_queue <= eval1_queue;
    eval2_posted <= eval1_pi - eval1_fi;
    eval2_group_left <= 3'd4 - {1'b0, eval1_fi[1:0]};
    eval2_room <= {1'b0, eval1_credit} - {1'b0, eval_fetched};
  end

  assign eval_count = (eval2_posted < 16'(eval2_group_left)) ? eval2_posted[2:0] : eval2_group_left;

  always_ff @(posedge clk) begin
    ready_queue <= eval2_queue;
    ready_value <= eval2_posted != '0 && !eval2_room[INDEX_BITS]
                   && eval2_room[INDEX_BITS-1:0] >= 16'(eval_count);
  end

endmodule
