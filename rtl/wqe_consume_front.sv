// Speculative index, in-flight counting and lookup registers of the consume pipeline (C2).
module wqe_consume_front
  import wqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // C1 QUEUE
  input  logic [QUEUE_BITS-1:0] c1_queue,

  // C2 FROM THE POINTER CACHE
  input  logic                  c2_valid,
  input  logic [QUEUE_BITS-1:0] c2_queue,
  input  logic                  c2_usable,
  input  logic                  c2_active,
  input  logic                  c2_displaced,
  input  logic [INDEX_BITS-1:0] c2_ci,
  input  logic [INDEX_BITS-1:0] c2_fi,
  output logic                  c2_lookup,

  // REPAIR
  input  logic                  cmt_repair,
  input  logic [QUEUE_BITS-1:0] cmt_repair_queue,

  // FLUSH LOOKUPS
  input  logic                  flush_lookup_valid,
  input  logic [QUEUE_BITS-1:0] flush_lookup_queue,
  input  logic [INDEX_BITS-1:0] flush_lookup_index,
  output logic                  flush_lookup_taken,

  // LOOKUP REGISTERS
  output logic                  lkup_req,
  output logic [3:0]            lkup_valid,
  output logic                  lkup_flush,
  output logic [QUEUE_BITS-1:0] lkup_queue,
  output logic [INDEX_BITS-1:0] lkup_index,
  output logic [SET_BITS-1:0]   lkup_set,
  output logic [2:0]            lkup_count,
  output logic                  lkup_counted,
  output logic                  lkup_empty,
  output logic                  cfg_evt_displaced
);

  localparam int STAGES = 4;    // C3 to C6

  logic                  stage_counted [STAGES];
  logic [QUEUE_BITS-1:0] stage_queue   [STAGES];
  logic [STAGES-1:0]     stage_match;   // stage queue equals c2_queue

  logic                  repair_valid;
  logic                  repair_here;
  logic                  repair_same [STAGES-1];
  logic [2:0]            counted;
  logic [2:0]            count;
  logic [INDEX_BITS-1:0] counted_index;
  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] fetched;
  logic                  counted_fetched;
  logic                  line_fetched;
  logic [1:0]            counted_bank;
  logic [1:0]            bank;
  logic [SET_BITS-1:0]   counted_set;
  logic [SET_BITS-1:0]   set;
  logic [1:0]            flush_bank;
  logic [2:0]            flush_wait;
  logic                  flush_aged;

  // IN-FLIGHT COUNT
  // A repair names the request now in C6. When an earlier repair already uncounted that request, later
  // requests were formed without it and the repair is dropped, or every miss would repeat for ever.
  // The repair queue arrives late, so only the C6 queue is compared with it and the other queues are
  // compared with the C6 queue from flops.
  always_comb begin
    for (int s = 0; s < STAGES - 1; s++) begin
      repair_same[s] = stage_queue[s] == stage_queue[STAGES-1];
    end
  end

  assign repair_valid = cmt_repair && stage_counted[STAGES-1] && stage_queue[STAGES-1] == cmt_repair_queue;
  assign repair_here = repair_valid && stage_match[STAGES-1];

  always_comb begin
    counted = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_counted[s] && stage_match[s]) begin
        counted = counted + 3'd1;
      end
    end
  end

  // SPECULATIVE INDEX
  // Both outcomes of a repair are formed ahead of it: with the in-flight count, and with no count.
  assign fetched = c2_fi - c2_ci;
  assign counted_index = c2_ci + 16'(counted);
  assign counted_fetched = fetched > 16'(counted);
  assign counted_bank = line_bank(c2_queue, counted_index);
  assign counted_set = line_set(c2_queue, counted_index);

  assign count = repair_here ? 3'd0 : counted;
  assign index = repair_here ? c2_ci : counted_index;
  assign line_fetched = repair_here ? fetched != '0 : counted_fetched;
  assign bank = repair_here ? line_bank(c2_queue, c2_ci) : counted_bank;
  assign set = repair_here ? line_set(c2_queue, c2_ci) : counted_set;
  assign c2_lookup = c2_valid && c2_usable && c2_active && line_fetched && !flush_lookup_taken;
  assign flush_bank = line_bank(flush_lookup_queue, flush_lookup_index);
  assign flush_lookup_taken = flush_lookup_valid && (!c2_valid || flush_aged);

  // FLUSH LOOKUP AGE
  // A flush lookup that waited four cycles takes the slot, and the consume in it is answered not-ready
  // without a lookup. Without it a consume in every cycle would hold a flush, and its queue, for good.
  assign flush_aged = flush_wait[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_wait <= '0;
    end else if (!flush_lookup_valid || flush_lookup_taken) begin
      flush_wait <= '0;
    end else if (!flush_aged) begin
      flush_wait <= flush_wait + 3'd1;
    end
  end

  // STAGE TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_counted[s] <= 1'b0;
      end
    end else begin
      stage_counted[0] <= c2_lookup;
      for (int s = 1; s < STAGES; s++) begin
        stage_counted[s] <= stage_counted[s-1] && !(repair_valid && repair_same[s-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_queue[0] <= c2_queue;
    for (int s = 1; s < STAGES; s++) begin
      stage_queue[s] <= stage_queue[s-1];
    end
  end

  // The queue compares of the count are made in C1, against the stages the request will meet in C2.
  always_ff @(posedge clk) begin
    stage_match[0] <= c1_queue == c2_queue;
    for (int s = 1; s < STAGES; s++) begin
      stage_match[s] <= c1_queue == stage_queue[s-1];
    end
  end

  // LOOKUP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkup_req <= 1'b0;
      lkup_valid <= '0;
      lkup_flush <= 1'b0;
      lkup_counted <= 1'b0;
      lkup_empty <= 1'b0;
      cfg_evt_displaced <= 1'b0;
    end else begin
      lkup_req <= c2_valid;
      lkup_flush <= flush_lookup_taken;
      lkup_counted <= c2_lookup;
      lkup_empty <= c2_valid && c2_usable && c2_active && c2_fi == c2_ci && !flush_lookup_taken;
      cfg_evt_displaced <= c2_valid && c2_displaced;
      if (flush_lookup_taken) begin
        lkup_valid <= 4'b0001 << flush_bank;
      end else if (c2_lookup) begin
        lkup_valid <= 4'b0001 << bank;
      end else begin
        lkup_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!flush_lookup_taken) begin
      lkup_queue <= c2_queue;
      lkup_index <= index;
      lkup_set <= set;
      lkup_count <= count;
    end else begin
      lkup_queue <= flush_lookup_queue;
      lkup_index <= flush_lookup_index;
      lkup_set <= line_set(flush_lookup_queue, flush_lookup_index);
      lkup_count <= '0;
    end
  end

endmodule
