// Cycle-1 scheduler: grants at most one request per bank among the issuing
// replay entry and the two port registers, and sends the rest to the replay
// queue. A bank takes a request while it has a free response slot and the
// copy of its sub-bank's write queue shows that the read will not block a
// needed pop. Port requests are not eligible for a bank held by a replay entry
// that failed its issue (the hold is kept in the replay queue), nor for a bank
// whose replay entries the pick has passed over for GUARD_CYCLES cycles.
module sf_scheduler
  import sf_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset,

  input  logic [1:0]                  port_valid,
  input  logic [1:0][REQ_W-1:0]       port_data,
  input  logic [1:0][1:0]             port_bank,
  input  logic [1:0]                  port_match,
  output logic [1:0]                  port_writes,

  input  logic                        issue_valid,
  input  logic [1:0]                  issue_bank,
  input  logic                        issue_sub,
  input  logic                        issue_writes,
  output logic                        issue_granted,
  output logic [NUM_BANKS-1:0]        slot_spare,
  input  logic [NUM_BANKS-1:0]        candidate_bank,
  input  logic [NUM_BANKS-1:0]        held,

  output logic [NUM_BANKS-1:0]        grant_issue,
  output logic [NUM_BANKS-1:0]        grant_port0,
  output logic [NUM_BANKS-1:0]        grant_port1,
  output logic [1:0]                  enqueue,

  input  logic [NUM_BANKS-1:0]        rsp_sent,

  input  logic                        open,
  input  logic                        replay_room,
  input  logic                        replay_empty,
  output logic                        ready_next,
  output logic                        drained
);

  localparam logic [4:0] GUARD_CYCLES = 5'd16;

  logic [NUM_BANKS-1:0][3:0]         slot_free;
  logic [NUM_BANKS-1:0]              slot_ok;
  logic [1:0]                        wq_count [2 * NUM_BANKS];
  logic [2:0]                        wq_push [2 * NUM_BANKS];
  logic [2*NUM_BANKS-1:0]            bank_ok;
  logic [NUM_BANKS-1:0]              prio;
  logic [NUM_BANKS-1:0][4:0]         passed;
  logic [NUM_BANKS-1:0]              guard;

  logic [1:0]                        port_sub;
  logic [1:0]                        eligible;
  logic                              issue_ok;
  logic [NUM_BANKS-1:0]              bank_grant;
  logic [NUM_BANKS-1:0]              grant_sub;
  logic [NUM_BANKS-1:0]              grant_writes;
  logic [NUM_BANKS-1:0]              both_want;
  logic [NUM_BANKS-1:0][3:0]         slot_kept;
  logic [NUM_BANKS-1:0][3:0]         slot_taken;
  logic [2*NUM_BANKS-1:0]            wq_read;
  logic [1:0]                        wq_with_read [2 * NUM_BANKS];
  logic [1:0]                        wq_without_read [2 * NUM_BANKS];
  logic                              idle;

  // request fields
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic [REQ_W-1:0] request;
      request = port_data[port];
      port_sub[port] = request[0];
      port_writes[port] = is_write_type(req_opcode(request), req_core_id(request));
    end
  end

  // bank availability from registers
  // Sub-bank s of bank b is entry 2b+s of bank_ok and of the write queue
  // copies. A copy holds two entries at most, so Q + push <= 2 fails only for
  // a full queue with a push due.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      slot_ok[bank] = (slot_free[bank] != 4'd0);
      slot_spare[bank] = (slot_free[bank] > 4'd1);
    end
    for (int queue = 0; queue < 2 * NUM_BANKS; queue++) begin
      bank_ok[queue] = slot_ok[queue / 2] && !(wq_count[queue][1] && wq_push[queue][2]);
    end
  end

  // issuing entry
  assign issue_ok = bank_ok[{issue_bank, issue_sub}];
  assign issue_granted = issue_valid && issue_ok;

  // port eligibility
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      eligible[port] = port_valid[port]
                    && bank_ok[{port_bank[port], port_sub[port]}]
                    && !port_match[port]
                    && !held[port_bank[port]]
                    && !guard[port_bank[port]];
    end
  end

  // one grant per bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic issue_here;
      logic want0;
      logic want1;
      issue_here = issue_granted && (issue_bank == 2'(bank));
      want0 = eligible[0] && (port_bank[0] == 2'(bank));
      want1 = eligible[1] && (port_bank[1] == 2'(bank));
      grant_issue[bank] = issue_here;
      grant_port0[bank] = !issue_here && want0 && (!want1 || !prio[bank]);
      grant_port1[bank] = !issue_here && want1 && (!want0 || prio[bank]);
      both_want[bank] = want0 && want1;
    end
  end

  assign enqueue[0] = port_valid[0] && !(|grant_port0);
  assign enqueue[1] = port_valid[1] && !(|grant_port1);

  // granted request per bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_grant[bank] = grant_issue[bank] || grant_port0[bank] || grant_port1[bank];
      grant_sub[bank] = (grant_issue[bank] && issue_sub)
                     || (grant_port0[bank] && port_sub[0])
                     || (grant_port1[bank] && port_sub[1]);
      grant_writes[bank] = (grant_issue[bank] && issue_writes)
                        || (grant_port0[bank] && port_writes[0])
                        || (grant_port1[bank] && port_writes[1]);
    end
  end

  // port priority
  always_ff @(posedge clk) begin
    if (core_reset) begin
      prio <= '0;
    end else begin
      prio <= prio ^ both_want;
    end
  end

  // response slots
  // Both results are formed ahead of the grant, which only selects one.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      slot_kept[bank] = slot_free[bank] + 4'(rsp_sent[bank]);
      slot_taken[bank] = slot_free[bank] + 4'(rsp_sent[bank]) - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (core_reset) begin
        slot_free[bank] <= 4'(RSP_BUF_DEPTH);
      end else begin
        slot_free[bank] <= bank_grant[bank] ? slot_taken[bank] : slot_kept[bank];
      end
    end
  end

  // write queue copies
  // wq_count is the occupancy at the start of the bank's read cycle of a
  // request granted now, and wq_push[2] is the push at the end of that cycle
  // from a write-type lookup granted three cycles ago.
  // A read blocks the pop, so the count with and without a read is formed
  // ahead of the grant.
  always_comb begin
    for (int queue = 0; queue < 2 * NUM_BANKS; queue++) begin
      wq_read[queue] = bank_grant[queue / 2] && (grant_sub[queue / 2] == queue[0]);
      wq_with_read[queue] = wq_count[queue] + 2'(wq_push[queue][2]);
      wq_without_read[queue] = wq_count[queue] + 2'(wq_push[queue][2]) - 2'(wq_count[queue] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 2 * NUM_BANKS; queue++) begin
      if (core_reset) begin
        wq_count[queue] <= 2'd0;
        wq_push[queue] <= 3'd0;
      end else begin
        wq_count[queue] <= wq_read[queue] ? wq_with_read[queue] : wq_without_read[queue];
        wq_push[queue] <= {wq_push[queue][1:0], wq_read[queue] && grant_writes[queue / 2]};
      end
    end
  end

  // starvation guard
  // The pick passes over entries of a bank short of slots, and a stream of port
  // requests could keep that bank short for good. After GUARD_CYCLES such
  // cycles we close the bank to port requests until one of its entries is
  // granted.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (core_reset || !candidate_bank[bank] || (issue_granted && (issue_bank == 2'(bank)))) begin
        passed[bank] <= 5'd0;
      end else if (!slot_spare[bank] && !guard[bank]) begin
        passed[bank] <= passed[bank] + 5'd1;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      guard[bank] = (passed[bank] == GUARD_CYCLES);
    end
  end

  // ready and drain
  assign ready_next = open && replay_room;

  always_comb begin
    idle = replay_empty && (port_valid == 2'b00);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      idle = idle && (slot_free[bank] == 4'(RSP_BUF_DEPTH));
    end
    for (int queue = 0; queue < 2 * NUM_BANKS; queue++) begin
      idle = idle && (wq_count[queue] == 2'd0) && (wq_push[queue] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drained <= 1'b0;
    end else begin
      drained <= idle;
    end
  end

endmodule
