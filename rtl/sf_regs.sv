// Configuration and counter registers in the core domain. An access from the
// AXI slave is done once, in the first cycle in which the registered acc_req
// is high, and acc_ack follows the registered acc_req one cycle later, rising
// and falling. Counters are 32-bit and saturate, and any write clears them.
module sf_regs
  import sf_pkg::*;
#(
  parameter int REPLAY_DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 acc_req,
  input  logic                 acc_write,
  input  logic [11:2]          acc_addr,
  input  logic [31:0]          acc_wdata,
  output logic                 acc_ack,
  output logic [31:0]          acc_rdata,
  output logic                 acc_error,

  input  logic [NUM_BANKS-1:0] err_ce,
  input  logic [NUM_BANKS-1:0] err_ue,
  input  logic [NUM_BANKS-1:0] err_plru,
  input  logic [1:0]           payload_ce,
  input  logic [1:0]           illegal,
  input  logic [1:0]           lookup,
  input  logic [1:0]           replay,

  input  logic                 open,
  input  logic                 mbist_busy,
  input  logic                 mbist_closed,
  input  logic [5:0]           replay_used,

  output logic [NUM_BANKS-1:0] inject_valid,
  output logic [1:0]           inject_entry,
  output logic                 inject_plru,
  output logic                 inject_payload
);

  localparam int NUM_COUNTERS = 7;
  localparam int NUM_REGS     = 4 + NUM_COUNTERS;

  localparam int REG_SF_ID         = 0;
  localparam int REG_STATUS        = 1;
  localparam int REG_ERR_INJECT    = 2;
  localparam int REG_CAPABILITY    = 3;
  localparam int REG_COUNTER_FIRST = 4;

  localparam logic [31:0] CAPABILITY = {
    16'h0000, 4'(RSP_CREDITS), 4'(RSP_BUF_DEPTH), 2'b00, 6'(REPLAY_DEPTH)
  };

  function automatic logic [2:0] event_count(input logic [NUM_BANKS-1:0] events);
    logic [2:0] total;
    total = 3'd0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      total = total + 3'(events[bank]);
    end
    return total;
  endfunction

  logic                request;
  logic                access;
  logic                write_access;
  logic [NUM_REGS-1:0] select;
  logic [31:0]         register_value [NUM_REGS];
  logic [31:0]         read_data;
  logic [30:0]         inject_config;
  logic                inject_fire;

  logic [2:0]              increment [NUM_COUNTERS];
  logic [31:0]             counter [NUM_COUNTERS];
  logic [NUM_COUNTERS-1:0] counter_clear;

  assign access = request && !acc_ack;
  assign write_access = access && acc_write;

  // handshake
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
      acc_ack <= 1'b0;
      acc_rdata <= '0;
      acc_error <= 1'b0;
    end else begin
      request <= acc_req;
      acc_ack <= request;
      if (access) begin
        acc_rdata <= read_data;
        acc_error <= !(|select);
      end
    end
  end

  // address decode
  // acc_addr changes only together with acc_req, so its decode is registered
  // beside request. This keeps the compare out of the counter clear path.
  always_ff @(posedge clk) begin
    for (int index = 0; index < NUM_REGS; index++) begin
      select[index] <= (acc_addr == 10'(index));
    end
  end

  // read multiplexer
  assign register_value[REG_SF_ID] = SF_ID;
  assign register_value[REG_STATUS] = {18'd0, replay_used, 5'd0, mbist_closed, mbist_busy, open};
  assign register_value[REG_ERR_INJECT] = {1'b0, inject_config};
  assign register_value[REG_CAPABILITY] = CAPABILITY;

  always_comb begin
    read_data = '0;
    for (int index = 0; index < NUM_REGS; index++) begin
      read_data = read_data | ({32{select[index]}} & register_value[index]);
    end
  end

  // error injection
  assign inject_fire = write_access && select[REG_ERR_INJECT] && acc_wdata[31];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_config <= '0;
      inject_valid <= '0;
      inject_entry <= 2'b00;
      inject_plru <= 1'b0;
      inject_payload <= 1'b0;
    end else begin
      if (write_access && select[REG_ERR_INJECT] && !acc_wdata[31]) begin
        inject_config <= acc_wdata[30:0];
      end
      if (inject_fire && ((acc_wdata[1:0] != 2'b00) || acc_wdata[2])) begin
        inject_valid <= NUM_BANKS'(1) << acc_wdata[9:8];
      end else begin
        inject_valid <= '0;
      end
      inject_entry <= inject_fire ? acc_wdata[1:0] : 2'b00;
      inject_plru <= inject_fire && acc_wdata[2];
      inject_payload <= inject_fire && acc_wdata[3];
    end
  end

  // event counts
  assign increment[0] = event_count(err_ce);
  assign increment[1] = event_count(err_ue);
  assign increment[2] = event_count(err_plru);
  assign increment[3] = {1'b0, payload_ce};
  assign increment[4] = {1'b0, illegal};
  assign increment[5] = {1'b0, lookup};
  assign increment[6] = {1'b0, replay};

  // saturating counters
  // The add is split at bit 5 and the upper part is incremented in parallel
  // with the low add, so the event count stays out of the long carry path.
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic [5:0]  low_sum;
    logic [26:0] high_next;
    logic        high_full;

    assign register_value[REG_COUNTER_FIRST + index] = counter[index];
    assign counter_clear[index] = write_access && select[REG_COUNTER_FIRST + index];

    assign low_sum = {1'b0, counter[index][4:0]} + 6'(increment[index]);
    assign high_next = counter[index][31:5] + 27'd1;
    assign high_full = &counter[index][31:5];

    always_ff @(posedge clk) begin
      if (core_reset || counter_clear[index]) begin
        counter[index] <= '0;
      end else if (low_sum[5] && high_full) begin
        counter[index] <= '1;
      end else if (low_sum[5]) begin
        counter[index] <= {high_next, low_sum[4:0]};
      end else begin
        counter[index] <= {counter[index][31:5], low_sum[4:0]};
      end
    end
  end

endmodule
