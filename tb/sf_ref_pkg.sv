// Reference snoop filter and format helpers for the top-level testbench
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

endpackage
