  // FETCH PARTITION CORNERS
  task automatic test_fetch_corners();
    int fillers[$];
    for (int k = 0; k < TRACKERS; k++) fillers.push_back(512 + k);
    model.victims_possible = 1;
    tracker_release(fillers);
    hold_back_count(fillers);
    enable_during_flush();
    aged_doorbells();
    // group 2 holds the blocker, so the flush engine must go on to group 25 ahead of group 2
    flush_order(810, 70);
    pointer_cache_ends(fillers);
  endtask

  // Wait until the count of host reads outstanding has stood still for 400 cycles
  task automatic wait_reads_steady();
    int stable;
    int last;
    int limit;
    stable = 0;
    last = -1;
    limit = cycle + 4000;
    while (stable < 400 && cycle < limit) begin
      @(posedge clk);
      stable = (reads_outstanding == last) ? stable + 1 : 0;
      last = reads_outstanding;
    end
  endtask

  // QCTRL of an enabled queue after its flushes: enabled, not flushing, no placement error
  task automatic expect_control_clean(int queue);
    bit [31:0] control;
    reg_read(queue_address(queue, WORD_CTRL), control);
    if (control[2:0] != 3'b001) fail($sformatf("queue %0d QCTRL %h, expected enable alone with no placement error", queue, control));
  endtask

  // TRACKER RELEASE AND PICK ORDER AFTER A CORE RESET
  // Before a core reset queue 180 is fetched, which moves the ready scheduler's pointer of group 5
  // past bit 20. After the reset one full group of each of 32 queues takes every tracker, and beat 0
  // of every read waits at the host while beats 3 to 1 arrive. No tracker may free on three beats, so
  // queues 161 and 185, both of group 5 and posted meanwhile, must wait. The last beats then arrive in
  // tag order, and the first tracker freed must go to queue 161, since the reset starts group 5 at its
  // first queue again. A second round of 32 reads must again take all 32 trackers, and no beat may
  // be dropped.
  task automatic tracker_release(int fillers[$]);
    int pair[$];
    int everyone[$];
    int reads_before;
    bit [31:0] drops_before;
    bit [31:0] drops;

    configure(180, 6, 16);
    void'(post(180, 1, MIX_SINGLE));
    drain(180);
    core_reset(60);
    wait_credits();
    hclocks(10);

    pair = '{161, 185};
    foreach (fillers[k]) configure(fillers[k], 6, 16);
    foreach (pair[k]) configure(pair[k], 6, 16);
    host_hold = 1;
    host_reverse = 1;
    held_beat_all = 1;
    held_beat = 0;
    foreach (fillers[k]) void'(post(fillers[k], 4, MIX_SINGLE));
    wait_doorbells();
    wait_reads_steady();
    if (reads_outstanding != TRACKERS)
      fail($sformatf("%0d reads outstanding with completions held after a core reset, expected %0d trackers", reads_outstanding, TRACKERS));

    reads_before = reads_accepted;
    foreach (pair[k]) void'(post(pair[k], 4, MIX_SINGLE));
    wait_doorbells();
    reg_read(REG_CNT_DROP, drops_before);
    host_hold = 0;
    begin
      int limit = cycle + 2000;
      bit waiting;
      do begin
        @(posedge clk);
        waiting = 0;
        for (int t = 0; t < TRACKERS; t++) if (host[t].busy && host[t].left != 4'b0001) waiting = 1;
      end while (waiting && cycle < limit);
      if (waiting) fail("beats 3 to 1 of the held reads not delivered");
    end
    clocks(300);
    if (reads_accepted != reads_before) fail($sformatf("%0d host reads issued while every tracker still waited for its fourth beat",
                                                       reads_accepted - reads_before));

    held_beat_all = 0;
    begin
      int limit = cycle + 2000;
      while (reads_of(pair[0]) == 0 && reads_of(pair[1]) == 0 && cycle < limit) @(posedge clk);
      if (reads_of(pair[0]) == 0 && reads_of(pair[1]) == 0) fail("queues 161 and 185 not fetched once the trackers freed");
      else if (reads_of(pair[0]) == 0) fail("queue 185 fetched ahead of queue 161, while a core reset starts every group at its first queue");
    end
    wait_reads_done();
    host_reverse = 0;
    everyone = fillers;
    foreach (pair[k]) everyone.push_back(pair[k]);
    drain_all(everyone);
    reg_read(REG_CNT_DROP, drops);
    if (drops != drops_before) fail($sformatf("%0d beats dropped while every read had its tracker", drops - drops_before));
    foreach (everyone[k]) expect_control_clean(everyone[k]);

    host_hold = 1;
    foreach (fillers[k]) void'(post(fillers[k], 4, MIX_SINGLE));
    wait_doorbells();
    wait_reads_steady();
    if (reads_outstanding != TRACKERS)
      fail($sformatf("%0d reads outstanding in the second round, expected %0d: a tracker did not free after its four beats",
                     reads_outstanding, TRACKERS));
    host_hold = 0;
    drain_all(fillers);
  endtask

  // HOLD-BACK COUNT
  // 31 trackers wait at the host and queue 601 takes the last one with a full group. Queue 640 then
  // posts one line, a partial group, and the host completes one read every HOLD_GAP cycles. Each freed
  // tracker gives one pick of queue 640, which is held back with fewer than four trackers free, and
  // then one of queue 601, which takes the tracker. Queue 640 goes only after its eighth hold-back, so
  // queue 601 issues at least seven reads before it.
  localparam int HOLD_GAP = 120;

  task automatic hold_back_count(int fillers[$]);
    int single;
    int rival;
    int rival_before;
    int limit;
    int everyone[$];
    single = 640;
    rival = 601;
    configure(single, 6, 16);
    configure(rival, 7, 64);

    host_hold = 1;
    for (int k = 0; k < TRACKERS - 1; k++) void'(post(fillers[k], 4, MIX_SINGLE));
    wait_doorbells();
    wait_reads_steady();
    void'(post(rival, 48, MIX_SINGLE));
    wait_doorbells();
    wait_reads_steady();
    if (reads_outstanding != TRACKERS) fail($sformatf("%0d reads outstanding before the hold-back count, expected %0d", reads_outstanding, TRACKERS));
    void'(post(single, 1, MIX_SINGLE));
    wait_doorbells();
    clocks(100);
    rival_before = reads_of(rival);

    host_read_gap = HOLD_GAP;
    host_hold = 0;
    limit = cycle + 20 * HOLD_GAP + 2000;
    while (reads_of(single) == 0 && cycle < limit) @(posedge clk);
    if (reads_of(single) == 0) fail($sformatf("the partial group of queue %0d was not fetched within %0d cycles", single, 20 * HOLD_GAP + 2000));
    else if (reads_of(rival) - rival_before < 7)
      fail($sformatf("the partial group of queue %0d went after %0d reads of queue %0d, before its eighth hold-back",
                     single, reads_of(rival) - rival_before, rival));
    else $display("%0d: partial group of queue %0d fetched after %0d reads of queue %0d", cycle, single, reads_of(rival) - rival_before, rival);

    host_read_gap = 0;
    for (int k = 0; k < TRACKERS - 1; k++) everyone.push_back(fillers[k]);
    everyone.push_back(single);
    everyone.push_back(rival);
    drain_all(everyone);
    expect_control_clean(single);
    expect_control_clean(rival);
  endtask

  // ENABLE DURING A FLUSH
  // A queue with a resident group is disabled while the read of its next group waits at the host, so
  // the flush waits for that tracker, and software sets enable again at once. The consumes of the
  // queue must be answered not-ready until the flush ends, since the flushing bit still masks them.
  task automatic enable_during_flush();
    int queue;
    int serials[$];
    bit [31:0] control;
    int tries;
    queue = 700;
    configure(queue, 6, 16);
    void'(post(queue, 4, MIX_SINGLE));
    wait_fetched(queue);
    held_queue[queue] = 1;
    void'(post(queue, 4, MIX_SINGLE));
    wait_doorbells();
    begin
      int limit = cycle + 2000;
      while (reads_pending(queue) == 0 && cycle < limit) @(posedge clk);
      if (reads_pending(queue) == 0) fail($sformatf("read of queue %0d not issued", queue));
    end

    start_disable(queue);
    reg_write(queue_address(queue, WORD_CTRL), 32'd1);
    reg_read(queue_address(queue, WORD_CTRL), control);
    if (control[1:0] != 2'b11) fail($sformatf("queue %0d QCTRL %h after enable = 1 in its flush, expected enabled and flushing", queue, control));
    for (int k = 0; k < 8; k++) begin
      serials.push_back(plan_consume(queue));
      clocks(3);
    end
    wait_consumes();
    if (lines_of(serials) != 0) fail($sformatf("%0d consumes of queue %0d answered with a line while it was flushing", lines_of(serials), queue));

    held_queue.delete(queue);
    tries = 0;
    do begin
      reg_read(queue_address(queue, WORD_CTRL), control);
      tries++;
    end while (control[1] && tries < 2000);
    if (control[1:0] != 2'b01) fail($sformatf("queue %0d QCTRL %h after its flush, expected enabled", queue, control));
    model.enable(queue);
    drain(queue);
    check_pointers(queue, 1);
    expect_control_clean(queue);
  endtask

  // AGED DOORBELL AT A POINTER MACRO
  // For each pointer macro a doorbell to a queue that is in no pointer cache entry is offered while
  // consumes of 16 other such queues of the same macro arrive one a cycle. Each consume misses and
  // needs the macro, so the doorbell waits in the operation port. After four cycles it must take the
  // macro, and the consume of that cycle is displaced and counted. A fetch of another queue of the
  // macro then shows that the operation port still moves.
  task automatic aged_doorbells();
    bit [31:0] displaced_before;
    bit [31:0] displaced;
    reg_read(REG_CNT_PTR_DISPLACED, displaced_before);
    for (int m = 0; m < 4; m++) begin
      doorbell_t item;
      int target;
      target = 820 + m;
      configure(target, 6, 16);
      clocks(50);
      item.queue = 900 + m;
      item.pi = 16'd4;
      item.offered = 0;
      doorbell_fifo.push_back(item);
      for (int k = 0; k < 16; k++) void'(plan_consume(904 + 4 * k + m));
      wait_doorbells();
      wait_consumes();
      void'(post(target, 4, MIX_SINGLE));
      wait_fetched(target, 2000);
      drain(target);
    end
    reg_read(REG_CNT_PTR_DISPLACED, displaced);
    if (displaced - displaced_before < 4)
      fail($sformatf("%0d consumes displaced by doorbells aged at the four pointer macros, expected at least 4", displaced - displaced_before));
  endtask

  // POINTER CACHE ENTRIES AT BOTH ENDS
  // Ten queues with resident lines are consumed once each in ten consecutive cycles. A consume that
  // misses the pointer cache takes the lowest entry not pinned by the lookups before it, and an
  // operation that misses takes the highest free or clean entry. The queues still cached from their
  // posts sit in the top entries, so the others fill the low entries from entry 0 up. Their next reads
  // wait at the host, and the ten are polled in rotation, so a lookup pins each of them in every cycle
  // while an odd queue is configured. It takes the highest entry below the pinned ones, and its
  // BASE_HI must read back as written. Every queue is then disabled where it sits, and each flush
  // must set FI to CI in its entry.
  bit rotation_polling = 0;
  int poll_queues[$];

  task automatic poller();
    int turn;
    turn = 0;
    while (rotation_polling) begin
      if (consume_plan.size() < 2) begin
        void'(plan_consume(poll_queues[turn]));
        turn = (turn + 1) % poll_queues.size();
      end
      @(posedge clk);
    end
  endtask

  task automatic pointer_cache_ends(int fillers[$]);
    int stream[$];
    int odd;
    bit [43:0] base;
    for (int k = 0; k < 10; k++) stream.push_back(fillers[4 + k]);
    foreach (stream[k]) void'(post(stream[k], 4, MIX_SINGLE));
    foreach (stream[k]) wait_fetched(stream[k]);
    foreach (stream[k]) void'(plan_consume(stream[k]));
    wait_consumes();

    foreach (stream[k]) held_queue[stream[k]] = 1;
    foreach (stream[k]) void'(post(stream[k], 4, MIX_SINGLE));
    wait_doorbells();
    clocks(200);
    poll_queues = stream;
    rotation_polling = 1;
    fork
      poller();
    join_none
    clocks(20);
    odd = 853;
    configure(odd, 6, 16);
    base = model.queues[odd].base;
    reg_expect(queue_address(odd, WORD_BASE_HI), {12'd0, 4'd6, 4'd0, base[43:32]});
    rotation_polling = 0;
    wait_consumes();

    foreach (stream[k]) start_disable(stream[k]);
    foreach (stream[k]) held_queue.delete(stream[k]);
    foreach (stream[k]) wait_flushed(stream[k]);
    foreach (stream[k]) check_pointers(stream[k], 1);
    void'(post(odd, 8, MIX_ANY));
    drain(odd);
  endtask
