`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 600;
  localparam int QUEUE = 3;
  localparam int IDLE_QUEUE = 9;
  localparam int WAIT_LIMIT = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // PORTS
  logic         db_valid = 1'b0;
  logic         db_ready;
  logic [9:0]   db_queue = '0;
  logic [15:0]  db_pi = '0;
  logic         rdreq_valid;
  logic         rdreq_ready = 1'b1;
  logic [51:0]  rdreq_addr;
  logic [5:0]   rdreq_tag;
  logic         cpl_valid = 1'b0;
  logic [5:0]   cpl_tag = '0;
  logic [1:0]   cpl_beat = '0;
  logic [511:0] cpl_data = '0;
  logic         cpl_credit;
  logic         cons_valid = 1'b0;
  logic         cons_ready;
  logic [9:0]   cons_queue = '0;
  logic         desc_resp;
  logic         desc_hit;
  logic [9:0]   desc_queue;
  logic         desc_valid;
  logic         desc_last;
  logic [511:0] desc_data;
  logic         ahb_sel = 1'b0;
  logic [15:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'b010;
  logic [2:0]   ahb_burst = '0;
  logic [3:0]   ahb_prot = '0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b1;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic [27:0]  scan_out;

  wqe_cache dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .db_valid     (db_valid),
    .db_ready     (db_ready),
    .db_queue     (db_queue),
    .db_pi        (db_pi),
    .rdreq_valid  (rdreq_valid),
    .rdreq_ready  (rdreq_ready),
    .rdreq_addr   (rdreq_addr),
    .rdreq_tag    (rdreq_tag),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .cpl_beat     (cpl_beat),
    .cpl_data     (cpl_data),
    .cpl_credit   (cpl_credit),
    .cons_valid   (cons_valid),
    .cons_ready   (cons_ready),
    .cons_queue   (cons_queue),
    .desc_resp    (desc_resp),
    .desc_hit     (desc_hit),
    .desc_queue   (desc_queue),
    .desc_valid   (desc_valid),
    .desc_last    (desc_last),
    .desc_data    (desc_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp)
  );

  // X CHECK
  // From the first edge after each reset is released, every control output is sampled in the middle of
  // each cycle of its own clock, where it has settled. desc_queue counts while desc_resp or desc_valid is
  // high, rdreq_tag while rdreq_valid is high.
  typedef enum int {
    DB_READY, RDREQ_VALID, RDREQ_TAG, CPL_CREDIT, CONS_READY, DESC_RESP, DESC_HIT, DESC_QUEUE,
    DESC_VALID, DESC_LAST, AHB_READYOUT, AHB_RESP, SIGNALS
  } signal_t;

  string names [SIGNALS] = '{"db_ready", "rdreq_valid", "rdreq_tag", "cpl_credit", "cons_ready", "desc_resp",
                             "desc_hit", "desc_queue", "desc_valid", "desc_last", "ahb_readyout", "ahb_resp"};
  int    unknown_cycles [SIGNALS];
  realtime first_unknown [SIGNALS];
  bit    core_checked = 1'b0;
  bit    ahb_checked = 1'b0;
  int    core_cycles = 0;
  int    ahb_cycles = 0;
  bit    id_read = 1'b0;                  // traffic that ran, so that the check is not vacuous
  bit    host_read = 1'b0;
  bit    descriptor_hit = 1'b0;

  function automatic void note(signal_t signal, logic unknown);
    if (!unknown)
      return;
    if (unknown_cycles[signal] == 0)
      first_unknown[signal] = $realtime;
    unknown_cycles[signal]++;
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      note(DB_READY, $isunknown(db_ready));
      note(RDREQ_VALID, $isunknown(rdreq_valid));
      note(RDREQ_TAG, rdreq_valid !== 1'b0 && $isunknown(rdreq_tag));
      note(CPL_CREDIT, $isunknown(cpl_credit));
      note(CONS_READY, $isunknown(cons_ready));
      note(DESC_RESP, $isunknown(desc_resp));
      note(DESC_HIT, $isunknown(desc_hit));
      note(DESC_QUEUE, (desc_resp !== 1'b0 || desc_valid !== 1'b0) && $isunknown(desc_queue));
      note(DESC_VALID, $isunknown(desc_valid));
      note(DESC_LAST, $isunknown(desc_last));
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      ahb_cycles++;
      note(AHB_READYOUT, $isunknown(ahb_readyout));
      note(AHB_RESP, $isunknown(ahb_resp));
    end
  end

  // TRAFFIC
  task automatic clocks(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every wait is bounded, since an unknown ahb_readyout must not hang the bench.
  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = 3'b010;
    waited = 0;
    while (ahb_readyout !== 1'b1 && waited++ < WAIT_LIMIT)
      @(negedge hclk);
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    waited = 0;
    while (ahb_readyout !== 1'b1 && waited++ < WAIT_LIMIT)
      @(negedge hclk);
    $display("four_state: AHB %s %h: data %h resp %b after %0d cycles", write ? "write" : "read", address,
             write ? data : ahb_rdata, ahb_resp, waited);
    if (!write && address == 16'h0000 && ahb_rdata === 32'h5143_0001 && ahb_resp === 1'b0)
      id_read = 1'b1;
  endtask

  function automatic logic [15:0] queue_address(int queue, int word);
    return 16'h8000 + 16'(32 * queue) + 16'(4 * word);
  endfunction

  task automatic doorbell(int queue, logic [15:0] index);
    int waited;
    @(negedge clk);
    db_valid = 1'b1;
    db_queue = 10'(queue);
    db_pi = index;
    waited = 0;
    do
      @(posedge clk);
    while (db_ready !== 1'b1 && waited++ < WAIT_LIMIT);
    @(negedge clk);
    db_valid = 1'b0;
    $display("four_state: doorbell queue %0d index %0d", queue, index);
  endtask

  // Each host read is answered by four completion beats.
  task automatic complete_read();
    int waited;
    logic [5:0] tag;
    waited = 0;
    do
      @(posedge clk);
    while (!(rdreq_valid === 1'b1 && rdreq_ready) && waited++ < WAIT_LIMIT);
    if (rdreq_valid !== 1'b1) begin
      $display("four_state: no host read after the doorbell");
      return;
    end
    tag = rdreq_tag;
    host_read = 1'b1;
    $display("four_state: host read tag %0d address %h", tag, rdreq_addr);
    clocks(8);
    for (int beat = 0; beat < 4; beat++) begin
      cpl_valid = 1'b1;
      cpl_tag = tag;
      cpl_beat = 2'(beat);
      cpl_data = {16{32'h1000_0000 + 32'(beat)}};
      cpl_data[15:8] = '0;
      @(negedge clk);
    end
    cpl_valid = 1'b0;
  endtask

  task automatic consume(int queue);
    @(negedge clk);
    cons_valid = 1'b1;
    cons_queue = 10'(queue);
    @(negedge clk);
    cons_valid = 1'b0;
  endtask

  always @(posedge clk)
    if (desc_resp === 1'b1) begin
      $display("four_state: descriptor response queue %0d hit %b valid %b last %b", desc_queue, desc_hit, desc_valid, desc_last);
      if (desc_hit === 1'b1 && desc_queue === 10'(QUEUE))
        descriptor_hit = 1'b1;
    end

  // SEQUENCE
  // The design's assertions stay off until the core reset is released. Their disable iff reads the
  // registered reset, which is X for the first cycles, before the synchronizer passes rst_n.
  initial begin
    $assertoff(0, dut);
    for (int signal = 0; signal < SIGNALS; signal++)
      unknown_cycles[signal] = 0;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $asserton(0, dut);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  initial begin
    wait (rst_n !== 1'b0);
    @(posedge clk);
    core_checked = 1'b1;
  end

  initial begin
    wait (hresetn === 1'b1);
    @(posedge hclk);
    ahb_checked = 1'b1;
  end

  initial begin
    wait (core_checked && ahb_checked);
    clocks(60);
    ahb_access(1'b0, 16'h0000, '0);
    ahb_access(1'b0, 16'h0004, '0);
    ahb_access(1'b1, queue_address(QUEUE, 0), 32'h0001_0000);
    ahb_access(1'b1, queue_address(QUEUE, 1), 32'h0004_0000);
    ahb_access(1'b1, queue_address(QUEUE, 2), 32'd16);
    ahb_access(1'b1, queue_address(QUEUE, 5), 32'd0);
    ahb_access(1'b1, queue_address(QUEUE, 3), 32'd1);
    doorbell(QUEUE, 16'd4);
    complete_read();
    clocks(30);
    consume(QUEUE);
    consume(IDLE_QUEUE);
    consume(QUEUE);
    ahb_access(1'b0, queue_address(QUEUE, 4), '0);
    while (core_cycles < RUN_CYCLES)
      clocks(1);

    // REPORT
    begin
      int failed;
      failed = 0;
      for (int signal = 0; signal < SIGNALS; signal++)
        if (unknown_cycles[signal] != 0) begin
          failed++;
          $display("four_state: %s X or Z in %0d cycles, first at %0.1f ns", names[signal], unknown_cycles[signal],
                   first_unknown[signal]);
        end
      $display("four_state: %0d core cycles and %0d AHB cycles checked after reset", core_cycles, ahb_cycles);
      if (failed != 0)
        $error("four_state: unknown control outputs after reset: %0d", failed);
      else
        $display("four_state: no control output unknown after reset");
      if (!(id_read && host_read && descriptor_hit))
        $error("four_state: traffic incomplete: ID read %0d, host read %0d, descriptor hit %0d", id_read, host_read,
               descriptor_hit);
    end
    $finish;
  end

endmodule
