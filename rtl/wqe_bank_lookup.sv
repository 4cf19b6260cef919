// Tag macros, tag compare and lookup result of one bank.
module wqe_bank_lookup (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lkup_valid,
  input  logic         lkup_flush,
  input  logic [9:0]   lkup_queue,
  input  logic [15:0]  lkup_index,
  input  logic [5:0]   lkup_set,

  input  logic [3:0]   state_reserved,
  input  logic [3:0]   state_filled,
  input  logic [7:0]   state_extra,
  input  logic [7:0]   state_offsets,

  output logic [3:0]   need_consume,
  output logic [3:0]   need_flush,
  input  logic [3:0]   tag_go,
  input  logic         tag_write,
  input  logic [3:0]   tag_pending,
  input  logic [5:0]   tag_set,
  input  logic [111:0] tag_wdata,
  input  logic         tag_displaced,
  output logic [111:0] tag_rdata,

  output logic         head_hit,
  output logic         head_possible,
  output logic [5:0]   head_set,
  output logic [1:0]   head_way,
  output logic [1:0]   head_extra,
  output logic [5:0]   head_next_ways,
  input  logic         data_busy,

  output logic         flush_valid,
  output logic [5:0]   flush_set,
  output logic [1:0]   flush_way,

  output logic         lres_valid,
  output logic         lres_hit,
  output logic         lres_head,
  output logic         lres_cross,
  output logic         lres_block,
  output logic [1:0]   lres_extra,
  output logic [7:0]   lres_ways,
  output logic         cfg_evt_tag_displaced
);

  // C3 SIGNALS
  logic [3:0]  unpending;
  logic [3:0]  line_present;
  logic [3:0]  line_filled;
  logic [7:0]  line_extra;
  logic [3:0]  line_cross;
  logic [3:0]  line_at_head;
  logic [3:0]  line_at_offset [4];
  logic [3:0]  head_ok;
  logic [15:0] line_need;
  logic        pending_here;
  logic [3:0]  after_head;
  logic [1:0]  head_distance [4];
  logic [3:0]  filled_at [1:15];

  // C4 REGISTERS
  logic        c4_consume;
  logic        c4_flush;
  logic        c4_displaced;
  logic [3:0]  c4_read;
  logic [23:0] c4_key;
  logic [1:0]  c4_offset;
  logic [5:0]  c4_set;
  logic [3:0]  c4_present;
  logic [3:0]  c4_filled;
  logic [3:0]  c4_cross;
  logic [7:0]  c4_extra;
  logic [3:0]  c4_at_head;
  logic [3:0]  c4_at_offset [4];
  logic [3:0]  c4_head_ok;
  logic [15:0] c4_need;
  logic [3:0]  c4_filled_at [1:15];     // pattern 0 matches no way

  // C4 SIGNALS
  logic [3:0]  candidate [16];
  logic [3:0]  complete [16];
  logic [15:0] pattern_hit;
  logic [1:0]  pattern_way [16];
  logic [3:0]  match;
  logic [3:0]  head_filled;
  logic [1:0]  offset_way [4];
  logic [3:0]  flush_match;

  // TAG MACROS
  for (genvar way = 0; way < 4; way++) begin : g_tag
    wqe_sram_64x28 u_tag (
      .clk   (clk),
      .ce    (lkup_valid | tag_go[way]),
      .we    (tag_go[way] & tag_write),
      .addr  (tag_go[way] ? tag_set : lkup_set),
      .wdata (tag_wdata[28*way +: 28]),
      .rdata (tag_rdata[28*way +: 28])
    );
  end

  // C3 PORT NEEDS
  // A consume lookup needs the tag of a filled line only, a flush lookup that of any occupied line.
  assign need_consume = {4{lkup_valid & ~lkup_flush}} & state_filled;
  assign need_flush = {4{lkup_valid & lkup_flush}} & (state_reserved | state_filled);

  // C3 LINE QUALIFIERS
  // A line whose new tag is still waiting for its port holds the tag of an earlier line, so it is left out.
  // A way whose port went to a tag access is masked in C4, which keeps the port decision off these paths.
  assign pending_here = tag_set == lkup_set;
  assign unpending = {4{lkup_valid}} & ~(tag_pending & {4{pending_here}});
  assign line_present = unpending & (state_reserved | state_filled);
  assign line_filled = unpending & state_filled;

  // Needed offsets and the group end are compared as distances from the head, which arrive early
  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      after_head[offset] = 2'(offset) > lkup_index[1:0];
      head_distance[offset] = 2'(offset) - lkup_index[1:0];
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      line_extra[2*way +: 2] = state_filled[way] ? state_extra[2*way +: 2] : 2'd0;
      line_cross[way] = line_extra[2*way +: 2] > ~lkup_index[1:0];
      line_at_head[way] = state_offsets[2*way +: 2] == lkup_index[1:0];
      head_ok[way] = line_filled[way] & line_at_head[way] & ~line_cross[way] & ~lkup_flush;
      for (int offset = 0; offset < 4; offset++) begin
        line_at_offset[way][offset] = state_offsets[2*way +: 2] == 2'(offset);
        line_need[4*way + offset] = after_head[offset] && head_distance[offset] <= line_extra[2*way +: 2];
      end
    end
  end

  // C3 FILLED OFFSETS BY MATCH PATTERN
  always_comb begin
    for (int pattern = 1; pattern < 16; pattern++) begin
      filled_at[pattern] = 4'd0;
      for (int offset = 0; offset < 4; offset++) begin
        for (int way = 0; way < 4; way++) begin
          filled_at[pattern][offset] = filled_at[pattern][offset]
                                     | (pattern[way] & line_filled[way] & line_at_offset[way][offset]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_consume <= 1'b0;
      c4_flush <= 1'b0;
      c4_displaced <= 1'b0;
      c4_read <= '0;
      c4_present <= '0;
      c4_filled <= '0;
      c4_head_ok <= '0;
    end else begin
      c4_consume <= lkup_valid & ~lkup_flush;
      c4_flush <= lkup_valid & lkup_flush;
      c4_displaced <= tag_displaced;
      c4_read <= ~tag_go;
      c4_present <= line_present;
      c4_filled <= line_filled;
      c4_head_ok <= head_ok;
    end
  end

  always_ff @(posedge clk) begin
    c4_key <= {lkup_queue, lkup_index[15:2]};
    c4_offset <= lkup_index[1:0];
    c4_set <= lkup_set;
    c4_cross <= line_cross;
    c4_extra <= line_extra;
    c4_at_head <= line_at_head;
    c4_at_offset <= line_at_offset;
    c4_need <= line_need;
    c4_filled_at <= filled_at;
  end

  // C4 HIT BY MATCH PATTERN
  // Hit and head way are formed for each of the 16 patterns of matching ways while the tags are read out, so
  // the compare, which settles last, only selects one of them on the way to the data macro address.
  assign candidate[0] = 4'd0;
  assign complete[0] = 4'd0;
  assign pattern_hit[0] = 1'b0;
  assign pattern_way[0] = 2'd0;

  always_comb begin
    for (int pattern = 1; pattern < 16; pattern++) begin
      candidate[pattern] = 4'(pattern) & c4_head_ok;
      for (int way = 0; way < 4; way++) begin
        complete[pattern][way] = &(~c4_need[4*way +: 4] | c4_filled_at[pattern]);
      end
      pattern_hit[pattern] = |(candidate[pattern] & complete[pattern]);
      pattern_way[pattern] = {candidate[pattern][3] | candidate[pattern][2],
                              candidate[pattern][3] | candidate[pattern][1]};
    end
  end

  // C4 TAG COMPARE
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = c4_present[way] && c4_read[way] && tag_rdata[28*way + 2 +: 24] == c4_key;
    end
  end

  assign head_hit = pattern_hit[match] & ~c4_displaced;
  assign head_possible = |c4_head_ok & ~c4_displaced;
  assign head_way = pattern_way[match];
  assign head_set = c4_set;

  // C4 HEAD AND WAYS BY OFFSET
  assign head_filled = match & c4_filled & c4_at_head;

  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      offset_way[offset] = 2'd0;
      for (int way = 0; way < 4; way++) begin
        offset_way[offset] = offset_way[offset] | ({2{match[way] & c4_at_offset[way][offset]}} & 2'(way));
      end
    end
  end

  always_comb begin
    head_extra = 2'd0;
    for (int way = 0; way < 4; way++) begin
      head_extra = head_extra | ({2{head_filled[way]}} & c4_extra[2*way +: 2]);
    end
  end

  assign head_next_ways = {offset_way[c4_offset + 2'd3], offset_way[c4_offset + 2'd2], offset_way[c4_offset + 2'd1]};

  // C4 FLUSH
  assign flush_match = {4{c4_flush}} & match & c4_at_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= |flush_match;
    end
  end

  always_ff @(posedge clk) begin
    flush_set <= c4_set;
    flush_way <= {flush_match[3] | flush_match[2], flush_match[3] | flush_match[1]};
  end

  // LOOKUP RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lres_valid <= 1'b0;
      lres_hit <= 1'b0;
      lres_head <= 1'b0;
      lres_cross <= 1'b0;
      lres_block <= 1'b0;
      cfg_evt_tag_displaced <= 1'b0;
    end else begin
      lres_valid <= c4_consume;
      lres_hit <= head_hit & ~data_busy;
      lres_head <= c4_consume & |head_filled;
      lres_cross <= c4_consume & |(head_filled & c4_cross);
      lres_block <= c4_consume & (c4_displaced | (head_hit & data_busy));
      cfg_evt_tag_displaced <= c4_consume & c4_displaced;
    end
  end

  always_ff @(posedge clk) begin
    lres_extra <= head_extra;
    lres_ways <= {offset_way[3], offset_way[2], offset_way[1], offset_way[0]};
  end

endmodule
