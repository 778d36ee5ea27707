// Reference snoop filter, scheduling model and format helpers for the top-level testbench
package sf_ref_pkg;

  // opcodes and states
  localparam logic [3:0] OP_LOOKUP      = 4'd0;
  localparam logic [3:0] OP_READ_SHARED = 4'd1;
  localparam logic [3:0] OP_READ_UNIQUE = 4'd2;
  localparam logic [3:0] OP_EVICT       = 4'd3;
  localparam logic [3:0] OP_INVALIDATE  = 4'd4;

  localparam logic [1:0] STATE_I = 2'b00;
  localparam logic [1:0] STATE_S = 2'b01;
  localparam logic [1:0] STATE_E = 2'b10;

  localparam logic [1:0] STATUS_OK      = 2'b00;
  localparam logic [1:0] STATUS_UE      = 2'b01;
  localparam logic [1:0] STATUS_ILLEGAL = 2'b10;

  // request fields
  function automatic logic [59:0] make_request(logic [41:0] line, logic [3:0] opcode,
                                               logic [7:0] txn, logic [5:0] core);
    return {core, txn, opcode, line};
  endfunction

  function automatic logic [41:0] request_line(logic [59:0] request);
    return request[41:0];
  endfunction

  function automatic logic [3:0] request_opcode(logic [59:0] request);
    return request[45:42];
  endfunction

  function automatic logic [7:0] request_txn(logic [59:0] request);
    return request[53:46];
  endfunction

  function automatic logic [5:0] request_core(logic [59:0] request);
    return request[59:54];
  endfunction

  function automatic bit request_legal(logic [59:0] request);
    return request_opcode(request) <= OP_INVALIDATE && request_core(request) <= 6'd47;
  endfunction

  function automatic bit request_writes(logic [59:0] request);
    return request_legal(request) && request_opcode(request) != OP_LOOKUP;
  endfunction

  // bank hash
  function automatic logic [1:0] tag_fold(logic [30:0] tag);
    logic [31:0] padded;
    logic [1:0] fold;
    padded = {1'b0, tag};
    fold = 2'b00;
    for (int group = 0; group < 16; group++)
      fold ^= padded[2*group +: 2];
    return fold;
  endfunction

  function automatic logic [1:0] line_bank(logic [41:0] line);
    return line[10:9] ^ tag_fold(line[41:11]);
  endfunction

  function automatic logic [41:0] make_line(logic [30:0] tag, logic [1:0] bank,
                                            logic [7:0] set, logic sub);
    return {tag, bank ^ tag_fold(tag), set, sub};
  endfunction

  function automatic bit is_power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  // tree PLRU
  function automatic int plru_victim(logic [6:0] tree);
    int node;
    int way;
    node = 0;
    way = 0;
    for (int level = 0; level < 3; level++) begin
      way = 2 * way + int'(tree[node]);
      node = tree[node] ? 2 * node + 2 : 2 * node + 1;
    end
    return way;
  endfunction

  function automatic logic [6:0] plru_touch(logic [6:0] tree, int way);
    int node;
    bit right;
    node = 0;
    for (int level = 2; level >= 0; level--) begin
      right = way[level];
      tree[node] = !right;
      node = right ? 2 * node + 2 : 2 * node + 1;
    end
    return tree;
  endfunction

  // response fields
  function automatic string response_text(logic [111:0] response);
    return $sformatf("txn %02h core %0d status %0d hit %0d state %0d presence %06h victim %0d line %011h presence %06h state %0d",
                     response[7:0], response[13:8], response[15:14], response[16], response[18:17],
                     response[42:19], response[43], response[85:44], response[109:86], response[111:110]);
  endfunction

  function automatic string request_text(logic [59:0] request);
    return $sformatf("txn %02h core %0d opcode %0d line %011h bank %0d sub %0d set %02h",
                     request_txn(request), request_core(request), request_opcode(request),
                     request_line(request), line_bank(request_line(request)),
                     request[0], request[8:1]);
  endfunction

  class sf_ref_model;

    // stored codewords and PLRU bytes, as the macros hold them
    logic [63:0] entry [4][2][256][8];
    logic [7:0]  plru  [4][2][256];

    // Loop bounds are members, so Verilator keeps the loops instead of unrolling them.
    int          bank_count = 4;
    int          set_count = 256;
    int          way_count = 8;

    logic [1:0]  inject_entry [4];
    bit          inject_plru  [4];

    int unsigned ce_count;
    int unsigned ue_count;
    int unsigned plru_count;

    // SEC-DED (64,57) tables: the data bits under each check bit, and the data bit at each
    // codeword position (-1 at check positions)
    logic [56:0] check_mask [6];
    int          position_data [64];

    function new();
      int index;
      index = 0;
      for (int bit_index = 0; bit_index < 6; bit_index++)
        check_mask[bit_index] = '0;
      for (int position = 0; position < 64; position++) begin
        position_data[position] = -1;
        if (position > 0 && !is_power_of_two(position)) begin
          position_data[position] = index;
          for (int bit_index = 0; bit_index < 6; bit_index++)
            if (position[bit_index])
              check_mask[bit_index][index] = 1'b1;
          index++;
        end
      end
      clear();
    endfunction

    function logic [6:0] secded_check(logic [56:0] data);
      logic [6:0] check;
      for (int bit_index = 0; bit_index < 6; bit_index++)
        check[bit_index] = ^(data & check_mask[bit_index]);
      check[6] = ^data ^ ^check[5:0];
      return check;
    endfunction

    function logic [63:0] secded_encode(logic [56:0] data);
      return {secded_check(data), data};
    endfunction

    // 0 clean, 1 corrected, 2 uncorrectable
    function int secded_decode(logic [63:0] word, output logic [56:0] data);
      logic [6:0] check;
      logic [5:0] syndrome;
      data = word[56:0];
      check = secded_check(word[56:0]);
      syndrome = check[5:0] ^ word[62:57];
      if (^word) begin
        if (position_data[syndrome] >= 0)
          data[position_data[syndrome]] = ~data[position_data[syndrome]];
        return 1;
      end
      return syndrome != 0 ? 2 : 0;
    endfunction

    function void clear();
      for (int bank = 0; bank < bank_count; bank++) begin
        for (int sub = 0; sub < 2; sub++)
          for (int set = 0; set < set_count; set++) begin
            plru[bank][sub][set] = '0;
            for (int way = 0; way < way_count; way++)
              entry[bank][sub][set][way] = '0;
          end
        inject_entry[bank] = '0;
        inject_plru[bank] = 1'b0;
      end
      clear_counts();
    endfunction

    function void clear_counts();
      ce_count = 0;
      ue_count = 0;
      plru_count = 0;
    endfunction

    function void inject(int bank, logic [1:0] entry_flip, bit plru_flip);
      if (entry_flip != 0)
        inject_entry[bank] = entry_flip;
      if (plru_flip)
        inject_plru[bank] = 1'b1;
    endfunction

    // Applies one request in its bank's processing order and returns the response
    function logic [111:0] lookup(logic [59:0] request);
      logic [41:0]  line;
      logic [3:0]   opcode;
      logic [1:0]   bank;
      logic         sub;
      logic [7:0]   set;
      logic [30:0]  tag;
      logic [5:0]   core;
      logic [23:0]  pair_bit;
      logic [56:0]  data [8];
      logic [6:0]   tree;
      logic [111:0] response;
      logic [56:0]  old;
      bit           corrected;
      bit           uncorrectable;
      bit           write_word;
      bit           touch;
      int           hit_way;
      int           way;
      int           word;

      line = request_line(request);
      opcode = request_opcode(request);
      bank = line_bank(line);
      sub = line[0];
      set = line[8:1];
      tag = line[41:11];
      core = request_core(request);
      pair_bit = 24'd1 << core[5:1];

      response = '0;
      response[7:0] = request_txn(request);
      response[13:8] = core;

      if (!request_legal(request)) begin
        response[15:14] = STATUS_ILLEGAL;
        return response;
      end

      // read and correct the set
      corrected = 1'b0;
      uncorrectable = 1'b0;
      for (int index = 0; index < way_count; index++) begin
        case (secded_decode(entry[bank][sub][set][index], data[index]))
          1: corrected = 1'b1;
          2: uncorrectable = 1'b1;
          default: ;
        endcase
      end

      tree = plru[bank][sub][set][6:0];
      if (^plru[bank][sub][set]) begin
        plru_count++;
        tree = '0;
      end

      if (uncorrectable) begin
        ue_count++;
        response[15:14] = STATUS_UE;
        return response;
      end
      if (corrected)
        ce_count++;

      // tag compare
      hit_way = -1;
      for (int index = way_count - 1; index >= 0; index--)
        if (data[index][32:31] inside {STATE_S, STATE_E} && data[index][30:0] == tag)
          hit_way = index;

      if (hit_way >= 0) begin
        response[16] = 1'b1;
        response[18:17] = data[hit_way][32:31];
        response[42:19] = data[hit_way][56:33];
      end

      // update
      write_word = 1'b0;
      touch = 1'b0;
      way = hit_way;
      case (opcode)
        OP_READ_SHARED, OP_READ_UNIQUE: begin
          if (hit_way < 0) begin
            way = -1;
            for (int index = way_count - 1; index >= 0; index--)
              if (!(data[index][32:31] inside {STATE_S, STATE_E}))
                way = index;
            if (way < 0) begin
              way = plru_victim(tree);
              old = data[way];
              response[43] = 1'b1;
              response[85:44] = make_line(old[30:0], bank, set, sub);
              response[109:86] = old[56:33];
              response[111:110] = old[32:31];
            end
            data[way] = {24'd0, STATE_I, tag};
          end
          if (opcode == OP_READ_SHARED) begin
            if (hit_way >= 0)
              data[way][56:33] |= pair_bit;
            else
              data[way][56:33] = pair_bit;
            data[way][32:31] = STATE_S;
          end
          else begin
            data[way][56:33] = pair_bit;
            data[way][32:31] = STATE_E;
          end
          write_word = 1'b1;
          touch = 1'b1;
        end
        OP_EVICT: begin
          if (hit_way >= 0) begin
            data[way][56:33] &= ~pair_bit;
            if (data[way][56:33] == 0)
              data[way][32:31] = STATE_I;
            write_word = 1'b1;
          end
        end
        OP_INVALIDATE: begin
          if (hit_way >= 0) begin
            data[way][56:33] = '0;
            data[way][32:31] = STATE_I;
            write_word = 1'b1;
          end
        end
        default: ;
      endcase

      // write back the word holding the way, with any pending flip on its even way
      if (write_word) begin
        word = way / 2;
        entry[bank][sub][set][2*word] = secded_encode(data[2*word]) ^ {62'd0, inject_entry[bank]};
        entry[bank][sub][set][2*word+1] = secded_encode(data[2*word+1]);
        inject_entry[bank] = '0;
      end

      if (touch) begin
        tree = plru_touch(tree, way);
        plru[bank][sub][set] = {^tree ^ inject_plru[bank], tree};
        inject_plru[bank] = 1'b0;
      end

      return response;
    endfunction

  endclass

  // Cycle model of the top's scheduling: grants, replay queue, hold, starvation
  // guard, response slots, write queue copies, response arbitration and credits.
  // It is stepped once per clk edge with the port registers and the credit pins,
  // and predicts the response port registers and ready.
  class sf_schedule_model;

    localparam int ENTRIES = 32;
    localparam int GUARD_CYCLES = 16;
    localparam int WAIT_LIMIT = 4;

    int          depth = 32;

    // replay entries
    bit          entry_valid    [ENTRIES];
    logic [41:0] entry_line     [ENTRIES];
    int          entry_bank     [ENTRIES];
    bit          entry_sub      [ENTRIES];
    bit          entry_writes   [ENTRIES];
    logic [7:0]  entry_txn      [ENTRIES];
    longint      entry_age      [ENTRIES];
    int          entry_previous [ENTRIES];
    bit          entry_waiting  [ENTRIES];
    bit          entry_settle   [ENTRIES];
    bit          entry_holder   [ENTRIES];
    longint      next_age;
    int          issue;

    // scheduler state
    int          slot_free [4];
    int          wq_count  [8];
    bit [2:0]    wq_push   [8];
    bit          prio      [4];
    int          passed    [4];
    bit          held      [4];

    // responses from grant to port
    int          pipeline_edge [$];
    int          pipeline_bank [$];
    logic [7:0]  pipeline_txn  [$];
    logic [7:0]  buffer    [4][$];
    int          waited    [4];
    int          rr;
    int          credits   [2];
    bit          credit_in [2];

    // prediction for the next edge
    bit          send      [2];
    logic [7:0]  send_txn  [2];
    bit          ready_next;

    // what the last step decided, for traces
    logic [7:0]  granted_txn [$];
    logic [7:0]  enqueued_txn [$];

    // event counts
    int          grant_count;
    int          replay_grant_count;
    int          enqueue_count;
    int          failed_issue_count;
    int          queue_block_count;
    int          slot_block_count;
    int          guard_count;
    int          hold_count;

    function new();
      reset();
    endfunction

    function void reset();
      for (int index = 0; index < ENTRIES; index++) begin
        entry_valid[index] = 1'b0;
        entry_waiting[index] = 1'b0;
        entry_settle[index] = 1'b0;
        entry_holder[index] = 1'b0;
        entry_previous[index] = -1;
      end
      next_age = 0;
      issue = -1;
      for (int bank = 0; bank < 4; bank++) begin
        slot_free[bank] = 8;
        prio[bank] = 1'b0;
        passed[bank] = 0;
        held[bank] = 1'b0;
        buffer[bank].delete();
        waited[bank] = 0;
      end
      for (int queue = 0; queue < 8; queue++) begin
        wq_count[queue] = 0;
        wq_push[queue] = '0;
      end
      pipeline_edge.delete();
      pipeline_bank.delete();
      pipeline_txn.delete();
      rr = 0;
      for (int port = 0; port < 2; port++) begin
        credits[port] = 8;
        credit_in[port] = 1'b0;
        send[port] = 1'b0;
        send_txn[port] = '0;
      end
      ready_next = 1'b1;
    endfunction

    function void clear_counts();
      grant_count = 0;
      replay_grant_count = 0;
      enqueue_count = 0;
      failed_issue_count = 0;
      queue_block_count = 0;
      slot_block_count = 0;
      guard_count = 0;
      hold_count = 0;
    endfunction

    function int used();
      int count;
      count = 0;
      for (int index = 0; index < ENTRIES; index++)
        count += int'(entry_valid[index]);
      return count;
    endfunction

    function bit bank_ok(int bank, bit sub);
      return slot_free[bank] > 0 && wq_count[2 * bank + int'(sub)] + int'(wq_push[2 * bank + int'(sub)][2]) <= 2;
    endfunction

    // One clk cycle. The port registers hold the requests accepted at the
    // previous edge, and credit_pin is the value registered at this edge.
    function void step(int now, bit port_valid [2], logic [59:0] port_request [2], bit credit_pin [2]);
      logic [41:0] port_line [2];
      int          port_bank [2];
      bit          port_sub [2];
      bit          port_writes [2];
      bit          match [2];
      bit          eligible [2];
      bit          granted [2];
      bit          enqueue [2];
      int          new_entry [2];
      bit          issue_ok;
      int          issue_bank;
      bit          grant_any [4];
      bit          grant_sub [4];
      bit          grant_writes [4];
      bit          both_want [4];
      bit          candidate [ENTRIES];
      bit          candidate_bank [4];
      bit          spare [4];
      int          pick;
      bit          head [4];
      int          rank [4];
      bit          taken [4];
      int          take [2];
      int          ahead;

      granted_txn.delete();
      enqueued_txn.delete();

      // response arbitration over the buffer heads
      for (int bank = 0; bank < 4; bank++) begin
        head[bank] = buffer[bank].size() != 0;
        taken[bank] = 1'b0;
      end
      for (int bank = 0; bank < 4; bank++) begin
        ahead = 0;
        for (int other = 0; other < 4; other++)
          if (other != bank && head[other] && beats(other, bank))
            ahead++;
        rank[bank] = head[bank] ? ahead : -1;
      end
      take[0] = -1;
      take[1] = -1;
      for (int bank = 0; bank < 4; bank++) begin
        if (credits[0] > 0 && rank[bank] == 0)
          take[0] = bank;
        if (credits[1] > 0 && rank[bank] == (credits[0] > 0 ? 1 : 0))
          take[1] = bank;
      end
      for (int port = 0; port < 2; port++) begin
        send[port] = take[port] >= 0;
        if (send[port]) begin
          send_txn[port] = buffer[take[port]].pop_front();
          taken[take[port]] = 1'b1;
        end
      end
      for (int bank = 0; bank < 4; bank++)
        waited[bank] = (!head[bank] || taken[bank]) ? 0 : (waited[bank] < WAIT_LIMIT ? waited[bank] + 1 : WAIT_LIMIT);
      if (send[1])
        rr = (take[1] + 1) % 4;
      else if (send[0])
        rr = (take[0] + 1) % 4;
      for (int port = 0; port < 2; port++) begin
        credits[port] = credits[port] - int'(send[port]) + int'(credit_in[port]);
        if (credits[port] > 8)
          credits[port] = 8;
        credit_in[port] = credit_pin[port];
      end

      // ready for the next cycle, from the entries in use at the start of this one
      ready_next = used() <= depth - 6;

      // requests of this cycle
      for (int port = 0; port < 2; port++) begin
        port_line[port] = port_request[port][41:0];
        port_bank[port] = int'(line_bank(port_line[port]));
        port_sub[port] = port_line[port][0];
        port_writes[port] = request_writes(port_request[port]);
        match[port] = 1'b0;
        for (int index = 0; index < ENTRIES; index++)
          if (entry_valid[index] && entry_line[index] == port_line[port])
            match[port] = 1'b1;
        eligible[port] = port_valid[port] && bank_ok(port_bank[port], port_sub[port]) && !match[port] &&
                         !held[port_bank[port]] && passed[port_bank[port]] != GUARD_CYCLES;
        if (port_valid[port] && !match[port] && !held[port_bank[port]] && passed[port_bank[port]] != GUARD_CYCLES &&
            !bank_ok(port_bank[port], port_sub[port])) begin
          if (slot_free[port_bank[port]] == 0)
            slot_block_count++;
          else
            queue_block_count++;
        end
      end
      issue_ok = issue >= 0 && bank_ok(entry_bank[issue], entry_sub[issue]);
      issue_bank = issue >= 0 ? entry_bank[issue] : -1;

      // one grant per bank: the replay entry first, then the ports by priority
      granted[0] = 1'b0;
      granted[1] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        bit issue_here;
        bit want [2];
        bit pick_port [2];
        issue_here = issue_ok && issue_bank == bank;
        for (int port = 0; port < 2; port++)
          want[port] = eligible[port] && port_bank[port] == bank;
        pick_port[0] = !issue_here && want[0] && (!want[1] || !prio[bank]);
        pick_port[1] = !issue_here && want[1] && (!want[0] || prio[bank]);
        both_want[bank] = want[0] && want[1];
        grant_any[bank] = issue_here || pick_port[0] || pick_port[1];
        grant_sub[bank] = issue_here ? entry_sub[issue] : pick_port[0] ? port_sub[0] : port_sub[1];
        grant_writes[bank] = issue_here ? entry_writes[issue] : pick_port[0] ? port_writes[0] : port_writes[1];
        for (int port = 0; port < 2; port++)
          if (pick_port[port]) begin
            granted[port] = 1'b1;
            pipeline_edge.push_back(now + 7);
            pipeline_bank.push_back(bank);
            pipeline_txn.push_back(request_txn(port_request[port]));
            granted_txn.push_back(request_txn(port_request[port]));
          end
        if (issue_here) begin
          pipeline_edge.push_back(now + 7);
          pipeline_bank.push_back(bank);
          pipeline_txn.push_back(entry_txn[issue]);
          granted_txn.push_back(entry_txn[issue]);
        end
      end
      for (int port = 0; port < 2; port++)
        enqueue[port] = port_valid[port] && !granted[port];

      // replay pick for the next cycle, from the state at the start of this one
      for (int bank = 0; bank < 4; bank++) begin
        spare[bank] = slot_free[bank] > 1;
        candidate_bank[bank] = 1'b0;
      end
      pick = -1;
      for (int index = 0; index < ENTRIES; index++) begin
        candidate[index] = entry_valid[index] && !entry_settle[index] && !entry_waiting[index] && index != issue &&
                           !(held[entry_bank[index]] && !entry_holder[index]);
        if (candidate[index]) begin
          candidate_bank[entry_bank[index]] = 1'b1;
          if (pick < 0 ||
              (spare[entry_bank[index]] && !spare[entry_bank[pick]]) ||
              (spare[entry_bank[index]] == spare[entry_bank[pick]] && entry_age[index] < entry_age[pick]))
            pick = index;
        end
      end

      // starvation guard
      for (int bank = 0; bank < 4; bank++) begin
        if (!candidate_bank[bank] || (issue_ok && issue_bank == bank))
          passed[bank] = 0;
        else if (!spare[bank] && passed[bank] != GUARD_CYCLES) begin
          passed[bank]++;
          if (passed[bank] == GUARD_CYCLES)
            guard_count++;
        end
      end

      // hold after a failed issue, and release of a granted entry
      if (issue >= 0) begin
        if (!issue_ok) begin
          failed_issue_count++;
          if (!held[issue_bank]) begin
            entry_holder[issue] = 1'b1;
            hold_count++;
          end
          held[issue_bank] = 1'b1;
        end
        else begin
          if (entry_holder[issue])
            held[issue_bank] = 1'b0;
          entry_holder[issue] = 1'b0;
          entry_valid[issue] = 1'b0;
          replay_grant_count++;
          for (int index = 0; index < ENTRIES; index++)
            if (entry_valid[index] && entry_waiting[index] && entry_previous[index] == issue)
              entry_waiting[index] = 1'b0;
        end
      end

      // response slots, write queue copies and port priority
      for (int bank = 0; bank < 4; bank++) begin
        slot_free[bank] = slot_free[bank] - int'(grant_any[bank]) + int'(taken[bank]);
        if (grant_any[bank])
          grant_count++;
        prio[bank] = prio[bank] ^ both_want[bank];
      end
      for (int queue = 0; queue < 8; queue++) begin
        bit read;
        bit push;
        read = grant_any[queue / 2] && int'(grant_sub[queue / 2]) == queue % 2;
        push = wq_push[queue][2];
        if (read)
          wq_count[queue] = wq_count[queue] + int'(push);
        else
          wq_count[queue] = wq_count[queue] + int'(push) - int'(wq_count[queue] > 0);
        wq_push[queue] = {wq_push[queue][1:0], read && grant_writes[queue / 2]};
      end

      // enqueue, port 0 first
      for (int index = 0; index < ENTRIES; index++)
        entry_settle[index] = 1'b0;
      new_entry[0] = -1;
      new_entry[1] = -1;
      for (int port = 0; port < 2; port++) begin
        int free;
        int previous;
        if (!enqueue[port])
          continue;
        free = -1;
        for (int index = ENTRIES - 1; index >= 0; index--)
          if (!entry_valid[index] && index != new_entry[0])
            free = index;
        if (free < 0)
          continue;
        previous = -1;
        if (port == 1 && port_valid[0] && port_line[0] == port_line[1])
          previous = new_entry[0];
        else
          for (int index = 0; index < ENTRIES; index++)
            if (entry_valid[index] && entry_line[index] == port_line[port] &&
                (previous < 0 || entry_age[index] > entry_age[previous]))
              previous = index;
        new_entry[port] = free;
        entry_valid[free] = 1'b1;
        entry_line[free] = port_line[port];
        entry_bank[free] = port_bank[port];
        entry_sub[free] = port_sub[port];
        entry_writes[free] = port_writes[port];
        entry_txn[free] = request_txn(port_request[port]);
        entry_age[free] = next_age++;
        entry_previous[free] = previous;
        entry_waiting[free] = previous >= 0;
        entry_settle[free] = 1'b1;
        entry_holder[free] = 1'b0;
        enqueue_count++;
        enqueued_txn.push_back(entry_txn[free]);
      end

      // responses reach their buffers at the end of cycle 8
      while (pipeline_edge.size() != 0 && pipeline_edge[0] <= now) begin
        void'(pipeline_edge.pop_front());
        buffer[pipeline_bank.pop_front()].push_back(pipeline_txn.pop_front());
      end

      issue = pick;
    endfunction

    // Arbiter order: a head that waited four cycles first, then the fullest
    // buffer, then round-robin order from rr.
    function bit beats(int bank, int other);
      int key_bank;
      int key_other;
      key_bank = (waited[bank] == WAIT_LIMIT ? 16 : 0) + buffer[bank].size();
      key_other = (waited[other] == WAIT_LIMIT ? 16 : 0) + buffer[other].size();
      if (key_bank != key_other)
        return key_bank > key_other;
      return ((bank - rr + 4) % 4) < ((other - rr + 4) % 4);
    endfunction

  endclass

endpackage
