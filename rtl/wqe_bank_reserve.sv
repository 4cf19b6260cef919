// Way reservation, tag port arbitration and set deny tracking of one bank.
module wqe_bank_reserve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   bank_id,

  input  logic         resv_valid,
  input  logic [9:0]   resv_queue,
  input  logic [15:0]  resv_index,
  input  logic [5:0]   resv_set,
  input  logic [2:0]   resv_count,
  output logic         resv_done,
  output logic         resv_grant,
  output logic [7:0]   resv_ways,
  output logic         resv_victim,
  output logic [9:0]   resv_victim_queue,

  output logic [5:0]   state_set,
  input  logic [3:0]   state_occupied,
  input  logic [3:0]   state_filled,
  input  logic [1:0]   state_oldest,
  input  logic         fill_pending,
  input  logic [5:0]   fill_pending_set,
  input  logic [1:0]   fill_pending_way,
  output logic         reserve_valid,
  output logic [3:0]   reserve_ways,
  output logic [7:0]   reserve_offsets,

  input  logic [3:0]   need_consume,
  input  logic [3:0]   need_flush,
  output logic [3:0]   tag_go,
  output logic         tag_write,
  output logic [3:0]   tag_pending,
  output logic [5:0]   tag_set,
  output logic [111:0] tag_wdata,
  output logic         tag_displaced,
  input  logic [111:0] tag_rdata
);

  localparam logic [3:0] VICTIM_DENIES = 4'd8;
  localparam logic [2:0] TAG_WAIT_LIMIT = 3'd4;

  logic        req_valid;
  logic [9:0]  req_queue;
  logic [15:0] req_index;
  logic [5:0]  req_set;
  logic [2:0]  req_count;

  logic        decide_valid;
  logic [3:0]  set_occupied;
  logic [3:0]  set_filled;
  logic [1:0]  set_oldest;

  logic [3:0]  port_request;
  logic [2:0]  port_wait;
  logic [3:0]  port_request_next;
  logic        port_waited;
  logic        port_busy;
  logic        port_done;
  logic [1:0]  victim_way;
  logic [7:0]  grant_ways;
  logic [103:0] tag_line;        // queue and index of the line of each way

  logic [5:0]  deny_set;
  logic [3:0]  deny_count;

  logic [3:0]  fill_exclude;
  logic [3:0]  free;
  logic [2:0]  rank [4];
  logic [2:0]  free_count;
  logic        grant;
  logic [3:0]  chosen;
  logic [7:0]  line_ways;
  logic        deny_same;
  logic [3:0]  deny_next;
  logic        victim_due;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= resv_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (resv_valid) begin
      req_queue <= resv_queue;
      req_index <= resv_index;
      req_set <= resv_set;
      req_count <= resv_count;
    end
  end

  // SET STATE REGISTER
  // The set's state is read one cycle ahead of the decision. A line freed in that cycle still counts as
  // occupied, and the fill register is checked at the decision.
  assign state_set = req_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    set_occupied <= state_occupied;
    set_filled <= state_filled;
    set_oldest <= state_oldest;
  end

  // FREE WAYS
  assign fill_exclude = {4{fill_pending && fill_pending_set == req_set}} & (4'b0001 << fill_pending_way);
  assign free = ~set_occupied & ~fill_exclude;

  always_comb begin
    free_count = 3'd0;
    for (int way = 0; way < 4; way++) begin
      rank[way] = free_count;
      free_count = free_count + {2'd0, free[way]};
    end
  end

  assign grant = free_count >= req_count;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      chosen[way] = free[way] && rank[way] < req_count;
    end
  end

  // Each line slot collects its way at a fixed position. A write at a variable position elaborates to a
  // shift by a negative amount, which the simulator gets wrong on the elaborated netlist.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      line_ways[2*slot +: 2] = 2'd0;
      for (int way = 0; way < 4; way++) begin
        line_ways[2*slot +: 2] = line_ways[2*slot +: 2] | ({2{chosen[way] && rank[way][1:0] == 2'(slot)}} & 2'(way));
      end
    end
  end

  assign reserve_valid = decide_valid & grant;
  assign reserve_ways = chosen;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      reserve_offsets[2*way +: 2] = req_index[1:0] + rank[way][1:0];
    end
  end

  // DENY RUN
  assign deny_same = deny_count != 4'd0 && deny_set == req_set;
  assign deny_next = deny_same ? deny_count + 4'd1 : 4'd1;
  assign victim_due = deny_next >= VICTIM_DENIES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deny_count <= 4'd0;
      deny_set <= 6'd0;
    end else if (decide_valid && grant) begin
      if (deny_set == req_set) begin
        deny_count <= 4'd0;
      end
    end else if (decide_valid) begin
      deny_set <= req_set;
      if (victim_due && |set_filled) begin
        deny_count <= 4'd0;
      end else if (victim_due) begin
        deny_count <= VICTIM_DENIES;
      end else begin
        deny_count <= deny_next;
      end
    end
  end

  // TAG PORT
  // A request that has waited four cycles takes the port from a consume lookup, never from a flush lookup.
  assign port_waited = port_wait == TAG_WAIT_LIMIT;
  assign tag_go = port_request & ~need_flush & (~need_consume | {4{port_waited}});
  assign tag_displaced = |(tag_go & need_consume);
  assign tag_pending = port_request & {4{tag_write}};
  assign port_request_next = port_request & ~tag_go;

  // The answer waits one cycle after the last port access, which keeps the lookup's port needs off the
  // answer registers. A victim tag read is on rd_out in that cycle.
  assign port_done = port_busy && port_request == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_request <= 4'd0;
      port_wait <= 3'd0;
      port_busy <= 1'b0;
      tag_write <= 1'b0;
    end else if (decide_valid && grant) begin
      port_request <= chosen;
      port_wait <= 3'd0;
      port_busy <= chosen != 4'd0;
      tag_write <= 1'b1;
    end else if (decide_valid && victim_due && |set_filled) begin
      port_request <= 4'b0001 << set_oldest;
      port_wait <= 3'd0;
      port_busy <= 1'b1;
      tag_write <= 1'b0;
    end else begin
      port_request <= port_request_next;
      if (port_request != 4'd0 && !port_waited) begin
        port_wait <= port_wait + 3'd1;
      end
      if (port_done) begin
        port_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      tag_set <= req_set;
      victim_way <= set_oldest;
      grant_ways <= line_ways;
      for (int way = 0; way < 4; way++) begin
        tag_line[26*way +: 26] <= {req_queue, req_index + {13'd0, rank[way]}};
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_wdata[28*way +: 28] = wqe_pkg::tag_word(tag_line[26*way + 16 +: 10], tag_line[26*way +: 16]);
    end
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resv_done <= 1'b0;
      resv_grant <= 1'b0;
      resv_victim <= 1'b0;
    end else if (decide_valid && grant && chosen == 4'd0) begin
      resv_done <= 1'b1;
      resv_grant <= 1'b1;
      resv_victim <= 1'b0;
    end else if (decide_valid && !grant && !(victim_due && |set_filled)) begin
      resv_done <= 1'b1;
      resv_grant <= 1'b0;
      resv_victim <= 1'b0;
    end else if (port_done && tag_write) begin
      resv_done <= 1'b1;
      resv_grant <= 1'b1;
      resv_victim <= 1'b0;
    end else if (port_done) begin
      resv_done <= 1'b1;
      resv_grant <= 1'b0;
      resv_victim <= 1'b1;
    end else begin
      resv_done <= 1'b0;
      resv_grant <= 1'b0;
      resv_victim <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid && grant && chosen == 4'd0) begin
      resv_ways <= 8'd0;
    end else if (port_done && tag_write) begin
      resv_ways <= grant_ways;
    end
    if (port_done && !tag_write) begin
      resv_victim_queue <= tag_rdata[28*victim_way + 16 +: 10];
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(resv_valid && (req_valid || decide_valid || port_busy)))
        else $error("bank %0d: reservation request while another is in progress", bank_id);
    end
  end

endmodule
