  // COMMON STEPS
  function automatic void write_descriptor(int queue, int extra);
    bit [15:0] index;
    index = posted[queue];
    model.write_line(queue, index, make_line(queue, index, extra, 1));
    for (int k = 1; k <= extra; k++) model.write_line(queue, index + 16'(k), make_line(queue, index + 16'(k), 0, 0));
    posted[queue] = index + 16'(extra + 1);
  endfunction

  // Wait until every posted line of the queue has come back from the host
  task automatic wait_fetched(int queue, int limit_cycles = 8000);
    int limit;
    limit = cycle + limit_cycles;
    wait_doorbells();
    while ((model.queues[queue].fi != model.queues[queue].pi || reads_outstanding > 0) && cycle < limit) @(posedge clk);
    if (model.queues[queue].fi != model.queues[queue].pi) fail($sformatf("queue %0d not fetched: FI %h PI %h", queue,
                                                                         model.queues[queue].fi, model.queues[queue].pi));
    clocks(model.settle + 8);
  endtask

  // Count of answers of the given requests that carried a line
  function automatic int lines_of(int serials[$]);
    int count;
    count = 0;
    foreach (serials[k]) if (outcome.exists(serials[k]) && (outcome[serials[k]] == "H" || outcome[serials[k]] == "L")) count++;
    return count;
  endfunction

  function automatic int counter_value(bit [31:0] value);
    return int'(value);
  endfunction

  // A side process started with fork sets side_done when it ends
  bit side_done = 1;

  task automatic wait_side();
    int limit;
    limit = cycle + 20000;
    while (!side_done && cycle < limit) @(posedge clk);
    if (!side_done) fail("side process did not end");
  endtask

  task automatic start_feeder();
    feeding = 1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeder();
    feeding = 0;
    clocks(2);
  endtask

  // WORKLOAD
  // Full-group fetch rate: 64 queues with rings of 1,024 lines and a credit of 64 start at a group
  // boundary and get whole 4-line descriptors in steps of 16 lines, so that at least 48 lines stay posted
  // beyond CI. The packet engine asks in every cycle for the next queue in round-robin order that has
  // posted lines. The host holds rdreq_ready high and sends the four beats of a read back to back, the
  // first a host round trip after it took the read. Reads taken are counted over FETCH_WINDOW cycles
  // that start FETCH_WARM_UP cycles after the first posts.
  localparam int FETCH_QUEUES = 64;
  localparam int FETCH_WARM_UP = 3000;
  localparam int FETCH_WINDOW = 24000;

  bit round_robin_asking = 0;

  task automatic round_robin_consumer(int queues[$]);
    int turn;
    turn = 0;
    while (round_robin_asking) begin
      if (consume_plan.size() < 2) begin
        for (int k = 0; k < queues.size(); k++) begin
          int q = queues[(turn + k) % queues.size()];
          if (model.queues[q].pi != model.queues[q].ci) begin
            void'(plan_consume(q));
            turn = (turn + k + 1) % queues.size();
            break;
          end
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic test_workload();
    int queues[$];
    int burst_queue;
    int burst[$];
    int reads_before;
    real hit_rate;
    for (int k = 0; k < FETCH_QUEUES; k++) queues.push_back((k * 21 + 2) % NUM_QUEUES);
    foreach (queues[k]) configure(queues[k], 10, 64, 16'($urandom) & 16'hFFFC);
    burst_queue = 1001;
    configure(burst_queue, 10, 512, 16'h0100);

    // sustained fetch of full groups
    host_in_order = 1;
    feed_queues = queues;
    feed_ahead = 64;
    feed_chunk = 16;
    feed_mix = MIX_LONG;
    start_feeder();
    round_robin_asking = 1;
    fork
      round_robin_consumer(queues);
    join_none
    clocks(FETCH_WARM_UP);
    reads_before = reads_accepted;
    idle_sum = 0;
    idle_count = 0;
    idle_measure = 1;
    clocks(FETCH_WINDOW);
    idle_measure = 0;
    figure("fetch_bytes_per_cycle", real'(reads_accepted - reads_before) * 256.0 / real'(FETCH_WINDOW));
    $display("%0d: %0d reads taken in %0d cycles, a tracker taken again %0.1f cycles after its last beat on average (%0d reads)",
             cycle, reads_accepted - reads_before, FETCH_WINDOW, (idle_count > 0) ? real'(idle_sum) / real'(idle_count) : 0.0, idle_count);
    round_robin_asking = 0;
    stop_feeder();
    drain_all(queues);
    host_in_order = 0;

    // hit burst on one queue with every line resident
    void'(post(burst_queue, 480, MIX_ANY));
    wait_fetched(burst_queue);
    model.set_strict(burst_queue, cycle);
    for (int k = 0; k < 400; k++) burst.push_back(plan_consume(burst_queue));
    wait_consumes();
    model.set_strict(-1, 0);
    hit_rate = real'(lines_of(burst)) / 400.0;
    figure("hit_lines_per_cycle", hit_rate);
    drain(burst_queue);

    figure_int("host_reads_outstanding_max", outstanding_max);
  endtask

  // ONE LINE PER DOORBELL
  task automatic test_one_line();
    int queues[$];
    real rate;
    for (int k = 0; k < 64; k++) queues.push_back((k * 37 + 5) % 1024);
    foreach (queues[k]) configure(queues[k], 6, 8);
    active = queues;
    auto_consume = 1;
    feed_queues = queues;
    feed_ahead = 2;
    feed_chunk = 1;
    feed_mix = MIX_SINGLE;
    start_feeder();
    clocks(1500);
    window_open();
    clocks(5000);
    rate = window_rate();
    figure("one_line_bytes_per_cycle", rate);
    stop_feeder();
    drain_all(queues);
  endtask

  // STREAM (one queue every cycle, then two interleaved)
  task automatic test_stream();
    int queue;
    int first;
    int second;
    int burst[$];
    int pair[$];
    int limit;
    queue = 6;
    configure(queue, 8, 64);

    // through misses while the fetch runs behind and ahead
    feed_queues = '{queue};
    feed_ahead = 64;
    feed_chunk = 12;
    feed_mix = MIX_ANY;
    start_feeder();
    model.live_queues.delete();
    model.live_queues[queue] = 1;
    model.live_gap = 8;
    model.live_check = 1;
    limit = cycle + 4000;
    while (cycle < limit) begin
      if (consume_plan.size() < 4) void'(plan_consume(queue));
      @(posedge clk);
    end
    stop_feeder();
    wait_consumes();
    model.live_check = 0;

    drain(queue);

    // every line resident and no other traffic: one line in every cycle
    queue = 7;
    configure(queue, 9, 256);
    void'(post(queue, 200, MIX_ANY));
    wait_fetched(queue);
    model.set_strict(queue, cycle);
    for (int k = 0; k < 120; k++) burst.push_back(plan_consume(queue));
    wait_consumes();
    model.set_strict(-1, 0);
    if (lines_of(burst) != 120) fail($sformatf("queue %0d polled every cycle delivered %0d lines in 120 answers", queue, lines_of(burst)));
    drain(queue);

    // two queues alternating, then in pairs; their groups never share a set
    first = 9;
    second = 41;
    configure(first, 8, 128);
    configure(second, 8, 128);
    void'(post(first, 120, MIX_ANY));
    void'(post(second, 120, MIX_ANY));
    wait_fetched(first);
    wait_fetched(second);
    model.live_queues.delete();
    model.live_queues[first] = 1;
    model.live_queues[second] = 1;
    model.live_check = 1;
    for (int k = 0; k < 100; k++) pair.push_back(plan_consume((k % 2 == 0) ? first : second));
    for (int k = 0; k < 80; k++) pair.push_back(plan_consume((k % 4 < 2) ? first : second));
    wait_consumes();
    model.live_check = 0;
    figure("interleaved_lines_per_cycle", real'(lines_of(pair)) / 180.0);
    drain(first);
    drain(second);
    check_pointers(queue, 1);
    check_pointers(first, 1);
  endtask

  // CREDIT
  task automatic test_credit();
    int queue;
    int reads_before;
    bit [31:0] value;
    queue = 12;
    configure(queue, 6, 2);
    reg_expect(queue_address(queue, WORD_CREDIT), 32'd4, 32'h0000_ffff);

    // four lines fill the credit
    write_descriptor(queue, 0);
    write_descriptor(queue, 1);
    write_descriptor(queue, 0);
    ring_doorbell(queue);
    wait_fetched(queue);
    check_pointers(queue, 1);

    // a doorbell beyond the credit fetches nothing
    write_descriptor(queue, 3);
    ring_doorbell(queue);
    wait_doorbells();
    reads_before = reads_of(queue);
    clocks(1500);
    if (reads_of(queue) != reads_before) fail("read issued beyond the credit");
    check_pointers(queue, 1);

    // one consume leaves too little credit, the rest re-arms the queue
    void'(plan_consume(queue));
    wait_consumes();
    clocks(800);
    if (reads_of(queue) != reads_before) fail("read issued with 3 lines held, 4 wanted and a credit of 4");
    if (model.queues[queue].ci != 16'd1) fail("first line of the credit test not consumed");
    for (int k = 0; k < 6; k++) void'(plan_consume(queue));
    wait_consumes();
    wait_fetched(queue);
    if (reads_of(queue) != reads_before + 1) fail("no refetch after the consumes returned the credit");
    drain(queue);
    check_pointers(queue, 1);

    // credit 6: the second group waits for two lines of credit
    disable_queue(queue);
    configure(queue, 6, 6, 16'h0040);
    reg_expect(queue_address(queue, WORD_CREDIT), 32'd6, 32'h0000_ffff);
    void'(post(queue, 8, MIX_SINGLE));
    wait_doorbells();
    clocks(1500);
    check_pointers(queue, 0);
    reg_read(queue_address(queue, WORD_PTR), value);
    if (value[31:16] != 16'h0044) fail($sformatf("credit 6: FI %h, expected 0044", value[31:16]));
    void'(plan_consume(queue));
    wait_consumes();
    clocks(800);
    reg_read(queue_address(queue, WORD_PTR), value);
    if (value[31:16] != 16'h0044) fail($sformatf("credit 6: FI %h after one consume, expected 0044", value[31:16]));
    void'(plan_consume(queue));
    wait_consumes();
    wait_fetched(queue);
    drain(queue);

    // larger credits progress too
    disable_queue(queue);
    configure(queue, 6, 0, 16'h0100);
    reg_expect(queue_address(queue, WORD_CREDIT), 32'd4, 32'h0000_ffff);
    for (int k = 0; k < 6; k++) begin
      void'(post(queue, 4, MIX_ANY));
      drain(queue);
    end
  endtask

  // ROTATE OVER ONE POINTER MACRO
  task automatic test_rotate();
    int queues[$];
    int rotation[$];
    int reads_before;
    int doorbells_before;
    int lines_before;
    int limit;
    int start;
    bit [31:0] displaced;
    for (int k = 0; k < 20; k++) queues.push_back(4 * (k * 11 % 64) + 1);
    foreach (queues[k]) configure(queues[k], 6, 8);
    foreach (queues[k]) void'(post(queues[k], 8, MIX_SINGLE));
    foreach (queues[k]) wait_fetched(queues[k]);

    feed_queues = queues;
    feed_ahead = 8;
    feed_chunk = 2;
    feed_mix = MIX_SINGLE;
    start_feeder();
    reads_before = reads_accepted;
    doorbells_before = doorbells_accepted;
    lines_before = lines_seen;
    doorbell_wait_max = 0;
    start = cycle;
    limit = cycle + 3000;
    while (cycle < limit) begin
      if (consume_plan.size() < 4) rotation.push_back(plan_consume(queues[rotation.size() % queues.size()]));
      @(posedge clk);
    end
    figure("rotate_lines_per_cycle", real'(lines_seen - lines_before) / real'(cycle - start));
    stop_feeder();
    wait_consumes();
    if (reads_accepted - reads_before < 40) fail($sformatf("only %0d host reads while rotating", reads_accepted - reads_before));
    if (doorbells_accepted - doorbells_before < 40) fail($sformatf("only %0d doorbells taken while rotating", doorbells_accepted - doorbells_before));
    if (doorbell_wait_max > 100) fail($sformatf("a doorbell waited %0d cycles while consumes rotated", doorbell_wait_max));
    figure_int("rotate_doorbell_wait_max", doorbell_wait_max);
    reg_read(REG_CNT_PTR_DISPLACED, displaced);
    figure_int("rotate_ptr_displaced", counter_value(displaced));
    registers_against_consumes(queues);
    drain_all(queues);
  endtask

  // REGISTER ACCESS AGAINST ROTATING CONSUMES
  // Consumes rotate with random gaps while the rows of a disabled queue of the same pointer macro are
  // written and read back, and the rotating queues' QCTRL is read, so each access waits a varying
  // number of cycles for the macro.
  task automatic registers_against_consumes(int queues[$]);
    int spare;
    int limit;
    spare = 4 * 100 + 1;
    configure(spare, 6, 8, 16'h0000, 0);
    side_done = 0;
    fork
      begin
        for (int k = 0; k < 24; k++) begin
          bit [31:0] value;
          bit [31:0] credit;
          value = $urandom;
          credit = 32'(pick(4, 60000));
          reg_write(queue_address(spare, WORD_BASE_LO), value);
          reg_expect(queue_address(spare, WORD_BASE_LO), value);
          reg_write(queue_address(spare, WORD_CREDIT), credit);
          reg_expect(queue_address(spare, WORD_CREDIT), credit, 32'h0000_ffff);
          reg_expect(queue_address(queues[k % queues.size()], WORD_CTRL), 32'd1, 32'h0000_0003);
        end
        side_done = 1;
      end
    join_none
    limit = cycle + 20000;
    while (!side_done && cycle < limit) begin
      if (consume_plan.size() < 4) void'(plan_consume(chance(70) ? queues[pick(0, queues.size() - 1)] : -1));
      @(posedge clk);
    end
    wait_side();
    wait_consumes();
  endtask

  // 16-BIT INDEX WRAP
  task automatic test_wrap();
    int big_ring;
    int short_ring;
    int third;
    bit [31:0] value;
    big_ring = 33;
    short_ring = 34;
    third = 35;

    // 32,768 entries, FI = 0xFFF8 and PI = 0x0002
    configure(big_ring, 15, 16, 16'hFFF8);
    write_descriptor(big_ring, 3);
    write_descriptor(big_ring, 1);
    write_descriptor(big_ring, 1);
    write_descriptor(big_ring, 1);
    ring_doorbell(big_ring);
    wait_fetched(big_ring);
    check_pointers(big_ring, 1);
    drain(big_ring);
    check_pointers(big_ring, 1);

    // 4 entries, FI = 0xFFFC and PI = 0xFFFE
    configure(short_ring, 2, 4, 16'hFFFC);
    write_descriptor(short_ring, 1);
    ring_doorbell(short_ring);
    wait_fetched(short_ring);
    reg_read(queue_address(short_ring, WORD_PTR), value);
    if (value != 32'hFFFE_FFFE) fail($sformatf("ring of 4: QPTR %h, expected FFFEFFFE", value));
    drain(short_ring);
    for (int k = 0; k < 40; k++) begin
      void'(post(short_ring, pick(1, ring_room(short_ring)), MIX_ANY));
      if (chance(50)) wait_fetched(short_ring);
      if (chance(30)) check_pointers(short_ring, 0);
      drain(short_ring);
    end
    check_pointers(short_ring, 1);

    // sustained traffic across the wrap
    configure(third, 15, 64, 16'hFFC0);
    configure(big_ring + 64, 2, 4, 16'hFFF8);
    active = '{third, big_ring + 64};
    auto_consume = 1;
    feed_queues = active;
    feed_ahead = 4;
    feed_chunk = 4;
    feed_mix = MIX_ANY;
    start_feeder();
    clocks(2500);
    feed_ahead = 48;
    clocks(1500);
    stop_feeder();
    drain_all(active);
    auto_consume = 0;
    if (model.queues[third].ci >= 16'hFFC0 || model.queues[big_ring + 64].ci >= 16'hFFF8) fail("wrap traffic did not cross index 0");
    check_pointers(third, 1);
    check_pointers(big_ring + 64, 1);
  endtask

  // CANCEL AND COMPLETION ORDER
  task automatic test_cancel();
    int first;
    int second;
    int third;
    int serial[3];
    bit [31:0] drops;
    bit [31:0] drops_before;
    first = 8;
    second = 13;
    third = 17;
    host_reverse = 1;
    configure(first, 4, 16);
    configure(second, 4, 16);
    configure(third, 4, 16);
    if (line_bank(10'(first), 0) != 0 || line_bank(10'(second), 0) != 1 || line_bank(10'(third), 0) != 1) fail("cancel test queues in the wrong banks");

    for (int round = 0; round < 3; round++) begin
      // R0 two lines in bank 0, R1 four lines in bank 1, R2 one line in bank 1
      if (round > 0) begin
        disable_queue(first);
        disable_queue(second);
        disable_queue(third);
        configure(first, 4, 16, 16'(64 * round));
        configure(second, 4, 16, 16'(64 * round));
        configure(third, 4, 16, 16'(64 * round));
      end
      write_descriptor(first, 1);
      write_descriptor(first, 1);
      write_descriptor(second, 3);
      write_descriptor(third, 0);
      write_descriptor(third, 0);
      write_descriptor(third, 1);
      ring_doorbell(first);
      ring_doorbell(second);
      ring_doorbell(third);
      wait_fetched(first);
      wait_fetched(second);
      wait_fetched(third);
      serial[0] = plan_consume(first);
      serial[1] = plan_consume(second);
      serial[2] = plan_consume(third);
      wait_consumes();
      if (outcome[serial[0]] != "H") fail($sformatf("round %0d: R0 (2-line hit in bank 0) answered %c", round, outcome[serial[0]]));
      if (outcome[serial[1]] != "L") fail($sformatf("round %0d: R1 in the continuation slot answered %c", round, outcome[serial[1]]));
      if (outcome[serial[2]] != "H") fail($sformatf("round %0d: R2 (1-line hit in bank 1 after the squashed R1) answered %c", round, outcome[serial[2]]));
      serial[1] = plan_consume(second);
      wait_consumes();
      if (outcome[serial[1]] != "H") fail($sformatf("round %0d: the squashed 4-line descriptor did not hit later", round));
      drain(first);
      drain(second);
      drain(third);
      host_reverse = (round == 0);
    end

    // two lookups in one bank, the first with extra lines
    write_descriptor(second, 2);
    write_descriptor(third, 0);
    ring_doorbell(second);
    ring_doorbell(third);
    wait_fetched(second);
    wait_fetched(third);
    if (line_bank(10'(second), model.queues[second].ci) == line_bank(10'(third), model.queues[third].ci)) begin
      serial[0] = plan_consume(second);
      serial[1] = plan_consume(third);
      wait_consumes();
      if (outcome[serial[0]] != "H") fail("3-line hit answered not-ready");
      if (outcome[serial[1]] != "L") fail("request in the continuation slot not answered not-ready with the line");
    end
    drain(second);
    drain(third);

    // beats in random order and interleaved, and beats of free trackers
    reg_read(REG_CNT_DROP, drops_before);
    host_reverse = 0;
    stray_beats = 3;
    clocks(40);
    if (stray_beats != 0) fail("stray beats not sent");
    begin
      int queues[$];
      for (int k = 0; k < 12; k++) queues.push_back(100 + 4 * k);
      foreach (queues[k]) configure(queues[k], 5, 16);
      foreach (queues[k]) void'(post(queues[k], 16, MIX_ANY));
      drain_all(queues);
    end
    reg_read(REG_CNT_DROP, drops);
    if (drops - drops_before < 3) fail($sformatf("CNT_DROP rose by %0d for 3 beats of free trackers", drops - drops_before));

    continuation_refusal();
  endtask

  // REFUSAL ON A CONTINUATION BEAT
  // A 2-line hit of one queue in cycle 0, then a queue of another bank polled from cycle 1 on. Its first
  // answer falls on the continuation beat, which names the first queue. That request was counted, so
  // its queue is repaired in that slot, and the answer four slots later is looked up at the true CI.
  task automatic continuation_refusal();
    int first;
    int second;
    int head;
    int polls[$];
    string pattern;
    first = 20;
    second = 21;
    configure(first, 5, 16);
    configure(second, 5, 16);
    write_descriptor(first, 1);
    for (int k = 0; k < 8; k++) write_descriptor(second, 0);
    ring_doorbell(first);
    ring_doorbell(second);
    wait_fetched(first);
    wait_fetched(second);

    head = plan_consume(first);
    for (int k = 0; k < 8; k++) polls.push_back(plan_consume(second));
    wait_consumes();
    pattern = "";
    foreach (polls[k]) pattern = $sformatf("%s%c", pattern, outcome[polls[k]]);
    if (outcome[head] != "H") fail($sformatf("2-line head of queue %0d answered %c", first, outcome[head]));
    if (pattern != "LNNNHHHH") fail($sformatf("queue %0d polled after a 2-line hit answered %s, expected LNNNHHHH", second, pattern));
    if (answer_queue[polls[0]] != first) fail($sformatf("refusal on the continuation beat names queue %0d, the beat is of queue %0d",
                                                        answer_queue[polls[0]], first));
    if (answer_queue[polls[1]] != second) fail($sformatf("not-ready answer names queue %0d, expected %0d", answer_queue[polls[1]], second));
    drain(second);
    check_pointers(first, 1);
    check_pointers(second, 1);
  endtask

  // RECONFIGURE, PLACEMENT ERROR, PARKED QUEUE
  task automatic test_reconfig();
    int queue;
    int crossing;
    int neighbour;
    int parked;
    int needy;
    int serial;
    bit [31:0] value;
    bit [15:0] ci;

    // disable with resident lines and an outstanding read
    queue = 40;
    configure(queue, 5, 16);
    void'(post(queue, 8, MIX_ANY));
    wait_fetched(queue);
    host_hold = 1;
    void'(post(queue, 8, MIX_ANY));
    wait_doorbells();
    clocks(700);
    if (reads_outstanding == 0) fail("no outstanding read previous the disable");
    side_done = 0;
    fork
      begin
        disable_queue(queue);
        side_done = 1;
      end
    join_none
    clocks(200);
    host_hold = 0;
    wait_side();
    check_pointers(queue, 0);
    reg_read(queue_address(queue, WORD_PTR), value);
    if (value[31:16] != model.queues[queue].ci) fail($sformatf("FI %h after the flush, CI %h", value[31:16], model.queues[queue].ci));
    for (int k = 0; k < 4; k++) begin
      serial = plan_consume(queue);
      wait_consumes();
      if (outcome[serial] != "N") fail("disabled queue answered with a line");
    end

    // new ring at another base, same indices: old lines must not come back
    ci = model.queues[queue].ci;
    configure(queue, 5, 12, ci);
    posted[queue] = ci;
    void'(post(queue, 12, MIX_ANY));
    wait_fetched(queue);
    check_pointers(queue, 1);
    drain(queue);
    check_pointers(queue, 1);

    // a 3-line descriptor across a group boundary
    crossing = 52;
    configure(crossing, 5, 16);
    reg_write(REG_ERROR, 32'h8000_0000);
    write_descriptor(crossing, 0);
    write_descriptor(crossing, 0);
    model.write_line(crossing, 2, make_line(crossing, 2, 2, 1));
    model.write_line(crossing, 3, make_line(crossing, 3, 0, 0));
    model.write_line(crossing, 4, make_line(crossing, 4, 0, 0));
    posted[crossing] = 5;
    write_descriptor(crossing, 2);
    ring_doorbell(crossing);
    wait_fetched(crossing);

    // a queue whose group shares the set and bank of the crossing queue's first group
    neighbour = queue_for(line_bank(10'(crossing), 0), line_set(10'(crossing), 0), 16'h0010);
    configure(neighbour, 6, 16, 16'h0010);

    for (int k = 0; k < 8; k++) void'(plan_consume(crossing));
    wait_consumes();
    if (model.queues[crossing].ci != 16'd2) fail($sformatf("crossing queue consumed to %h, expected 0002", model.queues[crossing].ci));
    reg_read(queue_address(crossing, WORD_CTRL), value);
    if (value[2:0] != 3'b100 && value[2:0] != 3'b110) fail($sformatf("crossing queue QCTRL %h, expected error set and disabled", value));
    reg_read(REG_ERROR, value);
    if (value != (32'h8000_0000 | crossing)) fail($sformatf("ERROR register %h, expected %h", value, 32'h8000_0000 | crossing));
    model.disable_queue(crossing);
    begin
      int tries = 0;
      do begin
        reg_read(queue_address(crossing, WORD_CTRL), value);
        tries++;
      end while (value[1] && tries < 1000);
    end
    model.flushed(crossing);
    reg_read(queue_address(crossing, WORD_PTR), value);
    if (value[31:16] != 16'd2) fail($sformatf("crossing queue FI %h after its flush, expected 0002", value[31:16]));
    reg_write(REG_ERROR, 32'h8000_0000);
    reg_expect(REG_ERROR, 32'h0);

    for (int k = 0; k < 6; k++) begin
      void'(post(neighbour, 4, MIX_ANY));
      drain(neighbour);
    end

    // repair the ring and enable again
    reg_write(queue_address(crossing, WORD_CI), 32'd2);
    model.set_index(crossing, 16'd2);
    posted[crossing] = 2;
    write_descriptor(crossing, 1);
    write_descriptor(crossing, 3);
    write_descriptor(crossing, 0);
    enable_queue(crossing);
    reg_expect(queue_address(crossing, WORD_CTRL), 32'd1, 32'h7);
    ring_doorbell(crossing);
    drain(crossing);

    // a parked queue holding one line of a set that another queue, whose consumer asks, needs whole
    model.victims_possible = 1;
    parked = 70;
    configure(parked, 6, 16);
    needy = queue_for(line_bank(10'(parked), 0), line_set(10'(parked), 0), 16'h0020, 1);
    configure(needy, 6, 16, 16'h0020);
    void'(post(parked, 1, MIX_SINGLE));
    wait_fetched(parked);
    reg_read(REG_CNT_FLUSH, value);
    void'(post(needy, 4, MIX_SINGLE));
    wait_doorbells();
    begin
      int limit = cycle + 6000;
      while (reads_of_queue.exists(needy) == 0 && cycle < limit) begin
        if (consume_plan.size() < 2) void'(plan_consume(needy));
        @(posedge clk);
      end
      wait_consumes();
      if (!reads_of_queue.exists(needy)) fail("the needy queue never fetched its group past the parked queue");
    end
    drain(needy);
    drain(parked);
    begin
      bit [31:0] flushes;
      bit [31:0] denies;
      reg_read(REG_CNT_FLUSH, flushes);
      reg_read(REG_CNT_DENY, denies);
      if (flushes == value) fail("no victim flush counted for the parked queue");
      if (denies < 8) fail($sformatf("only %0d denies counted previous the victim flush", denies));
    end

    flush_against_consumes();
    fill_after_free();
  endtask

  // FLUSH AGAINST CONSUMES IN FLIGHT
  // A queue streams 4-line descriptors at one line a cycle while its disable lands at a swept offset.
  // The flush must wait for every accepted consume, continuation lines included, so CI and FI agree
  // with the model. The queue then comes back on a new ring at the same indices, where a line that the
  // flush left behind would hit with the old ring's data.
  task automatic flush_against_consumes();
    int queue;
    int saved_trip;
    int cuts;
    bit [31:0] pointers;
    queue = 44;
    saved_trip = host_round_trip;
    host_round_trip = 150;
    configure(queue, 7, 32);
    cuts = 0;
    for (int offset = 0; offset < 16; offset += 2) begin
      bit [15:0] ci_before;
      int limit;
      void'(post(queue, 32, MIX_LONG));
      wait_fetched(queue);
      ci_before = model.queues[queue].ci;
      side_done = 0;
      fork
        begin
          disable_queue(queue);
          side_done = 1;
        end
      join_none
      clocks(offset);
      limit = cycle + 60;
      while (cycle < limit) begin
        if (consume_plan.size() < 2) void'(plan_consume(queue));
        @(posedge clk);
      end
      wait_side();
      wait_consumes();
      check_pointers(queue, 0);
      reg_read(queue_address(queue, WORD_PTR), pointers);
      if (pointers[31:16] != model.queues[queue].ci) fail($sformatf("offset %0d: FI %h after the flush, CI %h", offset, pointers[31:16], model.queues[queue].ci));
      if (model.queues[queue].ci != ci_before && model.queues[queue].ci != posted[queue]) cuts++;
      configure(queue, 7, 32, model.queues[queue].ci);
      void'(post(queue, 8, MIX_LONG));
      drain(queue);
      check_pointers(queue, 1);
    end
    host_round_trip = saved_trip;
    if (cuts < 4) fail($sformatf("the disable cut the stream of lines in only %0d of 8 offsets", cuts));
  endtask

  // FILL AFTER FREE
  // The owner's read returns three beats, and its fourth waits at the host while the owner is
  // disabled, so the flush waits for the tracker. Back-to-back 4-line hits of other queues then keep
  // the bank's data macros busy, and the fourth beat arrives and waits in the fill register. Its
  // tracker frees, and the flush frees the line under the pending fill. Another queue asks for the
  // same set from the start and is granted its ways while the data macros are still busy. The owner
  // then comes back on a new ring at the same indices. The model checks every line either queue
  // receives.
  task automatic fill_after_free();
    int busy[$];
    int owner;
    int taker;
    int reads_before;
    for (int k = 0; k < 28; k++) busy.push_back(2 + 4 * (32 + k));
    owner = 2 + 4 * 60;
    taker = queue_for(line_bank(10'(owner), 0), line_set(10'(owner), 0), 16'h0010, 1);
    foreach (busy[k]) configure(busy[k], 5, 16);
    configure(owner, 5, 16);
    configure(taker, 5, 16, 16'h0010);
    foreach (busy[k]) void'(post(busy[k], 4, MIX_LONG));
    foreach (busy[k]) wait_fetched(busy[k]);

    held_beat_queue = owner;
    held_beat = 3;
    reads_before = reads_of(owner);
    void'(post(owner, 4, MIX_LONG));
    wait_doorbells();
    clocks(100);
    if (reads_of(owner) != reads_before + 1) fail("owner's read not issued");
    clocks(host_round_trip + 50);
    start_disable(owner);

    foreach (busy[k]) begin
      void'(plan_consume(busy[k]));
      for (int j = 0; j < 3; j++) void'(plan_consume(-1));
    end
    void'(post(taker, 4, MIX_LONG));
    clocks(8);
    held_beat_queue = -1;
    wait_consumes();
    wait_flushed(owner);
    wait_reads_done();
    check_pointers(owner, 0);

    drain(taker);
    check_pointers(taker, 1);
    configure(owner, 5, 16, model.queues[owner].ci);
    void'(post(owner, 4, MIX_LONG));
    drain(owner);
    check_pointers(owner, 1);
  endtask

  // CORE RESET ALONE
  // Queues come back with their old base and the CI the bench saw consumed
  task automatic reprogram(int queue);
    wqe_ref_queue s = model.queues[queue];
    reg_write(queue_address(queue, WORD_BASE_LO), s.base[31:0]);
    reg_write(queue_address(queue, WORD_BASE_HI), {12'd0, s.log2_size, 4'd0, s.base[43:32]});
    reg_write(queue_address(queue, WORD_CREDIT), 32'(s.credit));
    reg_write(queue_address(queue, WORD_CI), {16'd0, s.ci});
    model.set_index(queue, s.ci);
    enable_queue(queue);
    ring_doorbell(queue);
  endtask

  task automatic test_core_reset();
    int queues[$];
    int serial;
    int reads_before;
    bit [31:0] value;
    for (int k = 0; k < 16; k++) queues.push_back(200 + 5 * k);
    foreach (queues[k]) configure(queues[k], 7, 24);
    active = queues;
    auto_consume = 1;
    random_consume_pct = 20;
    feed_queues = queues;
    feed_ahead = 40;
    feed_chunk = 8;
    start_feeder();
    clocks(2500);
    stop_feeder();

    // reset in mid-traffic, with completions offered during it
    cpl_garbage = 1;
    @(negedge clk);
    rst_n = 0;
    side_done = 0;
    fork
      begin
        hclocks(6);
        reg_read(REG_ID, value, 1);
        reg_write(queue_address(queues[0], WORD_CREDIT), 32'd9, 1);
        side_done = 1;
      end
    join_none
    clocks(2);
    auto_consume = 0;
    random_consume_pct = 0;
    consume_plan.delete();
    consume_now.queue = -1;
    doorbell_fifo.delete();
    doorbell_presented = 0;
    clocks(58);
    wait_side();
    cpl_garbage = 0;

    // doorbell and consume offered in the first cycle after the reset
    ring_doorbell(queues[1]);
    serial = plan_consume(queues[2]);
    reads_before = reads_accepted;
    @(negedge clk);
    rst_n = 1;
    clocks(1);
    wait_credits();
    wait_consumes();
    if (!outcome.exists(serial) || outcome[serial] != "N") fail("consume in the first cycle after the core reset not answered not-ready");
    wait_doorbells();
    clocks(600);
    if (reads_accepted != reads_before) fail("host read after the core reset previous any queue was enabled");
    reg_expect(REG_STATUS, 32'd1, 32'd1);
    reg_expect(REG_CNT_HIT, 32'd0);
    reg_expect(REG_CNT_DOORBELL, 32'd1);
    reg_expect(REG_CNT_NOTREADY, 32'd1);

    // software rewrites every queue and traffic resumes
    foreach (queues[k]) reprogram(queues[k]);
    active = queues;
    auto_consume = 1;
    start_feeder();
    clocks(2000);
    stop_feeder();
    drain_all(queues);
    auto_consume = 0;
    foreach (queues[k]) if (k < 4) check_pointers(queues[k], 1);

    flush_order_after_reset();
    test_mode_resets();
  endtask

  function automatic int reads_pending(int queue);
    int count;
    count = 0;
    for (int t = 0; t < NUM_TAGS; t++) if (host[t].busy && host[t].info.queue == queue) count++;
    return count;
  endfunction

  // FLUSH ORDER
  // The flush engine picks flushing queues in round robin, by group of 32 queues and then by queue in
  // the group, and a core reset starts every group again at its first queue. Queues 165 and 933 are
  // flushed before a core reset, which moves the pointers of groups 5 and 29 past their first queue.
  // After the reset queues 160 and 191, then 928 and 959, must be taken in that order. Queue 289 is
  // flushed next, so group 9 must then take queue 319 ahead of queue 288.
  task automatic flush_order_after_reset();
    int movers[$];
    movers = '{165, 933};
    foreach (movers[k]) begin
      configure(movers[k], 5, 16);
      void'(post(movers[k], 1, MIX_SINGLE));
      wait_fetched(movers[k]);
      disable_queue(movers[k]);
    end

    core_reset(60);
    wait_credits();
    hclocks(10);

    flush_order(160, 191);
    flush_order(928, 959);

    configure(289, 5, 16);
    void'(post(289, 1, MIX_SINGLE));
    wait_fetched(289);
    disable_queue(289);
    flush_order(319, 288);
  endtask

  // The reads of three queues wait at the host, and all three are disabled, the blocker of group 2
  // first, so the engine waits on it while the other two start flushing. Once the reads of the blocker
  // and of the queue expected second return, the engine takes the queue expected first, whose read
  // still waits, so the other must go on flushing behind it.
  task automatic flush_order(int first, int second);
    int blocker;
    bit [31:0] control;
    blocker = 65;
    configure(blocker, 5, 16);
    configure(first, 5, 16);
    configure(second, 5, 16);
    held_queue[blocker] = 1;
    held_queue[first] = 1;
    held_queue[second] = 1;
    void'(post(blocker, 1, MIX_SINGLE));
    void'(post(first, 1, MIX_SINGLE));
    void'(post(second, 1, MIX_SINGLE));
    wait_doorbells();
    clocks(100);
    if (reads_of(blocker) == 0 || reads_of(first) == 0 || reads_of(second) == 0) fail("reads of the flush order queues not issued");
    start_disable(blocker);
    start_disable(first);
    start_disable(second);
    held_queue.delete(blocker);
    held_queue.delete(second);
    begin
      int limit = cycle + 2000;
      while ((reads_pending(blocker) > 0 || reads_pending(second) > 0) && cycle < limit) @(posedge clk);
    end
    clocks(200);
    reg_read(queue_address(second, WORD_CTRL), control);
    if (!control[1]) fail($sformatf("queue %0d finished its flush ahead of queue %0d, which the flush engine must take first", second, first));
    held_queue.delete(first);
    wait_flushed(blocker);
    wait_flushed(first);
    wait_flushed(second);
    wait_reads_done();
  endtask

  // TEST MODE
  // With test_mode high both reset pins bypass their synchronizers, and the block works as in
  // functional mode.
  task automatic test_mode_resets();
    int queue;
    bit [31:0] value;
    queue = 330;
    test_mode = 1;
    @(negedge clk);
    rst_n = 0;
    hresetn = 0;
    clocks(30);
    @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    wait_credits();
    hclocks(4);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'd1);
    configure(queue, 5, 16);
    void'(post(queue, 12, MIX_ANY));
    drain(queue);
    check_pointers(queue, 1);

    // the AHB reset alone, while the core runs
    @(negedge hclk);
    hresetn = 0;
    hclocks(6);
    @(negedge hclk);
    hresetn = 1;
    reg_read(queue_address(queue, WORD_PTR), value);
    if (value[15:0] != model.queues[queue].pi) fail($sformatf("QPTR %h in test mode after the AHB reset, PI %h", value, model.queues[queue].pi));
    void'(post(queue, 8, MIX_ANY));
    drain(queue);
    test_mode = 0;
    @(negedge clk);
    rst_n = 0;
    hresetn = 0;
    clocks(30);
    @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    wait_credits();
    hclocks(10);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // AHB REGISTERS AND AHB RESET
  task automatic test_ahb();
    int queue;
    int crossing;
    int queues[$];
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] data;
    bit error;
    queue = 300;

    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'd1);
    reg_expect(REG_ERROR, 32'd0);
    reg_expect(16'h000C, 32'd0);
    reg_write(16'h0030, 32'hFFFF_FFFF);
    reg_expect(16'h0030, 32'd0);
    reg_write(16'h7FFC, 32'h1234_5678);
    reg_expect(16'h7FFC, 32'd0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);

    // sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(0, REG_ID, 32'd0, 3'(size), data, error);
      if (!error) fail($sformatf("read of size %0d not answered ERROR", size));
      ahb_access(1, queue_address(queue, WORD_BASE_LO), 32'hDEAD_BEEF, 3'(size), data, error);
      if (!error) fail($sformatf("write of size %0d not answered ERROR", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(0, REG_ID + 16'(offset), 32'd0, 3'b010, data, error);
      if (!error) fail($sformatf("unaligned read at offset %0d not answered ERROR", offset));
    end

    // Rows never written since power-up read undefined fields, and enable and flushing read 0. A QCI
    // write clears the placement error bit.
    reg_expect(queue_address(queue + 2, WORD_CTRL), 32'd0, 32'h0000_0003);
    reg_write(queue_address(queue + 2, WORD_CI), 32'h0000_0010);
    reg_expect(queue_address(queue + 2, WORD_CTRL), 32'd0);

    // per-queue words of a disabled queue
    reg_write(queue_address(queue, WORD_CI), 32'hABCD_1234);
    reg_expect(queue_address(queue, WORD_CI), 32'h0000_1234);
    reg_expect(queue_address(queue, WORD_PTR), 32'h1234_1234);
    reg_write(queue_address(queue, WORD_PTR), 32'h5555_5555);
    reg_expect(queue_address(queue, WORD_PTR), 32'h1234_1234);
    reg_write(queue_address(queue, WORD_BASE_LO), 32'hA5C3_0F1E);
    reg_expect(queue_address(queue, WORD_BASE_LO), 32'hA5C3_0F1E);
    reg_write(queue_address(queue, WORD_BASE_HI), 32'hFFFF_FABC);
    reg_expect(queue_address(queue, WORD_BASE_HI), 32'h000F_0ABC);
    reg_write(queue_address(queue, WORD_BASE_HI), 32'h0001_0123);
    reg_expect(queue_address(queue, WORD_BASE_HI), 32'h0002_0123);
    reg_write(queue_address(queue, WORD_BASE_HI), 32'h0000_0123);
    reg_expect(queue_address(queue, WORD_BASE_HI), 32'h0002_0123);
    reg_write(queue_address(queue, WORD_BASE_HI), 32'h0009_0123);
    reg_expect(queue_address(queue, WORD_BASE_HI), 32'h0009_0123);
    reg_write(queue_address(queue, WORD_CREDIT), 32'd0);
    reg_expect(queue_address(queue, WORD_CREDIT), 32'd4);
    reg_write(queue_address(queue, WORD_CREDIT), 32'd3);
    reg_expect(queue_address(queue, WORD_CREDIT), 32'd4);
    reg_write(queue_address(queue, WORD_CREDIT), 32'hFFFF_03E8);
    reg_expect(queue_address(queue, WORD_CREDIT), 32'd1000);
    reg_expect(queue_address(queue, WORD_CTRL), 32'd0);
    reg_expect(queue_address(queue, 6), 32'd0);
    reg_write(queue_address(queue, 7), 32'hFFFF_FFFF);
    reg_expect(queue_address(queue, 7), 32'd0);

    // configuration of an enabled queue is refused
    configure(queue, 6, 16, 16'h0200);
    reg_expect(queue_address(queue, WORD_CTRL), 32'd1);
    reg_read(queue_address(queue, WORD_BASE_LO), previous);
    reg_write(queue_address(queue, WORD_BASE_LO), ~previous, 1);
    reg_expect(queue_address(queue, WORD_BASE_LO), previous);
    reg_read(queue_address(queue, WORD_BASE_HI), previous);
    reg_write(queue_address(queue, WORD_BASE_HI), 32'h0003_0000, 1);
    reg_expect(queue_address(queue, WORD_BASE_HI), previous);
    reg_write(queue_address(queue, WORD_CREDIT), 32'd100, 1);
    reg_expect(queue_address(queue, WORD_CREDIT), 32'd16);
    reg_write(queue_address(queue, WORD_CI), 32'd7, 1);
    reg_expect(queue_address(queue, WORD_CI), 32'h0200);
    reg_write(queue_address(queue, WORD_CTRL), 32'd1);
    reg_expect(queue_address(queue, WORD_CTRL), 32'd1);
    void'(post(queue, 12, MIX_ANY));
    wait_fetched(queue);
    check_pointers(queue, 1);
    drain(queue);

    // placement error register
    crossing = 301;
    configure(crossing, 4, 16);
    write_descriptor(crossing, 0);
    model.write_line(crossing, 1, make_line(crossing, 1, 3, 1));
    for (int k = 2; k < 8; k++) model.write_line(crossing, 16'(k), make_line(crossing, 16'(k), 0, 0));
    posted[crossing] = 8;
    ring_doorbell(crossing);
    wait_fetched(crossing);
    for (int k = 0; k < 4; k++) void'(plan_consume(crossing));
    wait_consumes();
    model.disable_queue(crossing);
    clocks(200);
    model.flushed(crossing);
    reg_expect(REG_ERROR, 32'h8000_0000 | crossing);
    reg_expect(queue_address(crossing, WORD_CTRL), 32'd4);
    reg_write(REG_ERROR, 32'h0000_0000);
    reg_expect(REG_ERROR, 32'h8000_0000 | crossing);
    reg_write(REG_ERROR, 32'h8000_0000);
    reg_expect(REG_ERROR, 32'h0);

    // counters at a quiet point
    reg_expect(REG_CNT_HIT, 32'(hits_seen));
    reg_expect(REG_CNT_NOTREADY, 32'(not_ready_seen));
    reg_expect(REG_CNT_DOORBELL, 32'(doorbells_accepted));
    reg_read(REG_CNT_PTR_DISPLACED, value);
    reg_read(REG_CNT_TAG_DISPLACED, value);
    reg_read(REG_CNT_DENY, value);
    reg_read(REG_CNT_FLUSH, value);
    if (value < 1) fail("CNT_FLUSH did not count the error flush");
    reg_read(REG_CNT_DROP, value);
    if (value < 32'(unallocated_beats + beats_dropped_sent) || value > 32'(unallocated_beats + beats_dropped_sent + uncertain_beats))
      fail($sformatf("CNT_DROP %0d, expected %0d to %0d", value, unallocated_beats + beats_dropped_sent,
                     unallocated_beats + beats_dropped_sent + uncertain_beats));

    // core reset: every access gets ERROR, then normal access again within 8 hclk cycles
    @(negedge clk);
    rst_n = 0;
    clocks(40);
    reg_read(REG_STATUS, value, 1);
    reg_write(queue_address(queue, WORD_BASE_LO), 32'h1, 1);
    reg_read(queue_address(queue, WORD_CI), value, 1);
    @(negedge clk);
    rst_n = 1;
    hclocks(8);
    reg_expect(REG_STATUS, 32'd1);
    reg_expect(REG_CNT_HIT, 32'd0);
    wait_credits();

    // AHB reset alone in mid-traffic
    for (int k = 0; k < 8; k++) queues.push_back(400 + 9 * k);
    foreach (queues[k]) configure(queues[k], 7, 16);
    active = queues;
    auto_consume = 1;
    feed_queues = queues;
    feed_ahead = 32;
    feed_chunk = 8;
    start_feeder();
    clocks(1000);
    disable_queue(queue);
    reg_read(queue_address(queue, WORD_BASE_LO), previous);
    side_done = 0;
    fork
      begin
        bit [31:0] ignored;
        bit ignored_error;
        ahb_access(1, queue_address(queue, WORD_BASE_LO), 32'h0BAD_F00D, 3'b010, ignored, ignored_error);
        side_done = 1;
      end
    join_none
    hclocks(3);
    @(negedge hclk);
    ahb_abort = 1;
    hresetn = 0;
    ahb_sel = 0;
    ahb_trans = 2'b00;
    wait_side();
    repeat (12) @(negedge hclk);
    ahb_abort = 0;
    hresetn = 1;
    ahb_drive_address(0, REG_ID, 3'b010);
    ahb_finish(0, 32'd0, data, error);
    if (error || data != ID_VALUE) fail($sformatf("access in the first cycle after the AHB reset: %s, %h", error ? "ERROR" : "OKAY", data));
    reg_read(queue_address(queue, WORD_BASE_LO), value);
    if (value != previous && value != 32'h0BAD_F00D) fail($sformatf("QBASE_LO %h after the AHB reset, expected %h or 0badf00d", value, previous));
    reg_expect(REG_STATUS, 32'd1);
    clocks(1000);
    stop_feeder();
    drain_all(queues);
    auto_consume = 0;
  endtask

  // CORE RESET UNDER A RAISED ACKNOWLEDGE
  // A read of ID is handed to the core, and the core reset pin falls a swept number of clk cycles after
  // the address phase. The reset acts in the crossing five clk edges after the pin (synchronizer and
  // reset pipeline). The acknowledge rises about 10 cycles after the address phase and the dropped
  // request is seen low about 17 cycles after it, so offsets 0 to 19 make the reset act before the
  // acknowledge, at every edge while it is high with the request still high, and after both fall. The
  // sweep runs at both hclk edges of the 5-cycle pattern of the two clocks. Every read must end OKAY
  // with the ID or with the two-cycle ERROR, which the AHB checks above judge.
  localparam int ACK_RESET_OFFSETS = 20;
  localparam int ACK_RESET_LOW = 40;

  task automatic test_ack_reset();
    for (int phase = 0; phase < 2; phase++) begin
      string pattern;
      pattern = "";
      for (int offset = 0; offset < ACK_RESET_OFFSETS; offset++) begin
        bit [31:0] data;
        bit error;
        bit asserted;
        asserted = 0;
        do @(negedge hclk); while (int'($realtime / HCLK_PERIOD_NS + 0.5) % 2 != phase);
        ahb_drive_address(0, REG_ID, 3'b010);
        fork
          begin
            @(posedge hclk);
            repeat (offset) @(posedge clk);
            @(negedge clk);
            rst_n = 0;
            asserted = 1;
          end
        join_none
        ahb_finish(0, 32'd0, data, error);
        wait (asserted);
        clocks(ACK_RESET_LOW);
        @(negedge clk);
        rst_n = 1;
        wait_credits();
        hclocks(10);

        if (!error && data != ID_VALUE) fail($sformatf("reset at offset %0d, hclk phase %0d: OKAY read of ID carries %h", offset, phase, data));
        pattern = {pattern, error ? "E" : "O"};
      end
      $display("%0d: reads of ID with a core reset at offsets 0 to %0d, hclk phase %0d: %s", cycle, ACK_RESET_OFFSETS - 1, phase, pattern);
      if (pattern[0] != "E" || pattern[ACK_RESET_OFFSETS - 1] != "O")
        fail($sformatf("hclk phase %0d: the sweep of core resets does not reach from before the acknowledge to after it (%s)", phase, pattern));
    end
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'd1);
  endtask

  // FULL TRACKERS, POINTER CACHE, FIFO AND SET
  task automatic test_full();
    int owner;
    int denied;
    int queues[$];
    int serial;
    bit [31:0] denies;
    int held;

    // every way of a set reserved, then a deny
    model.victims_possible = 1;
    owner = 500;
    configure(owner, 6, 16);
    denied = queue_for(line_bank(10'(owner), 0), line_set(10'(owner), 0), 16'h0040, 3);
    configure(denied, 6, 16, 16'h0040);
    host_hold = 1;
    void'(post(owner, 4, MIX_ANY));
    wait_doorbells();
    clocks(100);
    if (reads_outstanding != 1) fail($sformatf("%0d reads outstanding, expected the owner's one", reads_outstanding));
    serial = plan_consume(owner);
    wait_consumes();
    if (outcome[serial] != "N") fail("consume of reserved, unfilled lines not answered not-ready");
    void'(post(denied, 4, MIX_ANY));
    wait_doorbells();
    clocks(300);
    if (reads_outstanding != 1) fail("a reservation was granted in a set whose four ways are reserved");
    reg_read(REG_CNT_DENY, denies);
    if (denies == 0) fail("no deny counted for a full set");
    host_hold = 0;
    drain(owner);
    drain(denied);

    // every tracker busy, with more than 16 queues in the pointer cache
    model.victims_possible = 1;
    for (int k = 0; k < 40; k++) queues.push_back(600 + 7 * k);
    foreach (queues[k]) configure(queues[k], 6, 16);
    host_hold = 1;
    foreach (queues[k]) void'(post(queues[k], 16, MIX_ANY));
    wait_doorbells();
    begin
      int stable = 0;
      int last = -1;
      int limit = cycle + 4000;
      while (stable < 400 && cycle < limit) begin
        @(posedge clk);
        stable = (reads_outstanding == last) ? stable + 1 : 0;
        last = reads_outstanding;
      end
    end
    held = reads_outstanding;
    figure_int("trackers_busy_max", held);
    if (held != TRACKERS) fail($sformatf("%0d reads outstanding with completions held, expected %0d trackers", held, TRACKERS));

    // release: completions meet a full FIFO and no credit
    host_hold = 0;
    active = queues;
    auto_consume = 1;
    begin
      int starved = 0;
      int limit = cycle + 3000;
      while (cycle < limit) begin
        @(posedge clk);
        if (credits == 0 && reads_outstanding > 0) starved++;
      end
      figure_int("credit_starved_cycles", starved);
      if (starved == 0) fail("completion credits never ran out");
    end
    drain_all(queues);
    auto_consume = 0;

    skid_reads();
    for (int bank = 0; bank < 4; bank++) tag_write_against_lookups(bank);
    held_last_line();
  endtask

  // HOST READS IN THE SKID ENTRY
  // rdreq_ready stays low while six queues post, so reads wait in the pin register and in the skid
  // entry behind it. Half of the rings sit at a base with address bit 38 set.
  task automatic skid_reads();
    int queues[$];
    int reads_before;
    for (int k = 0; k < 6; k++) queues.push_back(880 + k);
    foreach (queues[k]) begin
      configure(queues[k], 6, 16, 16'h0000, 0);
      if (k % 2 == 1) set_base(queues[k], model.queues[queues[k]].base | 44'h0_4000_0000);
      enable_queue(queues[k]);
    end
    for (int high = 0; high < 2; high++) begin
      reads_before = reads_accepted;
      rdreq_ready_pct = 0;
      foreach (queues[k]) if (k % 2 == high) void'(post(queues[k], 8, MIX_ANY));
      wait_doorbells();
      clocks(300);
      if (reads_accepted != reads_before) fail("host read taken while rdreq_ready was low");
      rdreq_ready_pct = 100;
      drain_all(queues);
    end
    rdreq_ready_pct = 50;
    foreach (queues[k]) void'(post(queues[k], 12, MIX_ANY));
    drain_all(queues);
    rdreq_ready_pct = 100;
    foreach (queues[k]) check_pointers(queues[k], 1);
  endtask

  // TAG WRITE AGAINST LOOKUPS
  // The head of a 4-line descriptor waits at the host while its other three lines fill ways 1 to 3
  // of its set, and its queue is polled every other cycle, so every other lookup in the bank needs
  // way 3. Another queue of the bank is then granted way 3 of a set whose ways 0 to 2 are taken. Its
  // tag write finds a cycle without a lookup within two, so no lookup may be displaced. It runs once
  // in each bank, since every bank has its own tag port.
  task automatic tag_write_against_lookups(int bank);
    int polled;
    int filler;
    int taker;
    int crowded;
    int set;
    int limit;
    bit [31:0] displaced_before;
    bit [31:0] displaced;
    bit [31:0] displaced_crowded;
    polled = 4 + bank;
    filler = 8 + bank;
    taker = queue_for(line_bank(10'(filler), 0), line_set(10'(filler), 0), 16'h0010, 0);
    configure(polled, 5, 16);
    configure(filler, 5, 16);
    configure(taker, 5, 16, 16'h0010);
    if (line_bank(10'(polled), 0) != line_bank(10'(filler), 0)) fail("tag write test queues in different banks");

    held_beat_queue = polled;
    held_beat = 0;
    void'(post(polled, 4, MIX_LONG));
    void'(post(filler, 3, MIX_SINGLE));
    wait_doorbells();
    begin
      limit = cycle + 3000;
      while ((reads_pending(filler) > 0 || reads_of(polled) == 0) && cycle < limit) @(posedge clk);
    end

    // The polled queue's read stays outstanding, so wait_fetched would run to its limit.
    while (model.queues[filler].fi != model.queues[filler].pi && cycle < limit) @(posedge clk);
    if (model.queues[filler].fi != model.queues[filler].pi) fail($sformatf("queue %0d not fetched", filler));
    clocks(model.settle + 8 + host_round_trip);

    reg_read(REG_CNT_TAG_DISPLACED, displaced_before);
    side_done = 0;
    fork
      begin
        clocks(20);
        void'(post(taker, 1, MIX_SINGLE));
        wait_doorbells();
        clocks(200);
        side_done = 1;
      end
    join_none
    while (!side_done) begin
      if (consume_plan.size() < 2) begin
        void'(plan_consume(polled));
        void'(plan_consume(-1));
      end
      @(posedge clk);
    end
    wait_consumes();
    reg_read(REG_CNT_TAG_DISPLACED, displaced);
    if (reads_of(taker) == 0) fail("taker's read not issued");
    if (displaced != displaced_before) fail($sformatf("%0d lookups displaced by a tag write that had a free cycle within two",
                                                      displaced - displaced_before));

    // lookups in every cycle
    // The polled queue now asks in every cycle, so ways 1 to 3 never have a free cycle. A second queue's
    // descriptor takes every way of another set of the bank, and its writes must take those ports after
    // the wait limit and count the lookups they displace.
    crowded = queue_for(line_bank(10'(polled), 0), (int'(line_set(10'(polled), 0)) + 8) % 64, 16'h0010, 0);
    configure(crowded, 5, 16, 16'h0010);
    side_done = 0;
    fork
      begin
        clocks(20);
        void'(post(crowded, 4, MIX_LONG));
        wait_doorbells();
        clocks(200);
        side_done = 1;
      end
    join_none
    while (!side_done) begin
      if (consume_plan.size() < 2) begin
        void'(plan_consume(polled));
        void'(plan_consume(polled));
      end
      @(posedge clk);
    end
    wait_consumes();
    reg_read(REG_CNT_TAG_DISPLACED, displaced_crowded);
    if (reads_of(crowded) == 0) fail("crowded queue's read not issued");
    if (displaced_crowded == displaced) fail("no lookup displaced by tag writes that waited past the limit");

    held_beat_queue = -1;
    drain(polled);
    drain(filler);
    drain(taker);
    drain(crowded);
  endtask

  // LAST LINE HELD AT THE HOST
  // The fourth line of a 4-line descriptor waits at the host while its queue is polled, so way 3 of its
  // set is reserved and not filled. Every lookup must answer not ready, since that way still holds stale
  // data. It runs in set 49 of bank 0, where no other run polls a reserved and unfilled way 3.
  task automatic held_last_line();
    int queue;
    int hits_before;
    int limit;
    queue = queue_for(0, 49, 16'h0010, 1);
    if (queue < 0) fail("no queue places line 0010 in set 49 of bank 0");
    configure(queue, 5, 16, 16'h0010);
    held_beat_queue = queue;
    held_beat = 3;
    void'(post(queue, 4, MIX_LONG));
    wait_doorbells();
    limit = cycle + 3000;
    while (reads_of(queue) == 0 && cycle < limit) @(posedge clk);
    clocks(host_round_trip + 50);

    hits_before = hits_seen;
    for (int k = 0; k < 64; k++) begin
      if (consume_plan.size() < 2) void'(plan_consume(queue));
      @(posedge clk);
    end
    wait_consumes();
    if (hits_seen != hits_before) fail("hit on a descriptor whose last line is at the host");
    held_beat_queue = -1;
    held_beat = 0;
    drain(queue);
  endtask

  // RANDOM MIX
  // The driver keeps no more work posted than the queue's credit fetches in a few host round trips, so
  // the final drain stays short
  function automatic int backlog_room(int queue);
    int limit;
    limit = BACKLOG_TRIPS * 4 * (int'(model.queues[queue].credit) / 4);
    return limit - int'(distance(model.queues[queue].ci, posted[queue]));
  endfunction

  task automatic test_random();
    int queues[$];
    int limit;
    int next_reconfig;
    bit [31:0] value;
    model.victims_possible = 1;
    rdreq_ready_pct = 70;
    host_extra_delay = 150;
    for (int k = 0; k < 20; k++) begin
      int q;
      do q = pick(0, 1023); while (posted.exists(q));
      configure(q, pick(2, 10), pick(0, 48), 16'($urandom));
      queues.push_back(q);
    end
    active = queues;
    auto_consume = 1;
    random_consume_pct = 25;
    next_reconfig = cycle + 2500;
    limit = cycle + 12000;
    while (cycle < limit) begin
      int q = queues[pick(0, queues.size() - 1)];
      if (doorbell_fifo.size() < 3 && model.queues[q].mode == QUEUE_ON && chance(20)) begin
        int room = ring_room(q);
        if (room > backlog_room(q)) room = backlog_room(q);
        if (room > 12) room = 12;
        if (room > 0) void'(post(q, pick(1, room), chance(50) ? MIX_ANY : MIX_SINGLE));
      end
      if (chance(2)) begin
        reg_read(queue_address(q, WORD_PTR), value);
        if (distance(value[31:16], value[15:0]) > 16'h8000) fail($sformatf("queue %0d FI %h past PI %h", q, value[31:16], value[15:0]));
      end
      if (cycle >= next_reconfig) begin
        bit [15:0] ci;
        disable_queue(q);
        check_pointers(q, 0);
        ci = chance(50) ? model.queues[q].ci : 16'($urandom);
        configure(q, pick(2, 10), pick(4, 40), ci);
        active.push_back(q);
        next_reconfig = cycle + 2500;
      end
      @(posedge clk);
    end
    drain_all(queues);
    auto_consume = 0;
    random_consume_pct = 0;
    foreach (queues[k]) check_pointers(queues[k], 1);
  endtask

  // STARVATION BOUNDS
  // A consumer that asks for one queue in every cycle while asking is set
  bit asking = 0;

  task automatic start_asking(int queue);
    asking = 1;
    fork
      begin
        while (asking) begin
          if (consume_plan.size() < 2) void'(plan_consume(queue));
          @(posedge clk);
        end
      end
    join_none
  endtask

  task automatic stop_asking();
    asking = 0;
    clocks(1);
    wait_consumes();
  endtask

  task automatic test_starve();
    model.victims_possible = 1;
    for (int bank = 0; bank < 4; bank++) set_hold(128 + bank);
    hold_release(130);
    hold_without_victim(131);
    partial_bound();
  endtask

  // SET HOLD
  // Two queues park two filled lines each in one set, and a third needs the whole set while its
  // consumer asks for it in every cycle. Its eighth deny names the first victim and holds the set for
  // it, so the refetch of the victim is denied, and the next eight denies name the second. The needy
  // queue then needs 16 denies, each within a round of the three ready queues, and two flushes, which
  // 2,000 cycles cover. Each bank holds its own set, so the case runs once in every bank.
  localparam int HOLD_BOUND = 2000;

  task automatic set_hold(int needy);
    int first;
    int second;
    int start;
    int limit;
    first = queue_for(line_bank(10'(needy), 0), line_set(10'(needy), 0), 16'h0040, 1);
    second = queue_for(line_bank(10'(needy), 0), line_set(10'(needy), 0), 16'h0080, 2);
    configure(first, 6, 16, 16'h0040);
    configure(second, 6, 16, 16'h0080);
    configure(needy, 6, 16);
    void'(post(first, 2, MIX_SINGLE));
    wait_fetched(first);
    void'(post(second, 2, MIX_SINGLE));
    wait_fetched(second);

    void'(post(needy, 4, MIX_SINGLE));
    wait_doorbells();
    start = cycle;
    limit = cycle + HOLD_BOUND;
    start_asking(needy);
    while (reads_of(needy) == 0 && cycle < limit) @(posedge clk);
    stop_asking();
    if (reads_of(needy) == 0) fail($sformatf("queue %0d needing a whole set was not granted within %0d cycles while queues %0d and %0d park in it",
                                             needy, HOLD_BOUND, first, second));
    else $display("%0d: queue %0d granted %0d cycles after its doorbell", cycle, needy, cycle - start);

    // the needy queue's consumer waits for its lines, and the parked queues are fetched again later
    drain(needy);
    drain(first);
    drain(second);
    check_pointers(needy, 1);
    check_pointers(first, 1);
    check_pointers(second, 1);
    disable_queue(needy);
    disable_queue(first);
    disable_queue(second);
  endtask

  // HOLD RELEASE
  // The set hold case again, with the needy queue's consumer asking until the first victim's flush is
  // counted, and the queue disabled then. The hold then stands with no request of its queue, so the
  // victim's refetch is refused in the set until the bank has taken 64 of its requests, at least 8 cycles
  // apart, and must be granted after that.
  localparam int HOLD_IDLE = 64 * 8;
  localparam int HOLD_IDLE_SLACK = 256;

  task automatic hold_release(int needy);
    int first;
    int second;
    int parked_reads;
    int disabled;
    int limit;
    bit [31:0] flushes_before;
    bit [31:0] flushes;
    first = queue_for(line_bank(10'(needy), 0), line_set(10'(needy), 0), 16'h0040, 1);
    second = queue_for(line_bank(10'(needy), 0), line_set(10'(needy), 0), 16'h0080, 2);
    configure(first, 6, 16, 16'h0040);
    configure(second, 6, 16, 16'h0080);
    configure(needy, 6, 16);
    void'(post(first, 2, MIX_SINGLE));
    wait_fetched(first);
    void'(post(second, 2, MIX_SINGLE));
    wait_fetched(second);

    reg_read(REG_CNT_FLUSH, flushes_before);
    parked_reads = reads_of(first) + reads_of(second);
    void'(post(needy, 4, MIX_SINGLE));
    wait_doorbells();
    limit = cycle + HOLD_BOUND;
    start_asking(needy);
    do reg_read(REG_CNT_FLUSH, flushes); while (flushes == flushes_before && cycle < limit);
    stop_asking();
    if (flushes == flushes_before) fail($sformatf("no victim flushed within %0d cycles for queue %0d", HOLD_BOUND, needy));
    disable_queue(needy);
    disabled = cycle;

    limit = cycle + HOLD_IDLE + HOLD_BOUND;
    while (reads_of(first) + reads_of(second) == parked_reads && cycle < limit) @(posedge clk);
    if (reads_of(first) + reads_of(second) == parked_reads)
      fail($sformatf("the victim of queue %0d was not fetched again within %0d cycles after its disable", needy, limit - disabled));
    else if (cycle - disabled < HOLD_IDLE - HOLD_IDLE_SLACK)
      fail($sformatf("the victim of queue %0d was fetched again %0d cycles after its disable, while the hold stands for %0d",
                     needy, cycle - disabled, HOLD_IDLE));
    else $display("%0d: victim fetched again %0d cycles after the holding queue %0d was disabled", cycle, cycle - disabled, needy);

    drain(first);
    drain(second);
    check_pointers(first, 1);
    check_pointers(second, 1);
    disable_queue(first);
    disable_queue(second);
  endtask

  // HOLD WITHOUT A VICTIM
  // The set hold case with the second parked queue's read waiting at the host, so its two lines are
  // reserved but not filled, and with the needy queue's consumer asking throughout. The first victim's
  // flush leaves no filled line of another queue in the set, so the needy queue's further denies name
  // no victim and nothing more is flushed. Once the waiting read completes, a later eighth deny names
  // the second queue, and the needy queue must then be granted.
  localparam int NO_VICTIM_WAIT = 1000;

  task automatic hold_without_victim(int needy);
    int first;
    int second;
    int limit;
    int needy_reads;
    int second_reads;
    bit [31:0] flushes_before;
    bit [31:0] flushes;
    first = queue_for(line_bank(10'(needy), 0), line_set(10'(needy), 0), 16'h0040, 1);
    second = queue_for(line_bank(10'(needy), 0), line_set(10'(needy), 0), 16'h0080, 2);
    configure(first, 6, 16, 16'h0040);
    configure(second, 6, 16, 16'h0080);
    configure(needy, 6, 16);
    void'(post(first, 2, MIX_SINGLE));
    wait_fetched(first);
    held_queue[second] = 1;
    second_reads = reads_of(second);
    void'(post(second, 2, MIX_SINGLE));
    wait_doorbells();
    limit = cycle + 1000;
    while (reads_of(second) == second_reads && cycle < limit) @(posedge clk);
    if (reads_of(second) == second_reads) fail($sformatf("read of queue %0d not issued", second));

    reg_read(REG_CNT_FLUSH, flushes_before);
    needy_reads = reads_of(needy);
    void'(post(needy, 4, MIX_SINGLE));
    wait_doorbells();
    start_asking(needy);
    clocks(NO_VICTIM_WAIT);
    reg_read(REG_CNT_FLUSH, flushes);
    if (flushes != flushes_before + 1)
      fail($sformatf("%0d flushes while queue %0d waited on a set with one filled line of another queue, expected 1",
                     flushes - flushes_before, needy));
    if (reads_of(needy) != needy_reads) fail($sformatf("queue %0d granted in a set whose other two ways are reserved", needy));

    held_queue.delete(second);
    limit = cycle + HOLD_BOUND;
    while (reads_of(needy) == needy_reads && cycle < limit) @(posedge clk);
    stop_asking();
    if (reads_of(needy) == needy_reads) fail($sformatf("queue %0d not granted within %0d cycles after the reserved lines filled", needy, HOLD_BOUND));

    drain(needy);
    drain(first);
    drain(second);
    check_pointers(needy, 1);
    check_pointers(first, 1);
    check_pointers(second, 1);
    disable_queue(needy);
    disable_queue(first);
    disable_queue(second);
  endtask

  // PARTIAL-GROUP BOUND
  // Six queues keep every tracker busy with full groups, and the host completes one read every
  // READ_GAP cycles, slower than the fetch issues, so a freed tracker is taken again at once. Their
  // groups never share a set (sets 8m to 8m+7 for queue 32m while the index stays below 128). One more
  // queue posts a single line. Between two picks of that queue the round robin issues at most one read
  // of each other queue, so it is held back at most 8 times in 8 * 7 issues, and then takes the next
  // free tracker. Its read then waits behind every other read at the host.
  localparam int READ_GAP = 32;
  localparam int ENABLE_GAP = 300;

  task automatic partial_bound();
    int hogs[$];
    int single;
    int start;
    int bound;
    bit [15:0] ci_before;
    for (int k = 0; k < 6; k++) hogs.push_back(32 * k);
    single = 225;
    foreach (hogs[k]) configure(hogs[k], 9, 64);
    configure(single, 6, 16);
    host_read_gap = READ_GAP;
    bound = (8 * (hogs.size() + 1) + 1 + TRACKERS) * READ_GAP + host_round_trip + TRIP_OVERHEAD;

    active = hogs;
    auto_consume = 1;
    feed_queues = hogs;
    feed_ahead = 96;
    feed_chunk = 16;
    feed_mix = MIX_ANY;
    start_feeder();
    begin
      int limit = cycle + 4000;
      while (reads_outstanding < TRACKERS && cycle < limit) @(posedge clk);
      if (reads_outstanding < TRACKERS) fail($sformatf("only %0d of %0d trackers busy with full groups", reads_outstanding, TRACKERS));
    end

    ci_before = model.queues[single].ci;
    void'(post(single, 1, MIX_SINGLE));
    active.push_back(single);
    wait_doorbells();
    start = cycle;

    // Software writes enable = 1 to the enabled queue now and then, which leaves it ready, so its
    // hold-backs must go on counting.
    side_done = 0;
    fork
      begin
        while (model.queues[single].ci == ci_before && cycle < start + bound) begin
          clocks(ENABLE_GAP);
          enable_queue(single);
        end
        side_done = 1;
      end
    join_none
    while (model.queues[single].ci == ci_before && cycle < start + bound) @(posedge clk);
    wait_side();
    if (model.queues[single].ci == ci_before)
      fail($sformatf("a single posted line of queue %0d was not delivered within %0d cycles while full groups keep the trackers busy (%0d reads of it)",
                     single, bound, reads_of(single)));
    else $display("%0d: single line of queue %0d delivered %0d cycles after its doorbell, bound %0d", cycle, single, cycle - start, bound);

    stop_feeder();
    host_read_gap = 0;
    drain_all(hogs);
    drain(single);
    auto_consume = 0;
  endtask
