  // BANK CORNER CASES
  localparam int VICTIM_WAIT = 2000;

  // VICTIM RULE
  // A first victim is named only for a queue whose consumer asked for a line since its last deny while it
  // had none fetched, at the eighth of its denies in a row, and never the requester itself. That victim
  // holds the set for the queue, whose every eighth deny there names the next one without a further ask.
  //
  // An issue takes about 12 cycles from the pick to the bank's answer. With at most four ready queues
  // taking turns, eight denies of one queue take 8 * 4 * ISSUE_CYCLES, and the flush of a victim's four
  // lines about FLUSH_CYCLES. A bank holds one set at a time and names a victim only for the queue it can
  // hold the set for, so the second waiting queue of a bank may need eight more denies after the first
  // is granted. Three such rounds make the bound.
  localparam int ISSUE_CYCLES = 16;
  localparam int FLUSH_CYCLES = 100;
  localparam int VICTIM_ROUND = 8 * 4 * ISSUE_CYCLES + FLUSH_CYCLES;
  localparam int SPLIT_BOUND = 3 * VICTIM_ROUND;

  task automatic test_bank_corners();
    model.victims_possible = 1;
    hold_victims();
    alternate_denies();
    way_patterns();
    tag_offsets();
    flush_beside_hits();
    set_guards();
  endtask

  // Start index of a queue whose group at the given offset sits in the given bank and set
  function automatic bit [15:0] index_in(int queue, int bank, int set, int offset);
    for (int group = 0; group < 256; group++) begin
      bit [15:0] index = {6'(0), 8'(group), 2'(offset)};
      if (line_bank(10'(queue), index) == 2'(bank) && line_set(10'(queue), index) == 6'(set)) return index;
    end
    fail($sformatf("no group of queue %0d in bank %0d set %0d", queue, bank, set));
    return 16'd0;
  endfunction

  // The lowest queue of no earlier case from the given one on
  function automatic int spare_queue(int from);
    for (int q = from; q < NUM_QUEUES; q++) if (!posted.exists(q)) return q;
    fail($sformatf("no queue left from %0d on", from));
    return -1;
  endfunction

  // A 64-line ring whose group at the given offset sits in the given bank and set
  task automatic place_queue(int queue, int bank, int set, int offset = 0, int credit = 16);
    configure(queue, 6, credit, index_in(queue, bank, set, offset));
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

  // Polls a queue in three cycles of every four, and poll_other, if any, in the fourth
  bit polling = 0;
  int poll_other = -1;

  task automatic start_polling(int queue);
    polling = 1;
    fork
      begin
        while (polling) begin
          if (consume_plan.size() < 4) begin
            for (int k = 0; k < 3; k++) void'(plan_consume(queue));
            void'(plan_consume(poll_other));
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
  // Set 3 of bank 0 holds single lines of queues B, E and C, filled in that order with E's in way 0, and
  // a line of D in way 3 that waits at the host. A (264) then posts four lines, which need the whole
  // set, and its consumer asks for it while nothing of it is fetched. Its victims are named in the order
  // the lines filled: B, which also holds the set for A, then E and C, whose refetches the hold refuses.
  // The set then holds no filled line of another queue, so A's further denies name no victim. Once D's
  // line fills, D is named, no sooner than 64 cycles after its fill, and A must be granted. A has bit 8
  // set and bit 4 clear, and the set has bit 1 set, so a compare of the hold that drops one of these
  // bits shows.
  //
  // Queue P of the bank is polled in three cycles of every four with the last line of its descriptor at
  // the host, and A is asked for in the fourth. A's requests need no lookup, so a victim tag read, and
  // the tag write of A's grant, find a free port within three cycles and never displace a lookup.
  task automatic hold_victims();
    int needy;
    int oldest;
    int middle;
    int newer;
    int waiting;
    int polled;
    int reads;
    int named[3];
    int filled_at;
    int named_last;
    int hold_gap;
    bit [31:0] flushes;
    bit [31:0] flushes_now;
    bit [31:0] displaced_before;
    bit [31:0] displaced;

    needy = 264;
    if (posted.exists(needy)) fail($sformatf("queue %0d already used", needy));
    configure(needy, 6, 16);
    oldest = unused_queue(0, 3, 16'h0100);
    configure(oldest, 6, 16, 16'h0100);
    middle = unused_queue(0, 3, 16'h0100);
    configure(middle, 6, 16, 16'h0100);
    newer = unused_queue(0, 3, 16'h0100);
    configure(newer, 6, 16, 16'h0100);
    waiting = unused_queue(0, 3, 16'h0100);
    configure(waiting, 6, 16, 16'h0100);
    polled = unused_queue(0, 20, 16'h0100);
    configure(polled, 6, 16, 16'h0100);
    if (line_set(10'(needy), 0) != 3 || line_bank(10'(needy), 0) != 0) fail("queue 264 not in set 3 of bank 0");

    // way 0 reserved first and filled second
    held_queue[middle] = 1;
    reads = reads_of(middle);
    void'(post(middle, 1, MIX_SINGLE));
    wait_doorbells();
    wait_read_of(middle, reads);
    void'(post(oldest, 1, MIX_SINGLE));
    wait_delivered(oldest);
    held_queue.delete(middle);
    wait_delivered(middle);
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
    poll_other = needy;
    start_polling(polled);
    reg_read(REG_CNT_TAG_DISPLACED, displaced_before);

    // three victims in the order their lines filled, the last two under the hold
    reg_read(REG_CNT_FLUSH, flushes);
    reads = reads_of(needy);
    void'(post(needy, 4, MIX_SINGLE));
    wait_doorbells();
    for (int k = 0; k < 3; k++) begin
      wait_flush_count(flushes + 32'(k + 1), VICTIM_WAIT, named[k]);
      if (named[k] < 0) fail($sformatf("victim %0d of queue %0d not named within %0d cycles", k + 1, needy, VICTIM_WAIT));
      case (k)
        0: expect_victim("first victim", oldest, '{middle, newer, waiting});
        1: expect_victim("second victim", middle, '{newer, waiting});
        default: expect_victim("third victim", newer, '{waiting});
      endcase
    end
    expect_victim("set hold", oldest, '{});
    expect_victim("set hold", middle, '{});
    hold_gap = named[2] - named[1];
    $display("%0d: victims of queue %0d flushed in cycles %0d, %0d and %0d", cycle, needy, named[0], named[1], named[2]);

    // no filled line of another queue, so no victim
    flushes += 3;
    clocks(3 * ((hold_gap > 200) ? hold_gap : 200));
    reg_read(REG_CNT_FLUSH, flushes_now);
    if (flushes_now != flushes) fail("victim named while set 3 holds no filled line of a queue other than the requester");

    // the reserved line fills and is named next, once the fill is 64 cycles old
    held_queue.delete(waiting);
    wait_delivered(waiting, 0);
    filled_at = cycle;
    wait_flush_count(flushes + 1, VICTIM_WAIT, named_last);
    if (named_last < 0) fail($sformatf("no victim named within %0d cycles after the fill in the held set", VICTIM_WAIT));
    else begin
      $display("%0d: line of queue %0d filled in cycle %0d and flushed in cycle %0d", cycle, waiting, filled_at, named_last);
      expect_victim("after the fill", waiting, '{});
      if (named_last - filled_at < 64) fail($sformatf("queue %0d flushed %0d cycles after its line filled", waiting, named_last - filled_at));
    end
    limit_grant(needy, reads);
    reg_read(REG_CNT_TAG_DISPLACED, displaced);
    if (displaced != displaced_before)
      fail($sformatf("%0d lookups displaced by victim tag reads and tag writes that had a free port within three cycles", displaced - displaced_before));

    stop_polling();
    poll_other = -1;
    held_beat_queue = -1;
    held_beat = 0;
    drain(needy);
    drain(oldest);
    drain(middle);
    drain(newer);
    drain(waiting);
    drain(polled);
  endtask

  // DENIES IN TWO SETS
  // Two queues of bank 3 need ways in two full sets, 10 and 11, and are denied in turn. While their
  // consumers do not ask, no victim is named. Then a consumer asks for one of the two in every cycle,
  // and each must be granted within SPLIT_BOUND, with the owner of its set flushed as the victim.
  localparam int ALTERNATE_DENIES = 24;

  task automatic alternate_denies();
    int owners[2];
    int needy[2];
    int reads[2];
    int turn;
    int start;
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
    foreach (needy[k]) begin
      reads[k] = reads_of(needy[k]);
      void'(post(needy[k], 1, MIX_SINGLE));
    end
    wait_doorbells();
    limit = cycle + 3000;
    do reg_read(REG_CNT_DENY, denies); while (denies < denies_before + ALTERNATE_DENIES && cycle < limit);
    if (denies < denies_before + ALTERNATE_DENIES) fail($sformatf("%0d denies of two full sets, expected %0d", denies - denies_before, ALTERNATE_DENIES));
    reg_read(REG_CNT_FLUSH, flushes_now);
    if (flushes_now != flushes) fail($sformatf("victim named after %0d denies of queues whose consumers do not ask", denies - denies_before));

    start = cycle;
    limit = cycle + SPLIT_BOUND;
    turn = 0;
    while ((reads_of(needy[0]) == reads[0] || reads_of(needy[1]) == reads[1]) && cycle < limit) begin
      if (consume_plan.size() < 2) begin
        void'(plan_consume(needy[turn]));
        turn = 1 - turn;
      end
      @(posedge clk);
    end
    wait_consumes();
    foreach (needy[k]) begin
      if (reads_of(needy[k]) == reads[k]) fail($sformatf("queue %0d, asked for in every other cycle, not granted within %0d cycles", needy[k], SPLIT_BOUND));
      else expect_victim("alternate denies", owners[k], '{});
    end
    if (reads_of(needy[0]) != reads[0] && reads_of(needy[1]) != reads[1])
      $display("%0d: queues %0d and %0d granted within %0d cycles of their consumers' first request", cycle, needy[0], needy[1], cycle - start);

    foreach (needy[k]) drain(needy[k]);
    foreach (owners[k]) drain(owners[k]);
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

  // Fail unless the group at the index of the queue sits in the given bank and set
  function automatic void expect_place(int queue, bit [15:0] index, int bank, int set);
    if (line_bank(10'(queue), index) != 2'(bank) || line_set(10'(queue), index) != 6'(set))
      fail($sformatf("queue %0d places line %h in bank %0d set %0d, expected bank %0d set %0d", queue, index,
                     line_bank(10'(queue), index), line_set(10'(queue), index), bank, set));
  endfunction

  // DENIES IN TWO SETS OF ONE BANK
  // Queues 202 and 1020 fill sets 11 and 47 of bank 3 with one 4-line descriptor each and are not
  // consumed. Queues 425 and 486 then post a 4-line descriptor each in those sets, and their consumer
  // asks for one of the two in every cycle, so the round robin issue denies them in turn. Each must have
  // its host read within SPLIT_BOUND cycles of the doorbells, and its descriptor delivered a host round
  // trip later.
  task automatic test_split_denies();
    int parked[2];
    int needy[2];
    bit [15:0] parked_start[2];
    bit [15:0] needy_start[2];
    int sets[2];
    int reads_before[2];
    int read_at[2];
    int turn;
    int start;
    int limit;
    bit [31:0] denies_before;
    bit [31:0] denies;
    bit [31:0] flushes_before;
    bit [31:0] flushes;
    parked = '{202, 1020};
    needy = '{425, 486};
    parked_start = '{16'hA194, 16'hC13C};
    needy_start = '{16'hA448, 16'hD434};
    sets = '{11, 47};
    model.victims_possible = 1;
    foreach (parked[k]) begin
      expect_place(parked[k], parked_start[k], 3, sets[k]);
      expect_place(needy[k], needy_start[k], 3, sets[k]);
    end

    foreach (parked[k]) begin
      configure(parked[k], 6, 4, parked_start[k]);
      void'(post(parked[k], 4, MIX_LONG));
    end
    foreach (parked[k]) wait_fetched(parked[k]);

    reg_read(REG_CNT_DENY, denies_before);
    reg_read(REG_CNT_FLUSH, flushes_before);
    foreach (needy[k]) configure(needy[k], 6, 4, needy_start[k]);
    foreach (needy[k]) begin
      reads_before[k] = reads_of(needy[k]);
      read_at[k] = -1;
      void'(post(needy[k], 4, MIX_LONG));
    end
    wait_doorbells();
    start = cycle;
    limit = cycle + SPLIT_BOUND + host_round_trip + TRIP_OVERHEAD;
    turn = 0;
    while (cycle < limit && (model.queues[needy[0]].ci != posted[needy[0]] || model.queues[needy[1]].ci != posted[needy[1]])) begin
      if (consume_plan.size() < 2) begin
        void'(plan_consume(needy[turn]));
        turn = 1 - turn;
      end
      foreach (needy[k]) if (read_at[k] < 0 && reads_of(needy[k]) != reads_before[k]) read_at[k] = cycle;
      @(posedge clk);
    end
    wait_consumes();
    reg_read(REG_CNT_DENY, denies);
    reg_read(REG_CNT_FLUSH, flushes);

    foreach (needy[k]) begin
      if (read_at[k] < 0)
        fail($sformatf("queue %0d, asked for in every other cycle, not fetched in %0d cycles past queue %0d: %0d denies and %0d flushes",
                       needy[k], cycle - start, parked[k], denies - denies_before, flushes - flushes_before));
      else if (read_at[k] - start > SPLIT_BOUND)
        fail($sformatf("queue %0d fetched %0d cycles after its doorbell, bound %0d", needy[k], read_at[k] - start, SPLIT_BOUND));
      else if (model.queues[needy[k]].ci != posted[needy[k]])
        fail($sformatf("descriptor of queue %0d not delivered %0d cycles after its host read", needy[k], cycle - read_at[k]));
      else $display("%0d: queue %0d fetched %0d cycles after its doorbell, bound %0d", cycle, needy[k], read_at[k] - start, SPLIT_BOUND);
    end
    $display("%0d: %0d denies and %0d flushes while queues %0d and %0d waited", cycle, denies - denies_before,
             flushes - flushes_before, needy[0], needy[1]);

    foreach (parked[k]) drain(parked[k]);
    foreach (needy[k]) drain(needy[k]);
    foreach (parked[k]) disable_queue(parked[k]);
    foreach (needy[k]) disable_queue(needy[k]);
  endtask

  // QUEUE LARGER THAN THE CACHE
  // Queue 511 has a ring of 32,768 lines and a credit of 65,535, and posts 6,000 lines at once, with host
  // reads answered in 20 to 80 cycles and nothing consumed. Its fill stops at the first group whose set
  // already holds one of its groups (FI 3E20 from 3A60, 960 lines). From then on the queue must not be
  // its own victim: no flush, no host read of it and no change of FI until LARGE_WINDOW cycles after the
  // doorbell, while its reservations are denied, and then every fetched line still hits. No consumer
  // waits, so the model takes no refetch of a group at CI.
  localparam int LARGE_FILL = 8000;
  localparam int LARGE_WINDOW = 20000;

  task automatic test_larger_than_cache();
    int queue;
    bit [15:0] first;
    bit [15:0] full_fi;
    bit used[int];
    int start;
    int limit;
    int reads;
    int serials[$];
    bit [31:0] pointers;
    bit [31:0] flushes_before;
    bit [31:0] flushes;
    bit [31:0] denies_before;
    bit [31:0] denies;
    queue = 511;
    first = 16'h3A60;
    full_fi = first;
    while (!used.exists({line_bank(10'(queue), full_fi), line_set(10'(queue), full_fi)})) begin
      used[{line_bank(10'(queue), full_fi), line_set(10'(queue), full_fi)}] = 1;
      full_fi += 16'd4;
    end
    host_round_trip = 20;
    host_extra_delay = 60;
    model.victims_possible = 0;

    configure(queue, 15, 65535, first);
    void'(post(queue, 6000, MIX_ANY));
    wait_doorbells();
    start = cycle;
    limit = cycle + LARGE_FILL;
    while (model.queues[queue].fi != full_fi && cycle < limit) @(posedge clk);
    if (model.queues[queue].fi != full_fi) fail($sformatf("queue %0d not fetched to FI %h in %0d cycles (model FI %h)", queue, full_fi, LARGE_FILL, model.queues[queue].fi));
    wait_reads_done();
    clocks(model.settle + 8);
    $display("%0d: queue %0d holds %0d lines, %0d cycles after its doorbell", cycle, queue, distance(first, full_fi), cycle - start);

    reads = reads_accepted;
    reg_read(REG_CNT_FLUSH, flushes_before);
    reg_read(REG_CNT_DENY, denies_before);
    while (cycle < start + LARGE_WINDOW) @(posedge clk);
    reg_read(REG_CNT_FLUSH, flushes);
    reg_read(REG_CNT_DENY, denies);
    reg_read(queue_address(queue, WORD_PTR), pointers);
    if (reads_accepted != reads)
      fail($sformatf("%0d host reads after the cache held all of queue %0d that fits, with nothing consumed", reads_accepted - reads, queue));
    if (flushes != flushes_before) fail($sformatf("%0d flushes while queue %0d filled the cache and nothing was consumed", flushes - flushes_before, queue));
    if (pointers[31:16] != full_fi) fail($sformatf("queue %0d FI %h at the end of the window, expected %h", queue, pointers[31:16], full_fi));
    if (denies == denies_before) fail($sformatf("no deny counted while queue %0d had %0d lines posted beyond FI", queue, distance(full_fi, posted[queue])));
    $display("%0d: %0d denies, %0d flushes and %0d host reads since queue %0d filled", cycle, denies - denies_before,
             flushes - flushes_before, reads_accepted - reads, queue);

    for (int k = 0; k < 16; k++) serials.push_back(plan_consume(queue));
    wait_consumes();
    if (lines_of(serials) != 16) fail($sformatf("%0d of 16 requests of queue %0d carried a line, its lines are no longer resident", lines_of(serials), queue));

    disable_queue(queue);
    model.victims_possible = 1;
    host_round_trip = int'(HOST_ROUND_TRIP_NS / period_ns + 0.5);
    host_extra_delay = 0;
  endtask

  // TWO UNCONSUMED QUEUES IN ONE SET
  // Queue 647 posts one 4-line descriptor and queue 470 one line, both in set 12 of bank 2, with host
  // reads answered in 20 to 60 cycles and nothing consumed. The queue that reserves the set first keeps
  // its lines and the other is denied without a victim, so after SHARED_SETTLE cycles exactly one of them
  // is fetched, and for SHARED_WINDOW cycles there is no host read of either, no flush and no change of
  // FI. Their consumers then ask, and both drain.
  localparam int SHARED_SETTLE = 2000;
  localparam int SHARED_WINDOW = 10000;

  task automatic test_shared_set();
    int queues[2];
    bit [15:0] starts[2];
    int reads;
    bit [31:0] pointers_before[2];
    bit [31:0] pointers[2];
    bit [31:0] flushes_before;
    bit [31:0] flushes;
    int fetched;
    queues = '{647, 470};
    starts = '{16'hA4BC, 16'h0380};
    foreach (queues[k]) expect_place(queues[k], starts[k], 2, 12);
    host_round_trip = 20;
    host_extra_delay = 40;
    model.victims_possible = 0;

    foreach (queues[k]) configure(queues[k], 6, 16, starts[k]);
    void'(post(queues[0], 4, MIX_LONG));
    void'(post(queues[1], 1, MIX_SINGLE));
    wait_doorbells();
    clocks(SHARED_SETTLE);
    if (reads_outstanding != 0) fail($sformatf("%0d host reads outstanding %0d cycles after the doorbells", reads_outstanding, SHARED_SETTLE));

    reg_read(REG_CNT_FLUSH, flushes_before);
    reads = reads_accepted;
    fetched = 0;
    foreach (queues[k]) begin
      reg_read(queue_address(queues[k], WORD_PTR), pointers_before[k]);
      if (pointers_before[k][31:16] == pointers_before[k][15:0]) fetched++;
      else if (pointers_before[k][31:16] != starts[k])
        fail($sformatf("queue %0d FI %h, expected %h with all of it fetched or %h with none", queues[k], pointers_before[k][31:16], pointers_before[k][15:0], starts[k]));
    end
    if (fetched != 1) fail($sformatf("%0d of the two queues that need set 12 of bank 2 hold their lines, expected one", fetched));

    clocks(SHARED_WINDOW);
    reg_read(REG_CNT_FLUSH, flushes);
    foreach (queues[k]) begin
      reg_read(queue_address(queues[k], WORD_PTR), pointers[k]);
      if (pointers[k][31:16] != pointers_before[k][31:16]) fail($sformatf("queue %0d FI moved from %h to %h with nothing consumed", queues[k], pointers_before[k][31:16], pointers[k][31:16]));
    end
    if (reads_accepted != reads) fail($sformatf("%0d host reads in %0d cycles while queues %0d and %0d were not consumed", reads_accepted - reads, SHARED_WINDOW, queues[0], queues[1]));
    if (flushes != flushes_before) fail($sformatf("%0d flushes in %0d cycles while queues %0d and %0d were not consumed", flushes - flushes_before, SHARED_WINDOW, queues[0], queues[1]));
    $display("%0d: queues %0d and %0d settled with FI %h and %h, %0d flushes in the window", cycle, queues[0], queues[1],
             pointers[0][31:16], pointers[1][31:16], flushes - flushes_before);

    model.victims_possible = 1;
    foreach (queues[k]) drain(queues[k]);
    foreach (queues[k]) check_pointers(queues[k], 1);
    foreach (queues[k]) disable_queue(queues[k]);
    host_round_trip = int'(HOST_ROUND_TRIP_NS / period_ns + 0.5);
    host_extra_delay = 0;
  endtask

  // A HOLD WHOSE QUEUE NO LONGER WAITS
  // In bank 3, queues 1010 and 29 fill set 18 with two lines each and queue 900 fills set 2 with four,
  // and none of them is consumed. Queue 34 posts four lines in set 18 and is asked for in every cycle
  // until its marked deny flushes queue 1010 and the bank holds set 18 for it; it still lacks two ways.
  // From then on only queue 277 is asked for, in every cycle, with four lines posted in set 2. Queue 34
  // stays ready, so its reservations go on, but its consumer no longer asks, and the hold must end. Queue 277 must then
  // name queue 900, have its host read within STALE_BOUND cycles of its doorbell (512 cycles for the
  // holder's last victim and one victim round of the waiter) and be delivered. The same case then
  // runs in sets 18 and 2 of bank 0 with queues of no earlier case, since each bank holds its sets apart.
  // It runs a third time in bank 2, where the holder is disabled after its victim's flush and enabled
  // again at a new index whose group lies in set 5 of bank 3. Its consumer goes on asking, in turn with
  // the waiter's, and finds it empty, but none of those consumes concerns the held set, so the hold must
  // end all the same.
  localparam int STALE_FLUSH_BOUND = 1000;
  localparam int STALE_BOUND = 512 + VICTIM_ROUND;

  task automatic test_stale_hold();
    int queues[5];
    bit [15:0] starts[5];
    int from;
    int sets[5];
    stale_hold(3, '{1010, 29, 900, 34, 277}, '{16'h9B54, 16'hB618, 16'h310C, 16'hD4E4, 16'h9168});
    sets = '{18, 18, 2, 18, 2};
    from = 100;
    foreach (queues[k]) begin
      queues[k] = spare_queue(from);
      from = queues[k] + 1;
      starts[k] = index_in(queues[k], 0, sets[k], 0);
    end
    stale_hold(0, queues, starts);
    foreach (queues[k]) begin
      queues[k] = spare_queue(from);
      from = queues[k] + 1;
      starts[k] = index_in(queues[k], 2, sets[k], 0);
    end
    stale_hold(2, queues, starts, 1);
  endtask

  // Queues and starts: the two parked queues of the holder's set, the parked queue of the waiter's set, the
  // holder and the waiter. A moved holder is given a new index in another bank once it holds the set.
  task automatic stale_hold(int bank, int queues[5], bit [15:0] starts[5], bit moved = 0);
    int parked[3];
    bit [15:0] parked_start[3];
    int parked_lines[3];
    int parked_sets[3];
    int holder;
    int waiter;
    bit [15:0] holder_start;
    bit [15:0] waiter_start;
    int start;
    int limit;
    int read_at;
    int reads_before;
    int turn;
    bit [31:0] flushes_before;
    bit [31:0] flushes;
    bit [31:0] denies_before;
    bit [31:0] denies;
    parked = '{queues[0], queues[1], queues[2]};
    parked_start = '{starts[0], starts[1], starts[2]};
    parked_lines = '{2, 2, 4};
    parked_sets = '{18, 18, 2};
    holder = queues[3];
    holder_start = starts[3];
    waiter = queues[4];
    waiter_start = starts[4];
    foreach (parked[k]) expect_place(parked[k], parked_start[k], bank, parked_sets[k]);
    expect_place(holder, holder_start, bank, 18);
    expect_place(waiter, waiter_start, bank, 2);
    host_round_trip = 10;
    host_extra_delay = 0;
    model.victims_possible = 1;

    foreach (parked[k]) begin
      configure(parked[k], 6, 4, parked_start[k]);
      void'(post(parked[k], parked_lines[k], MIX_LONG));
    end
    foreach (parked[k]) wait_fetched(parked[k]);

    configure(holder, 6, 4, holder_start);
    configure(waiter, 6, 4, waiter_start);

    // The holder is asked for until its victim is flushed
    reg_read(REG_CNT_FLUSH, flushes_before);
    void'(post(holder, 4, MIX_LONG));
    wait_doorbells();
    start_asking(holder);
    start = cycle;
    limit = cycle + STALE_FLUSH_BOUND;
    flushes = flushes_before;
    while (cycle < limit && flushes == flushes_before) reg_read(REG_CNT_FLUSH, flushes);
    if (flushes == flushes_before)
      fail($sformatf("no flush in %0d cycles while queue %0d, asked for in every cycle, needed set 18 of bank %0d", cycle - start, holder, bank));
    $display("%0d: %0d flush %0d cycles after queue %0d's doorbell, FI %h", cycle, flushes - flushes_before, cycle - start,
             holder, model.queues[holder].fi);

    // Only the waiter is asked for from now on, or the waiter and the moved holder in turn
    stop_asking();
    if (moved) begin
      disable_queue(holder);
      configure(holder, 6, 4, index_in(holder, (bank + 1) % 4, 5, 0));
    end else begin
      start_asking(waiter);
    end
    reg_read(REG_CNT_FLUSH, flushes_before);
    reg_read(REG_CNT_DENY, denies_before);
    reads_before = reads_of(waiter);
    read_at = -1;
    void'(post(waiter, 4, MIX_LONG));
    wait_doorbells();
    start = cycle;
    limit = cycle + STALE_BOUND + host_round_trip + TRIP_OVERHEAD;
    turn = 0;
    while (cycle < limit && model.queues[waiter].ci != posted[waiter]) begin
      if (read_at < 0 && reads_of(waiter) != reads_before) read_at = cycle;
      if (moved && consume_plan.size() < 2) begin
        void'(plan_consume(turn ? holder : waiter));
        turn = 1 - turn;
      end
      @(posedge clk);
    end
    if (moved) wait_consumes();
    else stop_asking();
    reg_read(REG_CNT_FLUSH, flushes);
    reg_read(REG_CNT_DENY, denies);
    if (read_at < 0)
      fail($sformatf("queue %0d, asked for, not fetched in %0d cycles after queue %0d held its set: %0d denies and %0d flushes",
                     waiter, cycle - start, holder, denies - denies_before, flushes - flushes_before));
    else if (read_at - start > STALE_BOUND)
      fail($sformatf("queue %0d fetched %0d cycles after its doorbell, bound %0d", waiter, read_at - start, STALE_BOUND));
    else if (model.queues[waiter].ci != posted[waiter])
      fail($sformatf("descriptor of queue %0d not delivered %0d cycles after its host read", waiter, cycle - read_at));
    else $display("%0d: queue %0d fetched %0d cycles after its doorbell, bound %0d; %0d denies and %0d flushes", cycle, waiter,
                  read_at - start, STALE_BOUND, denies - denies_before, flushes - flushes_before);

    foreach (parked[k]) drain(parked[k]);
    drain(holder);
    drain(waiter);
    foreach (parked[k]) disable_queue(parked[k]);
    disable_queue(holder);
    disable_queue(waiter);
    host_round_trip = int'(HOST_ROUND_TRIP_NS / period_ns + 0.5);
  endtask

  // A HOLD WHOSE QUEUE THE ROUND ROBIN REACHES SELDOM
  // Queues 497 and 352 fill set 3 of bank 1 with two lines each and queue 64 fills set 49 of bank 2 with
  // four, and none of them is consumed. Seven queues then post four lines each in set 49 of bank 2 and are
  // not asked for, so they stay ready and are denied in turn, and the round robin reaches a queue only
  // about every 90 cycles. 3,000 cycles later queue 66 posts four lines in set 3 of bank 1 and is asked for
  // in every cycle. Its eighth denies then come more than 512 cycles apart, and the hold of set 3 must
  // stand between them: queue 66 must have its host read within SLOW_BOUND cycles of its doorbell, with no
  // host read of queue 497 or 352 before it, and be delivered.
  //
  // Nine queues take turns (the seven, queue 66 and a refetched victim), and queue 66 needs two victims of
  // eight denies each.
  localparam int SLOW_BOUND = 2 * 8 * 9 * ISSUE_CYCLES + 2 * FLUSH_CYCLES;

  task automatic test_slow_holder();
    int parked[3];
    bit [15:0] parked_start[3];
    int parked_lines[3];
    int parked_banks[3];
    int parked_sets[3];
    int denied[7];
    bit [15:0] denied_start[7];
    int holder;
    bit [15:0] holder_start;
    int victim_reads[2];
    int start;
    int limit;
    int read_at;
    int reads_before;
    bit [31:0] flushes_before;
    bit [31:0] flushes;
    bit [31:0] denies_before;
    bit [31:0] denies;
    parked = '{497, 352, 64};
    parked_start = '{16'hB860, 16'hD824, 16'hA458};
    parked_lines = '{2, 2, 4};
    parked_banks = '{1, 1, 2};
    parked_sets = '{3, 3, 49};
    denied = '{765, 827, 383, 158, 942, 825, 337};
    denied_start = '{16'h9584, 16'hA94C, 16'hD7BC, 16'h7260, 16'hD810, 16'h5684, 16'h8604};
    holder = 66;
    holder_start = 16'h3ABC;
    foreach (parked[k]) begin
      if (posted.exists(parked[k])) fail($sformatf("queue %0d was used by an earlier case", parked[k]));
      expect_place(parked[k], parked_start[k], parked_banks[k], parked_sets[k]);
    end
    foreach (denied[k]) begin
      if (posted.exists(denied[k])) fail($sformatf("queue %0d was used by an earlier case", denied[k]));
      expect_place(denied[k], denied_start[k], 2, 49);
    end
    if (posted.exists(holder)) fail($sformatf("queue %0d was used by an earlier case", holder));
    expect_place(holder, holder_start, 1, 3);
    host_round_trip = 10;
    host_extra_delay = 0;
    model.victims_possible = 1;

    foreach (parked[k]) begin
      configure(parked[k], 6, 4, parked_start[k]);
      void'(post(parked[k], parked_lines[k], MIX_LONG));
    end
    foreach (parked[k]) wait_fetched(parked[k]);

    foreach (denied[k]) begin
      configure(denied[k], 6, 4, denied_start[k]);
      void'(post(denied[k], 4, MIX_LONG));
    end
    wait_doorbells();
    clocks(3000);

    configure(holder, 6, 4, holder_start);
    foreach (victim_reads[k]) victim_reads[k] = reads_of(parked[k]);
    reads_before = reads_of(holder);
    reg_read(REG_CNT_FLUSH, flushes_before);
    reg_read(REG_CNT_DENY, denies_before);
    read_at = -1;
    void'(post(holder, 4, MIX_LONG));
    wait_doorbells();
    start_asking(holder);
    start = cycle;
    limit = cycle + SLOW_BOUND + host_round_trip + TRIP_OVERHEAD;
    while (cycle < limit && model.queues[holder].ci != posted[holder]) begin
      if (read_at < 0 && reads_of(holder) != reads_before) begin
        read_at = cycle;
        foreach (victim_reads[k]) begin
          if (reads_of(parked[k]) != victim_reads[k])
            fail($sformatf("queue %0d read again %0d times before queue %0d, which holds set 3 of bank 1", parked[k],
                           reads_of(parked[k]) - victim_reads[k], holder));
        end
      end
      @(posedge clk);
    end
    stop_asking();
    reg_read(REG_CNT_FLUSH, flushes);
    reg_read(REG_CNT_DENY, denies);
    if (read_at < 0)
      fail($sformatf("queue %0d, asked for in every cycle, not fetched in %0d cycles: %0d denies, %0d flushes, queues %0d and %0d read again %0d and %0d times",
                     holder, cycle - start, denies - denies_before, flushes - flushes_before, parked[0], parked[1],
                     reads_of(parked[0]) - victim_reads[0], reads_of(parked[1]) - victim_reads[1]));
    else if (read_at - start > SLOW_BOUND)
      fail($sformatf("queue %0d fetched %0d cycles after its doorbell, bound %0d", holder, read_at - start, SLOW_BOUND));
    else if (model.queues[holder].ci != posted[holder])
      fail($sformatf("descriptor of queue %0d not delivered %0d cycles after its host read", holder, cycle - read_at));
    else $display("%0d: queue %0d fetched %0d cycles after its doorbell, bound %0d; %0d denies and %0d flushes", cycle, holder,
                  read_at - start, SLOW_BOUND, denies - denies_before, flushes - flushes_before);

    foreach (parked[k]) drain(parked[k]);
    foreach (denied[k]) drain(denied[k]);
    drain(holder);
    foreach (parked[k]) disable_queue(parked[k]);
    foreach (denied[k]) disable_queue(denied[k]);
    disable_queue(holder);
    host_round_trip = int'(HOST_ROUND_TRIP_NS / period_ns + 0.5);
  endtask

  // A HOLD WHOSE CONSUMER ASKS SELDOM
  // Queue 344 fills set 41 of bank 3 with four lines, and queues 215 and 580 fill set 44 of bank 0 with two
  // lines each, and none of them is consumed. About 2,500 cycles later queue 504 posts four lines in set 44
  // of bank 0, and its consumer asks for it once every RARE_PERIOD cycles, counted from the doorbell, and
  // for nothing else. Queue 504 is the only ready queue, so it is denied about every 12 cycles, and the
  // deny after its second ask is the first that a consume since the previous deny marks. The hold made
  // there must stand until the holder is granted, without a further ask: queue 504 must have its host
  // read within RARE_BOUND cycles of its doorbell, with no host read of queue 215 or 580 before it, and
  // be delivered. The case runs again in set 44 of bank 2 with queues of no earlier case, asked for once
  // every 1,999 cycles.
  //
  // Three queues take turns (queue 504 and the two refetched victims), and queue 504 needs two victims of
  // eight denies each after its second ask.
  localparam int RARE_PERIOD = 656;
  localparam int RARE_SETTLE = 2500;

  task automatic test_rare_consumer();
    int queues[3];
    bit [15:0] starts[3];
    int from;
    if (posted.exists(344)) fail("queue 344 was used by an earlier case");
    expect_place(344, 16'hC7AC, 3, 41);
    configure(344, 6, 4, 16'hC7AC);
    void'(post(344, 4, MIX_LONG));
    wait_fetched(344);
    rare_consumer(0, '{215, 580, 504}, '{16'h4194, 16'h6970, 16'h0130}, RARE_PERIOD);
    drain(344);
    disable_queue(344);
    from = 600;
    foreach (queues[k]) begin
      queues[k] = spare_queue(from);
      from = queues[k] + 1;
      starts[k] = index_in(queues[k], 2, 44, 0);
    end
    rare_consumer(2, queues, starts, 1999);
  endtask

  // Queues and starts: the two parked queues and the queue whose consumer asks once every period
  task automatic rare_consumer(int bank, int queues[3], bit [15:0] starts[3], int period);
    int parked[2];
    int holder;
    int victim_reads[2];
    int reads_before;
    int start;
    int limit;
    int bound;
    int asks;
    int read_at;
    bit [31:0] flushes_before;
    bit [31:0] flushes;
    bit [31:0] denies_before;
    bit [31:0] denies;
    parked = '{queues[0], queues[1]};
    holder = queues[2];
    foreach (queues[k]) begin
      if (posted.exists(queues[k])) fail($sformatf("queue %0d was used by an earlier case", queues[k]));
      expect_place(queues[k], starts[k], bank, 44);
    end
    host_round_trip = 10;
    host_extra_delay = 0;
    model.victims_possible = 1;

    foreach (parked[k]) begin
      configure(parked[k], 6, 4, starts[k]);
      void'(post(parked[k], 2, MIX_LONG));
    end
    foreach (parked[k]) wait_fetched(parked[k]);
    configure(holder, 6, 4, starts[2]);
    clocks(RARE_SETTLE);

    foreach (victim_reads[k]) victim_reads[k] = reads_of(parked[k]);
    reads_before = reads_of(holder);
    reg_read(REG_CNT_FLUSH, flushes_before);
    reg_read(REG_CNT_DENY, denies_before);
    read_at = -1;
    void'(post(holder, 4, MIX_LONG));
    start = cycle;
    bound = period + 2 * (8 * 3 * ISSUE_CYCLES + FLUSH_CYCLES);
    limit = start + bound + host_round_trip + TRIP_OVERHEAD;
    asks = 0;
    while (cycle < limit && read_at < 0) begin
      if (cycle - start == asks * period) begin
        void'(plan_consume(holder));
        asks++;
      end
      if (reads_of(holder) != reads_before) begin
        read_at = cycle;
        foreach (victim_reads[k]) begin
          if (reads_of(parked[k]) != victim_reads[k])
            fail($sformatf("queue %0d read again %0d times before queue %0d, which holds set 44 of bank %0d", parked[k],
                           reads_of(parked[k]) - victim_reads[k], holder, bank));
        end
      end
      @(posedge clk);
    end
    wait_consumes();
    reg_read(REG_CNT_FLUSH, flushes);
    reg_read(REG_CNT_DENY, denies);
    if (read_at < 0)
      fail($sformatf("queue %0d, asked for once every %0d cycles, not fetched in %0d cycles: %0d asks, %0d denies, %0d flushes, queues %0d and %0d read again %0d and %0d times",
                     holder, period, cycle - start, asks, denies - denies_before, flushes - flushes_before, parked[0], parked[1],
                     reads_of(parked[0]) - victim_reads[0], reads_of(parked[1]) - victim_reads[1]));
    else if (read_at - start > bound)
      fail($sformatf("queue %0d fetched %0d cycles after its doorbell, bound %0d", holder, read_at - start, bound));
    else $display("%0d: queue %0d, asked for once every %0d cycles, fetched %0d cycles after its doorbell, bound %0d; %0d asks, %0d denies and %0d flushes",
                  cycle, holder, period, read_at - start, bound, asks, denies - denies_before, flushes - flushes_before);

    drain(holder);
    foreach (parked[k]) drain(parked[k]);
    check_pointers(holder, 1);
    disable_queue(holder);
    foreach (parked[k]) disable_queue(parked[k]);
    host_round_trip = int'(HOST_ROUND_TRIP_NS / period_ns + 0.5);
  endtask

  // TAG INDEX OF A RESERVATION
  // A set of bank 2 holds single lines of one to three parked queues in its lowest ways. The last
  // reservation of the bank, that of a queue now consumed, went to a set that is free again. A queue
  // then reserves one line at the group offset that leaves it no room past the parked ways, so a tag
  // formed from the free ways of the earlier set would name the next group. The line must hit.
  task automatic tag_offsets();
    int parked[$];
    int earlier;
    int late;
    int serials[$];
    for (int taken = 1; taken <= 3; taken++) begin
      parked.delete();
      for (int k = 0; k < taken; k++) begin
        parked.push_back(spare_queue(300));
        place_queue(parked[k], 2, 36);
        void'(post(parked[k], 1, MIX_SINGLE));
        wait_fetched(parked[k]);
      end
      earlier = spare_queue(300);
      place_queue(earlier, 2, 37);
      void'(post(earlier, 1, MIX_SINGLE));
      wait_fetched(earlier);
      drain(earlier);

      late = spare_queue(300);
      place_queue(late, 2, 36, 4 - taken);
      void'(post(late, 1, MIX_SINGLE));
      wait_fetched(late);
      serials.delete();
      for (int k = 0; k < 4; k++) serials.push_back(plan_consume(late));
      wait_consumes();
      if (lines_of(serials) != 1)
        fail($sformatf("line %h of queue %0d, reserved beside %0d parked lines after a reservation in a free set, gave %0d lines in 4 requests",
                       posted[late] - 16'd1, late, taken, lines_of(serials)));
      drain(late);
      foreach (parked[k]) drain(parked[k]);
    end
  endtask

  // FLUSH BESIDE HITS
  // A set of bank 0 holds the four lines of one group of queue V, a 2-line descriptor in ways 2 and 3,
  // reserved beside two parked lines that were consumed later, and a 2-line descriptor in ways 0 and 1.
  // The continuation line in way 3 carries 2 in the bits of a head's extra count, so its flush lookup
  // would find a complete head there. V also has the read of its next group waiting at the host, and
  // twelve queues hold four single-line descriptors each in other sets of bank 0. V is disabled, and
  // its flush waits for that read. The twelve queues are then asked for, four at a time in turn, in
  // three cycles of every four, and the read is released, so V's flush lookups take the fourth cycles
  // while the lookups beside them hit lines of the same bank. A flush lookup reads no data and no line
  // is fetched meanwhile, so every one of these requests must hit.
  localparam int BESIDE_QUEUES = 12;
  localparam int BESIDE_RELEASE = 12;

  // A 2-line descriptor whose continuation line carries the given value in the extra count bits
  function automatic void post_pair(int queue, bit [1:0] alias_extra);
    line_t line;
    bit [15:0] index;
    index = posted[queue];
    model.write_line(queue, index, make_line(queue, index, 1, 1));
    line = make_line(queue, index + 16'd1, 0, 0);
    line[9:8] = alias_extra;
    model.write_line(queue, index + 16'd1, line);
    posted[queue] = index + 16'd2;
    ring_doorbell(queue);
  endfunction

  // Start index of a run of whole groups of the queue from the given bank on, none of whose sets the
  // map holds, which then holds them all
  function automatic bit [15:0] stream_start(int queue, int bank, int lines, ref bit used[int]);
    for (int first = 0; first < 4096; first++) begin
      bit free;
      if (line_bank(10'(queue), {first[13:0], 2'b00}) != 2'(bank)) continue;
      free = 1;
      for (int group = first; group < first + (lines + 3) / 4; group++) begin
        bit [15:0] index = {group[13:0], 2'b00};
        if (used.exists({line_bank(10'(queue), index), line_set(10'(queue), index)})) free = 0;
      end
      if (!free) continue;
      for (int group = first; group < first + (lines + 3) / 4; group++) begin
        bit [15:0] index = {group[13:0], 2'b00};
        used[{line_bank(10'(queue), index), line_set(10'(queue), index)}] = 1;
      end
      return {first[13:0], 2'b00};
    end
    fail($sformatf("no free run of %0d lines for queue %0d", lines, queue));
    return 16'd0;
  endfunction

  task automatic flush_beside_hits();
    int flushed;
    int streams[BESIDE_QUEUES];
    int asked[BESIDE_QUEUES];
    int serials[$];
    int reads;
    int parked[2];
    int active[$];
    int pending;
    int slot;
    int turn;
    bit used[int];
    host_round_trip = 20;
    pending = 4;
    flushed = spare_queue(300);
    configure(flushed, 6, 16, stream_start(flushed, 0, 8, used));
    for (int k = 0; k < 2; k++) begin
      parked[k] = spare_queue(300);
      place_queue(parked[k], line_bank(10'(flushed), posted[flushed]), line_set(10'(flushed), posted[flushed]));
      void'(post(parked[k], 1, MIX_SINGLE));
      wait_fetched(parked[k]);
    end
    post_pair(flushed, 2'd2);
    wait_fetched(flushed);
    foreach (parked[k]) drain(parked[k]);
    post_pair(flushed, 2'd0);
    wait_fetched(flushed);
    held_queue[flushed] = 1;
    reads = reads_of(flushed);
    void'(post(flushed, 4, MIX_LONG));
    wait_doorbells();
    wait_read_of(flushed, reads);
    foreach (streams[k]) begin
      streams[k] = spare_queue(300);
      configure(streams[k], 6, 16, stream_start(streams[k], 0, 4, used));
      void'(post(streams[k], 4, MIX_SINGLE));
      asked[k] = 0;
    end
    foreach (streams[k]) wait_all_delivered(streams[k]);
    clocks(model.settle + 8);

    start_disable(flushed);
    for (int k = 0; k < 4; k++) active.push_back(k);
    slot = 0;
    turn = 0;
    while (active.size() > 0) begin
      if (slot == BESIDE_RELEASE) held_queue.delete(flushed);
      if (consume_plan.size() < 2) begin
        if (slot % 4 == 3) void'(plan_consume(-1));
        else begin
          int pick = turn % active.size();
          int k = active[pick];
          serials.push_back(plan_consume(streams[k]));
          asked[k]++;
          if (asked[k] < 4) turn = pick + 1;
          else begin
            active.delete(pick);
            turn = pick;
            if (pending < BESIDE_QUEUES) begin
              active.push_back(pending);
              pending++;
            end
          end
        end
        slot++;
      end
      @(posedge clk);
    end
    wait_consumes();
    wait_flushed(flushed);
    if (lines_of(serials) != serials.size())
      fail($sformatf("%0d of %0d requests of queues with resident single-line descriptors in bank 0 not hit while queue %0d was flushed beside them",
                     serials.size() - lines_of(serials), serials.size(), flushed));
    host_round_trip = int'(HOST_ROUND_TRIP_NS / period_ns + 0.5);
  endtask

  // FILL GUARD IN EVERY SET
  // Each set s of bank s mod 4 runs two trials. In the first, queue V(s) reserves the whole set with one
  // 4-line descriptor whose read waits at the host, and queue N(s), with one line posted there, is
  // denied while its consumer does not ask, until its deny count is full. The read then completes, and
  // from GUARD_ASK cycles after its last line is delivered the consumer of N(s) asks in every cycle for
  // GUARD_WINDOW cycles. A deny clears the wanted bit, so only an issue that starts in that window is
  // marked, and it is decided less than 64 cycles after the fill, which must name no victim. Once the
  // fill is GUARD_QUIET cycles old the consumer asks again, and V(s) must be named and N(s) granted within
  // GUARD_BOUND. In the second trial N(s)'s read waits at the host and V(s), now flushed, is the queue
  // denied, and N(s) must be named in the same way. Where a fill falls in the bank's 64-cycle period
  // decides when its guard ends, so the second release lies 32 cycles later in that period than the
  // first. Queues 0 and 1023 are among the victims, so the victim compare meets all-zero and all-one
  // queue numbers. Host reads are answered after 20 cycles, which keeps the 128 trials short.
  localparam int GUARD_ASK = 40;
  localparam int GUARD_WINDOW = 12;
  localparam int GUARD_QUIET = 140;
  localparam int GUARD_BOUND = 400;
  localparam int GUARD_DENIES = 100;

  task automatic ask_for(int queue, int count);
    for (int k = 0; k < count; k++) begin
      if (consume_plan.size() < 2) void'(plan_consume(queue));
      @(posedge clk);
    end
  endtask

  // Wait until every posted line of the queue has come from the host
  task automatic wait_all_delivered(int queue);
    int limit;
    bit done;
    limit = cycle + 3000;
    do begin
      @(posedge clk);
      done = 1;
      for (bit [15:0] index = model.queues[queue].ci; index != posted[queue]; index++)
        if (!model.queues[queue].delivered.exists(index)) done = 0;
    end while (!done && cycle < limit);
    if (!done) fail($sformatf("lines of queue %0d not delivered", queue));
  endtask

  task automatic guard_trial(string step, int owner, int requester, int phase);
    int reads;
    int filled_at;
    int asked_at;
    reads = reads_of(requester);
    clocks(GUARD_DENIES);
    while (cycle % 64 != phase) @(posedge clk);
    held_queue.delete(owner);
    wait_all_delivered(owner);
    filled_at = cycle;

    clocks(GUARD_ASK);
    ask_for(requester, GUARD_WINDOW);
    wait_consumes();
    if (filled_at + GUARD_QUIET > cycle) clocks(filled_at + GUARD_QUIET - cycle);
    if (reads_of(requester) != reads)
      fail($sformatf("%s: queue %0d granted, so a victim was named, after its consumer asked from %0d to %0d cycles after the fill of queue %0d",
                     step, requester, GUARD_ASK, GUARD_ASK + GUARD_WINDOW, owner));

    asked_at = cycle;
    while (reads_of(requester) == reads && cycle < asked_at + GUARD_BOUND) ask_for(requester, 1);
    wait_consumes();
    if (reads_of(requester) == reads)
      fail($sformatf("%s: queue %0d not granted within %0d cycles of asking from %0d cycles after the fill of queue %0d",
                     step, requester, GUARD_BOUND, GUARD_QUIET, owner));
    else expect_victim(step, owner, '{});
    if (verbose) $display("%0d: %s: fill at %0d, queue %0d granted %0d cycles after asking", cycle, step, filled_at, requester, cycle - asked_at);
  endtask

  task automatic set_guards();
    int owners[64];
    int needy[64];
    int drained[$];
    int reads;
    int phase;
    host_round_trip = 20;
    for (int s = 0; s < 64; s++) begin
      int bank = s % 4;
      case (s)
        5: owners[s] = 0;
        58: owners[s] = 1023;
        default: owners[s] = spare_queue(400);
      endcase
      if (posted.exists(owners[s])) fail($sformatf("queue %0d already used", owners[s]));
      place_queue(owners[s], bank, s, 0, 4);
      held_queue[owners[s]] = 1;
      reads = reads_of(owners[s]);
      void'(post(owners[s], 4, MIX_LONG));
      wait_doorbells();
      wait_read_of(owners[s], reads);

      needy[s] = spare_queue(400);
      place_queue(needy[s], bank, s, 0, 4);
      held_queue[needy[s]] = 1;
      void'(post(needy[s], 1, MIX_SINGLE));
      wait_doorbells();
      phase = cycle % 64;
      guard_trial($sformatf("set %0d of bank %0d, first trial", s, bank), owners[s], needy[s], phase);
      guard_trial($sformatf("set %0d of bank %0d, second trial", s, bank), needy[s], owners[s], (phase + 32) % 64);
      disable_queue(needy[s]);
    end
    foreach (owners[s]) drained.push_back(owners[s]);
    drain_all(drained);
    host_round_trip = int'(HOST_ROUND_TRIP_NS / period_ns + 0.5);
  endtask
