// Line state flops and per-set fill age order of one bank.
module wqe_bank_state (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       evict_valid,
  input  logic [5:0] evict_set,
  input  logic [1:0] evict_way,
  input  logic       flush_valid,
  input  logic [5:0] flush_set,
  input  logic [1:0] flush_way,
  input  logic       reserve_valid,
  input  logic [5:0] reserve_set,
  input  logic [3:0] reserve_ways,
  input  logic [7:0] reserve_offsets,
  input  logic       fill_valid,
  input  logic [5:0] fill_set,
  input  logic [1:0] fill_way,
  input  logic [1:0] fill_extra,

  input  logic [5:0] lookup_set,
  output logic [3:0] lookup_reserved,
  output logic [3:0] lookup_filled,
  output logic [7:0] lookup_extra,
  output logic [7:0] lookup_offsets,

  input  logic [5:0] resv_set,
  output logic [3:0] resv_occupied,
  output logic [3:0] resv_filled,
  output logic [5:0] resv_age,

  input  logic [5:0] target_set,
  input  logic [1:0] target_way,
  output logic       target_reserved
);

  logic [255:0] reserved;
  logic [255:0] filled;
  logic [1:0]   extra [256];
  logic [1:0]   offset [256];      // line offset in its group, a copy of the low tag bits
  logic [5:0]   age [64];          // pair order {0<1, 0<2, 0<3, 1<2, 1<3, 2<3}, 1 = lower way filled first

  logic         evict_r_valid;
  logic [5:0]   evict_r_set;
  logic [1:0]   evict_r_way;

  logic [255:0] clear_lines;
  logic [255:0] reserve_lines;
  logic [255:0] fill_lines;
  logic [3:0]   evict_kill;
  logic         target_freed;

  // EVICTION PORT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_r_valid <= 1'b0;
    end else begin
      evict_r_valid <= evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    evict_r_set <= evict_set;
    evict_r_way <= evict_way;
  end

  // LINE UPDATES
  // A fill sets the filled bit only if the line is still reserved, as a flush may have freed it since the write.
  always_comb begin
    clear_lines = '0;
    if (evict_r_valid) begin
      clear_lines[{evict_r_set, evict_r_way}] = 1'b1;
    end
    if (flush_valid) begin
      clear_lines[{flush_set, flush_way}] = 1'b1;
    end
  end

  always_comb begin
    reserve_lines = '0;
    for (int way = 0; way < 4; way++) begin
      if (reserve_valid && reserve_ways[way]) begin
        reserve_lines[{reserve_set, 2'(way)}] = 1'b1;
      end
    end
  end

  always_comb begin
    fill_lines = '0;
    if (fill_valid) begin
      fill_lines[{fill_set, fill_way}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      filled <= '0;
    end else begin
      reserved <= (reserved | reserve_lines) & ~clear_lines;
      filled <= (filled | (fill_lines & reserved)) & ~clear_lines;
    end
  end

  // OFFSET, EXTRA COUNT AND AGE ORDER
  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      if (reserve_valid && reserve_ways[way]) begin
        offset[{reserve_set, 2'(way)}] <= reserve_offsets[2*way +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      extra[{fill_set, fill_way}] <= fill_extra;
    end
  end

  // The filled way becomes the youngest of its set
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      case (fill_way)
        2'd0: age[fill_set] <= {age[fill_set][5:3], 3'b000};
        2'd1: age[fill_set] <= {age[fill_set][5], 2'b00, age[fill_set][2:1], 1'b1};
        2'd2: age[fill_set] <= {1'b0, age[fill_set][4], 1'b1, age[fill_set][2], 1'b1, age[fill_set][0]};
        default: age[fill_set] <= {2'b11, age[fill_set][3], 1'b1, age[fill_set][1:0]};
      endcase
    end
  end

  // LOOKUP READ
  // An eviction registered in this cycle is applied to the read, as it frees the line at the end of it.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      evict_kill[way] = evict_r_valid && evict_r_set == lookup_set && evict_r_way == 2'(way);
    end
  end

  assign lookup_reserved = reserved[{lookup_set, 2'd0} +: 4] & ~evict_kill;
  assign lookup_filled = filled[{lookup_set, 2'd0} +: 4] & ~evict_kill;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      lookup_extra[2*way +: 2] = extra[{lookup_set, 2'(way)}];
      lookup_offsets[2*way +: 2] = offset[{lookup_set, 2'(way)}];
    end
  end

  // RESERVATION READ
  assign resv_occupied = reserved[{resv_set, 2'd0} +: 4] | filled[{resv_set, 2'd0} +: 4];
  assign resv_filled = filled[{resv_set, 2'd0} +: 4];
  assign resv_age = age[resv_set];

  // FILL TARGET READ
  // A line freed in this cycle no longer counts as reserved, so the fill register drops a beat for it
  // instead of writing it in the cycle of the free.
  assign target_freed = (evict_r_valid && {evict_r_set, evict_r_way} == {target_set, target_way})
                      || (flush_valid && {flush_set, flush_way} == {target_set, target_way});
  assign target_reserved = reserved[{target_set, target_way}] & ~target_freed;

  // CHECKS
  // A filled line stays reserved, and the line of a fill is still reserved when its filled bit is set. The
  // first check waits for a known reset, since the line flops start unknown in a four-state simulation.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (filled & ~reserved) == '0)
    else $error("filled line that is not reserved");

  assert property (@(posedge clk) disable iff (!rst_n) fill_valid |-> reserved[{fill_set, fill_way}])
    else $error("fill written to a line freed before or in the cycle of the write");

  assert property (@(posedge clk) disable iff (!rst_n)
                   reserve_valid |-> (reserve_ways & (reserved[{reserve_set, 2'd0} +: 4] | filled[{reserve_set, 2'd0} +: 4])) == '0)
    else $error("reservation of an occupied line");

endmodule
