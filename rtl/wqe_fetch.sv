// Fetch partition: pointer cache, consume front, ready scheduler, issue, trackers and queue flush.
module wqe_fetch
  import wqe_pkg::*;
#(
  parameter int NUM_TRACKERS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS_FETCH-1:0] scan_in,
  output logic [SCAN_CHAINS_FETCH-1:0] scan_out,

  // DOORBELL
  input  logic                         db_valid,
  input  logic [QUEUE_BITS-1:0]        db_queue,
  input  logic [INDEX_BITS-1:0]        db_pi,
  output logic                         db_ready,

  // CONSUME
  input  logic                         cons_valid,
  input  logic [QUEUE_BITS-1:0]        cons_queue,

  // LOOKUP
  output logic                         lkup_req,
  output logic [NUM_BANKS-1:0]         lkup_valid,
  output logic                         lkup_flush,
  output logic [QUEUE_BITS-1:0]        lkup_queue,
  output logic [INDEX_BITS-1:0]        lkup_index,
  output logic [SET_BITS-1:0]          lkup_set,
  output logic [2:0]                   lkup_count,
  output logic                         lkup_counted,
  output logic                         lkup_empty,

  // COMMIT
  input  logic                         cmt_valid,
  input  logic [QUEUE_BITS-1:0]        cmt_queue,
  input  logic                         cmt_repair,
  input  logic [QUEUE_BITS-1:0]        cmt_repair_queue,
  input  logic                         cmt_error,
  input  logic [QUEUE_BITS-1:0]        cmt_error_queue,

  // RESERVATION
  output logic [NUM_BANKS-1:0]         resv_valid,
  output logic [QUEUE_BITS-1:0]        resv_queue,
  output logic [INDEX_BITS-1:0]        resv_index,
  output logic [SET_BITS-1:0]          resv_set,
  output logic [2:0]                   resv_count,
  output logic                         resv_evict,
  input  logic [NUM_BANKS-1:0]         resv_done,
  input  logic [NUM_BANKS-1:0]         resv_grant,
  input  logic [NUM_BANKS-1:0]         resv_victim,
  input  logic [7:0]                   resv_ways_0,
  input  logic [7:0]                   resv_ways_1,
  input  logic [7:0]                   resv_ways_2,
  input  logic [7:0]                   resv_ways_3,
  input  logic [QUEUE_BITS-1:0]        resv_victim_queue_0,
  input  logic [QUEUE_BITS-1:0]        resv_victim_queue_1,
  input  logic [QUEUE_BITS-1:0]        resv_victim_queue_2,
  input  logic [QUEUE_BITS-1:0]        resv_victim_queue_3,

  // HOST READ
  output logic                         rdreq_valid,
  input  logic                         rdreq_ready,
  output logic [ADDR_BITS-1:0]         rdreq_addr,
  output logic [TAG_ID_BITS-1:0]       rdreq_tag,

  // TRACKER LOOKUP
  input  logic                         trk_valid,
  input  logic [TAG_ID_BITS-1:0]       trk_tag,
  input  logic [1:0]                   trk_beat,
  output logic                         trk_hit,
  output logic [1:0]                   trk_bank,
  output logic [SET_BITS-1:0]          trk_set,
  output logic [1:0]                   trk_way,
  input  logic                         trk_done,
  input  logic [TAG_ID_BITS-1:0]       trk_done_tag,

  // REGISTER ACCESS
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [QUEUE_BITS-1:0]        cfg_queue,
  input  logic [2:0]                   cfg_word,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_done,
  output logic                         cfg_error,
  output logic [31:0]                  cfg_rdata,
  output logic                         cfg_evt_displaced,
  output logic                         cfg_evt_deny,
  output logic                         cfg_evt_flush,
  output logic                         cfg_evt_drop
);

  // SCAN
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // RESET PIPELINE
  // Every unit takes the reset from a flop of its own, placed among the flops it resets.
  logic ptr_table_rst_n;
  logic queue_flags_rst_n;
  logic consume_front_rst_n;
  logic ready_sched_rst_n;
  logic doorbell_queue_rst_n;
  logic issue_rst_n;
  logic trackers_rst_n;
  logic queue_cfg_rst_n;
  logic flush_rst_n;

  always_ff @(posedge clk) begin
    ptr_table_rst_n <= rst_n;
    queue_flags_rst_n <= rst_n;
    consume_front_rst_n <= rst_n;
    ready_sched_rst_n <= rst_n;
    doorbell_queue_rst_n <= rst_n;
    issue_rst_n <= rst_n;
    trackers_rst_n <= rst_n;
    queue_cfg_rst_n <= rst_n;
    flush_rst_n <= rst_n;
  end

  // INTERNAL SIGNALS
  logic                   c2_enable;
  logic                   c2_flushing;
  logic                   c2_valid;
  logic [QUEUE_BITS-1:0]  c2_queue;
  logic [31:0]            c2_group_select;
  logic [31:0]            c2_bit_select;
  logic                   c2_usable;
  logic                   c2_active;
  logic                   c2_displaced;
  logic [INDEX_BITS-1:0]  c2_ci;
  logic [INDEX_BITS-1:0]  c2_fi;
  logic                   c2_lookup;

  logic                   issue_request;
  logic [QUEUE_BITS-1:0]  issue_queue;
  logic                   issue_accept;
  logic                   doorbell_request;
  logic [QUEUE_BITS-1:0]  doorbell_queue;
  logic [INDEX_BITS-1:0]  doorbell_pi;
  logic                   doorbell_accept;
  logic                   config_request;
  logic [QUEUE_BITS-1:0]  config_queue;
  logic                   config_accept;
  logic                   flush_request;
  logic [QUEUE_BITS-1:0]  flush_queue;
  logic                   flush_accept;

  logic [31:0]            aux_group_select;
  logic [31:0]            aux_bit_select;
  logic                   aux_enable;
  logic                   aux_flushing;
  logic                   b_issue;
  logic                   b_config;
  logic                   b_flush;
  logic [3:0]             b_entry;
  logic [127:0]           b_row;
  logic                   b_enable;
  logic                   b_flushing;

  logic                   config_write_base_low;
  logic                   config_write_base_high;
  logic                   config_write_credit;
  logic                   config_write_index;
  logic                   config_clear_error;
  logic [31:0]            config_wdata;
  logic                   config_flag_valid;
  logic                   config_enable_write;
  logic                   config_enable_value;
  logic                   config_flush_set;

  logic                   grant_valid;
  logic [3:0]             grant_entry;
  logic [INDEX_BITS-1:0]  grant_fi;
  logic                   issue_eval_valid;
  logic                   deny_valid;
  logic                   deny_restart;
  logic                   deny_wanted;
  logic                   issue_hold_valid;
  logic [3:0]             issue_hold_entry;
  logic                   issue_busy;
  logic                   victim_valid;
  logic [QUEUE_BITS-1:0]  victim_queue;

  logic                   flush_end_valid;
  logic                   flush_hold_valid;
  logic [3:0]             flush_hold_entry;
  logic [INDEX_BITS-1:0]  flush_read_ci;
  logic [INDEX_BITS-1:0]  flush_read_fi;
  logic                   flush_read_busy;
  logic                   flush_lookup_valid;
  logic [INDEX_BITS-1:0]  flush_lookup_index;
  logic                   flush_lookup_taken;
  logic                   tracker_holds;

  logic                   ready_valid;
  logic [QUEUE_BITS-1:0]  ready_queue;
  logic                   ready_value;

  logic                   flag_valid;
  logic [QUEUE_BITS-1:0]  flag_queue;
  logic                   flag_enable_write;
  logic                   flag_enable_value;
  logic                   flag_flush_set;
  logic                   clear_valid;
  logic [QUEUE_BITS-1:0]  clear_queue;
  logic [NUM_QUEUES-1:0]  enable_bits;
  logic [NUM_QUEUES-1:0]  ready_bits;
  logic [NUM_QUEUES-1:0]  issue_candidates;
  logic [NUM_QUEUES-1:0]  flushing_bits;

  logic                   pick_valid;
  logic [QUEUE_BITS-1:0]  pick_queue;
  logic                   pick_take;

  logic                   free_valid;
  logic [TAG_ID_BITS-1:0] free_tag;
  logic                   free_many;
  logic                   alloc_valid;
  logic [TAG_ID_BITS-1:0] alloc_tag;
  logic [1:0]             alloc_bank;
  logic [SET_BITS-1:0]    alloc_set;
  logic [7:0]             alloc_ways;
  logic [3:0]             alloc_quarters;

  // POINTER CACHE
  wqe_ptr_table u_ptr_table (
    .clk                    (clk),
    .rst_n                  (ptr_table_rst_n),
    .scan_en                (scan_en),
    .cons_valid             (cons_valid),
    .cons_queue             (cons_queue),
    .c2_valid               (c2_valid),
    .c2_queue               (c2_queue),
    .c2_group_select        (c2_group_select),
    .c2_bit_select          (c2_bit_select),
    .c2_enable              (c2_enable),
    .c2_flushing            (c2_flushing),
    .c2_usable              (c2_usable),
    .c2_active              (c2_active),
    .c2_displaced           (c2_displaced),
    .c2_ci                  (c2_ci),
    .c2_fi                  (c2_fi),
    .c2_lookup              (c2_lookup),
    .cmt_valid              (cmt_valid),
    .cmt_queue              (cmt_queue),
    .cmt_error              (cmt_error),
    .cmt_error_queue        (cmt_error_queue),
    .issue_request          (issue_request),
    .issue_queue            (issue_queue),
    .issue_accept           (issue_accept),
    .doorbell_request       (doorbell_request),
    .doorbell_queue         (doorbell_queue),
    .doorbell_pi            (doorbell_pi),
    .doorbell_accept        (doorbell_accept),
    .config_request         (config_request),
    .config_queue           (config_queue),
    .config_accept          (config_accept),
    .flush_request          (flush_request),
    .flush_queue            (flush_queue),
    .flush_accept           (flush_accept),
    .aux_group_select       (aux_group_select),
    .aux_bit_select         (aux_bit_select),
    .aux_enable             (aux_enable),
    .aux_flushing           (aux_flushing),
    .b_issue                (b_issue),
    .b_config               (b_config),
    .b_flush                (b_flush),
    .b_entry                (b_entry),
    .b_row                  (b_row),
    .b_enable               (b_enable),
    .b_flushing             (b_flushing),
    .config_write_base_low  (config_write_base_low),
    .config_write_base_high (config_write_base_high),
    .config_write_credit    (config_write_credit),
    .config_write_index     (config_write_index),
    .config_clear_error     (config_clear_error),
    .config_wdata           (config_wdata),
    .grant_valid            (grant_valid),
    .grant_entry            (grant_entry),
    .grant_fi               (grant_fi),
    .flush_end_valid        (flush_end_valid),
    .flush_end_entry        (flush_hold_entry),
    .issue_eval_valid       (issue_eval_valid),
    .issue_eval_entry       (issue_hold_entry),
    .deny_valid             (deny_valid),
    .deny_restart           (deny_restart),
    .deny_wanted            (deny_wanted),
    .deny_entry             (issue_hold_entry),
    .issue_hold_valid       (issue_hold_valid),
    .issue_hold_entry       (issue_hold_entry),
    .flush_hold_valid       (flush_hold_valid),
    .flush_hold_entry       (flush_hold_entry),
    .flush_read_entry       (flush_hold_entry),
    .flush_read_ci          (flush_read_ci),
    .flush_read_fi          (flush_read_fi),
    .flush_read_busy        (flush_read_busy),
    .ready_valid            (ready_valid),
    .ready_queue            (ready_queue),
    .ready_value            (ready_value)
  );

  // QUEUE FLAGS
  wqe_queue_flags u_queue_flags (
    .clk               (clk),
    .rst_n             (queue_flags_rst_n),
    .flag_valid        (flag_valid),
    .flag_queue        (flag_queue),
    .flag_enable_write (flag_enable_write),
    .flag_enable_value (flag_enable_value),
    .flag_flush_set    (flag_flush_set),
    .clear_valid       (clear_valid),
    .clear_queue       (clear_queue),
    .ready_valid       (ready_valid),
    .ready_queue       (ready_queue),
    .ready_value       (ready_value),
    .consume_group     (c2_group_select),
    .consume_bit       (c2_bit_select),
    .consume_enable    (c2_enable),
    .consume_flushing  (c2_flushing),
    .aux_group         (aux_group_select),
    .aux_bit           (aux_bit_select),
    .aux_enable        (aux_enable),
    .aux_flushing      (aux_flushing),
    .enable_bits       (enable_bits),
    .ready_bits        (ready_bits),
    .flushing_bits     (flushing_bits)
  );

  // CONSUME FRONT
  wqe_consume_front u_consume_front (
    .clk                (clk),
    .rst_n              (consume_front_rst_n),
    .c1_queue           (cons_queue),
    .c2_valid           (c2_valid),
    .c2_queue           (c2_queue),
    .c2_usable          (c2_usable),
    .c2_active          (c2_active),
    .c2_displaced       (c2_displaced),
    .c2_ci              (c2_ci),
    .c2_fi              (c2_fi),
    .c2_lookup          (c2_lookup),
    .cmt_repair         (cmt_repair),
    .cmt_repair_queue   (cmt_repair_queue),
    .flush_lookup_valid (flush_lookup_valid),
    .flush_lookup_queue (flush_queue),
    .flush_lookup_index (flush_lookup_index),
    .flush_lookup_taken (flush_lookup_taken),
    .lkup_req           (lkup_req),
    .lkup_valid         (lkup_valid),
    .lkup_flush         (lkup_flush),
    .lkup_queue         (lkup_queue),
    .lkup_index         (lkup_index),
    .lkup_set           (lkup_set),
    .lkup_count         (lkup_count),
    .lkup_counted       (lkup_counted),
    .lkup_empty         (lkup_empty),
    .cfg_evt_displaced  (cfg_evt_displaced)
  );

  // READY SCHEDULER
  assign issue_candidates = ready_bits & enable_bits & ~flushing_bits;

  wqe_ready_sched u_ready_sched (
    .clk        (clk),
    .rst_n      (ready_sched_rst_n),
    .request    (issue_candidates),
    .restart    (1'b0),
    .take       (pick_take),
    .pick_valid (pick_valid),
    .pick_queue (pick_queue)
  );

  // DOORBELL
  wqe_doorbell_queue u_doorbell_queue (
    .clk              (clk),
    .rst_n            (doorbell_queue_rst_n),
    .db_valid         (db_valid),
    .db_ready         (db_ready),
    .db_queue         (db_queue),
    .db_pi            (db_pi),
    .doorbell_request (doorbell_request),
    .doorbell_queue   (doorbell_queue),
    .doorbell_pi      (doorbell_pi),
    .doorbell_accept  (doorbell_accept)
  );

  // ISSUE
  wqe_issue u_issue (
    .clk                 (clk),
    .rst_n               (issue_rst_n),
    .pick_valid          (pick_valid),
    .pick_queue          (pick_queue),
    .pick_take           (pick_take),
    .ready_valid         (ready_valid),
    .ready_queue         (ready_queue),
    .ready_value         (ready_value),
    .flag_valid          (flag_valid),
    .flag_queue          (flag_queue),
    .flag_enable_write   (flag_enable_write),
    .flag_enable_value   (flag_enable_value),
    .flag_flush_set      (flag_flush_set),
    .issue_request       (issue_request),
    .issue_queue         (issue_queue),
    .issue_accept        (issue_accept),
    .b_issue             (b_issue),
    .b_entry             (b_entry),
    .b_row               (b_row[ROW_DENIES_LSB+2:0]),
    .b_enable            (b_enable),
    .b_flushing          (b_flushing),
    .grant_valid         (grant_valid),
    .grant_entry         (grant_entry),
    .grant_fi            (grant_fi),
    .issue_eval_valid    (issue_eval_valid),
    .deny_valid          (deny_valid),
    .deny_restart        (deny_restart),
    .deny_wanted         (deny_wanted),
    .hold_valid          (issue_hold_valid),
    .hold_entry          (issue_hold_entry),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .free_many           (free_many),
    .alloc_valid         (alloc_valid),
    .alloc_tag           (alloc_tag),
    .alloc_bank          (alloc_bank),
    .alloc_set           (alloc_set),
    .alloc_ways          (alloc_ways),
    .alloc_quarters      (alloc_quarters),
    .resv_valid          (resv_valid),
    .resv_queue          (resv_queue),
    .resv_index          (resv_index),
    .resv_set            (resv_set),
    .resv_count          (resv_count),
    .resv_evict          (resv_evict),
    .resv_done           (resv_done),
    .resv_grant          (resv_grant),
    .resv_victim         (resv_victim),
    .resv_ways_0         (resv_ways_0),
    .resv_ways_1         (resv_ways_1),
    .resv_ways_2         (resv_ways_2),
    .resv_ways_3         (resv_ways_3),
    .resv_victim_queue_0 (resv_victim_queue_0),
    .resv_victim_queue_1 (resv_victim_queue_1),
    .resv_victim_queue_2 (resv_victim_queue_2),
    .resv_victim_queue_3 (resv_victim_queue_3),
    .rdreq_valid         (rdreq_valid),
    .rdreq_ready         (rdreq_ready),
    .rdreq_addr          (rdreq_addr),
    .rdreq_tag           (rdreq_tag),
    .busy                (issue_busy),
    .victim_valid        (victim_valid),
    .victim_queue        (victim_queue),
    .cfg_evt_deny        (cfg_evt_deny)
  );

  // TRACKERS
  wqe_trackers #(
    .NUM_TRACKERS (NUM_TRACKERS)
  ) u_trackers (
    .clk            (clk),
    .rst_n          (trackers_rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_queue    (issue_queue),
    .alloc_bank     (alloc_bank),
    .alloc_set      (alloc_set),
    .alloc_ways     (alloc_ways),
    .alloc_quarters (alloc_quarters),
    .free_valid     (free_valid),
    .free_tag       (free_tag),
    .free_many      (free_many),
    .trk_valid      (trk_valid),
    .trk_tag        (trk_tag),
    .trk_beat       (trk_beat),
    .trk_hit        (trk_hit),
    .trk_bank       (trk_bank),
    .trk_set        (trk_set),
    .trk_way        (trk_way),
    .cfg_evt_drop   (cfg_evt_drop),
    .trk_done       (trk_done),
    .trk_done_tag   (trk_done_tag),
    .check_queue    (flush_queue),
    .check_holds    (tracker_holds)
  );

  // REGISTER ACCESS
  wqe_queue_cfg u_queue_cfg (
    .clk                    (clk),
    .rst_n                  (queue_cfg_rst_n),
    .cfg_valid              (cfg_valid),
    .cfg_write              (cfg_write),
    .cfg_queue              (cfg_queue),
    .cfg_word               (cfg_word),
    .cfg_wdata              (cfg_wdata),
    .cfg_done               (cfg_done),
    .cfg_error              (cfg_error),
    .cfg_rdata              (cfg_rdata),
    .config_request         (config_request),
    .config_queue           (config_queue),
    .config_accept          (config_accept),
    .b_config               (b_config),
    .b_row                  (b_row),
    .b_enable               (b_enable),
    .b_flushing             (b_flushing),
    .config_write_base_low  (config_write_base_low),
    .config_write_base_high (config_write_base_high),
    .config_write_credit    (config_write_credit),
    .config_write_index     (config_write_index),
    .config_clear_error     (config_clear_error),
    .config_wdata           (config_wdata),
    .config_flag_valid      (config_flag_valid),
    .config_enable_write    (config_enable_write),
    .config_enable_value    (config_enable_value),
    .config_flush_set       (config_flush_set)
  );

  // QUEUE FLUSH
  wqe_flush u_flush (
    .clk                 (clk),
    .rst_n               (flush_rst_n),
    .cmt_valid           (cmt_valid),
    .cmt_queue           (cmt_queue),
    .consume_lookup      (c2_lookup),
    .consume_queue       (c2_queue),
    .cmt_error           (cmt_error),
    .cmt_error_queue     (cmt_error_queue),
    .victim_valid        (victim_valid),
    .victim_queue        (victim_queue),
    .config_flag_valid   (config_flag_valid),
    .config_flag_queue   (config_queue),
    .config_enable_write (config_enable_write),
    .config_enable_value (config_enable_value),
    .config_flush_set    (config_flush_set),
    .flag_valid          (flag_valid),
    .flag_queue          (flag_queue),
    .flag_enable_write   (flag_enable_write),
    .flag_enable_value   (flag_enable_value),
    .flag_flush_set      (flag_flush_set),
    .clear_valid         (clear_valid),
    .clear_queue         (clear_queue),
    .flushing_bits       (flushing_bits),
    .flush_request       (flush_request),
    .flush_queue         (flush_queue),
    .flush_accept        (flush_accept),
    .b_flush             (b_flush),
    .b_entry             (b_entry),
    .hold_valid          (flush_hold_valid),
    .hold_entry          (flush_hold_entry),
    .read_ci             (flush_read_ci),
    .read_fi             (flush_read_fi),
    .read_busy           (flush_read_busy),
    .flush_end_valid     (flush_end_valid),
    .issue_busy          (issue_busy),
    .issue_queue         (issue_queue),
    .tracker_holds       (tracker_holds),
    .lookup_valid        (flush_lookup_valid),
    .lookup_index        (flush_lookup_index),
    .lookup_taken        (flush_lookup_taken),
    .cfg_evt_flush       (cfg_evt_flush)
  );

endmodule
