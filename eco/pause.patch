diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,17 +72,17 @@
     "seconds": 20,
     "plusargs": [
       "+test=workload",
-      "+test=one_line",
-      "+test=stream,cancel",
+      "+test=one_line,pause_clear",
+      "+test=stream,cancel,pause_long",
       "+test=credit,wrap,fetch_corners",
-      "+test=rotate",
-      "+test=reconfig",
-      "+test=core_reset",
-      "+test=ahb,ack_reset",
+      "+test=rotate,pause_set",
+      "+test=reconfig,pause_flush",
+      "+test=core_reset,pause_core_reset,pause_first_access",
+      "+test=ahb,ack_reset,pause_registers,pause_ahb_reset",
       "+test=full,bank_corners",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=rare_consumer,slow_holder,starve,split_denies,larger_than_cache,shared_set,stale_hold"
+      "+test=rare_consumer,slow_holder,starve,split_denies,larger_than_cache,shared_set,stale_hold,pause_drain"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/model/wqe_ref.sv b/model/wqe_ref.sv
--- a/model/wqe_ref.sv
+++ b/model/wqe_ref.sv
@@ -3,11 +3,14 @@
   localparam int NUM_QUEUES = 1024;
   localparam int LATENCY = 7;
   localparam int FIFO_CREDITS = 4;
-  localparam int ID_VALUE = 32'h5143_0001;
+  localparam int ID_VALUE = 32'h5143_0002;
 
   // Lines posted this long before a read appears at the pins are surely allocated by it
   localparam int POST_MARGIN = 64;
 
+  // Reads presented this long after a pause ends may still be ones that it held
+  localparam int PAUSE_SETTLE = 256;
+
   typedef bit [511:0] line_t;
 
   // LINE PLACEMENT
@@ -123,6 +126,16 @@
     int errors;
     string message;
 
+    // host read pause
+    bit pause_rd;                         // CTRL[0] as the last completed write left it
+    bit pause_watch;                      // a write that set PAUSE_RD has completed, and none to clear it has started
+    bit pause_kept;                       // the read presented when that write completed, until it is taken
+    bit [51:0] pause_address;
+    bit [5:0] pause_tag;
+    int pause_from = -1;                  // reads presented around a pause may have been formed this early
+    int pause_until = -1;
+    int pause_cycles;                     // cycles judged under the pause rule
+
     function new();
       foreach (queues[q]) queues[q] = new();
     endfunction
@@ -201,6 +214,64 @@
       live_dry = 0;
       last_request.delete();
       run_start.delete();
+      pause_rd = 0;
+    endfunction
+
+    // HOST READ PAUSE
+    // The rule holds from the completion of the write that sets PAUSE_RD until a write to clear it
+    // starts, and through a core reset until rst_n rises, since CTRL clears with the port's reset.
+    function void ctrl_write_issued(bit [31:0] data);
+      if (!data[0]) pause_watch = 0;
+      else if (pause_from < 0 || !(pause_rd || pause_watch || cycle <= pause_until)) pause_from = cycle;
+    endfunction
+
+    function void ctrl_write_done(bit [31:0] data, bit error, bit presented, bit [51:0] address, bit [5:0] tag);
+      if (error) return;
+      pause_rd = data[0];
+      if (!data[0]) begin
+        pause_until = cycle + PAUSE_SETTLE;
+      end else if (!pause_watch) begin
+        pause_watch = 1;
+        pause_kept = presented;
+        pause_address = address;
+        pause_tag = tag;
+      end
+    endfunction
+
+    function void core_reset_released();
+      pause_watch = 0;
+      pause_kept = 0;
+      pause_from = -1;
+      pause_until = -1;
+    endfunction
+
+    // Called in every cycle with the host read pins
+    function bit pause_cycle(bit valid, bit ready, bit [51:0] address, bit [5:0] tag);
+      if (!pause_watch) return 1;
+      pause_cycles++;
+      if (!valid) return 1;
+      if (!pause_kept) return fail($sformatf("host read %h tag %0d presented while PAUSE_RD is set, and not presented when the write that set it completed",
+                                             address, tag));
+      if (address != pause_address || tag != pause_tag)
+        return fail($sformatf("host read %h tag %0d presented while PAUSE_RD is set, where the write that set it completed with read %h tag %0d presented",
+                              address, tag, pause_address, pause_tag));
+      if (ready) pause_kept = 0;
+      return 1;
+    endfunction
+
+    // A read held by a pause was formed before the pins show it, so only lines posted well before the
+    // pause count as surely in it
+    function int formed_since(int since);
+      if (pause_from >= 0 && (pause_rd || pause_watch || cycle <= pause_until) && pause_from < since) return pause_from;
+      return since;
+    endfunction
+
+    function bit [31:0] ctrl_value();
+      return {31'd0, pause_rd};
+    endfunction
+
+    function bit [31:0] status_value(bit presented);
+      return {30'd0, pause_rd & ~presented, 1'b1};
     endfunction
 
     // DOORBELLS
@@ -310,7 +381,7 @@
           return fail($sformatf("queue %0d: host read of group %h fetches no posted line (PI %h)", found, first[15:2], s.pi));
         end
         high = (distance(low, s.pi) < distance(low, group_end)) ? s.pi : group_end;
-        sure_pi = settled_pi(found, valid_since);
+        sure_pi = settled_pi(found, formed_since(valid_since));
         if (distance(s.ci, sure_pi) < distance(s.ci, low)) sure_pi = low;
         sure_high = (distance(low, sure_pi) < distance(low, group_end)) ? sure_pi : group_end;
         for (bit [15:0] i = low; i != high; i++) begin
diff -ruN a/rtl/wqe_cache.sv b/rtl/wqe_cache.sv
--- a/rtl/wqe_cache.sv
+++ b/rtl/wqe_cache.sv
@@ -202,6 +202,7 @@
   logic [1:0]                cpl_port_beat;
   logic [LINE_BITS-1:0]      cpl_port_data;
   logic                      doorbell_event;
+  logic                      pause_rd;
 
   wqe_west_ports u_west (
     .clk               (clk),
@@ -230,7 +231,8 @@
     .cpl_port_tag      (cpl_port_tag),
     .cpl_port_beat     (cpl_port_beat),
     .cpl_port_data     (cpl_port_data),
-    .doorbell_event    (doorbell_event)
+    .doorbell_event    (doorbell_event),
+    .rdreq_pause       (pause_rd)
   );
 
   // COMPLETION BUFFER AND STEERING
@@ -414,7 +416,10 @@
     .drop_event          (drop_event),
     .doorbell_event      (doorbell_event),
     .error_event         (cmt_error),
-    .error_queue         (cmt_error_queue)
+    .error_queue         (cmt_error_queue),
+    .pause_rst_n         (west_rst_n),
+    .rdreq_presented     (rdreq_valid),
+    .pause_rd            (pause_rd)
   );
 
   // BANK PARTITIONS
diff -ruN a/rtl/wqe_regs.sv b/rtl/wqe_regs.sv
--- a/rtl/wqe_regs.sv
+++ b/rtl/wqe_regs.sv
@@ -34,10 +34,15 @@
   input  logic                  drop_event,
   input  logic                  doorbell_event,
   input  logic                  error_event,
-  input  logic [QUEUE_BITS-1:0] error_queue
+  input  logic [QUEUE_BITS-1:0] error_queue,
+
+  // Host read pause, cleared by the host read port's own reset
+  input  logic                  pause_rst_n,
+  input  logic                  rdreq_presented,
+  output logic                  pause_rd
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5143_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5143_0002;
 
   // Word addresses (byte address / 4)
   localparam logic [3:0] WORD_ID = 4'h0;
@@ -51,6 +56,7 @@
   localparam logic [3:0] WORD_FLUSH = 4'h9;
   localparam logic [3:0] WORD_DROP = 4'hA;
   localparam logic [3:0] WORD_DOORBELL = 4'hB;
+  localparam logic [3:0] WORD_CTRL = 4'hC;
 
   // EVENT REGISTERS
   logic                  hit_seen;
@@ -201,7 +207,7 @@
     if (global_word) begin
       case (access_addr_held[3:0])
         WORD_ID: global_rdata = ID_VALUE;
-        WORD_STATUS: global_rdata = 32'd1;
+        WORD_STATUS: global_rdata = {30'd0, pause_rd & ~rdreq_presented, 1'b1};
         WORD_ERROR: global_rdata = {error_valid, 21'd0, error_queue_held};
         WORD_HIT: global_rdata = count_hit;
         WORD_NOTREADY: global_rdata = count_notready;
@@ -211,6 +217,7 @@
         WORD_FLUSH: global_rdata = count_flush;
         WORD_DROP: global_rdata = count_drop;
         WORD_DOORBELL: global_rdata = count_doorbell;
+        WORD_CTRL: global_rdata = {31'd0, pause_rd};
         default: global_rdata = '0;
       endcase
     end
@@ -226,6 +233,18 @@
     end
   end
 
+  // HOST READ PAUSE
+  // The register takes the host read port's reset, so that during a core reset it cannot clear before
+  // the port registers do and let a held read out.
+  logic ctrl_write;
+
+  assign ctrl_write = state == DECODE && global_word && cfg_write && access_addr_held[3:0] == WORD_CTRL;
+
+  always_ff @(posedge clk) begin
+    if (!pause_rst_n) pause_rd <= 1'b0;
+    else if (ctrl_write) pause_rd <= cfg_wdata[0];
+  end
+
   // PLACEMENT ERROR REGISTER
   // A new error in the cycle of a clear is kept, so no error goes unseen
   always_ff @(posedge clk) begin
diff -ruN a/rtl/wqe_west_ports.sv b/rtl/wqe_west_ports.sv
--- a/rtl/wqe_west_ports.sv
+++ b/rtl/wqe_west_ports.sv
@@ -39,7 +39,10 @@
   output logic [1:0]   cpl_port_beat,
   output logic [511:0] cpl_port_data,
 
-  output logic         doorbell_event
+  output logic         doorbell_event,
+
+  // Host read pause
+  input  logic         rdreq_pause
 );
 
   // DOORBELL SKID BUFFER
@@ -99,20 +102,29 @@
   logic [5:0]  rdreq_skid_tag;
   logic        rdreq_take;
   logic        rdreq_out_free;
+  logic        rdreq_held;     // read in the pin register, held back by a pause
+  logic        rdreq_next;
 
   assign rdreq_take = fetch_rdreq_valid & fetch_rdreq_ready;
   assign rdreq_out_free = ~rdreq_valid | rdreq_ready;
 
+  // A pause keeps a read that reaches the pin register there with rdreq_valid low, and stops taking
+  // reads from the fetch. The address registers load exactly as without a pause, and a presented read
+  // stays presented until it is taken.
+  assign rdreq_next = rdreq_skid_valid | rdreq_take | rdreq_held;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rdreq_valid <= 1'b0;
       rdreq_skid_valid <= 1'b0;
       fetch_rdreq_ready <= 1'b0;
+      rdreq_held <= 1'b0;
     end else begin
       if (rdreq_out_free) begin
-        rdreq_valid <= rdreq_skid_valid | rdreq_take;
+        rdreq_valid <= rdreq_next & ~rdreq_pause;
+        rdreq_held <= rdreq_next & rdreq_pause;
         rdreq_skid_valid <= 1'b0;
-        fetch_rdreq_ready <= 1'b1;
+        fetch_rdreq_ready <= ~rdreq_pause;
       end else if (rdreq_take) begin
         rdreq_skid_valid <= 1'b1;
         fetch_rdreq_ready <= 1'b0;
@@ -121,7 +133,8 @@
   end
 
   // The skid entry only fills while the pin register is held, so it never takes a request in the
-  // cycle it drains.
+  // cycle it drains. A held read never meets a take or a full skid entry, since the pause that holds it
+  // has cleared fetch_rdreq_ready at the same edge.
   always_ff @(posedge clk) begin
     if (rdreq_out_free) begin
       if (rdreq_skid_valid) begin
diff -ruN a/tb/four_state_tb.sv b/tb/four_state_tb.sv
--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -178,7 +178,7 @@
       @(negedge hclk);
     $display("four_state: AHB %s %h: data %h resp %b after %0d cycles", write ? "write" : "read", address,
              write ? data : ahb_rdata, ahb_resp, waited);
-    if (!write && address == 16'h0000 && ahb_rdata === 32'h5143_0001 && ahb_resp === 1'b0)
+    if (!write && address == 16'h0000 && ahb_rdata === 32'h5143_0002 && ahb_resp === 1'b0)
       id_read = 1'b1;
   endtask
 
diff -ruN a/tb/wqe_tb.sv b/tb/wqe_tb.sv
--- a/tb/wqe_tb.sv
+++ b/tb/wqe_tb.sv
@@ -25,6 +25,7 @@
   localparam bit [15:0] REG_CNT_FLUSH = 16'h0024;
   localparam bit [15:0] REG_CNT_DROP = 16'h0028;
   localparam bit [15:0] REG_CNT_DOORBELL = 16'h002C;
+  localparam bit [15:0] REG_CTRL = 16'h0030;
   localparam int WORD_BASE_LO = 0;
   localparam int WORD_BASE_HI = 1;
   localparam int WORD_CREDIT = 2;
@@ -142,10 +143,12 @@
   int cycle = 0;
   int errors = 0;
   string test_name = "workload";
-  localparam string TEST_NAMES[22] = '{"workload", "one_line", "stream", "credit", "wrap", "rotate", "cancel", "reconfig",
+  localparam string TEST_NAMES[31] = '{"workload", "one_line", "stream", "credit", "wrap", "rotate", "cancel", "reconfig",
                                        "core_reset", "ahb", "full", "random", "starve", "bank_corners",
                                        "fetch_corners", "ack_reset", "split_denies", "larger_than_cache",
-                                       "shared_set", "stale_hold", "slow_holder", "rare_consumer"};
+                                       "shared_set", "stale_hold", "slow_holder", "rare_consumer", "pause_set", "pause_clear",
+                                       "pause_long", "pause_drain", "pause_registers", "pause_core_reset", "pause_ahb_reset",
+                                       "pause_flush", "pause_first_access"};
   int seed = 1;
   bit checking = 0;                       // outputs are judged once a reset has acted
   int rst_low_cycles = 0;
@@ -322,6 +325,7 @@
     sample_doorbell();
     sample_consume();
     sample_answer();
+    sample_pause();
     sample_host();
 
     drive_doorbell();
@@ -738,6 +742,28 @@
     return reads_of_queue.exists(queue) ? reads_of_queue[queue] : 0;
   endfunction
 
+  // HOST READ PAUSE
+  // A CTRL write is handed to the model when it starts and again at the first clk edge after the
+  // master sees it complete, so that the read presented at that moment is the one the pins show in
+  // the cycle of the completion.
+  bit pause_done_pending = 0;
+  realtime pause_done_time;
+  bit [31:0] pause_done_data;
+  bit pause_done_error;
+  int valid_high_cycles = 0;
+  int valid_low_cycles = 0;
+
+  function automatic void sample_pause();
+    if (rdreq_valid === 1'b1) valid_high_cycles++;
+    else valid_low_cycles++;
+    if (pause_done_pending && $realtime > pause_done_time) begin
+      model.ctrl_write_done(pause_done_data, pause_done_error, rdreq_valid === 1'b1, rdreq_addr, rdreq_tag);
+      pause_done_pending = 0;
+    end
+    if (rst_n && rst_high_cycles == 0) model.core_reset_released();
+    if (checking && !model.pause_cycle(rdreq_valid === 1'b1, rdreq_ready, rdreq_addr, rdreq_tag)) fail(model.message);
+  endfunction
+
   // Progress lines with +verbose
   always @(posedge clk) begin
     if (verbose && cycle % 2000 == 0) begin
@@ -819,7 +845,12 @@
   endtask
 
   // Address phase driven from a falling edge of hclk; it is taken at the next rising edge with ahb_readyout high
+  bit [15:0] ahb_address_now;
+  bit ahb_write_now;
+
   function automatic void ahb_drive_address(bit write, bit [15:0] address, bit [2:0] size);
+    ahb_address_now = address;
+    ahb_write_now = write;
     ahb_sel = 1;
     ahb_trans = 2'b10;
     ahb_addr = address;
@@ -830,6 +861,9 @@
   endfunction
 
   task automatic ahb_finish(bit write, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
+    bit ctrl_write;
+    ctrl_write = write && ahb_write_now && ahb_address_now == REG_CTRL;
+    if (ctrl_write) model.ctrl_write_issued(wdata);
     while (!ahb_readyout && !ahb_abort) @(negedge hclk);
     @(negedge hclk);
     ahb_sel = chance(50);
@@ -839,6 +873,12 @@
     while (!ahb_readyout && !ahb_abort) @(negedge hclk);
     rdata = ahb_rdata;
     error = ahb_resp;
+    if (ctrl_write && !ahb_abort) begin
+      pause_done_pending = 1;
+      pause_done_time = $realtime;
+      pause_done_data = wdata;
+      pause_done_error = error;
+    end
     @(negedge hclk);
     ahb_sel = 0;
   endtask
@@ -1225,6 +1265,7 @@
   `include "wqe_tb_tests.svh"
   `include "wqe_tb_bank_tests.svh"
   `include "wqe_tb_fetch_tests.svh"
+  `include "wqe_tb_pause_tests.svh"
 
   initial begin
     model = new();
@@ -1420,6 +1461,69 @@
     test_now = "";
   end
 
+  initial begin
+    while (test_now != "pause_set") @(posedge clk);
+    seed_process(0);
+    test_pause_set();
+    test_now = "";
+  end
+
+  initial begin
+    while (test_now != "pause_clear") @(posedge clk);
+    seed_process(0);
+    test_pause_clear();
+    test_now = "";
+  end
+
+  initial begin
+    while (test_now != "pause_long") @(posedge clk);
+    seed_process(0);
+    test_pause_long();
+    test_now = "";
+  end
+
+  initial begin
+    while (test_now != "pause_drain") @(posedge clk);
+    seed_process(0);
+    test_pause_drain();
+    test_now = "";
+  end
+
+  initial begin
+    while (test_now != "pause_registers") @(posedge clk);
+    seed_process(0);
+    test_pause_registers();
+    test_now = "";
+  end
+
+  initial begin
+    while (test_now != "pause_core_reset") @(posedge clk);
+    seed_process(0);
+    test_pause_core_reset();
+    test_now = "";
+  end
+
+  initial begin
+    while (test_now != "pause_ahb_reset") @(posedge clk);
+    seed_process(0);
+    test_pause_ahb_reset();
+    test_now = "";
+  end
+
+  initial begin
+    while (test_now != "pause_flush") @(posedge clk);
+    seed_process(0);
+    test_pause_flush();
+    test_now = "";
+  end
+
+  initial begin
+    while (test_now != "pause_first_access") @(posedge clk);
+    seed_process(0);
+    test_pause_first_access();
+    test_now = "";
+  end
+
   task automatic finish();
     clocks(20);
     if (reads_outstanding != 0 && !host_hold) wait_reads_done();
@@ -1427,6 +1531,7 @@
     figure_int("cycles", cycle);
     $display("answers %0d, hits %0d, not-ready %0d, lines %0d, host reads %0d, doorbells %0d",
              model.answers, hits_seen, not_ready_seen, lines_seen, reads_accepted, doorbells_accepted);
+    $display("pause rule judged in %0d cycles", model.pause_cycles);
     if (errors == 0 && model.errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL");
     $finish;
diff -ruN a/tb/wqe_tb_pause_tests.svh b/tb/wqe_tb_pause_tests.svh
--- a/tb/wqe_tb_pause_tests.svh
+++ b/tb/wqe_tb_pause_tests.svh
@@ -0,0 +1,711 @@
+  // HOST READ PAUSE
+  // Every run checks the pause rule in sample_pause, so the tests below only set up the cases.
+  localparam int SWEEP_FIRST = -4;
+  localparam int SWEEP_LAST = 24;
+  localparam int DOORBELL_FIRST = -20;    // a doorbell reaches the port about 27 cycles after it is offered
+  localparam int DOORBELL_LAST = -4;
+  localparam int PHASES = 5;              // clk and hclk edges line up again every 5 clk cycles
+  localparam int SWEEP_TRIP = 60;
+  localparam int PAUSE_LONG_CYCLES = 3000;
+  localparam int EVENT_READY = 0;
+  localparam int EVENT_DOORBELL = 1;
+  localparam bit [43:0] HIGH_BASE = 44'hFFFF_0000000;  // host address bits 51:36, which other rings leave at 0
+
+  // A queue that no earlier test of the run configured
+  function automatic int fresh_queue(int from);
+    for (int k = 0; k < NUM_QUEUES; k++) begin
+      int q = (from + k) % NUM_QUEUES;
+      if (!posted.exists(q)) return q;
+    end
+    return -1;
+  endfunction
+
+  // The sweeps' rings sit high, so that every address bit passes the skid entry as 1 in some read
+  task automatic configure_high(int queue);
+    configure(queue, 8, 64, 16'h0000, 0);
+    set_base(queue, model.queues[queue].base | HIGH_BASE);
+    enable_queue(queue);
+  endtask
+
+  function automatic void pause_quiet();
+    rdreq_ready_pct = 100;
+    host_hold = 0;
+    host_extra_delay = 0;
+    host_reverse = 0;
+    host_read_gap = 0;
+    held_queue.delete();
+    held_beat_queue = -1;
+    held_beat_all = 0;
+    auto_consume = 0;
+    random_consume_pct = 0;
+    active.delete();
+    model.victims_possible = 1;
+  endfunction
+
+  // Bits 31:1 of CTRL ignore writes, so they carry random values
+  task automatic pause_write(bit value);
+    reg_write(REG_CTRL, {31'($urandom), value});
+  endtask
+
+  task automatic ctrl_expect();
+    reg_expect(REG_CTRL, model.ctrl_value());
+  endtask
+
+  // STATUS against the model. Bit 1 is judged only where PAUSE_RD and rdreq_valid kept one value
+  // through the whole access, since the bench cannot see the cycle in which it is sampled.
+  int status_paused_seen = 0;
+
+  task automatic status_expect();
+    bit [31:0] value;
+    bit [31:0] expected;
+    bit [31:0] mask;
+    int high;
+    int low;
+    bit paused;
+    high = valid_high_cycles;
+    low = valid_low_cycles;
+    paused = model.pause_rd;
+    reg_read(REG_STATUS, value);
+    high = valid_high_cycles - high;
+    low = valid_low_cycles - low;
+    mask = 32'hFFFF_FFFF;
+    if (paused != model.pause_rd || (high > 0 && low > 0)) mask[1] = 0;
+    expected = model.status_value(high > 0);
+    if ((value & mask) != (expected & mask)) fail($sformatf("STATUS reads %h, expected %h (mask %h) with PAUSE_RD %0d", value, expected, mask, model.pause_rd));
+    if (mask[1] && expected[1]) status_paused_seen++;
+  endtask
+
+  task automatic status_paused_expect(string where);
+    int judged;
+    judged = status_paused_seen;
+    status_expect();
+    if (status_paused_seen == judged) fail($sformatf("%s: STATUS[1] not judged as 1 while paused with no read presented", where));
+  endtask
+
+  task automatic wait_presented(int limit_cycles = 1000);
+    int limit;
+    limit = cycle + limit_cycles;
+    while (rdreq_valid !== 1'b1 && cycle < limit) @(posedge clk);
+    if (rdreq_valid !== 1'b1) fail("no host read presented");
+  endtask
+
+  task automatic pause_event(int kind, int queue);
+    if (kind == EVENT_READY) rdreq_ready_pct = 100;
+    else void'(post(queue, 4, MIX_ANY));
+  endtask
+
+  task automatic align_phase(int phase);
+    while (cycle % PHASES != phase) @(posedge clk);
+  endtask
+
+  // A CTRL write and a traffic event offset cycles after the write is handed to the master, or before
+  // it where offset is negative
+  task automatic write_with_event(bit value, int offset, int kind, int queue);
+    side_done = 0;
+    fork
+      begin
+        if (offset < 0) clocks(-offset);
+        pause_write(value);
+        side_done = 1;
+      end
+    join_none
+    if (offset > 0) clocks(offset);
+    pause_event(kind, queue);
+    wait_side();
+  endtask
+
+  // PAUSE SET IN TRAFFIC
+  // The bench cannot see the core edge W of the write, so the offset between the write and the traffic
+  // is swept over the write's whole latency. With rdreq_ready low, three reads wait in the pin register,
+  // the skid entry and the fetch partition, and rdreq_ready rises at the swept offset, so W falls while
+  // the pin register is held, as the skid entry drains into it, and as the port takes the third read
+  // with its pin register free. With rdreq_ready high, a doorbell at the swept offset brings a read to
+  // the port at W. The reads of one queue must come out in ring order after the pause.
+  task automatic test_pause_set();
+    int queue;
+    int saved_trip;
+    int reads_before;
+    pause_quiet();
+    saved_trip = host_round_trip;
+    host_round_trip = SWEEP_TRIP;
+    queue = fresh_queue(700);
+    configure_high(queue);
+
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      reads_before = reads_of(queue);
+      rdreq_ready_pct = 0;
+      void'(post(queue, 12, MIX_ANY));
+      wait_doorbells();
+      wait_presented();
+      clocks(40);
+      write_with_event(1, offset, EVENT_READY, queue);
+      clocks(30);
+      status_expect();
+      pause_write(0);
+      drain(queue);
+      if (reads_of(queue) - reads_before < 3) fail($sformatf("ready offset %0d: %0d reads for three groups", offset, reads_of(queue) - reads_before));
+    end
+
+    for (int offset = DOORBELL_FIRST; offset <= DOORBELL_LAST; offset++) begin
+      for (int phase = 0; phase < PHASES; phase++) begin
+        reads_before = reads_of(queue);
+        align_phase(phase);
+        write_with_event(1, offset, EVENT_DOORBELL, queue);
+        clocks(40);
+        pause_write(0);
+        drain(queue);
+        if (reads_of(queue) == reads_before) fail($sformatf("doorbell offset %0d phase %0d: no read for the posted group", offset, phase));
+      end
+    end
+    host_round_trip = saved_trip;
+    check_pointers(queue, 1);
+  endtask
+
+  // PAUSE CLEARED IN TRAFFIC
+  // The pause holds one read presented with rdreq_ready low. A doorbell at the swept offset from the
+  // clearing write brings the next read to the port at the clear's edge C, where the port takes it into
+  // the skid entry. Then three reads wait, and rdreq_ready rises at the swept offset, so the pin
+  // register is freed at C with the skid entry and the fetch partition full.
+  task automatic test_pause_clear();
+    int queue;
+    int saved_trip;
+    int reads_before;
+    pause_quiet();
+    saved_trip = host_round_trip;
+    host_round_trip = SWEEP_TRIP;
+    queue = fresh_queue(720);
+    configure_high(queue);
+
+    for (int offset = DOORBELL_FIRST; offset <= DOORBELL_LAST; offset++) begin
+      for (int phase = 0; phase < PHASES; phase++) begin
+        reads_before = reads_of(queue);
+        rdreq_ready_pct = 0;
+        void'(post(queue, 4, MIX_ANY));
+        wait_doorbells();
+        wait_presented();
+        clocks(20);
+        pause_write(1);
+        if (offset == DOORBELL_FIRST) status_expect();
+        align_phase(phase);
+        write_with_event(0, offset, EVENT_DOORBELL, queue);
+        clocks(20);
+        rdreq_ready_pct = 100;
+        drain(queue);
+        if (reads_of(queue) - reads_before < 2)
+          fail($sformatf("doorbell offset %0d phase %0d: %0d reads for two groups", offset, phase, reads_of(queue) - reads_before));
+      end
+    end
+
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      reads_before = reads_of(queue);
+      rdreq_ready_pct = 0;
+      void'(post(queue, 12, MIX_ANY));
+      wait_doorbells();
+      wait_presented();
+      clocks(40);
+      pause_write(1);
+      clocks(10);
+      write_with_event(0, offset, EVENT_READY, queue);
+      drain(queue);
+      if (reads_of(queue) - reads_before < 3) fail($sformatf("ready offset %0d: %0d reads for three groups", offset, reads_of(queue) - reads_before));
+    end
+    host_round_trip = saved_trip;
+    check_pointers(queue, 1);
+  endtask
+
+  // LONG PAUSE
+  // Reads stop for thousands of cycles while doorbells, completions of the reads already taken,
+  // credits and consumes go on. After the pause every queue is drained, and the model sees each
+  // descriptor exactly once and in ring order. No beat of a free tracker is sent in the pause, since
+  // the bench cannot tell which trackers the held reads own.
+  task automatic test_pause_long();
+    int queues[$];
+    int doorbells_before;
+    int pulses_before;
+    int hits_before;
+    int answers_before;
+    int reads_before;
+    int limit;
+    pause_quiet();
+    for (int k = 0; k < 8; k++) queues.push_back(fresh_queue(740 + 11 * k));
+    foreach (queues[k]) configure(queues[k], 10, 16);
+    active = queues;
+    auto_consume = 1;
+    feed_queues = queues;
+    feed_ahead = 32;
+    feed_chunk = 8;
+    feed_mix = MIX_ANY;
+    start_feeder();
+    clocks(1500);
+    stop_feeder();
+
+    pause_write(1);
+    doorbells_before = doorbells_accepted;
+    pulses_before = credit_pulses;
+    hits_before = hits_seen;
+    answers_before = model.answers;
+    reads_before = reads_accepted;
+    random_consume_pct = 5;
+    limit = cycle + PAUSE_LONG_CYCLES;
+    while (cycle < limit) begin
+      int q = queues[pick(0, queues.size() - 1)];
+      if (doorbell_fifo.size() < 2 && chance(5) && distance(model.queues[q].ci, posted[q]) < 400) void'(post(q, pick(1, 4), MIX_ANY));
+      @(posedge clk);
+    end
+    random_consume_pct = 0;
+    if (doorbells_accepted - doorbells_before < 50) fail($sformatf("only %0d doorbells taken in the pause", doorbells_accepted - doorbells_before));
+    if (hits_seen == hits_before) fail("no consume hit in the pause");
+    if (model.answers - answers_before < 100) fail($sformatf("only %0d consumes answered in the pause", model.answers - answers_before));
+    if (credit_pulses == pulses_before) fail("no completion credit returned in the pause");
+    if (reads_outstanding != 0) fail($sformatf("%0d reads still outstanding after %0d cycles of pause", reads_outstanding, PAUSE_LONG_CYCLES));
+    if (credits != FIFO_CREDITS) fail($sformatf("%0d credits held after the pause's completions, expected %0d", credits, FIFO_CREDITS));
+    if (reads_accepted - reads_before > 1) fail($sformatf("%0d reads taken in the pause", reads_accepted - reads_before));
+    ctrl_expect();
+    status_paused_expect("long pause");
+
+    pause_write(0);
+    ctrl_expect();
+    drain_all(queues);
+    auto_consume = 0;
+    foreach (queues[k]) check_pointers(queues[k], 1);
+  endtask
+
+  // PAUSES IN HEAVY TRAFFIC, THEN A DRAIN
+  // One queue holds a long backlog, so the reads that a pause holds in the port and in the fetch
+  // partition are consecutive groups of one ring, and any loss, duplicate or swap breaks the model's
+  // ring order. The pause is set and cleared at random times with rdreq_ready random, then every
+  // queue is drained and every beat sent must be delivered or dropped as the model allows.
+  task automatic test_pause_drain();
+    int backlog;
+    int other;
+    int queues[$];
+    bit [31:0] drops_before;
+    bit [31:0] drops;
+    int unallocated_before;
+    int uncertain_before;
+    int stray_before;
+    pause_quiet();
+    backlog = fresh_queue(780);
+    other = fresh_queue(backlog + 1);
+    queues = '{backlog, other};
+    configure(backlog, 10, 128);
+    configure(other, 8, 16);
+    reg_read(REG_CNT_DROP, drops_before);
+    unallocated_before = unallocated_beats;
+    uncertain_before = uncertain_beats;
+    stray_before = beats_dropped_sent;
+    void'(post(backlog, 400, MIX_ANY));
+    void'(post(other, 40, MIX_ANY));
+    rdreq_ready_pct = 60;
+    host_extra_delay = 100;
+    active = queues;
+    auto_consume = 1;
+    random_consume_pct = 10;
+    for (int k = 0; k < 12; k++) begin
+      clocks(pick(20, 200));
+      pause_write(1);
+      clocks(pick(0, 300));
+      if (chance(50)) status_expect();
+      pause_write(0);
+    end
+    random_consume_pct = 0;
+    drain_all(queues);
+    auto_consume = 0;
+    wait_reads_done();
+    foreach (queues[k]) check_pointers(queues[k], 1);
+    reg_read(REG_CNT_DROP, drops);
+    if (drops - drops_before < 32'(unallocated_beats - unallocated_before + beats_dropped_sent - stray_before)
+        || drops - drops_before > 32'(unallocated_beats - unallocated_before + beats_dropped_sent - stray_before + uncertain_beats - uncertain_before))
+      fail($sformatf("CNT_DROP rose by %0d, expected %0d to %0d", drops - drops_before,
+                     unallocated_beats - unallocated_before + beats_dropped_sent - stray_before,
+                     unallocated_beats - unallocated_before + beats_dropped_sent - stray_before + uncertain_beats - uncertain_before));
+    host_extra_delay = 0;
+    rdreq_ready_pct = 100;
+  endtask
+
+  // CTRL, STATUS AND ID
+  task automatic test_pause_registers();
+    int queue;
+    bit [15:0] unmapped[$];
+    pause_quiet();
+    unmapped = '{16'h0034, 16'h0038, 16'h003C, 16'h0070, 16'h00F0, 16'h0130, 16'h4030, 16'h7FF0};
+    reg_expect(REG_ID, ID_VALUE);
+    reg_write(REG_ID, 32'h0);
+    reg_expect(REG_ID, ID_VALUE);
+    reg_expect(REG_CTRL, 32'd0);
+    reg_expect(REG_STATUS, 32'd1);
+
+    // bits 31:1 read 0, and no other address reaches CTRL
+    reg_write(REG_CTRL, 32'hFFFF_FFFF);
+    reg_expect(REG_CTRL, 32'd1);
+    reg_expect(REG_STATUS, 32'd3);
+    foreach (unmapped[k]) begin
+      reg_write(unmapped[k], 32'h0);
+      reg_expect(unmapped[k], 32'd0);
+    end
+    reg_write(REG_STATUS, 32'h0);
+    reg_write(REG_ERROR, 32'h8000_0000);
+    reg_expect(REG_CTRL, 32'd1);
+    reg_write(REG_CTRL, 32'hFFFF_FFFE);
+    reg_expect(REG_CTRL, 32'd0);
+    reg_expect(REG_STATUS, 32'd1);
+    foreach (unmapped[k]) begin
+      reg_write(unmapped[k], 32'hFFFF_FFFF);
+      reg_expect(unmapped[k], 32'd0);
+    end
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    reg_write(REG_CNT_DOORBELL, 32'hFFFF_FFFF);
+    reg_expect(REG_CTRL, 32'd0);
+    reg_expect(REG_STATUS, 32'd1);
+    reg_expect(REG_ID, ID_VALUE);
+
+    // STATUS[1] stays 0 while a read is presented in the pause, and rises once it is taken
+    queue = fresh_queue(800);
+    configure(queue, 6, 16);
+    rdreq_ready_pct = 0;
+    void'(post(queue, 8, MIX_ANY));
+    wait_doorbells();
+    wait_presented();
+    clocks(20);
+    reg_expect(REG_STATUS, 32'd1);
+    pause_write(1);
+    ctrl_expect();
+    reg_expect(REG_STATUS, 32'd1);
+    rdreq_ready_pct = 100;
+    clocks(20);
+    reg_expect(REG_STATUS, 32'd3);
+    status_paused_expect("registers");
+    pause_write(1);
+    reg_expect(REG_CTRL, 32'd1);
+    clocks(100);
+    reg_expect(REG_STATUS, 32'd3);
+    pause_write(0);
+    reg_expect(REG_CTRL, 32'd0);
+    reg_expect(REG_STATUS, 32'd1, 32'hFFFF_FFFD);
+    drain(queue);
+    reg_expect(REG_STATUS, 32'd1);
+    check_pointers(queue, 1);
+  endtask
+
+  // CORE RESET ALONE
+  // As in test_core_reset, the bench's pending traffic is dropped with the reset
+  task automatic pause_core_reset_pulse(int low_cycles);
+    @(negedge clk);
+    rst_n = 0;
+    clocks(2);
+    auto_consume = 0;
+    random_consume_pct = 0;
+    consume_plan.delete();
+    consume_now.queue = -1;
+    doorbell_fifo.delete();
+    doorbell_presented = 0;
+    rdreq_ready_pct = 100;
+    clocks(low_cycles);
+  endtask
+
+  task automatic pause_core_reset_end();
+    @(negedge clk);
+    rst_n = 1;
+    clocks(1);
+    wait_credits();
+    hclocks(10);
+  endtask
+
+  // Software brings the queues back, which fetches again with no CTRL write unless a write after the
+  // reset set the pause
+  task automatic pause_queues_back(int queues[$]);
+    int reads_before;
+    int limit;
+    reads_before = reads_accepted;
+    foreach (queues[k]) reprogram(queues[k]);
+    foreach (queues[k]) void'(post(queues[k], 4, MIX_ANY));
+    if (model.pause_rd) begin
+      wait_doorbells();
+      clocks(400);
+      if (reads_accepted != reads_before) fail("host read taken in a pause set by the first access after a core reset");
+      status_paused_expect("pause set after a core reset");
+      pause_write(0);
+    end
+    limit = cycle + 2000;
+    while (reads_accepted == reads_before && cycle < limit) @(posedge clk);
+    if (reads_accepted == reads_before) fail("no host read after the core reset, so the pause outlived it");
+  endtask
+
+  // A pause holds reads in the block, with rdreq_ready high so that any read that rose would be taken,
+  // or low with a read kept presented. In the third round a queue also flushes on a held read, and the
+  // reset ends that flush. Between rst_n falling and the port's reset no read may rise, and the block
+  // must leave the reset with the pause off.
+  task automatic test_pause_core_reset();
+    int queues[$];
+    int flusher;
+    bit [31:0] value;
+    pause_quiet();
+    for (int k = 0; k < 6; k++) queues.push_back(fresh_queue(820 + 7 * k));
+    flusher = queues[0];
+    foreach (queues[k]) configure(queues[k], 8, 24);
+    for (int round = 0; round < 3; round++) begin
+      active = queues;
+      auto_consume = 1;
+      feed_queues = queues;
+      feed_ahead = 40;
+      feed_chunk = 8;
+      feed_mix = MIX_ANY;
+      start_feeder();
+      clocks(800);
+      if (round == 1) begin
+        rdreq_ready_pct = 0;
+        wait_presented();
+      end
+
+      // only the flusher's read is held in the third round, so that the port surely has it
+      if (round == 2) begin
+        stop_feeder();
+        drain_all(queues);
+      end
+      pause_write(1);
+      clocks(200 + 50 * round);
+      stop_feeder();
+      if (round == 2) void'(post(flusher, 4, MIX_ANY));
+      else foreach (queues[k]) void'(post(queues[k], 4, MIX_ANY));
+      wait_doorbells();
+      clocks(100);
+      if (round == 2) begin
+        start_disable(flusher);
+        clocks(200);
+        reg_read(queue_address(flusher, WORD_CTRL), value);
+        if (value[1:0] != 2'b10) fail($sformatf("queue %0d QCTRL %h in a pause with its read held, expected flushing", flusher, value));
+      end
+      ctrl_expect();
+
+      side_done = 0;
+      fork
+        begin
+          hclocks(8);
+          reg_read(REG_CTRL, value, 1);
+          reg_write(REG_CTRL, 32'h1, 1);
+          reg_read(REG_STATUS, value, 1);
+          side_done = 1;
+        end
+      join_none
+      pause_core_reset_pulse(40 + round);
+      wait_side();
+      pause_core_reset_end();
+      ctrl_expect();
+      reg_expect(REG_CTRL, 32'd0);
+      reg_expect(REG_STATUS, 32'd1);
+      if (round == 2) begin
+        reg_read(queue_address(flusher, WORD_CTRL), value);
+        if (value[1:0] != 2'b00) fail($sformatf("queue %0d QCTRL %h after the core reset, expected neither enabled nor flushing", flusher, value));
+      end
+      pause_queues_back(queues);
+      active = queues;
+      auto_consume = 1;
+      drain_all(queues);
+      auto_consume = 0;
+      foreach (queues[k]) check_pointers(queues[k], 1);
+    end
+  endtask
+
+  // AHB RESET ALONE
+  // The pause stays in force through an AHB reset in traffic, one that drops a CTRL read in its data
+  // phase included, and clears only on a write
+  task automatic pause_ahb_reset_pulse(bit with_read);
+    if (with_read) begin
+      side_done = 0;
+      fork
+        begin
+          bit [31:0] ignored;
+          bit ignored_error;
+          ahb_access(0, REG_CTRL, 32'd0, 3'b010, ignored, ignored_error);
+          side_done = 1;
+        end
+      join_none
+      hclocks(3);
+    end
+    @(negedge hclk);
+    ahb_abort = with_read;
+    hresetn = 0;
+    ahb_sel = 0;
+    ahb_trans = 2'b00;
+    if (with_read) wait_side();
+    repeat (10) @(negedge hclk);
+    ahb_abort = 0;
+    hresetn = 1;
+  endtask
+
+  task automatic test_pause_ahb_reset();
+    int queues[$];
+    int reads_before;
+    pause_quiet();
+    for (int k = 0; k < 6; k++) queues.push_back(fresh_queue(860 + 5 * k));
+    foreach (queues[k]) configure(queues[k], 8, 24);
+    active = queues;
+    auto_consume = 1;
+    feed_queues = queues;
+    feed_ahead = 40;
+    feed_chunk = 8;
+    feed_mix = MIX_ANY;
+    start_feeder();
+    clocks(1000);
+    pause_write(1);
+    reads_before = reads_accepted;
+    clocks(100);
+    pause_ahb_reset_pulse(1);
+    hclocks(8);
+    ctrl_expect();
+    reg_expect(REG_CTRL, 32'd1);
+    clocks(300);
+    pause_ahb_reset_pulse(0);
+    clocks(300);
+    status_paused_expect("AHB reset");
+    ctrl_expect();
+    if (reads_accepted - reads_before > 1) fail($sformatf("%0d reads taken in a pause through AHB resets", reads_accepted - reads_before));
+    pause_write(0);
+    clocks(500);
+    stop_feeder();
+    if (reads_accepted - reads_before < 2) fail("no reads after the pause that outlived the AHB resets was cleared");
+    drain_all(queues);
+    auto_consume = 0;
+    foreach (queues[k]) check_pointers(queues[k], 1);
+  endtask
+
+  // FLUSH OF A QUEUE WITH A HELD READ
+  // The queue's read reaches the port in the pause and is held there, so its flush must go on until
+  // the pause ends, while another queue's consumes hit. The queue then comes back on a new ring at the
+  // same indices, where a line that the flush left behind would hit with old data.
+  task automatic test_pause_flush();
+    int queue;
+    int neighbour;
+    int reads_before;
+    bit [31:0] value;
+    pause_quiet();
+    queue = fresh_queue(900);
+    neighbour = fresh_queue(queue + 13);
+    configure(queue, 5, 16);
+    configure(neighbour, 5, 16);
+    void'(post(neighbour, 16, MIX_SINGLE));
+    wait_fetched(neighbour);
+
+    pause_write(1);
+    reads_before = reads_of(queue);
+    void'(post(queue, 4, MIX_ANY));
+    wait_doorbells();
+    clocks(200);
+    start_disable(queue);
+    for (int k = 0; k < 8; k++) begin
+      clocks(100);
+      void'(plan_consume(neighbour));
+      reg_read(queue_address(queue, WORD_CTRL), value);
+      if (value[1:0] != 2'b10) fail($sformatf("queue %0d QCTRL %h in a pause with its read held, expected flushing", queue, value));
+    end
+    if (reads_of(queue) != reads_before) fail("read of the flushing queue taken in the pause");
+    if (model.queues[neighbour].ci == 16'd0) fail($sformatf("no consume of queue %0d hit in the pause", neighbour));
+    status_paused_expect("flush");
+
+    pause_write(0);
+    wait_flushed(queue);
+    if (reads_of(queue) != reads_before + 1) fail($sformatf("%0d reads of the flushed queue after the pause, expected 1", reads_of(queue) - reads_before));
+    wait_reads_done();
+    check_pointers(queue, 0);
+    reg_read(queue_address(queue, WORD_PTR), value);
+    if (value[31:16] != model.queues[queue].ci) fail($sformatf("FI %h after the flush, CI %h", value[31:16], model.queues[queue].ci));
+    configure(queue, 5, 16, model.queues[queue].ci);
+    void'(post(queue, 8, MIX_ANY));
+    drain(queue);
+    check_pointers(queue, 1);
+    drain(neighbour);
+    check_pointers(neighbour, 1);
+  endtask
+
+  // FIRST ACCESS AFTER EACH RESET
+  // In a pause, the first AHB access after an AHB reset reads CTRL, and after a second AHB reset the
+  // first access clears the pause, while a doorbell and a consume go in the first cycle too. After a
+  // pause, the first access after a core reset reads CTRL, and after a second core reset it writes the
+  // pause, with a doorbell and a consume offered in the first cycle with ready high. Such an access may
+  // still meet the core in reset, so ERROR or OKAY may come back, and CTRL must agree.
+  task automatic pause_ahb_reset_first(bit write, bit [31:0] wdata, int queue, output bit [31:0] data, output bit error,
+                                      output int serial);
+    @(negedge hclk);
+    hresetn = 0;
+    repeat (6) @(negedge hclk);
+    void'(post(queue, 4, MIX_SINGLE));
+    serial = plan_consume(queue);
+    hresetn = 1;
+    ahb_drive_address(write, REG_CTRL, 3'b010);
+    ahb_finish(write, wdata, data, error);
+  endtask
+
+  task automatic pause_core_reset_first(bit write, bit [31:0] wdata, int queues[$], output bit [31:0] data, output bit error);
+    int serial;
+    pause_core_reset_pulse(40);
+    ring_doorbell(queues[1]);
+    serial = plan_consume(queues[0]);
+    @(negedge clk);
+    rst_n = 1;
+    @(negedge hclk);
+    ahb_drive_address(write, REG_CTRL, 3'b010);
+    ahb_finish(write, wdata, data, error);
+    $display("%0d: first %0s of CTRL after the core reset: %0s", cycle, write ? "write" : "read", error ? "ERROR" : "OKAY");
+    wait_credits();
+    wait_consumes();
+    if (!outcome.exists(serial) || outcome[serial] != "N") fail("consume in the first cycle after the core reset not answered not-ready");
+    wait_doorbells();
+    hclocks(10);
+    ctrl_expect();
+  endtask
+
+  task automatic test_pause_first_access();
+    int held;
+    int polled;
+    int queues[$];
+    int reads_before;
+    int serial;
+    int limit;
+    bit [31:0] data;
+    bit error;
+    pause_quiet();
+    held = fresh_queue(940);
+    polled = fresh_queue(held + 1);
+    queues = '{held, polled};
+    configure(held, 6, 16);
+    configure(polled, 6, 16);
+    void'(post(polled, 8, MIX_SINGLE));
+    wait_fetched(polled);
+
+    // in a pause, after AHB resets
+    pause_write(1);
+    reads_before = reads_of(held);
+    void'(post(held, 4, MIX_ANY));
+    wait_doorbells();
+    clocks(100);
+    pause_ahb_reset_first(0, 32'd0, polled, data, error, serial);
+    if (error || data != 32'd1) fail($sformatf("CTRL read first after an AHB reset in a pause: %s, %h", error ? "ERROR" : "OKAY", data));
+    wait_consumes();
+    if (outcome[serial] != "H") fail($sformatf("consume of a resident line in the first cycle after an AHB reset answered %c", outcome[serial]));
+    clocks(200);
+    status_paused_expect("first access after an AHB reset");
+    if (reads_of(held) != reads_before) fail("read taken in a pause through an AHB reset");
+    pause_ahb_reset_first(1, 32'hFFFF_FFFE, polled, data, error, serial);
+    if (error) fail("CTRL write first after an AHB reset answered ERROR");
+    limit = cycle + 1000;
+    while (reads_of(held) == reads_before && cycle < limit) @(posedge clk);
+    if (reads_of(held) == reads_before) fail("no read after the first access after an AHB reset cleared the pause");
+    ctrl_expect();
+    drain(held);
+    drain(polled);
+
+    // after a pause, after core resets
+    pause_write(1);
+    void'(post(held, 4, MIX_ANY));
+    wait_doorbells();
+    clocks(100);
+    pause_core_reset_first(0, 32'd0, queues, data, error);
+    if (!error && data != 32'd0) fail($sformatf("CTRL reads %h first after a core reset", data));
+    pause_queues_back(queues);
+    drain_all(queues);
+
+    pause_core_reset_first(1, 32'h0000_0001, queues, data, error);
+    pause_queues_back(queues);
+    drain_all(queues);
+    foreach (queues[k]) check_pointers(queues[k], 1);
+  endtask
diff -ruN a/tb/wqe_tb_tests.svh b/tb/wqe_tb_tests.svh
--- a/tb/wqe_tb_tests.svh
+++ b/tb/wqe_tb_tests.svh
@@ -1024,8 +1024,8 @@
     reg_expect(REG_STATUS, 32'd1);
     reg_expect(REG_ERROR, 32'd0);
     reg_expect(16'h000C, 32'd0);
-    reg_write(16'h0030, 32'hFFFF_FFFF);
-    reg_expect(16'h0030, 32'd0);
+    reg_write(16'h0034, 32'hFFFF_FFFF);
+    reg_expect(16'h0034, 32'd0);
     reg_write(16'h7FFC, 32'h1234_5678);
     reg_expect(16'h7FFC, 32'd0);
     reg_write(REG_ID, 32'h0);
