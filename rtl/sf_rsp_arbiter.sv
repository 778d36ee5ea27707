// Four-to-two response arbiter with the credit counters and the response port
// registers. Ports with credit are served in order port 0, port 1, and each
// takes the bank with the fullest buffer, ties going in round-robin order from
// rr. The ports carry exactly the request rate, so a cycle in which fewer than
// two buffers hold a response is lost for good, and serving the fullest
// buffers keeps all four busy. A bank passed over for four cycles goes first.
module sf_rsp_arbiter
  import sf_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_reset,

  input  logic [NUM_BANKS-1:0]            head_valid,
  input  logic [NUM_BANKS-1:0][RSP_W-1:0] head_data,
  input  logic [NUM_BANKS-1:0][3:0]       level,
  output logic [NUM_BANKS-1:0]            pop,

  input  logic [1:0]                      rsp_credit,
  output logic [1:0]                      rsp_valid,
  output logic [1:0][RSP_W-1:0]           rsp_data,

  output logic [1:0]                      lookup_count,
  output logic [1:0]                      illegal_count
);

  localparam int         CREDIT_W   = $clog2(RSP_CREDITS + 1);
  localparam logic [2:0] WAIT_LIMIT = 3'd4;

  logic [1:0]                          credit_in;
  logic [1:0][CREDIT_W-1:0]            credits;
  logic [1:0][CREDIT_W-1:0]            next_credits;
  logic [1:0]                          credit_ok;
  logic [1:0]                          rr;
  logic [NUM_BANKS-1:0][2:0]           waited;
  logic [NUM_BANKS-1:0][4:0]           key;
  logic [NUM_BANKS-1:0][1:0]           position;
  logic [NUM_BANKS-1:0]                beats [NUM_BANKS];
  logic [NUM_BANKS-1:0]                first;
  logic [NUM_BANKS-1:0]                second;
  logic [NUM_BANKS-1:0]                take [2];
  logic [1:0]                          send;
  logic [1:0][1:0]                     take_bank;
  logic [NUM_BANKS-1:0]                taken;
  logic [1:0][RSP_W-1:0]               send_data;
  logic [1:0]                          illegal;

  // bank order
  // beats[b][c] is set when bank b has a response and goes ahead of bank c.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      key[bank] = {waited[bank] == WAIT_LIMIT, level[bank]};
      position[bank] = 2'(bank) - rr;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int other = 0; other < NUM_BANKS; other++) begin
        beats[bank][other] = head_valid[bank]
                          && ((key[bank] > key[other])
                           || ((key[bank] == key[other]) && (position[bank] < position[other])));
      end
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [1:0] ahead_count;
      ahead_count = 2'd0;
      for (int other = 0; other < NUM_BANKS; other++) begin
        if ((other != bank) && beats[other][bank]) begin
          ahead_count = ahead_count + 2'd1;
        end
      end
      first[bank] = head_valid[bank] && (ahead_count == 2'd0);
      second[bank] = head_valid[bank] && (ahead_count == 2'd1);
    end
  end

  // bank choice
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      credit_ok[port] = (credits[port] != '0);
    end
    take[0] = credit_ok[0] ? first : '0;
    take[1] = credit_ok[1] ? (credit_ok[0] ? second : first) : '0;
    taken = take[0] | take[1];
    for (int port = 0; port < 2; port++) begin
      send[port] = |take[port];
      take_bank[port] = 2'd0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        take_bank[port] = take_bank[port] | ({2{take[port][bank]}} & 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (core_reset || !head_valid[bank] || taken[bank]) begin
        waited[bank] <= 3'd0;
      end else if (waited[bank] != WAIT_LIMIT) begin
        waited[bank] <= waited[bank] + 3'd1;
      end
    end
  end

  assign pop = taken;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      send_data[port] = '0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        send_data[port] = send_data[port] | ({RSP_W{take[port][bank]}} & head_data[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rr <= 2'd0;
    end else if (send[1]) begin
      rr <= take_bank[1] + 2'd1;
    end else if (send[0]) begin
      rr <= take_bank[0] + 2'd1;
    end
  end

  // credits
  // Credits that come back beyond RSP_CREDITS are a tracker error and are dropped.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_in <= 2'b00;
    end else begin
      credit_in <= rsp_credit;
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      next_credits[port] = credits[port] - CREDIT_W'(send[port]) + CREDIT_W'(credit_in[port]);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (core_reset) begin
        credits[port] <= CREDIT_W'(RSP_CREDITS);
      end else if (next_credits[port] > CREDIT_W'(RSP_CREDITS)) begin
        credits[port] <= CREDIT_W'(RSP_CREDITS);
      end else begin
        credits[port] <= next_credits[port];
      end
    end
  end

  // response port registers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_valid <= 2'b00;
    end else begin
      rsp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (send[port]) begin
        rsp_data[port] <= send_data[port];
      end
    end
  end

  // event counts
  assign illegal[0] = rsp_valid[0] && (rsp_data[0][15:14] == STATUS_ILLEGAL);
  assign illegal[1] = rsp_valid[1] && (rsp_data[1][15:14] == STATUS_ILLEGAL);

  assign lookup_count = 2'(rsp_valid[0]) + 2'(rsp_valid[1]);
  assign illegal_count = 2'(illegal[0]) + 2'(illegal[1]);

endmodule
