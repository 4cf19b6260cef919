// Cache bank partition with four ways of 64 sets.
module wqe_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_id,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out,

  input  logic         lkup_valid,
  input  logic         lkup_flush,
  input  logic [9:0]   lkup_queue,
  input  logic [15:0]  lkup_index,
  input  logic [5:0]   lkup_set,
  input  logic         lkup_empty,

  output logic         lres_valid,
  output logic         lres_hit,
  output logic         lres_head,
  output logic         lres_cross,
  output logic         lres_block,
  output logic [1:0]   lres_extra,
  output logic [7:0]   lres_ways,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  input  logic         beat_cancel,

  input  logic         evict_valid,
  input  logic [5:0]   evict_set,
  input  logic [1:0]   evict_way,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [5:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [511:0] fill_data,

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

  output logic         cfg_evt_tag_displaced
);

  // STATE READS
  logic [3:0]   lookup_reserved;
  logic [3:0]   lookup_filled;
  logic [7:0]   lookup_extra;
  logic [7:0]   lookup_offsets;
  logic [5:0]   state_resv_set;
  logic [3:0]   resv_occupied;
  logic [3:0]   resv_filled;
  logic [5:0]   resv_age;
  logic         fill_target_reserved;

  // STATE UPDATES
  logic         flush_valid;
  logic [5:0]   flush_set;
  logic [1:0]   flush_way;
  logic         reserve_valid;
  logic [3:0]   reserve_ways;
  logic [7:0]   reserve_offsets;
  logic         fill_done;
  logic [5:0]   fill_done_set;
  logic [1:0]   fill_done_way;
  logic [1:0]   fill_done_extra;

  // TAG PORT
  logic [3:0]   need_consume;
  logic [3:0]   need_flush;
  logic [3:0]   tag_go;
  logic         tag_write;
  logic [3:0]   tag_pending;
  logic [5:0]   tag_set;
  logic [111:0] tag_wdata;
  logic         tag_displaced;
  logic [111:0] tag_rdata;

  // HEAD READ AND FILL
  logic         head_hit;
  logic         head_possible;
  logic [5:0]   head_set;
  logic [1:0]   head_way;
  logic [1:0]   head_extra;
  logic [5:0]   head_next_ways;
  logic         data_busy;
  logic         fill_pending;
  logic [5:0]   fill_pending_set;
  logic [1:0]   fill_pending_way;

  // RESET PIPELINE
  // Every unit takes the reset from a flop of its own, placed among the flops it resets.
  logic state_rst_n;
  logic lookup_rst_n;
  logic reserve_rst_n;
  logic data_rst_n;

  always_ff @(posedge clk) begin
    state_rst_n <= rst_n;
    lookup_rst_n <= rst_n;
    reserve_rst_n <= rst_n;
    data_rst_n <= rst_n;
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = 3'b000;

  wqe_bank_state u_state (
    .clk             (clk),
    .rst_n           (state_rst_n),
    .evict_valid     (evict_valid),
    .evict_set       (evict_set),
    .evict_way       (evict_way),
    .flush_valid     (flush_valid),
    .flush_set       (flush_set),
    .flush_way       (flush_way),
    .reserve_valid   (reserve_valid),
    .reserve_set     (state_resv_set),
    .reserve_ways    (reserve_ways),
    .reserve_offsets (reserve_offsets),
    .fill_valid      (fill_done),
    .fill_set        (fill_done_set),
    .fill_way        (fill_done_way),
    .fill_extra      (fill_done_extra),
    .lookup_set      (lkup_set),
    .lookup_reserved (lookup_reserved),
    .lookup_filled   (lookup_filled),
    .lookup_extra    (lookup_extra),
    .lookup_offsets  (lookup_offsets),
    .resv_set        (state_resv_set),
    .resv_occupied   (resv_occupied),
    .resv_filled     (resv_filled),
    .resv_age        (resv_age),
    .target_set      (fill_pending_set),
    .target_way      (fill_pending_way),
    .target_reserved (fill_target_reserved)
  );

  wqe_bank_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (lookup_rst_n),
    .lkup_valid            (lkup_valid),
    .lkup_flush            (lkup_flush),
    .lkup_queue            (lkup_queue),
    .lkup_index            (lkup_index),
    .lkup_set              (lkup_set),
    .state_reserved        (lookup_reserved),
    .state_filled          (lookup_filled),
    .state_extra           (lookup_extra),
    .state_offsets         (lookup_offsets),
    .need_consume          (need_consume),
    .need_flush            (need_flush),
    .tag_go                (tag_go),
    .tag_write             (tag_write),
    .tag_pending           (tag_pending),
    .tag_set               (tag_set),
    .tag_wdata             (tag_wdata),
    .tag_displaced         (tag_displaced),
    .tag_rdata             (tag_rdata),
    .head_hit              (head_hit),
    .head_possible         (head_possible),
    .head_set              (head_set),
    .head_way              (head_way),
    .head_extra            (head_extra),
    .head_next_ways        (head_next_ways),
    .data_busy             (data_busy),
    .flush_valid           (flush_valid),
    .flush_set             (flush_set),
    .flush_way             (flush_way),
    .lres_valid            (lres_valid),
    .lres_hit              (lres_hit),
    .lres_head             (lres_head),
    .lres_cross            (lres_cross),
    .lres_block            (lres_block),
    .lres_extra            (lres_extra),
    .lres_ways             (lres_ways),
    .cfg_evt_tag_displaced (cfg_evt_tag_displaced)
  );

  wqe_bank_reserve u_reserve (
    .clk               (clk),
    .rst_n             (reserve_rst_n),
    .bank_id           (bank_id),
    .lkup_empty        (lkup_empty),
    .lkup_queue        (lkup_queue),
    .lkup_index        (lkup_index),
    .lkup_set          (lkup_set),
    .resv_valid        (resv_valid),
    .resv_queue        (resv_queue),
    .resv_index        (resv_index),
    .resv_set          (resv_set),
    .resv_count        (resv_count),
    .resv_evict        (resv_evict),
    .resv_done         (resv_done),
    .resv_grant        (resv_grant),
    .resv_ways         (resv_ways),
    .resv_victim       (resv_victim),
    .resv_victim_queue (resv_victim_queue),
    .state_set         (state_resv_set),
    .state_occupied    (resv_occupied),
    .state_filled      (resv_filled),
    .state_age         (resv_age),
    .fill_pending      (fill_pending),
    .fill_pending_set  (fill_pending_set),
    .fill_pending_way  (fill_pending_way),
    .fill_done         (fill_done),
    .fill_done_set     (fill_done_set),
    .reserve_valid     (reserve_valid),
    .reserve_ways      (reserve_ways),
    .reserve_offsets   (reserve_offsets),
    .need_consume      (need_consume),
    .need_flush        (need_flush),
    .tag_go            (tag_go),
    .tag_write         (tag_write),
    .tag_pending       (tag_pending),
    .tag_set           (tag_set),
    .tag_wdata         (tag_wdata),
    .tag_displaced     (tag_displaced),
    .tag_rdata         (tag_rdata)
  );

  wqe_bank_data u_data (
    .clk                  (clk),
    .rst_n                (data_rst_n),
    .scan_en              (scan_en),
    .head_hit             (head_hit),
    .head_possible        (head_possible),
    .head_set             (head_set),
    .head_way             (head_way),
    .head_extra           (head_extra),
    .head_next_ways       (head_next_ways),
    .data_busy            (data_busy),
    .beat_cancel          (beat_cancel),
    .fill_valid           (fill_valid),
    .fill_ready           (fill_ready),
    .fill_set             (fill_set),
    .fill_way             (fill_way),
    .fill_data            (fill_data),
    .fill_pending         (fill_pending),
    .fill_pending_set     (fill_pending_set),
    .fill_pending_way     (fill_pending_way),
    .fill_target_reserved (fill_target_reserved),
    .fill_done            (fill_done),
    .fill_done_set        (fill_done_set),
    .fill_done_way        (fill_done_way),
    .fill_done_extra      (fill_done_extra),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data)
  );

  // CHECKS
  // A way that the fill register targets is never granted, and a pending fill whose line is freed is dropped.
  assert property (@(posedge clk) disable iff (!reserve_rst_n)
                   reserve_valid && fill_pending && fill_pending_set == state_resv_set |-> !reserve_ways[fill_pending_way])
    else $error("bank %0d: way with a pending fill granted", bank_id);

  assert property (@(posedge clk) disable iff (!data_rst_n) fill_pending && !fill_target_reserved |=> !fill_pending)
    else $error("bank %0d: fill of a freed line kept", bank_id);

endmodule
