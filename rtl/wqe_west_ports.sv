// Doorbell, host read and completion port registers at the west edge.
module wqe_west_ports (
  input  logic         clk,
  input  logic         rst_n,

  // Doorbell pins
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [9:0]   db_queue,
  input  logic [15:0]  db_pi,

  // Host read pins
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [51:0]  rdreq_addr,
  output logic [5:0]   rdreq_tag,

  // Completion pins
  input  logic         cpl_valid,
  input  logic [5:0]   cpl_tag,
  input  logic [1:0]   cpl_beat,
  input  logic [511:0] cpl_data,

  // Doorbell to the fetch
  output logic         fetch_db_valid,
  input  logic         fetch_db_ready,
  output logic [9:0]   fetch_db_queue,
  output logic [15:0]  fetch_db_pi,

  // Host read from the fetch
  input  logic         fetch_rdreq_valid,
  output logic         fetch_rdreq_ready,
  input  logic [51:0]  fetch_rdreq_addr,
  input  logic [5:0]   fetch_rdreq_tag,

  // Completion port register
  output logic         cpl_port_valid,
  output logic [5:0]   cpl_port_tag,
  output logic [1:0]   cpl_port_beat,
  output logic [511:0] cpl_port_data,

  output logic         doorbell_event
);

  // DOORBELL SKID BUFFER
  logic [1:0]  db_entry_valid;
  logic [1:0]  db_entry_valid_next;
  logic [9:0]  db_entry_queue [2];
  logic [15:0] db_entry_pi [2];
  logic        db_write_ptr;
  logic        db_read_ptr;
  logic        db_push;
  logic        db_pop;

  assign db_push = db_valid & db_ready;
  assign db_pop = fetch_db_valid & fetch_db_ready;

  always_comb begin
    db_entry_valid_next = db_entry_valid;
    if (db_push) db_entry_valid_next[db_write_ptr] = 1'b1;
    if (db_pop) db_entry_valid_next[db_read_ptr] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_entry_valid <= 2'b00;
      db_write_ptr <= 1'b0;
      db_read_ptr <= 1'b0;
      db_ready <= 1'b0;
      doorbell_event <= 1'b0;
    end else begin
      db_entry_valid <= db_entry_valid_next;
      db_write_ptr <= db_write_ptr ^ db_push;
      db_read_ptr <= db_read_ptr ^ db_pop;
      db_ready <= ~&db_entry_valid_next;
      doorbell_event <= db_push;
    end
  end

  // Entries load straight from the pins
  always_ff @(posedge clk) begin
    if (db_push && !db_write_ptr) begin
      db_entry_queue[0] <= db_queue;
      db_entry_pi[0] <= db_pi;
    end
    if (db_push && db_write_ptr) begin
      db_entry_queue[1] <= db_queue;
      db_entry_pi[1] <= db_pi;
    end
  end

  assign fetch_db_valid = db_entry_valid[db_read_ptr];
  assign fetch_db_queue = db_entry_queue[db_read_ptr];
  assign fetch_db_pi = db_entry_pi[db_read_ptr];

  // HOST READ PORT REGISTER
  logic        rdreq_skid_valid;
  logic [51:0] rdreq_skid_addr;
  logic [5:0]  rdreq_skid_tag;
  logic        rdreq_take;
  logic        rdreq_out_free;

  assign rdreq_take = fetch_rdreq_valid & fetch_rdreq_ready;
  assign rdreq_out_free = ~rdreq_valid | rdreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdreq_valid <= 1'b0;
      rdreq_skid_valid <= 1'b0;
      fetch_rdreq_ready <= 1'b0;
    end else begin
      if (rdreq_out_free) begin
        rdreq_valid <= rdreq_skid_valid | rdreq_take;
        rdreq_skid_valid <= 1'b0;
        fetch_rdreq_ready <= 1'b1;
      end else if (rdreq_take) begin
        rdreq_skid_valid <= 1'b1;
        fetch_rdreq_ready <= 1'b0;
      end
    end
  end

  // The skid entry only fills while the pin register is held, so it never takes a request in the
  // cycle it drains.
  always_ff @(posedge clk) begin
    if (rdreq_out_free) begin
      if (rdreq_skid_valid) begin
        rdreq_addr <= rdreq_skid_addr;
        rdreq_tag <= rdreq_skid_tag;
      end else if (rdreq_take) begin
        rdreq_addr <= fetch_rdreq_addr;
        rdreq_tag <= fetch_rdreq_tag;
      end
    end else if (rdreq_take) begin
      rdreq_skid_addr <= fetch_rdreq_addr;
      rdreq_skid_tag <= fetch_rdreq_tag;
    end
  end

  // COMPLETION PORT REGISTER
  always_ff @(posedge clk) begin
    cpl_port_valid <= cpl_valid;
    cpl_port_tag <= cpl_tag;
    cpl_port_beat <= cpl_beat;
    cpl_port_data <= cpl_data;
  end

endmodule
