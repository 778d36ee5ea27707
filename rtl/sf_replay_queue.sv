// Replay queue for requests that are not granted in their first cycle. Each
// entry keeps its line address, bank, write flag and payload position in
// flops, and its payload (opcode, txn_id, core_id) sits Hamming-coded in one
// half of a 32x46 macro word. Every cycle we pick an entry with no older entry
// of its line still queued, read its payload word, and issue it in the next
// cycle, where it stays queued until the scheduler grants it.
module sf_replay_queue
  import sf_pkg::*;
  import sf_payload_ecc::*;
#(
  parameter  int REPLAY_DEPTH = 32,
  localparam int INDEX_W      = $clog2(REPLAY_DEPTH)
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  input  logic [1:0]            port_valid,
  input  logic [1:0][REQ_W-1:0] port_data,
  input  logic [1:0][1:0]       port_bank,
  input  logic [1:0]            port_writes,
  output logic [1:0]            port_match,

  input  logic [1:0]            enqueue,
  input  logic                  issue_granted,
  input  logic [NUM_BANKS-1:0]  slot_spare,
  output logic [NUM_BANKS-1:0]  candidate_bank,
  output logic [NUM_BANKS-1:0]  held,

  output logic                  issue_valid,
  output logic [1:0]            issue_bank,
  output logic                  issue_sub,
  output logic                  issue_writes,
  output logic [REQ_W-3:0]      issue_request,

  output logic                  replay_room,
  output logic                  replay_empty,
  output logic [5:0]            replay_used,
  output logic [1:0]            replay_count,
  output logic                  payload_ce,
  input  logic                  inject_payload,

  input  logic                  bist_mode,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_value,
  input  logic                  bist_clear,
  output logic                  payload_bist_fail
);

  localparam int USED_MAX = REPLAY_DEPTH - READY_FREE_MIN;

  logic [REPLAY_DEPTH-1:0]                   valid;
  logic [INDEX_W-1:0]                        issue_index;
  logic [REPLAY_DEPTH-1:0]                   waiting;
  logic [REPLAY_DEPTH-1:0]                   holder;
  logic [REPLAY_DEPTH-1:0]                   tail;
  logic [ADDR_W-1:0]                         entry_addr [REPLAY_DEPTH];
  logic [REPLAY_DEPTH-1:0][1:0]              entry_bank;
  logic [REPLAY_DEPTH-1:0]                   entry_writes;
  logic [REPLAY_DEPTH-1:0][INDEX_W-1:0]      entry_word;
  logic [REPLAY_DEPTH-1:0]                   entry_half;
  logic [REPLAY_DEPTH-1:0][INDEX_W-1:0]      entry_previous;
  logic [REPLAY_DEPTH-1:0][REPLAY_DEPTH-1:0] ahead;

  logic [REPLAY_DEPTH-1:0]      port_hit [2];
  logic [REPLAY_DEPTH-1:0]      port_tail [2];
  logic [1:0][INDEX_W-1:0]      port_previous;
  logic [1:0]                   port_waits;
  logic                         same_line;

  logic [REPLAY_DEPTH-1:0] first_free;
  logic [REPLAY_DEPTH-1:0] second_free;
  logic [INDEX_W-1:0]      first_free_index;
  logic [REPLAY_DEPTH-1:0] allocate;
  logic [REPLAY_DEPTH-1:0] settle;
  logic [REPLAY_DEPTH-1:0] settle_port1;
  logic [1:0]              settle_waits;
  logic [REPLAY_DEPTH-1:0] release_entry;
  logic [REPLAY_DEPTH-1:0] previous_granted;
  logic                    enqueue_any;

  logic [1:0]                   word_used [REPLAY_DEPTH];
  logic [INDEX_W-1:0]           free_word;

  logic [REPLAY_DEPTH-1:0] candidate;
  logic [REPLAY_DEPTH-1:0] spare;
  logic [REPLAY_DEPTH-1:0] pick;
  logic [INDEX_W-1:0]      pick_index;
  logic [INDEX_W-1:0]      pick_word;
  logic [1:0]              pick_bank;
  logic                    pick_sub;
  logic                    pick_writes;
  logic [REPLAY_DEPTH-1:0] issue_onehot;
  logic [ADDR_W-3:0]       issue_line;
  logic [INDEX_W-1:0]      issue_word;
  logic                    issue_half;

  logic        inject_pending;
  logic        write_enable;
  logic [45:0] write_data;
  logic [45:0] read_data;
  logic [22:0] issue_code;
  logic [4:0]  issue_syndrome;
  logic [17:0] issue_payload;
  logic [5:0]  used_count;

  // address compares
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        port_hit[port][entry] = valid[entry] && (entry_addr[entry] == req_line_addr(port_data[port]));
      end
      port_match[port] = |port_hit[port];
    end
  end

  assign same_line = (req_line_addr(port_data[0]) == req_line_addr(port_data[1]));

  // same-line predecessor
  // Queued entries of one line leave in order, so a new entry only has to wait
  // for the youngest queued entry of its line, the one with the tail flag.
  // When both ports enqueue the same line, port 1 waits for port 0. The port 0
  // register keeps stale data while it is empty, so same_line alone proves
  // nothing. A port request that hits a queued entry is always enqueued, so
  // the tail moves on a hit without waiting for the grant.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_tail[port] = port_hit[port] & tail;
      port_previous[port] = '0;
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        port_previous[port] = port_previous[port] | ({INDEX_W{port_tail[port][entry]}} & INDEX_W'(entry));
      end
    end
    port_waits[0] = |(port_tail[0] & ~release_entry);
    port_waits[1] = |(port_tail[1] & ~release_entry);
    if (same_line && port_valid[0]) begin
      port_waits[1] = enqueue[0];
      port_previous[1] = first_free_index;
    end
  end

  // free entries
  // Port 0 always takes the lowest free entry and port 1 the next one, so the
  // entry input multiplexers are steered from registers alone.
  always_comb begin
    logic [REPLAY_DEPTH-1:0] taken;
    taken = valid;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      first_free[entry] = !taken[entry] && (&(taken | ({REPLAY_DEPTH{1'b1}} << entry)));
    end
    taken = valid | first_free;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      second_free[entry] = !taken[entry] && (&(taken | ({REPLAY_DEPTH{1'b1}} << entry)));
    end
    first_free_index = '0;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      first_free_index = first_free_index | ({INDEX_W{first_free[entry]}} & INDEX_W'(entry));
    end
  end

  // free payload word
  always_comb begin
    logic [REPLAY_DEPTH-1:0] word_busy;
    logic [REPLAY_DEPTH-1:0] word_first;
    for (int word = 0; word < REPLAY_DEPTH; word++) begin
      word_busy[word] = |word_used[word];
    end
    free_word = '0;
    for (int word = 0; word < REPLAY_DEPTH; word++) begin
      word_first[word] = !word_busy[word] && (&(word_busy | ({REPLAY_DEPTH{1'b1}} << word)));
      free_word = free_word | ({INDEX_W{word_first[word]}} & INDEX_W'(word));
    end
  end

  // allocation and release
  assign enqueue_any = |enqueue;
  assign allocate = ({REPLAY_DEPTH{enqueue[0]}} & first_free) | ({REPLAY_DEPTH{enqueue[1]}} & second_free);
  assign release_entry = {REPLAY_DEPTH{issue_granted}} & issue_onehot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= allocate | (valid & ~release_entry);
    end
  end

  // new entry flags
  // Age and waiting flags of a new entry are written one cycle after its
  // allocation, which keeps the wide fan-out of the enqueue decision out of
  // cycle 1. The entry is not a pick candidate in that cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle <= '0;
    end else begin
      settle <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    settle_port1 <= second_free;
    settle_waits <= port_waits;
  end

  always_comb begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      previous_granted[entry] = issue_granted && (entry_previous[entry] == issue_index);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      if (core_reset) begin
        waiting[entry] <= 1'b0;
      end else if (settle[entry]) begin
        waiting[entry] <= (settle_port1[entry] ? settle_waits[1] : settle_waits[0]) && !previous_granted[entry];
      end else if (previous_granted[entry]) begin
        waiting[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      if (allocate[entry]) begin
        tail[entry] <= second_free[entry] || !(enqueue[1] && same_line);
      end else if ((port_valid[0] && port_hit[0][entry]) || (port_valid[1] && port_hit[1][entry])) begin
        tail[entry] <= 1'b0;
      end
    end
  end

  // payload words
  // Every enqueue takes a whole word, port 0 in half 0 and port 1 in half 1,
  // and the word is free again once both halves are released.
  always_ff @(posedge clk) begin
    for (int word = 0; word < REPLAY_DEPTH; word++) begin
      if (core_reset) begin
        word_used[word] <= 2'b00;
      end else if (enqueue_any && (free_word == INDEX_W'(word))) begin
        word_used[word] <= enqueue;
      end else if (issue_granted && (issue_word == INDEX_W'(word))) begin
        word_used[word][issue_half] <= 1'b0;
      end
    end
  end

  // entry fields
  for (genvar entry = 0; entry < REPLAY_DEPTH; entry++) begin : g_entry
    logic from_port1;

    assign from_port1 = second_free[entry];

    sf_replay_entry #(
      .REPLAY_DEPTH(REPLAY_DEPTH)
    ) u_entry (
      .clk        (clk),
      .scan_en    (scan_en),
      .allocate   (allocate[entry]),
      .addr_in    (from_port1 ? req_line_addr(port_data[1]) : req_line_addr(port_data[0])),
      .bank_in    (from_port1 ? port_bank[1] : port_bank[0]),
      .writes_in  (from_port1 ? port_writes[1] : port_writes[0]),
      .word_in    (free_word),
      .half_in    (from_port1),
      .previous_in(from_port1 ? port_previous[1] : port_previous[0]),
      .addr       (entry_addr[entry]),
      .bank       (entry_bank[entry]),
      .writes     (entry_writes[entry]),
      .word       (entry_word[entry]),
      .half       (entry_half[entry]),
      .previous   (entry_previous[entry])
    );
  end

  // age matrix
  // One bit per pair of entries. A new entry is younger than every other, and
  // when both ports enqueue, the lower entry (port 0) is the older.
  for (genvar row = 0; row < REPLAY_DEPTH; row++) begin : g_age_row
    assign ahead[row][row] = 1'b0;

    for (genvar column = row + 1; column < REPLAY_DEPTH; column++) begin : g_age_column
      logic row_older;

      always_ff @(posedge clk) begin
        if (settle[column]) begin
          row_older <= 1'b1;
        end else if (settle[row]) begin
          row_older <= 1'b0;
        end
      end

      assign ahead[column][row] = row_older;
      assign ahead[row][column] = !row_older;
    end
  end

  // hold after a failed issue
  // An entry that fails its issue holds its bank until it is granted. New port
  // requests to the bank are enqueued and no other entry of the bank is picked.
  // The failed entry can issue only every other cycle, so without this younger
  // entries of the bank could take every cycle in which the bank is free.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (core_reset) begin
        held[bank] <= 1'b0;
      end else if (issue_valid && (issue_bank == 2'(bank))) begin
        if (!issue_granted) begin
          held[bank] <= 1'b1;
        end else if (|(issue_onehot & holder)) begin
          held[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      if (core_reset) begin
        holder[entry] <= 1'b0;
      end else if (issue_valid && issue_onehot[entry]) begin
        if (!issue_granted && !held[issue_bank]) begin
          holder[entry] <= 1'b1;
        end else if (issue_granted) begin
          holder[entry] <= 1'b0;
        end
      end
    end
  end

  // replay pick
  // We take the oldest candidate whose bank has two free response slots, so
  // that its issue in the next cycle finds a slot, and the oldest of all when
  // there is no such entry.
  always_comb begin
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      candidate[entry] = valid[entry]
                      && !settle[entry]
                      && !waiting[entry]
                      && !(issue_valid && issue_onehot[entry])
                      && !(held[entry_bank[entry]] && !holder[entry]);
      spare[entry] = slot_spare[entry_bank[entry]];
    end
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      logic [REPLAY_DEPTH-1:0] preceding;
      preceding = candidate
                & ((spare & {REPLAY_DEPTH{!spare[entry]}})
                 | (~(spare ^ {REPLAY_DEPTH{spare[entry]}}) & ahead[entry]));
      pick[entry] = candidate[entry] && !(|preceding);
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      candidate_bank[bank] = 1'b0;
      for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
        candidate_bank[bank] = candidate_bank[bank] || (candidate[entry] && (entry_bank[entry] == 2'(bank)));
      end
    end
  end

  always_comb begin
    pick_index = '0;
    pick_word = '0;
    pick_bank = '0;
    pick_sub = 1'b0;
    pick_writes = 1'b0;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      pick_index = pick_index | ({INDEX_W{pick[entry]}} & INDEX_W'(entry));
      pick_word = pick_word | ({INDEX_W{pick[entry]}} & entry_word[entry]);
      pick_bank = pick_bank | ({2{pick[entry]}} & entry_bank[entry]);
      pick_sub = pick_sub | (pick[entry] & entry_addr[entry][0]);
      pick_writes = pick_writes | (pick[entry] & entry_writes[entry]);
    end
  end

  // The bank, sub-bank and write flag of the issuing entry come from flops
  // loaded at the pick, so the grant in cycle 1 does not wait for a
  // 32-way multiplexer.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
      issue_onehot <= '0;
    end else begin
      issue_valid <= |candidate;
      issue_onehot <= pick;
    end
  end

  always_ff @(posedge clk) begin
    issue_index <= pick_index;
    issue_bank <= pick_bank;
    issue_sub <= pick_sub;
    issue_writes <= pick_writes;
  end

  // issuing entry
  always_comb begin
    issue_line = '0;
    issue_word = '0;
    issue_half = 1'b0;
    for (int entry = 0; entry < REPLAY_DEPTH; entry++) begin
      issue_line = issue_line | ({(ADDR_W - 2){issue_onehot[entry]}} & {entry_addr[entry][ADDR_W-1:11], entry_addr[entry][8:0]});
      issue_word = issue_word | ({INDEX_W{issue_onehot[entry]}} & entry_word[entry]);
      issue_half = issue_half | (issue_onehot[entry] & entry_half[entry]);
    end
  end

  // payload write
  // Both halves are written whatever the grant, so only the write enable and
  // the injected flip wait for the enqueue decision.
  assign write_enable = enqueue_any;
  assign write_data[22:0] = payload_encode(port_data[0][REQ_W-1:ADDR_W]) ^ {22'd0, inject_pending && enqueue[0]};
  assign write_data[45:23] = payload_encode(port_data[1][REQ_W-1:ADDR_W]) ^ {22'd0, inject_pending && !enqueue[0]};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_pending <= 1'b0;
    end else if (inject_payload) begin
      inject_pending <= 1'b1;
    end else if (write_enable) begin
      inject_pending <= 1'b0;
    end
  end

  sf_payload_ram u_payload_ram (
    .clk         (clk),
    .core_reset  (core_reset),
    .read_enable (|candidate),
    .read_addr   (5'(pick_word)),
    .read_data   (read_data),
    .write_enable(write_enable),
    .write_addr  (5'(free_word)),
    .write_data  (write_data),
    .write_mask  ('1),
    .bist_mode   (bist_mode),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_clear  (bist_clear),
    .bist_fail   (payload_bist_fail)
  );

  // payload read and correction
  assign issue_code = issue_half ? read_data[45:23] : read_data[22:0];
  assign issue_syndrome = payload_syndrome(issue_code);
  assign issue_payload = payload_correct(issue_code[17:0], issue_syndrome);
  assign issue_request = {issue_payload, issue_line};

  // A correction is counted when its entry is granted, so a failed issue that
  // reads the same word again does not count twice.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      payload_ce <= 1'b0;
    end else begin
      payload_ce <= issue_granted && (issue_syndrome != 5'd0);
    end
  end

  // occupancy
  // Counted as a tree of byte counts to keep the path to ready short.
  always_comb begin
    logic [31:0] padded;
    padded = 32'(valid);
    used_count = 6'd0;
    for (int group = 0; group < 4; group++) begin
      logic [3:0] group_count;
      group_count = 4'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_count = group_count + 4'(padded[8 * group + bit_index]);
      end
      used_count = used_count + 6'(group_count);
    end
  end

  assign replay_room = (used_count <= 6'(USED_MAX));
  assign replay_empty = !(|valid);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      replay_used <= 6'd0;
      replay_count <= 2'd0;
    end else begin
      replay_used <= used_count;
      replay_count <= 2'(enqueue[0]) + 2'(enqueue[1]);
    end
  end

endmodule
