package wqe_ref;

  localparam int NUM_QUEUES = 1024;
  localparam int LATENCY = 7;
  localparam int FIFO_CREDITS = 4;
  localparam int ID_VALUE = 32'h5143_0001;

  // Lines posted this long before a read appears at the pins are surely allocated by it
  localparam int POST_MARGIN = 64;

  typedef bit [511:0] line_t;

  // LINE PLACEMENT
  function automatic bit [13:0] line_group(bit [15:0] index);
    return index[15:2];
  endfunction

  function automatic bit [1:0] line_bank(bit [9:0] queue, bit [15:0] index);
    bit [13:0] group;
    group = index[15:2];
    return 2'(queue[1:0] + group[1:0]);
  endfunction

  function automatic bit [5:0] line_set(bit [9:0] queue, bit [15:0] index);
    bit [13:0] group;
    group = index[15:2];
    return queue[7:2] ^ group[7:2] ^ {group[11:8], queue[9:8]};
  endfunction

  function automatic bit [3:0] clamp_size(bit [3:0] log2_size);
    return (log2_size < 2) ? 4'd2 : log2_size;
  endfunction

  function automatic bit [15:0] clamp_credit(bit [15:0] credit);
    return (credit < 4) ? 16'd4 : credit;
  endfunction

  function automatic bit [51:0] group_address(bit [43:0] base, bit [3:0] log2_size, bit [15:0] index);
    bit [13:0] mask;
    bit [43:0] row;
    mask = 14'((32'd1 << (clamp_size(log2_size) - 2)) - 1);
    row = base + 44'(index[15:2] & mask);
    return {row, 8'h00};
  endfunction

  function automatic bit [51:0] line_address(bit [43:0] base, bit [3:0] log2_size, bit [15:0] index);
    return group_address(base, log2_size, index) | {44'd0, index[1:0], 6'd0};
  endfunction

  // Distance from a to b on the 16-bit ring of indices
  function automatic int unsigned distance(bit [15:0] from, bit [15:0] to);
    return int'(16'(to - from));
  endfunction

  // Extra-line count, read from the header of a head line
  function automatic bit [1:0] line_extra(line_t line);
    return line[9:8];
  endfunction

  // QUEUE STATE
  typedef enum {QUEUE_OFF, QUEUE_ON, QUEUE_DRAINING} queue_mode_t;

  class wqe_ref_queue;
    bit [43:0] base;
    bit [3:0] log2_size = 2;
    bit [15:0] credit = 4;
    queue_mode_t mode = QUEUE_OFF;
    int disabled_at;                      // requests accepted after this cycle of a draining queue never hit
    bit error;
    bit [15:0] pi;
    bit [15:0] ci;
    bit [15:0] fi;                        // upper estimate of the fetch index
    bit [15:0] pi_history[$];             // doorbell values, newest last
    int pi_cycles[$];
    int delivered[bit [15:0]];            // a beat of this line arrived after it was posted
    int resident[bit [15:0]];             // line surely allocated and delivered, with its cycle
    bit uncertain_group_valid;
    bit [13:0] uncertain_group;           // last read that may have left lines of its group to a later read
    int reads;
    int lines_consumed;
    int hits;
    int not_ready;
  endclass

  typedef struct {
    int queue;
    bit [15:0] first;                     // index of the group's first line
    bit [3:0] certain;                    // quarters surely allocated
    bit [3:0] possible;                   // quarters that may be allocated
    int issued;
  } read_info_t;

  // REFERENCE MODEL
  class wqe_ref_model;
    wqe_ref_queue queues[NUM_QUEUES];
    line_t host[bit [45:0]];              // host memory by 64-byte line address
    int cycle;

    // continuation lines owed by the last hit
    int cont_queue = -1;
    bit [15:0] cont_index;
    int cont_left;

    // strict checks
    bit strict_single;                    // every answer of strict_queue carries a line once its head is resident
    int strict_queue = -1;
    int strict_from;
    bit live_check;                       // queues in live_queues may not go LIVE_GAP slots without a line
    bit live_queues[int];
    int live_dry;
    int settle = 32;
    int live_gap = 8;
    bit victims_possible = 1;             // a flush for a waiting queue may drop lines, whose group at CI is read again

    int last_request[int];                // queue -> C0 cycles of its recent requests
    int run_start[int];

    // answer statistics
    int answers;
    int hits;
    int lines;
    int not_ready;
    int errors;
    string message;

    function new();
      foreach (queues[q]) queues[q] = new();
    endfunction

    // HOST MEMORY
    function void write_line(int q, bit [15:0] index, line_t line);
      bit [51:0] address;
      address = line_address(queues[q].base, queues[q].log2_size, index);
      host[address[51:6]] = line;
    endfunction

    function line_t read_host(bit [51:0] address);
      if (host.exists(address[51:6])) return host[address[51:6]];
      return '0;
    endfunction

    function line_t ring_line(int q, bit [15:0] index);
      return read_host(line_address(queues[q].base, queues[q].log2_size, index));
    endfunction

    // REGISTER VIEW
    function void configure(int q, bit [43:0] base, bit [3:0] log2_size, bit [15:0] credit);
      queues[q].base = base;
      queues[q].log2_size = clamp_size(log2_size);
      queues[q].credit = clamp_credit(credit);
    endfunction

    function void set_index(int q, bit [15:0] value);
      wqe_ref_queue s = queues[q];
      s.pi = value;
      s.ci = value;
      s.fi = value;
      s.pi_history.delete();
      s.pi_cycles.delete();
      s.pi_history.push_back(value);
      s.pi_cycles.push_back(-1000000);
      s.delivered.delete();
      s.resident.delete();
      s.uncertain_group_valid = 0;
    endfunction

    function void enable(int q);
      queues[q].mode = QUEUE_ON;
      queues[q].error = 0;
    endfunction

    // Lines from CI on are dropped by the flush, so a later read fetches them again
    function void drop_lines(int q);
      wqe_ref_queue s = queues[q];
      s.fi = s.ci;
      s.delivered.delete();
      s.resident.delete();
      s.uncertain_group_valid = 0;
    endfunction

    // Called once the disable has reached the block. Requests accepted up to now may still hit, and
    // until the flush ends the block may still send the read of an issue that was under way, so the
    // lines and the fetch index are kept until then.
    function void disable_queue(int q);
      queues[q].mode = QUEUE_DRAINING;
      queues[q].disabled_at = cycle;
    endfunction

    function void flushed(int q);
      queues[q].mode = QUEUE_OFF;
      drop_lines(q);
    endfunction

    function void core_reset();
      foreach (queues[q]) begin
        queues[q].mode = QUEUE_OFF;
        drop_lines(q);
      end
      cont_queue = -1;
      cont_left = 0;
      live_dry = 0;
      last_request.delete();
      run_start.delete();
    endfunction

    // DOORBELLS
    function void doorbell(int q, bit [15:0] pi);
      wqe_ref_queue s = queues[q];
      s.pi = pi;
      s.pi_history.push_back(pi);
      s.pi_cycles.push_back(cycle);
      while (s.pi_history.size() > 1 && cycle - s.pi_cycles[1] > 4 * POST_MARGIN) begin
        void'(s.pi_history.pop_front());
        void'(s.pi_cycles.pop_front());
      end
    endfunction

    // PI that the block surely knew when it issued a read that appeared at the pins in cycle since
    function bit [15:0] settled_pi(int q, int since);
      wqe_ref_queue s = queues[q];
      bit [15:0] value;
      value = s.pi_history[0];
      foreach (s.pi_history[k]) begin
        if (s.pi_cycles[k] <= since - POST_MARGIN) value = s.pi_history[k];
      end
      return value;
    endfunction

    function int first_difference(line_t a, line_t b);
      for (int k = 0; k < 512; k++) if (a[k] != b[k]) return k;
      return -1;
    endfunction

    function bit fail(string text);
      message = text;
      errors++;
      return 0;
    endfunction

    // HOST READS
    // A read names a queue by its address. Its group must be the one that holds the queue's fetch
    // index; lines posted long enough before the read are surely allocated by it, later ones maybe.
    function bit read_issued(bit [51:0] address, int valid_since, output read_info_t info);
      int found;
      bit [15:0] first;
      info.queue = -1;
      info.certain = 0;
      info.possible = 0;
      info.issued = cycle;
      if (address[7:0] != 0) return fail($sformatf("host read address %h is not 256-byte aligned", address));
      found = -1;
      foreach (queues[q]) begin
        wqe_ref_queue s = queues[q];
        bit [15:0] candidates[3];
        int count;
        if (s.mode == QUEUE_OFF) continue;
        // A group that CI has left can no longer be fetched again. Kept, it would match a later read of
        // a group that shares its address in a small ring.
        if (s.uncertain_group_valid && distance({s.uncertain_group, 2'b00}, s.ci) >= 4
            && distance({s.uncertain_group, 2'b00}, s.ci) < 16'h8000) s.uncertain_group_valid = 0;
        // In a ring of one or two groups these may share an address, so a candidate that has nothing
        // to fetch gives way to the next
        count = 0;
        if (s.fi != s.pi) candidates[count++] = {s.fi[15:2], 2'b00};
        if (s.uncertain_group_valid) candidates[count++] = {s.uncertain_group, 2'b00};
        if (victims_possible) candidates[count++] = {s.ci[15:2], 2'b00};
        for (int k = 0; k < count; k++) begin
          if (group_address(s.base, s.log2_size, candidates[k]) == address && found < 0) begin
            found = q;
            first = candidates[k];
          end
        end
      end
      if (found < 0) begin
        string owner;
        owner = "";
        foreach (queues[q]) begin
          bit [43:0] offset;
          offset = address[51:8] - queues[q].base;
          if (offset < (44'd1 << (queues[q].log2_size - 2))) begin
            owner = {owner, $sformatf(" queue %0d (%0s) ring group %0d, PI %h FI %h CI %h;", q, queues[q].mode.name(), offset,
                                      queues[q].pi, queues[q].fi, queues[q].ci)};
          end
        end
        return fail($sformatf("host read %h matches the fetch group of no enabled queue:%s", address, owner));
      end
      info.queue = found;
      info.first = first;
      begin
        wqe_ref_queue s = queues[found];
        bit [15:0] low;
        bit [15:0] sure_pi;
        bit [15:0] group_end;
        bit [15:0] high;
        bit [15:0] sure_high;
        group_end = first + 16'd4;
        if (first == {s.fi[15:2], 2'b00} && s.fi != s.pi) begin
          low = s.fi;
        end else if (s.uncertain_group_valid && first == {s.uncertain_group, 2'b00}) begin
          low = (distance(s.ci, first) > distance(s.ci, s.fi)) ? s.ci : first;
          s.uncertain_group_valid = 0;
        end else if (victims_possible && first == {s.ci[15:2], 2'b00}) begin
          drop_lines(found);
          low = s.ci;
        end else begin
          return fail($sformatf("queue %0d: host read of group %h with no posted line to fetch (PI %h FI %h CI %h)",
                                found, first[15:2], s.pi, s.fi, s.ci));
        end
        if (distance(low, s.pi) == 0) begin
          return fail($sformatf("queue %0d: host read of group %h fetches no posted line (PI %h)", found, first[15:2], s.pi));
        end
        high = (distance(low, s.pi) < distance(low, group_end)) ? s.pi : group_end;
        sure_pi = settled_pi(found, valid_since);
        if (distance(s.ci, sure_pi) < distance(s.ci, low)) sure_pi = low;
        sure_high = (distance(low, sure_pi) < distance(low, group_end)) ? sure_pi : group_end;
        for (bit [15:0] i = low; i != high; i++) begin
          info.possible[i[1:0]] = 1;
          if (distance(low, i) < distance(low, sure_high)) info.certain[i[1:0]] = 1;
        end
        if (sure_high != high) begin
          s.uncertain_group_valid = 1;
          s.uncertain_group = first[15:2];
        end

        // credit: even the surely allocated lines must fit
        if (distance(s.ci, sure_high) > s.credit && s.mode == QUEUE_ON) begin
          return fail($sformatf("queue %0d: read of group %h holds %0d lines over a credit of %0d (CI %h FI %h PI %h, from %h)",
                                found, first[15:2], distance(s.ci, sure_high), s.credit, s.ci, s.fi, s.pi, low));
        end
        if (distance(s.ci, high) > distance(s.ci, s.fi) || first == {s.fi[15:2], 2'b00}) s.fi = high;
        s.reads++;
      end
      return 1;
    endfunction

    function void beat_delivered(read_info_t info, bit [1:0] beat);
      wqe_ref_queue s;
      bit [15:0] index;
      if (info.queue < 0) return;
      s = queues[info.queue];
      if (s.mode == QUEUE_OFF) return;
      index = info.first | {14'd0, beat};
      if (!info.possible[beat]) return;
      if (distance(s.ci, index) >= distance(s.ci, s.pi)) return;
      s.delivered[index] = cycle;
      if (info.certain[beat]) s.resident[index] = cycle;
    endfunction

    // RESIDENCY
    // Cycle from which the whole descriptor at CI is surely in the cache, or -1
    function int head_ready_cycle(int q, bit sure = 1);
      wqe_ref_queue s = queues[q];
      line_t head;
      int extra;
      int ready;
      if (s.mode != QUEUE_ON) return -1;
      if (distance(s.ci, s.pi) == 0) return -1;
      head = ring_line(q, s.ci);
      extra = line_extra(head);
      if (s.ci[1:0] + extra > 3) return -1;
      if (distance(s.ci, s.pi) < extra + 1) return -1;
      ready = 0;
      for (int k = 0; k <= extra; k++) begin
        bit [15:0] index = s.ci + 16'(k);
        int delivered_cycle;
        if (sure) begin
          if (!s.resident.exists(index)) return -1;
          delivered_cycle = s.resident[index];
        end else begin
          if (!s.delivered.exists(index)) return -1;
          delivered_cycle = s.delivered[index];
        end
        if (delivered_cycle > ready) ready = delivered_cycle;
      end
      return ready + settle;
    endfunction

    // Lines resident from CI on, in whole descriptors, as a consumer would poll them
    function int resident_lines(int q, int now, bit sure = 1);
      wqe_ref_queue s = queues[q];
      bit [15:0] index;
      int count;
      index = s.ci;
      count = 0;
      while (count < 64 && distance(s.ci, index) < distance(s.ci, s.pi)) begin
        int extra;
        bit whole;
        extra = line_extra(ring_line(q, index));
        if (index[1:0] + extra > 3) break;
        whole = 1;
        for (int k = 0; k <= extra; k++) begin
          bit [15:0] line = index + 16'(k);
          if (sure && (!s.resident.exists(line) || s.resident[line] + settle > now)) whole = 0;
          if (!sure && (!s.delivered.exists(line) || s.delivered[line] + settle > now)) whole = 0;
          if (distance(s.ci, line) >= distance(s.ci, s.pi)) whole = 0;
        end
        if (!whole) break;
        count += extra + 1;
        index += 16'(extra + 1);
      end
      return count;
    endfunction

    function void set_strict(int q, int from);
      strict_single = (q >= 0);
      strict_queue = q;
      strict_from = from;
    endfunction

    function void note_request(int q, int c0);
      if (!last_request.exists(q) || last_request[q] != c0 - 1) run_start[q] = c0;
      last_request[q] = c0;
    endfunction

    // ANSWER SLOTS
    // Called for every cycle at the descriptor port. resp_queue is the queue of the request answered
    // in this cycle (or -1) and resp_c0 the cycle it was accepted.
    function bit answer(int resp_queue, int resp_c0, bit hit, bit valid, bit last, bit [9:0] desc_queue, line_t data);
      bit carried;
      carried = 0;
      if (resp_queue < 0 && hit) return fail("desc_hit without desc_resp");
      if (last && !valid) return fail("desc_last without desc_valid");

      // continuation line owed by an earlier hit
      if (cont_left > 0) begin
        wqe_ref_queue s = queues[cont_queue];
        line_t expected;
        expected = ring_line(cont_queue, cont_index);
        if (!valid) return fail($sformatf("queue %0d: continuation line %h missing", cont_queue, cont_index));
        if (hit) return fail($sformatf("queue %0d: desc_hit in the continuation slot of queue %0d line %h",
                                       resp_queue, cont_queue, cont_index));
        if (data != expected) return fail($sformatf("queue %0d: continuation line %h carries %h, ring holds %h (bit %0d differs)",
                                                    cont_queue, cont_index, data[63:0], expected[63:0], first_difference(data, expected)));
        if (last != (cont_left == 1)) return fail($sformatf("queue %0d: desc_last %0d on continuation line %h with %0d to go",
                                                            cont_queue, last, cont_index, cont_left - 1));
        s.ci = cont_index + 16'd1;
        s.lines_consumed++;
        void'(s.delivered.delete(cont_index));
        void'(s.resident.delete(cont_index));
        cont_index++;
        cont_left--;
        lines++;
        carried = 1;
        if (resp_queue >= 0) begin
          answers++;
          not_ready++;
          queues[resp_queue].not_ready++;
        end
        if (desc_queue != 10'(cont_queue)) begin
          return fail($sformatf("desc_queue %0d on continuation line %h of queue %0d", desc_queue, cont_index - 16'd1, cont_queue));
        end
      end else if (resp_queue < 0) begin
        if (valid) return fail("desc_valid with no request and no continuation owed");
        return 1;
      end else begin
        wqe_ref_queue s = queues[resp_queue];
        answers++;
        if (desc_queue != 10'(resp_queue)) return fail($sformatf("desc_queue %0d answers a request of queue %0d",
                                                                 desc_queue, resp_queue));
        if (hit) begin
          line_t expected;
          int extra;
          if (!valid) return fail($sformatf("queue %0d: desc_hit without desc_valid", resp_queue));
          if (s.mode == QUEUE_OFF || (s.mode == QUEUE_DRAINING && resp_c0 > s.disabled_at))
            return fail($sformatf("queue %0d: hit on a disabled queue", resp_queue));
          if (distance(s.ci, s.pi) == 0) return fail($sformatf("queue %0d: hit at CI %h with nothing posted (PI %h)",
                                                               resp_queue, s.ci, s.pi));
          if (!s.delivered.exists(s.ci)) return fail($sformatf("queue %0d: hit on line %h that no completion delivered",
                                                               resp_queue, s.ci));
          expected = ring_line(resp_queue, s.ci);
          if (data != expected) return fail($sformatf("queue %0d: hit carries %h, the line at CI %h is %h (bit %0d differs)",
                                                      resp_queue, data[63:0], s.ci, expected[63:0], first_difference(data, expected)));
          extra = line_extra(expected);
          if (s.ci[1:0] + extra > 3) return fail($sformatf("queue %0d: hit on head %h whose %0d extra lines cross its group",
                                                           resp_queue, s.ci, extra));
          if (distance(s.ci, s.pi) < extra + 1) return fail($sformatf("queue %0d: hit on descriptor %h that is not wholly posted",
                                                                     resp_queue, s.ci));
          for (int k = 1; k <= extra; k++) begin
            if (!s.delivered.exists(s.ci + 16'(k))) return fail($sformatf("queue %0d: hit on %h before its line %h was delivered",
                                                                           resp_queue, s.ci, s.ci + 16'(k)));
          end
          if (last != (extra == 0)) return fail($sformatf("queue %0d: desc_last %0d on a head with %0d extra lines",
                                                          resp_queue, last, extra));
          void'(s.delivered.delete(s.ci));
          void'(s.resident.delete(s.ci));
          cont_queue = resp_queue;
          cont_index = s.ci + 16'd1;
          cont_left = extra;
          s.ci++;
          s.lines_consumed++;
          s.hits++;
          hits++;
          lines++;
          carried = 1;
        end else begin
          if (valid) return fail($sformatf("queue %0d: desc_valid on a not-ready answer with no continuation owed", resp_queue));
          not_ready++;
          s.not_ready++;
        end
      end

      // rates that the specification states
      if (resp_queue >= 0) begin
        int ready;
        ready = head_ready_cycle(resp_queue);
        if (strict_single && resp_queue == strict_queue && !carried && ready >= 0 && resp_c0 - 4 >= ready
            && resp_c0 - 8 >= strict_from && run_start.exists(resp_queue) && resp_c0 - 8 >= run_start[resp_queue]) begin
          return fail($sformatf("queue %0d: not-ready at CI %h although its descriptor is resident since cycle %0d and the queue is polled every cycle",
                                resp_queue, queues[resp_queue].ci, ready));
        end
        if (live_check && live_queues.exists(resp_queue)) begin
          if (carried) begin
            live_dry = 0;
          end else if (ready >= 0 && resp_c0 >= ready) begin
            live_dry++;
            if (live_dry > live_gap) return fail($sformatf("%0d answer slots in a row without a line while queue %0d has a resident descriptor at %h",
                                                           live_dry, resp_queue, queues[resp_queue].ci));
          end
        end
      end
      return 1;
    endfunction

    function bit continuation_owed();
      return cont_left > 0;
    endfunction

  endclass

endpackage
