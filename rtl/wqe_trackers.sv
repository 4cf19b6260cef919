// Host read trackers: allocation at a grant, completion lookup and done counting.
module wqe_trackers
  import wqe_pkg::*;
#(
  parameter int NUM_TRACKERS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ALLOCATION
  input  logic                   alloc_valid,
  input  logic [TAG_ID_BITS-1:0] alloc_tag,
  input  logic [QUEUE_BITS-1:0]  alloc_queue,
  input  logic [1:0]             alloc_bank,
  input  logic [SET_BITS-1:0]    alloc_set,
  input  logic [7:0]             alloc_ways,     // way of each line offset
  input  logic [3:0]             alloc_quarters, // allocated line offsets
  output logic                   free_valid,
  output logic [TAG_ID_BITS-1:0] free_tag,
  output logic                   free_many,      // at least four trackers free

  // COMPLETION LOOKUP
  input  logic                   trk_valid,
  input  logic [TAG_ID_BITS-1:0] trk_tag,
  input  logic [1:0]             trk_beat,
  output logic                   trk_hit,
  output logic [1:0]             trk_bank,
  output logic [SET_BITS-1:0]    trk_set,
  output logic [1:0]             trk_way,
  output logic                   cfg_evt_drop,
  input  logic                   trk_done,
  input  logic [TAG_ID_BITS-1:0] trk_done_tag,

  // FLUSH CHECK
  input  logic [QUEUE_BITS-1:0]  check_queue,
  output logic                   check_holds
);

  logic [NUM_TRACKERS-1:0] tracker_valid;
  logic [2:0]              done_count [NUM_TRACKERS];
  logic [QUEUE_BITS-1:0]   tracker_queue [NUM_TRACKERS];
  logic [1:0]              tracker_bank  [NUM_TRACKERS];
  logic [SET_BITS-1:0]     tracker_set   [NUM_TRACKERS];
  logic [7:0]              tracker_ways  [NUM_TRACKERS];
  logic [3:0]              tracker_quarters [NUM_TRACKERS];

  // TRACKER PAYLOAD
  for (genvar t = 0; t < NUM_TRACKERS; t++) begin : g_tracker
    logic                  load;
    logic                  payload_clk;
    logic [QUEUE_BITS-1:0] queue_q;
    logic [1:0]            bank_q;
    logic [SET_BITS-1:0]   set_q;
    logic [7:0]            ways_q;
    logic [3:0]            quarters_q;

    assign load = alloc_valid && alloc_tag == TAG_ID_BITS'(t);

    wqe_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      queue_q <= alloc_queue;
      bank_q <= alloc_bank;
      set_q <= alloc_set;
      ways_q <= alloc_ways;
      quarters_q <= alloc_quarters;
    end

    assign tracker_queue[t] = queue_q;
    assign tracker_bank[t] = bank_q;
    assign tracker_set[t] = set_q;
    assign tracker_ways[t] = ways_q;
    assign tracker_quarters[t] = quarters_q;
  end

  // VALID AND DONE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_valid <= '0;
      for (int t = 0; t < NUM_TRACKERS; t++) begin
        done_count[t] <= '0;
      end
    end else begin
      for (int t = 0; t < NUM_TRACKERS; t++) begin
        if (alloc_valid && alloc_tag == TAG_ID_BITS'(t)) begin
          tracker_valid[t] <= 1'b1;
          done_count[t] <= '0;
        end else if (trk_done && trk_done_tag == TAG_ID_BITS'(t) && tracker_valid[t]) begin
          if (done_count[t] == 3'd3) begin
            tracker_valid[t] <= 1'b0;
            done_count[t] <= '0;
          end else begin
            done_count[t] <= done_count[t] + 3'd1;
          end
        end
      end
    end
  end

  // FREE TRACKER
  logic [TAG_ID_BITS-1:0] free_first;
  logic [6:0]             free_number;

  always_comb begin
    free_first = '0;
    for (int t = NUM_TRACKERS - 1; t >= 0; t--) begin
      if (!tracker_valid[t]) begin
        free_first = TAG_ID_BITS'(t);
      end
    end
  end

  assign free_number = 7'($countones(~tracker_valid));

  // A tracker taken in this cycle is still counted free in the next one, so it is masked here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_many <= 1'b0;
    end else begin
      free_valid <= free_number != '0 && !alloc_valid;
      free_many <= free_number >= 7'd4 && !alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_tag <= free_first;
  end

  // COMPLETION LOOKUP
  logic                hit;
  logic [1:0]          hit_bank;
  logic [SET_BITS-1:0] hit_set;
  logic [1:0]          hit_way;

  always_comb begin
    hit = 1'b0;
    hit_bank = '0;
    hit_set = '0;
    hit_way = '0;
    for (int t = 0; t < NUM_TRACKERS; t++) begin
      if (trk_tag == TAG_ID_BITS'(t)) begin
        hit = tracker_valid[t] && tracker_quarters[t][trk_beat];
        hit_bank = tracker_bank[t];
        hit_set = tracker_set[t];
        hit_way = tracker_ways[t][2*trk_beat +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_hit <= 1'b0;
      cfg_evt_drop <= 1'b0;
    end else begin
      trk_hit <= trk_valid && hit;
      cfg_evt_drop <= trk_valid && !hit;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_valid) begin
      trk_bank <= hit_bank;
      trk_set <= hit_set;
      trk_way <= hit_way;
    end
  end

  // FLUSH CHECK
  logic [NUM_TRACKERS-1:0] holds;

  always_comb begin
    for (int t = 0; t < NUM_TRACKERS; t++) begin
      holds[t] = tracker_valid[t] && tracker_queue[t] == check_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_holds <= 1'b0;
    end else begin
      check_holds <= |holds;
    end
  end

endmodule
