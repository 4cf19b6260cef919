  // BANK CORNER CASES
  localparam int VICTIM_WAIT = 2000;
  int hold_gap = 150;                     // cycles between two victims of one hold, from hold_victims

  task automatic test_bank_corners();
    model.victims_possible = 1;
    hold_victims();
    alternate_denies();
    way_patterns();
  endtask

  // A queue of no earlier case whose line at the index sits in the given bank and set
  function automatic int unused_queue(int bank, int set, bit [15:0] index);
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (posted.exists(q)) continue;
      if (line_bank(10'(q), index) == 2'(bank) && line_set(10'(q), index) == 6'(set)) return q;
    end
    return -1;
  endfunction

  task automatic wait_flush_count(bit [31:0] target, int limit_cycles, output int at);
    bit [31:0] flushes;
    int limit;
    limit = cycle + limit_cycles;
    do reg_read(REG_CNT_FLUSH, flushes); while (flushes < target && cycle < limit);
    at = (flushes >= target) ? cycle : -1;
  endtask

  // A flushed queue has its fetch index back at CI, as long as the hold refuses its refetch
  task automatic expect_victim(string step, int victim, int kept[$]);
    bit [31:0] pointers;
    reg_read(queue_address(victim, WORD_PTR), pointers);
    if (pointers[31:16] != model.queues[victim].ci)
      fail($sformatf("%s: queue %0d not flushed as the victim (FI %h CI %h)", step, victim, pointers[31:16], model.queues[victim].ci));
    foreach (kept[k]) begin
      reg_read(queue_address(kept[k], WORD_PTR), pointers);
      if (pointers[31:16] == model.queues[kept[k]].ci)
        fail($sformatf("%s: queue %0d flushed, the victim was queue %0d", step, kept[k], victim));
    end
  endtask

  // Polls a queue in three cycles of every four, or in every cycle with poll_idle clear
  bit polling = 0;
  bit poll_idle = 1;

  task automatic start_polling(int queue);
    polling = 1;
    fork
      begin
        while (polling) begin
          if (consume_plan.size() < 4) begin
            for (int k = 0; k < 3; k++) void'(plan_consume(queue));
            void'(plan_consume(poll_idle ? -1 : queue));
          end
          @(posedge clk);
        end
      end
    join_none
  endtask

  task automatic stop_polling();
    polling = 0;
    wait_consumes();
  endtask

  // Cycle of the next rise of the displaced lookup count, or -1
  task automatic wait_displaced(int limit_cycles, output int at);
    bit [31:0] count_before;
    bit [31:0] count_now;
    int limit;
    limit = cycle + limit_cycles;
    reg_read(REG_CNT_TAG_DISPLACED, count_before);
    do reg_read(REG_CNT_TAG_DISPLACED, count_now); while (count_now == count_before && cycle < limit);
    at = (count_now != count_before) ? cycle : -1;
  endtask

  // Polls a queue whose descriptor is not whole for the given cycles, which must give no hit
  task automatic expect_no_hit(int queue, int count, string step);
    int hits_before;
    hits_before = hits_seen;
    for (int k = 0; k < count; k++) begin
      if (consume_plan.size() < 2) void'(plan_consume(queue));
      @(posedge clk);
    end
    wait_consumes();
    if (hits_seen != hits_before) fail($sformatf("%s: hit on queue %0d", step, queue));
  endtask

  // Wait until the last posted line of the queue has come from the host and filled
  task automatic wait_delivered(int queue, bit settle = 1);
    int limit;
    bit [15:0] index;
    index = posted[queue] - 16'd1;
    limit = cycle + 3000;
    wait_doorbells();
    while (!model.queues[queue].delivered.exists(index) && cycle < limit) @(posedge clk);
    if (!model.queues[queue].delivered.exists(index)) fail($sformatf("line %h of queue %0d not delivered", index, queue));
    if (settle) clocks(model.settle + 8);
  endtask

  task automatic limit_grant(int queue, int reads_before);
    int limit;
    limit = cycle + VICTIM_WAIT;
    while (reads_of(queue) == reads_before && cycle < limit) @(posedge clk);
    if (reads_of(queue) == reads_before) fail($sformatf("queue %0d not granted after its victims", queue));
  endtask

  task automatic wait_read_of(int queue, int reads_before);
    int limit;
    limit = cycle + 3000;
    while (reads_of(queue) == reads_before && cycle < limit) @(posedge clk);
    if (reads_of(queue) == reads_before) fail($sformatf("read of queue %0d not issued", queue));
  endtask

  // HOLD VICTIMS
  // Set 3 of bank 0 holds single lines of queues B, A and C, filled in that order, A's in way 0, and a
  // line of D in way 3 that waits at the host. A (264) then needs three more ways. Its eighth deny names
  // B, the oldest line, and holds the set for A, and the next eighth deny names C, the oldest line that
  // is not A's. Then only A's own line is filled, so every eighth deny reads the tags and names no victim.
  // Once D's line fills, D is named eight denies after that fill. A has bit 8 set and bit 4 clear, and
  // the set has bit 1 set, so a compare of the hold that drops one of these bits shows.
  //
  // Queue P of the bank is polled with the last line of its descriptor at the host. Up to C's flush
  // it is polled in three cycles of every four, so a victim tag read finds a free port within three
  // cycles and never displaces a lookup. Then it is polled in every cycle, so each tag read displaces
  // a lookup after its wait, and the displacement count shows when the hold count restarts.
  task automatic hold_victims();
    int needy;
    int oldest;
    int newer;
    int waiting;
    int polled;
    int reads;
    int named_first;
    int named_second;
    int named_third;
    int read_first;
    int read_second;
    int interval;
    int filled_at;
    int limit;
    bit [31:0] flushes;
    bit [31:0] flushes_now;
    bit [31:0] displaced_before;
    bit [31:0] displaced;

    needy = 264;
    if (posted.exists(needy)) fail($sformatf("queue %0d already used", needy));
    configure(needy, 6, 16);
    oldest = unused_queue(0, 3, 16'h0100);
    configure(oldest, 6, 16, 16'h0100);
    newer = unused_queue(0, 3, 16'h0100);
    configure(newer, 6, 16, 16'h0100);
    waiting = unused_queue(0, 3, 16'h0100);
    configure(waiting, 6, 16, 16'h0100);
    polled = unused_queue(0, 20, 16'h0100);
    configure(polled, 6, 16, 16'h0100);
    if (line_set(10'(needy), 0) != 3 || line_bank(10'(needy), 0) != 0) fail("queue 264 not in set 3 of bank 0");

    // way 0 reserved first and filled second
    held_queue[needy] = 1;
    reads = reads_of(needy);
    void'(post(needy, 1, MIX_SINGLE));
    wait_doorbells();
    wait_read_of(needy, reads);
    void'(post(oldest, 1, MIX_SINGLE));
    wait_delivered(oldest);
    held_queue.delete(needy);
    wait_delivered(needy);
    void'(post(newer, 1, MIX_SINGLE));
    wait_delivered(newer);
    held_queue[waiting] = 1;
    reads = reads_of(waiting);
    void'(post(waiting, 1, MIX_SINGLE));
    wait_doorbells();
    wait_read_of(waiting, reads);

    held_beat_queue = polled;
    held_beat = 3;
    reads = reads_of(polled);
    void'(post(polled, 4, MIX_LONG));
    wait_doorbells();
    wait_read_of(polled, reads);
    clocks(host_round_trip + 100);
    poll_idle = 1;
    start_polling(polled);
    reg_read(REG_CNT_TAG_DISPLACED, displaced_before);

    // first victim by the deny run, second by the hold
    reg_read(REG_CNT_FLUSH, flushes);
    reads = reads_of(needy);
    void'(post(needy, 3, MIX_SINGLE));
    wait_doorbells();
    wait_flush_count(flushes + 1, VICTIM_WAIT, named_first);
    if (named_first < 0) fail($sformatf("no victim named for queue %0d within %0d cycles", needy, VICTIM_WAIT));
    wait_flush_count(flushes + 2, VICTIM_WAIT, named_second);
    if (named_second < 0) fail($sformatf("no second victim named for queue %0d within %0d cycles", needy, VICTIM_WAIT));
    expect_victim("set hold", newer, '{needy});
    expect_victim("set hold", oldest, '{});
    reg_read(REG_CNT_TAG_DISPLACED, displaced);
    if (displaced != displaced_before)
      fail($sformatf("%0d lookups displaced by victim tag reads that had a free port within three cycles", displaced - displaced_before));
    hold_gap = named_second - named_first;
    $display("%0d: victims of queue %0d flushed in cycles %0d and %0d", cycle, needy, named_first, named_second);

    // only the holding queue's line is filled: two tag reads and no victim
    poll_idle = 0;
    flushes += 2;
    wait_displaced(VICTIM_WAIT, read_first);
    wait_displaced(VICTIM_WAIT, read_second);
    interval = read_second - read_first;
    reg_read(REG_CNT_FLUSH, flushes_now);
    if (flushes_now != flushes) fail("victim named while the only filled line of set 3 is the holding queue's");
    $display("%0d: tag reads of the hold in cycles %0d and %0d", cycle, read_first, read_second);
    if (read_first < 0 || read_second < 0) fail("no tag reads of the hold seen");
    else if (4 * interval < 3 * hold_gap) fail($sformatf("tag reads of the hold %0d cycles apart, eight denies take about %0d", interval, hold_gap));

    // a fill late in the count starts it again
    limit = read_second + interval * 7 / 10;
    while (cycle < limit) @(posedge clk);
    held_queue.delete(waiting);
    wait_delivered(waiting, 0);
    filled_at = cycle;
    wait_flush_count(flushes + 1, VICTIM_WAIT, named_third);
    if (named_third < 0) fail($sformatf("no victim named within %0d cycles after the fill in the held set", VICTIM_WAIT));
    else begin
      $display("%0d: line filled in cycle %0d and its queue flushed in cycle %0d", cycle, filled_at, named_third);
      if (5 * (named_third - filled_at) < 4 * interval)
        fail($sformatf("victim flushed %0d cycles after a fill in the held set, eight denies take about %0d", named_third - filled_at, interval));
      expect_victim("after the fill", waiting, '{});
    end
    limit_grant(needy, reads);

    stop_polling();
    held_beat_queue = -1;
    held_beat = 0;
    drain(needy);
    drain(oldest);
    drain(newer);
    drain(waiting);
    drain(polled);
  endtask

  // DENIES IN TWO SETS
  // Two queues of bank 3 need ways in two full sets, 10 and 11, and are denied in turn. Each deny of
  // the other set starts the deny run again, so no victim is named while they alternate.
  localparam int ALTERNATE_DENIES = 24;

  task automatic alternate_denies();
    int owners[2];
    int needy[2];
    int limit;
    bit [31:0] flushes;
    bit [31:0] flushes_now;
    bit [31:0] denies_before;
    bit [31:0] denies;
    for (int k = 0; k < 2; k++) begin
      owners[k] = unused_queue(3, 10 + k, 16'h0100);
      configure(owners[k], 6, 16, 16'h0100);
      needy[k] = unused_queue(3, 10 + k, 16'h0100);
      configure(needy[k], 6, 16, 16'h0100);
      void'(post(owners[k], 4, MIX_SINGLE));
      wait_fetched(owners[k]);
    end

    reg_read(REG_CNT_FLUSH, flushes);
    reg_read(REG_CNT_DENY, denies_before);
    foreach (needy[k]) void'(post(needy[k], 1, MIX_SINGLE));
    wait_doorbells();
    limit = cycle + 3000;
    do reg_read(REG_CNT_DENY, denies); while (denies < denies_before + ALTERNATE_DENIES && cycle < limit);
    if (denies < denies_before + ALTERNATE_DENIES) fail($sformatf("%0d denies of two full sets, expected %0d", denies - denies_before, ALTERNATE_DENIES));
    reg_read(REG_CNT_FLUSH, flushes_now);
    if (flushes_now != flushes) fail($sformatf("victim named after %0d denies that alternate between two sets", denies - denies_before));

    foreach (owners[k]) drain(owners[k]);
    foreach (needy[k]) drain(needy[k]);
  endtask

  // MATCH PATTERNS
  // Lines of one queue in ways 0, 1 and 3, or in ways 1 and 3, and a reserved line polled beside a
  // filled line in way 3. All run in set 21 of bank 2.
  task automatic way_patterns();
    int singles[$];
    int reserved;
    int pair;
    int triple;
    int reads;
    for (int k = 0; k < 4; k++) begin
      singles.push_back(unused_queue(2, 21, 16'h0100));
      configure(singles[k], 6, 16, 16'h0100);
    end
    reserved = unused_queue(2, 21, 16'h0200);
    configure(reserved, 6, 16, 16'h0200);
    pair = unused_queue(2, 21, 16'h0200);
    configure(pair, 6, 16, 16'h0201);
    triple = unused_queue(2, 21, 16'h0200);
    configure(triple, 6, 16, 16'h0200);

    // a reserved line in way 0, and another queue's filled head at the same offset in way 3
    foreach (singles[k]) begin
      void'(post(singles[k], 1, MIX_SINGLE));
      wait_fetched(singles[k]);
    end
    drain(singles[0]);
    held_queue[reserved] = 1;
    reads = reads_of(reserved);
    void'(post(reserved, 1, MIX_SINGLE));
    wait_doorbells();
    wait_read_of(reserved, reads);
    clocks(20);
    expect_no_hit(reserved, 48, "line reserved beside a filled way 3");
    held_queue.delete(reserved);
    drain(reserved);
    for (int k = 1; k < 4; k++) drain(singles[k]);

    // head at offset 1 in way 1, its second line in way 3
    for (int k = 0; k < 3; k++) begin
      void'(post(singles[k], 1, MIX_SINGLE));
      wait_fetched(singles[k]);
    end
    drain(singles[1]);
    void'(post(pair, 2, MIX_LONG));
    wait_fetched(pair);
    drain(pair);

    // head in way 0, its third line in way 3 and still at the host
    drain(singles[0]);
    held_beat_queue = triple;
    held_beat = 2;
    reads = reads_of(triple);
    void'(post(triple, 3, MIX_LONG));
    wait_doorbells();
    wait_read_of(triple, reads);
    clocks(host_round_trip + 100);
    expect_no_hit(triple, 48, "third line of a descriptor in ways 0, 1 and 3 at the host");
    held_beat_queue = -1;
    held_beat = 0;
    drain(triple);
    drain(singles[2]);
  endtask
