// Speculative index, in-flight counting and lookup registers of the consume pipeline (C2).
module wqe_consume_front
  import wqe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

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
  output logic                  cfg_evt_displaced
);

  localparam int STAGES = 4;    // C3 to C6

  logic                  stage_counted [STAGES];
  logic [QUEUE_BITS-1:0] stage_queue   [STAGES];

  logic                  repair_valid;
  logic                  repair_here;
  logic [2:0]            count;
  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] fetched;
  logic                  line_fetched;
  logic [1:0]            bank;
  logic [1:0]            flush_bank;

  // IN-FLIGHT COUNT
  // A repair names the request now in C6. When an earlier repair already uncounted that request, later
  // requests were formed without it and the repair is dropped, or every miss would repeat for ever.
  assign repair_valid = cmt_repair && stage_counted[STAGES-1] && stage_queue[STAGES-1] == cmt_repair_queue;
  assign repair_here = repair_valid && cmt_repair_queue == c2_queue;

  always_comb begin
    count = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_counted[s] && stage_queue[s] == c2_queue) begin
        count = count + 3'd1;
      end
    end
    if (repair_here) begin
      count = '0;
    end
  end

  // SPECULATIVE INDEX
  assign index = c2_ci + 16'(count);
  assign fetched = c2_fi - c2_ci;
  assign line_fetched = fetched > 16'(count);
  assign c2_lookup = c2_valid && c2_usable && c2_active && line_fetched;
  assign bank = line_bank(c2_queue, index);
  assign flush_bank = line_bank(flush_lookup_queue, flush_lookup_index);
  assign flush_lookup_taken = flush_lookup_valid && !c2_valid;

  // STAGE TRACKING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_counted[s] <= 1'b0;
      end
    end else begin
      stage_counted[0] <= c2_lookup;
      for (int s = 1; s < STAGES; s++) begin
        stage_counted[s] <= stage_counted[s-1] && !(repair_valid && cmt_repair_queue == stage_queue[s-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_queue[0] <= c2_queue;
    for (int s = 1; s < STAGES; s++) begin
      stage_queue[s] <= stage_queue[s-1];
    end
  end

  // LOOKUP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkup_req <= 1'b0;
      lkup_valid <= '0;
      lkup_flush <= 1'b0;
      lkup_counted <= 1'b0;
      cfg_evt_displaced <= 1'b0;
    end else begin
      lkup_req <= c2_valid;
      lkup_flush <= flush_lookup_taken;
      lkup_counted <= c2_lookup;
      cfg_evt_displaced <= c2_valid && c2_displaced;
      if (c2_lookup) begin
        lkup_valid <= 4'b0001 << bank;
      end else if (flush_lookup_taken) begin
        lkup_valid <= 4'b0001 << flush_bank;
      end else begin
        lkup_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      lkup_queue <= c2_queue;
      lkup_index <= index;
      lkup_set <= line_set(c2_queue, index);
      lkup_count <= count;
    end else begin
      lkup_queue <= flush_lookup_queue;
      lkup_index <= flush_lookup_index;
      lkup_set <= line_set(flush_lookup_queue, flush_lookup_index);
      lkup_count <= '0;
    end
  end

endmodule
