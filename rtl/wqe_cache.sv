// Top level of the WQE prefetch cache.
module wqe_cache
  import wqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_WIDTH-1:0] scan_in,
  output logic [SCAN_WIDTH-1:0] scan_out,

  // Doorbell
  input  logic                  db_valid,
  output logic                  db_ready,
  input  logic [9:0]            db_queue,
  input  logic [15:0]           db_pi,

  // Host read
  output logic                  rdreq_valid,
  input  logic                  rdreq_ready,
  output logic [51:0]           rdreq_addr,
  output logic [5:0]            rdreq_tag,

  // Completion
  input  logic                  cpl_valid,
  input  logic [5:0]            cpl_tag,
  input  logic [1:0]            cpl_beat,
  input  logic [511:0]          cpl_data,
  output logic                  cpl_credit,

  // Consume
  input  logic                  cons_valid,
  output logic                  cons_ready,
  input  logic [9:0]            cons_queue,

  // Descriptor
  output logic                  desc_resp,
  output logic                  desc_hit,
  output logic [9:0]            desc_queue,
  output logic                  desc_valid,
  output logic                  desc_last,
  output logic [511:0]          desc_data,

  // AHB-Lite
  input  logic                  ahb_sel,
  input  logic [15:0]           ahb_addr,
  input  logic [1:0]            ahb_trans,
  input  logic                  ahb_write,
  input  logic [2:0]            ahb_size,
  input  logic [2:0]            ahb_burst,
  input  logic [3:0]            ahb_prot,
  input  logic [31:0]           ahb_wdata,
  input  logic                  ahb_ready,
  output logic                  ahb_readyout,
  output logic [31:0]           ahb_rdata,
  output logic                  ahb_resp
);

  // RESETS
  logic core_rst_n;
  logic ahb_rst_n;

  wqe_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  wqe_reset_sync u_reset_ahb (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (ahb_rst_n)
  );

  // RESET PIPELINE
  // The core reset is registered beside each partition, which registers it again for each of its units,
  // and twice on its way to each unit of the top, so every flop of the core sees it two cycles after the
  // synchronizer and no reset path crosses the die in one cycle.
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic                 fetch_rst_n;
  logic                 top_rst_n;
  logic                 west_rst_n;
  logic                 cpl_fifo_rst_n;
  logic                 cpl_steer_rst_n;
  logic                 east_rst_n;
  logic                 merge_rst_n;
  logic                 bridge_rst_n;
  logic                 regs_rst_n;

  always_ff @(posedge clk) begin
    bank_rst_n <= {NUM_BANKS{core_rst_n}};
    fetch_rst_n <= core_rst_n;
    top_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    west_rst_n <= top_rst_n;
    cpl_fifo_rst_n <= top_rst_n;
    cpl_steer_rst_n <= top_rst_n;
    east_rst_n <= top_rst_n;
    merge_rst_n <= top_rst_n;
    bridge_rst_n <= top_rst_n;
    regs_rst_n <= top_rst_n;
  end

  // SCAN
  // The flow stitches the top's own chains later, so their outputs are tied here
  logic unused_top_scan_in;

  assign scan_out[SCAN_WIDTH-1:19] = '0;
  assign unused_top_scan_in = ^scan_in[SCAN_WIDTH-1:19];

  // PARTITION SIGNALS
  logic                                fetch_db_valid;
  logic                                fetch_db_ready;
  logic [QUEUE_BITS-1:0]               fetch_db_queue;
  logic [INDEX_BITS-1:0]               fetch_db_pi;
  logic                                req_valid;
  logic [QUEUE_BITS-1:0]               req_queue;
  logic                                lkup_req;
  logic [NUM_BANKS-1:0]                lkup_valid;
  logic                                lkup_flush;
  logic [QUEUE_BITS-1:0]               lkup_queue;
  logic [INDEX_BITS-1:0]               lkup_index;
  logic [SET_BITS-1:0]                 lkup_set;
  logic [2:0]                          lkup_count;
  logic                                lkup_counted;
  logic                                lkup_empty;
  logic [NUM_BANKS-1:0]                lres_valid;
  logic [NUM_BANKS-1:0]                lres_hit;
  logic [NUM_BANKS-1:0]                lres_head;
  logic [NUM_BANKS-1:0]                lres_cross;
  logic [NUM_BANKS-1:0]                lres_block;
  logic [NUM_BANKS-1:0][1:0]           lres_extra;
  logic [NUM_BANKS-1:0][2*NUM_WAYS-1:0] lres_ways;
  logic [NUM_BANKS-1:0]                beat_valid;
  logic [NUM_BANKS-1:0][LINE_BITS-1:0] beat_data;
  logic [NUM_BANKS-1:0]                beat_cancel;
  logic [NUM_BANKS-1:0]                evict_valid;
  logic [SET_BITS-1:0]                 evict_set;
  logic [WAY_BITS-1:0]                 evict_way;
  logic [NUM_BANKS-1:0]                fill_valid;
  logic [NUM_BANKS-1:0]                fill_ready;
  logic [SET_BITS-1:0]                 fill_set;
  logic [WAY_BITS-1:0]                 fill_way;
  logic [LINE_BITS-1:0]                fill_data;
  logic [NUM_BANKS-1:0]                resv_valid;
  logic [QUEUE_BITS-1:0]               resv_queue;
  logic [INDEX_BITS-1:0]               resv_index;
  logic [SET_BITS-1:0]                 resv_set;
  logic [2:0]                          resv_count;
  logic                                resv_evict;
  logic [NUM_BANKS-1:0]                resv_done;
  logic [NUM_BANKS-1:0]                resv_grant;
  logic [NUM_BANKS-1:0][2*NUM_WAYS-1:0] resv_ways;
  logic [NUM_BANKS-1:0]                resv_victim;
  logic [NUM_BANKS-1:0][QUEUE_BITS-1:0] resv_victim_queue;
  logic                                cmt_valid;
  logic [QUEUE_BITS-1:0]               cmt_queue;
  logic                                cmt_repair;
  logic [QUEUE_BITS-1:0]               cmt_repair_queue;
  logic                                cmt_error;
  logic [QUEUE_BITS-1:0]               cmt_error_queue;
  logic                                fetch_rdreq_valid;
  logic                                fetch_rdreq_ready;
  logic [ADDR_BITS-1:0]                fetch_rdreq_addr;
  logic [TAG_ID_BITS-1:0]              fetch_rdreq_tag;
  logic                                trk_valid;
  logic [TAG_ID_BITS-1:0]              trk_tag;
  logic [1:0]                          trk_beat;
  logic                                trk_hit;
  logic [1:0]                          trk_bank;
  logic [SET_BITS-1:0]                 trk_set;
  logic [WAY_BITS-1:0]                 trk_way;
  logic                                trk_done;
  logic [TAG_ID_BITS-1:0]              trk_done_tag;
  logic                                cfg_valid;
  logic                                cfg_write;
  logic [QUEUE_BITS-1:0]               cfg_queue;
  logic [2:0]                          cfg_word;
  logic [31:0]                         cfg_wdata;
  logic                                cfg_done;
  logic                                cfg_error;
  logic [31:0]                         cfg_rdata;
  logic                                ptr_displaced_event;
  logic [NUM_BANKS-1:0]                tag_displaced_event;
  logic                                deny_event;
  logic                                flush_event;
  logic                                fetch_drop_event;
  logic                                unused_partition_outputs;

  // The merge decides from lres_hit and lres_cross alone, and the completion steering counts drops
  assign unused_partition_outputs = ^{lres_head, lres_block, fetch_drop_event};

  // WEST PORTS
  logic                      cpl_port_valid;
  logic [TAG_ID_BITS-1:0]    cpl_port_tag;
  logic [1:0]                cpl_port_beat;
  logic [LINE_BITS-1:0]      cpl_port_data;
  logic                      doorbell_event;

  wqe_west_ports u_west (
    .clk               (clk),
    .rst_n             (west_rst_n),
    .db_valid          (db_valid),
    .db_ready          (db_ready),
    .db_queue          (db_queue),
    .db_pi             (db_pi),
    .rdreq_valid       (rdreq_valid),
    .rdreq_ready       (rdreq_ready),
    .rdreq_addr        (rdreq_addr),
    .rdreq_tag         (rdreq_tag),
    .cpl_valid         (cpl_valid),
    .cpl_tag           (cpl_tag),
    .cpl_beat          (cpl_beat),
    .cpl_data          (cpl_data),
    .fetch_db_valid    (fetch_db_valid),
    .fetch_db_ready    (fetch_db_ready),
    .fetch_db_queue    (fetch_db_queue),
    .fetch_db_pi       (fetch_db_pi),
    .fetch_rdreq_valid (fetch_rdreq_valid),
    .fetch_rdreq_ready (fetch_rdreq_ready),
    .fetch_rdreq_addr  (fetch_rdreq_addr),
    .fetch_rdreq_tag   (fetch_rdreq_tag),
    .cpl_port_valid    (cpl_port_valid),
    .cpl_port_tag      (cpl_port_tag),
    .cpl_port_beat     (cpl_port_beat),
    .cpl_port_data     (cpl_port_data),
    .doorbell_event    (doorbell_event)
  );

  // COMPLETION BUFFER AND STEERING
  logic                      cpl_write;
  logic [CPL_FIFO_DEPTH-1:0] cpl_write_onehot;
  logic                      cpl_pop;
  logic [CPL_FIFO_DEPTH-1:0] cpl_read_onehot;
  logic [TAG_ID_BITS-1:0]    cpl_head_tag;
  logic                      drop_event;

  wqe_cpl_fifo u_cpl_fifo (
    .clk          (clk),
    .rst_n        (cpl_fifo_rst_n),
    .scan_en      (scan_en),
    .in_valid     (cpl_port_valid),
    .in_tag       (cpl_port_tag),
    .in_data      (cpl_port_data),
    .write        (cpl_write),
    .write_onehot (cpl_write_onehot),
    .pop          (cpl_pop),
    .read_onehot  (cpl_read_onehot),
    .head_tag     (cpl_head_tag),
    .head_data    (fill_data),
    .cpl_credit   (cpl_credit)
  );

  wqe_cpl_steer u_cpl_steer (
    .clk          (clk),
    .rst_n        (cpl_steer_rst_n),
    .write        (cpl_write),
    .write_onehot (cpl_write_onehot),
    .port_tag     (cpl_port_tag),
    .port_beat    (cpl_port_beat),
    .read_onehot  (cpl_read_onehot),
    .head_tag     (cpl_head_tag),
    .pop          (cpl_pop),
    .trk_valid    (trk_valid),
    .trk_tag      (trk_tag),
    .trk_beat     (trk_beat),
    .trk_hit      (trk_hit),
    .trk_bank     (trk_bank),
    .trk_set      (trk_set),
    .trk_way      (trk_way),
    .trk_done     (trk_done),
    .trk_done_tag (trk_done_tag),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .drop_event   (drop_event)
  );

  // EAST PORTS AND MERGE
  wqe_east_ports u_east (
    .clk        (clk),
    .rst_n      (east_rst_n),
    .cons_valid (cons_valid),
    .cons_ready (cons_ready),
    .cons_queue (cons_queue),
    .req_valid  (req_valid),
    .req_queue  (req_queue)
  );

  wqe_merge u_merge (
    .clk              (clk),
    .rst_n            (merge_rst_n),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_queue        (req_queue),
    .lkup_req         (lkup_req),
    .lkup_valid       (lkup_valid),
    .lkup_flush       (lkup_flush),
    .lkup_offset      (lkup_index[1:0]),
    .lkup_set         (lkup_set),
    .lkup_count       (lkup_count),
    .lkup_counted     (lkup_counted),
    .lres_valid       (lres_valid),
    .lres_hit         (lres_hit),
    .lres_cross       (lres_cross),
    .lres_extra       (lres_extra),
    .lres_ways        (lres_ways),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_cancel      (beat_cancel),
    .evict_valid      (evict_valid),
    .evict_set        (evict_set),
    .evict_way        (evict_way),
    .cmt_valid        (cmt_valid),
    .cmt_queue        (cmt_queue),
    .cmt_repair       (cmt_repair),
    .cmt_repair_queue (cmt_repair_queue),
    .cmt_error        (cmt_error),
    .cmt_error_queue  (cmt_error_queue),
    .desc_resp        (desc_resp),
    .desc_hit         (desc_hit),
    .desc_queue       (desc_queue),
    .desc_valid       (desc_valid),
    .desc_last        (desc_last),
    .desc_data        (desc_data)
  );

  // REGISTER ACCESS
  logic        access_req;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ack_sync;
  logic        access_active_sync;
  logic [31:0] access_resp_rdata;
  logic        access_resp_error;
  logic        access_start;
  logic        access_done;
  logic [31:0] access_done_rdata;
  logic        access_done_error;
  logic        unused_ahb_inputs;

  assign unused_ahb_inputs = ^{ahb_burst, ahb_prot};

  wqe_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hrst_n       (ahb_rst_n),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .req          (access_req),
    .req_write    (access_write),
    .req_addr     (access_addr),
    .req_wdata    (access_wdata),
    .ack_sync     (access_ack_sync),
    .active_sync  (access_active_sync),
    .resp_rdata   (access_resp_rdata),
    .resp_error   (access_resp_error)
  );

  wqe_ahb_bridge u_ahb_bridge (
    .clk         (clk),
    .rst_n       (bridge_rst_n),
    .hclk        (hclk),
    .req         (access_req),
    .ack_sync    (access_ack_sync),
    .active_sync (access_active_sync),
    .resp_rdata  (access_resp_rdata),
    .resp_error  (access_resp_error),
    .start       (access_start),
    .done        (access_done),
    .done_rdata  (access_done_rdata),
    .done_error  (access_done_error)
  );

  wqe_regs u_regs (
    .clk                 (clk),
    .rst_n               (regs_rst_n),
    .start               (access_start),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .done                (access_done),
    .done_rdata          (access_done_rdata),
    .done_error          (access_done_error),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_queue           (cfg_queue),
    .cfg_word            (cfg_word),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (cfg_done),
    .cfg_error           (cfg_error),
    .cfg_rdata           (cfg_rdata),
    .hit_event           (desc_hit),
    .notready_event      (desc_resp & ~desc_hit),
    .ptr_displaced_event (ptr_displaced_event),
    .tag_displaced_event (tag_displaced_event),
    .deny_event          (deny_event),
    .flush_event         (flush_event),
    .drop_event          (drop_event),
    .doorbell_event      (doorbell_event),
    .error_event         (cmt_error),
    .error_queue         (cmt_error_queue)
  );

  // BANK PARTITIONS
  wqe_bank u_bank0 (
    .clk                   (clk),
    .rst_n                 (bank_rst_n[0]),
    .bank_id               (2'd0),
    .scan_en               (scan_en),
    .scan_in               (scan_in[2:0]),
    .scan_out              (scan_out[2:0]),
    .lkup_valid            (lkup_valid[0]),
    .lkup_flush            (lkup_flush),
    .lkup_queue            (lkup_queue),
    .lkup_index            (lkup_index),
    .lkup_set              (lkup_set),
    .lkup_empty            (lkup_empty),
    .lres_valid            (lres_valid[0]),
    .lres_hit              (lres_hit[0]),
    .lres_head             (lres_head[0]),
    .lres_cross            (lres_cross[0]),
    .lres_block            (lres_block[0]),
    .lres_extra            (lres_extra[0]),
    .lres_ways             (lres_ways[0]),
    .beat_valid            (beat_valid[0]),
    .beat_data             (beat_data[0]),
    .beat_cancel           (beat_cancel[0]),
    .evict_valid           (evict_valid[0]),
    .evict_set             (evict_set),
    .evict_way             (evict_way),
    .fill_valid            (fill_valid[0]),
    .fill_ready            (fill_ready[0]),
    .fill_set              (fill_set),
    .fill_way              (fill_way),
    .fill_data             (fill_data),
    .resv_valid            (resv_valid[0]),
    .resv_queue            (resv_queue),
    .resv_index            (resv_index),
    .resv_set              (resv_set),
    .resv_count            (resv_count),
    .resv_evict            (resv_evict),
    .resv_done             (resv_done[0]),
    .resv_grant            (resv_grant[0]),
    .resv_ways             (resv_ways[0]),
    .resv_victim           (resv_victim[0]),
    .resv_victim_queue     (resv_victim_queue[0]),
    .cfg_evt_tag_displaced (tag_displaced_event[0])
  );

  wqe_bank u_bank1 (
    .clk                   (clk),
    .rst_n                 (bank_rst_n[1]),
    .bank_id               (2'd1),
    .scan_en               (scan_en),
    .scan_in               (scan_in[5:3]),
    .scan_out              (scan_out[5:3]),
    .lkup_valid            (lkup_valid[1]),
    .lkup_flush            (lkup_flush),
    .lkup_queue            (lkup_queue),
    .lkup_index            (lkup_index),
    .lkup_set              (lkup_set),
    .lkup_empty            (lkup_empty),
    .lres_valid            (lres_valid[1]),
    .lres_hit              (lres_hit[1]),
    .lres_head             (lres_head[1]),
    .lres_cross            (lres_cross[1]),
    .lres_block            (lres_block[1]),
    .lres_extra            (lres_extra[1]),
    .lres_ways             (lres_ways[1]),
    .beat_valid            (beat_valid[1]),
    .beat_data             (beat_data[1]),
    .beat_cancel           (beat_cancel[1]),
    .evict_valid           (evict_valid[1]),
    .evict_set             (evict_set),
    .evict_way             (evict_way),
    .fill_valid            (fill_valid[1]),
    .fill_ready            (fill_ready[1]),
    .fill_set              (fill_set),
    .fill_way              (fill_way),
    .fill_data             (fill_data),
    .resv_valid            (resv_valid[1]),
    .resv_queue            (resv_queue),
    .resv_index            (resv_index),
    .resv_set              (resv_set),
    .resv_count            (resv_count),
    .resv_evict            (resv_evict),
    .resv_done             (resv_done[1]),
    .resv_grant            (resv_grant[1]),
    .resv_ways             (resv_ways[1]),
    .resv_victim           (resv_victim[1]),
    .resv_victim_queue     (resv_victim_queue[1]),
    .cfg_evt_tag_displaced (tag_displaced_event[1])
  );

  wqe_bank u_bank2 (
    .clk                   (clk),
    .rst_n                 (bank_rst_n[2]),
    .bank_id               (2'd2),
    .scan_en               (scan_en),
    .scan_in               (scan_in[8:6]),
    .scan_out              (scan_out[8:6]),
    .lkup_valid            (lkup_valid[2]),
    .lkup_flush            (lkup_flush),
    .lkup_queue            (lkup_queue),
    .lkup_index            (lkup_index),
    .lkup_set              (lkup_set),
    .lkup_empty            (lkup_empty),
    .lres_valid            (lres_valid[2]),
    .lres_hit              (lres_hit[2]),
    .lres_head             (lres_head[2]),
    .lres_cross            (lres_cross[2]),
    .lres_block            (lres_block[2]),
    .lres_extra            (lres_extra[2]),
    .lres_ways             (lres_ways[2]),
    .beat_valid            (beat_valid[2]),
    .beat_data             (beat_data[2]),
    .beat_cancel           (beat_cancel[2]),
    .evict_valid           (evict_valid[2]),
    .evict_set             (evict_set),
    .evict_way             (evict_way),
    .fill_valid            (fill_valid[2]),
    .fill_ready            (fill_ready[2]),
    .fill_set              (fill_set),
    .fill_way              (fill_way),
    .fill_data             (fill_data),
    .resv_valid            (resv_valid[2]),
    .resv_queue            (resv_queue),
    .resv_index            (resv_index),
    .resv_set              (resv_set),
    .resv_count            (resv_count),
    .resv_evict            (resv_evict),
    .resv_done             (resv_done[2]),
    .resv_grant            (resv_grant[2]),
    .resv_ways             (resv_ways[2]),
    .resv_victim           (resv_victim[2]),
    .resv_victim_queue     (resv_victim_queue[2]),
    .cfg_evt_tag_displaced (tag_displaced_event[2])
  );

  wqe_bank u_bank3 (
    .clk                   (clk),
    .rst_n                 (bank_rst_n[3]),
    .bank_id               (2'd3),
    .scan_en               (scan_en),
    .scan_in               (scan_in[11:9]),
    .scan_out              (scan_out[11:9]),
    .lkup_valid            (lkup_valid[3]),
    .lkup_flush            (lkup_flush),
    .lkup_queue            (lkup_queue),
    .lkup_index            (lkup_index),
    .lkup_set              (lkup_set),
    .lkup_empty            (lkup_empty),
    .lres_valid            (lres_valid[3]),
    .lres_hit              (lres_hit[3]),
    .lres_head             (lres_head[3]),
    .lres_cross            (lres_cross[3]),
    .lres_block            (lres_block[3]),
    .lres_extra            (lres_extra[3]),
    .lres_ways             (lres_ways[3]),
    .beat_valid            (beat_valid[3]),
    .beat_data             (beat_data[3]),
    .beat_cancel           (beat_cancel[3]),
    .evict_valid           (evict_valid[3]),
    .evict_set             (evict_set),
    .evict_way             (evict_way),
    .fill_valid            (fill_valid[3]),
    .fill_ready            (fill_ready[3]),
    .fill_set              (fill_set),
    .fill_way              (fill_way),
    .fill_data             (fill_data),
    .resv_valid            (resv_valid[3]),
    .resv_queue            (resv_queue),
    .resv_index            (resv_index),
    .resv_set              (resv_set),
    .resv_count            (resv_count),
    .resv_evict            (resv_evict),
    .resv_done             (resv_done[3]),
    .resv_grant            (resv_grant[3]),
    .resv_ways             (resv_ways[3]),
    .resv_victim           (resv_victim[3]),
    .resv_victim_queue     (resv_victim_queue[3]),
    .cfg_evt_tag_displaced (tag_displaced_event[3])
  );

  // FETCH PARTITION
  wqe_fetch u_fetch (
    .clk                 (clk),
    .rst_n               (fetch_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[18:12]),
    .scan_out            (scan_out[18:12]),
    .db_valid            (fetch_db_valid),
    .db_queue            (fetch_db_queue),
    .db_pi               (fetch_db_pi),
    .db_ready            (fetch_db_ready),
    .cons_valid          (req_valid),
    .cons_queue          (req_queue),
    .lkup_req            (lkup_req),
    .lkup_valid          (lkup_valid),
    .lkup_flush          (lkup_flush),
    .lkup_queue          (lkup_queue),
    .lkup_index          (lkup_index),
    .lkup_set            (lkup_set),
    .lkup_count          (lkup_count),
    .lkup_counted        (lkup_counted),
    .lkup_empty          (lkup_empty),
    .cmt_valid           (cmt_valid),
    .cmt_queue           (cmt_queue),
    .cmt_repair          (cmt_repair),
    .cmt_repair_queue    (cmt_repair_queue),
    .cmt_error           (cmt_error),
    .cmt_error_queue     (cmt_error_queue),
    .resv_valid          (resv_valid),
    .resv_queue          (resv_queue),
    .resv_index          (resv_index),
    .resv_set            (resv_set),
    .resv_count          (resv_count),
    .resv_evict          (resv_evict),
    .resv_done           (resv_done),
    .resv_grant          (resv_grant),
    .resv_victim         (resv_victim),
    .resv_ways_0         (resv_ways[0]),
    .resv_ways_1         (resv_ways[1]),
    .resv_ways_2         (resv_ways[2]),
    .resv_ways_3         (resv_ways[3]),
    .resv_victim_queue_0 (resv_victim_queue[0]),
    .resv_victim_queue_1 (resv_victim_queue[1]),
    .resv_victim_queue_2 (resv_victim_queue[2]),
    .resv_victim_queue_3 (resv_victim_queue[3]),
    .rdreq_valid         (fetch_rdreq_valid),
    .rdreq_ready         (fetch_rdreq_ready),
    .rdreq_addr          (fetch_rdreq_addr),
    .rdreq_tag           (fetch_rdreq_tag),
    .trk_valid           (trk_valid),
    .trk_tag             (trk_tag),
    .trk_beat            (trk_beat),
    .trk_hit             (trk_hit),
    .trk_bank            (trk_bank),
    .trk_set             (trk_set),
    .trk_way             (trk_way),
    .trk_done            (trk_done),
    .trk_done_tag        (trk_done_tag),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_queue           (cfg_queue),
    .cfg_word            (cfg_word),
    .cfg_wdata           (cfg_wdata),
    .cfg_done            (cfg_done),
    .cfg_error           (cfg_error),
    .cfg_rdata           (cfg_rdata),
    .cfg_evt_displaced   (ptr_displaced_event),
    .cfg_evt_deny        (deny_event),
    .cfg_evt_flush       (flush_event),
    .cfg_evt_drop        (fetch_drop_event)
  );

endmodule
