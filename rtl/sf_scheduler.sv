// Cycle-1 scheduler: grants at most one request per bank among the issuing
// replay entry and the two port registers, and sends the rest to the replay
// queue. A bank takes a request while it has a free response slot and the
// copy of its sub-bank's write queue shows that the read will not block a
// needed pop. A replay entry that fails its issue holds its bank against new
// port requests until it is granted, and so does a bank whose replay entries
// have been passed over by the pick for GUARD_CYCLES cycles.
module sf_scheduler
  import sf_pkg::*;
#(
  parameter  int REPLAY_DEPTH = 32,
  localparam int INDEX_W      = $clog2(REPLAY_DEPTH)
) (
  input  logic                        clk,
  input  logic                        core_reset,

  input  logic [1:0]                  port_valid,
  input  logic [1:0][REQ_W-1:0]       port_data,
  input  logic [1:0]                  port_match,
  output logic [1:0][1:0]             port_bank,
  output logic [1:0]                  port_writes,

  input  logic                        issue_valid,
  input  logic [INDEX_W-1:0]          issue_index,
  input  logic [1:0]                  issue_bank,
  input  logic                        issue_sub,
  input  logic                        issue_writes,
  output logic                        issue_granted,
  output logic [NUM_BANKS-1:0]        slot_spare,
  input  logic [NUM_BANKS-1:0]        candidate_bank,

  output logic [NUM_BANKS-1:0][2:0]   grant,
  output logic [1:0]                  enqueue,

  input  logic [NUM_BANKS-1:0]        rsp_sent,

  input  logic                        open,
  input  logic                        replay_room,
  input  logic                        replay_empty,
  output logic                        ready_next,
  output logic                        drained
);

  localparam logic [4:0] GUARD_CYCLES = 5'd16;

  logic [NUM_BANKS-1:0][3:0]      slot_free;
  logic [NUM_BANKS-1:0]           slot_ok;
  logic [NUM_BANKS-1:0][1:0][1:0] wq_count;
  logic [NUM_BANKS-1:0][1:0][2:0] wq_push;
  logic [NUM_BANKS-1:0][1:0]      bank_ok;
  logic [NUM_BANKS-1:0]           held;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] hold_index;
  logic [NUM_BANKS-1:0]           prio;
  logic [NUM_BANKS-1:0][4:0]      passed;
  logic [NUM_BANKS-1:0]           guard;

  logic [1:0]                     port_sub;
  logic [1:0]                     eligible;
  logic                           issue_ok;
  logic [NUM_BANKS-1:0]           bank_grant;
  logic [NUM_BANKS-1:0]           grant_sub;
  logic [NUM_BANKS-1:0]           grant_writes;
  logic [NUM_BANKS-1:0]           both_want;
  logic [NUM_BANKS-1:0][1:0]      wq_read;
  logic [NUM_BANKS-1:0][1:0]      wq_pop;
  logic                           idle;

  // request fields
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      port_bank[port] = bank_of(req_line_addr(port_data[port]));
      port_sub[port] = port_data[port][0];
      port_writes[port] = is_write_type(req_opcode(port_data[port]), req_core_id(port_data[port]));
    end
  end

  // bank availability from registers
  // The write queue copy holds two entries at most, so Q + push <= 2 fails
  // only for a full queue with a push due.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      slot_ok[bank] = (slot_free[bank] != 4'd0);
      slot_spare[bank] = (slot_free[bank] > 4'd1);
      for (int sub = 0; sub < 2; sub++) begin
        bank_ok[bank][sub] = slot_ok[bank] && !(wq_count[bank][sub][1] && wq_push[bank][sub][2]);
      end
    end
  end

  // issuing entry
  assign issue_ok = bank_ok[issue_bank][issue_sub];
  assign issue_granted = issue_valid && issue_ok;

  // port eligibility
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      eligible[port] = port_valid[port]
                    && bank_ok[port_bank[port]][port_sub[port]]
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
      grant[bank][0] = issue_here;
      grant[bank][1] = !issue_here && want0 && (!want1 || !prio[bank]);
      grant[bank][2] = !issue_here && want1 && (!want0 || prio[bank]);
      both_want[bank] = want0 && want1;
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic granted;
      granted = 1'b0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        granted = granted || grant[bank][port + 1];
      end
      enqueue[port] = port_valid[port] && !granted;
    end
  end

  // granted request per bank
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      bank_grant[bank] = |grant[bank];
      grant_sub[bank] = (grant[bank][0] && issue_sub)
                     || (grant[bank][1] && port_sub[0])
                     || (grant[bank][2] && port_sub[1]);
      grant_writes[bank] = (grant[bank][0] && issue_writes)
                        || (grant[bank][1] && port_writes[0])
                        || (grant[bank][2] && port_writes[1]);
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
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (core_reset) begin
        slot_free[bank] <= 4'(RSP_BUF_DEPTH);
      end else begin
        slot_free[bank] <= slot_free[bank] - 4'(bank_grant[bank]) + 4'(rsp_sent[bank]);
      end
    end
  end

  // write queue copies
  // wq_count is the occupancy at the start of the bank's read cycle of a
  // request granted now, and wq_push[2] is the push at the end of that cycle
  // from a write-type lookup granted three cycles ago.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int sub = 0; sub < 2; sub++) begin
        wq_read[bank][sub] = bank_grant[bank] && (grant_sub[bank] == sub[0]);
        wq_pop[bank][sub] = !wq_read[bank][sub] && (wq_count[bank][sub] != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int sub = 0; sub < 2; sub++) begin
        if (core_reset) begin
          wq_count[bank][sub] <= 2'd0;
          wq_push[bank][sub] <= 3'd0;
        end else begin
          wq_count[bank][sub] <= wq_count[bank][sub] + 2'(wq_push[bank][sub][2]) - 2'(wq_pop[bank][sub]);
          wq_push[bank][sub] <= {wq_push[bank][sub][1:0], wq_read[bank][sub] && grant_writes[bank]};
        end
      end
    end
  end

  // hold after a failed issue
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (core_reset) begin
        held[bank] <= 1'b0;
      end else if (issue_valid && (issue_bank == 2'(bank))) begin
        if (!issue_ok && !held[bank]) begin
          held[bank] <= 1'b1;
        end else if (issue_ok && (hold_index[bank] == issue_index)) begin
          held[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (issue_valid && !issue_ok && (issue_bank == 2'(bank)) && !held[bank]) begin
        hold_index[bank] <= issue_index;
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
      for (int sub = 0; sub < 2; sub++) begin
        idle = idle && (wq_count[bank][sub] == 2'd0) && (wq_push[bank][sub] == 3'd0);
      end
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
