// Self-checking top-level testbench of the Timberline-SF snoop filter
module sf_top_tb;

  import sf_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_SF_ID      = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_ERR_INJECT = 12'h008;
  localparam logic [11:0] REG_CAPABILITY = 12'h00C;
  localparam logic [11:0] REG_CE         = 12'h010;
  localparam logic [11:0] REG_UE         = 12'h014;
  localparam logic [11:0] REG_PLRU_ERR   = 12'h018;
  localparam logic [11:0] REG_PAYLOAD_CE = 12'h01C;
  localparam logic [11:0] REG_ILLEGAL    = 12'h020;
  localparam logic [11:0] REG_LOOKUP     = 12'h024;
  localparam logic [11:0] REG_REPLAY     = 12'h028;

  localparam logic [31:0] SF_ID_VALUE      = 32'h5346_0100;
  localparam logic [31:0] IDCODE_VALUE     = 32'h1534_6001;
  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_8820;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_HOLD   = 2;
  localparam int CREDIT_NOISE  = 3;
  localparam int CREDIT_FLOOD  = 4;

  localparam int NEVER = 32'h7FFF_FFFF;

  // Minimum request latency, and the edges from a core reset pin edge to each port effect
  localparam int PIPELINE_LATENCY = 10;
  localparam int READY_CLOSE_EDGES = 4;
  localparam int RSP_QUIET_EDGES = 7;
  localparam int REOPEN_MIN_EDGES = 2 + 3 + 256;
  localparam int MARCH_MIN_CYCLES = 10 * 256 + 4 + 8;

  // clocks, resets and ports
  logic         clk;
  logic         axi_clk;
  logic         tap_tck;
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         tap_trst_n;

  logic [1:0]   req_valid;
  wire  [1:0]   req_ready;
  logic [59:0]  req_data [2];
  wire  [1:0]   rsp_valid;
  wire  [111:0] rsp_data [2];
  logic [1:0]   rsp_credit;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  logic         tap_tms;
  logic         tap_tdi;
  wire          tap_tdo;
  wire          tap_tdo_en;

  logic         scan_mode;
  logic         scan_en;
  logic [47:0]  scan_in;
  wire  [47:0]  scan_out;

  sf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req0_valid    (req_valid[0]),
    .req1_valid    (req_valid[1]),
    .req0_ready    (req_ready[0]),
    .req1_ready    (req_ready[1]),
    .req0_data     (req_data[0]),
    .req1_data     (req_data[1]),
    .rsp0_valid    (rsp_valid[0]),
    .rsp1_valid    (rsp_valid[1]),
    .rsp0_data     (rsp_data[0]),
    .rsp1_data     (rsp_data[1]),
    .rsp0_credit   (rsp_credit[0]),
    .rsp1_credit   (rsp_credit[1]),
    .axi_clk       (axi_clk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  bit    trace;
  string test_name;
  int    seed;
  real   period_ns;
  int    watchdog_cycles;
  int    parts_done;

  // clocks
  int  period_ps;
  bit  axi_rising;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk = 1'b0;
    axi_clk = 1'b0;
    axi_rising = 1'b0;
    forever begin
      #((period_ps / 2) * 1ps);
      axi_rising = !axi_clk;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // The TAP clock starts 7.3 ns in, off the clk grid, as an asynchronous clock would.
  initial begin
    tap_tck = 1'b0;
    #7.3ns;
    forever begin
      #20ns tap_tck = 1'b1;
      #20ns tap_tck = 1'b0;
    end
  end

  // Loops over the transaction ids use this variable as their bound, so Verilator keeps them as loops.
  int txn_space = 256;

  // failure reporting
  int    error_count;
  string first_error;
  int    cycle;
  int    axi_edges;

  bit finished;

  function automatic void report_error(string text);
    if (finished)
      return;
    if (error_count == 0)
      first_error = text;
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= 20) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  function automatic void end_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  // reference filter and scoreboard
  sf_ref_model model;

  // scheduling model, stepped at every edge while the ports behave as documented
  sf_schedule_model schedule;
  bit           schedule_on;
  bit           schedule_ready_check;
  bit           schedule_port_valid   [2];
  logic [59:0]  schedule_port_request [2];
  int           schedule_edges;
  int           replay_expected;
  bit           replay_exact;

  bit           checks_on;
  bit           pending_valid    [256];
  logic [59:0]  pending_request  [256];
  int           pending_cycle    [256];
  int           pending_port     [256];
  int           pending_count;
  logic [7:0]   txn_free     [$];
  int           txn_answers  [256];
  logic [111:0] txn_response [256];

  int  accepted_total;
  int  responses_total;
  int  port_responses [2];
  int  illegal_total;
  int  max_latency;
  int  latency_limit;
  bit  exact_latency;

  // transaction and core ids accepted, per bank
  bit          txn_used   [256];
  logic [7:0]  txn_ones   [4];
  logic [7:0]  txn_zeros  [4];
  logic [5:0]  core_ones  [4];
  logic [5:0]  core_zeros [4];

  // counts since the counters were last cleared
  int  lookup_since_clear;
  int  illegal_since_clear;
  int  accepted_since_clear;
  int  same_bank_pairs_since_clear;
  int  payload_ce_expected;

  // measurement window
  bit  window_on;
  int  window_accepted;
  int  window_cycles;
  int  window_hot_responses;

  // request drivers
  bit           presenting [2];
  logic [59:0]  presented  [2];
  logic [59:0]  directed   [2][$];
  int           directed_gap [2][$];
  bit           traffic_on [2];
  int           valid_percent  [2];
  int           port_every [2];
  int           hot_percent    [2];
  logic [41:0]  hot_line;
  logic [41:0]  pool       [$];
  int           opcode_weight  [7];
  bit           idle_noise;

  // credits
  int  credit_mode [2];
  int  credit_delay_max;
  int  credit_owed [2];
  int  credit_due  [2][$];
  bit  credit_pin  [2];

  // port closure windows, as clk edge numbers
  int  req_closed_from;
  int  req_closed_until;
  int  rsp_quiet_from;
  int  rsp_quiet_until;
  int  core_close_edge;
  int  axi_close_edge;
  int  axi_closed_until;
  int  axi_late_from;
  int  axi_late_until;
  int  axi_slverr_seen;

  // AXI master job
  bit          axi_busy;
  int          axi_kind;
  logic [11:0] axi_job_addr;
  logic [11:0] axi_job_raddr;
  logic [31:0] axi_job_data;
  logic [3:0]  axi_job_strb;
  int          axi_job_start;
  int          axi_w_wait;
  bit          axi_write_accepted;
  bit          axi_read_accepted;
  bit          axi_write_answered;
  bit          axi_read_answered;
  bit          axi_job_dropped;
  logic [1:0]  axi_job_bresp;
  logic [1:0]  axi_job_rresp;
  logic [31:0] axi_job_rdata;
  int          axi_read_accept_edge;
  int          axi_b_edge;
  int          axi_read_accept_cycle;
  int          bready_percent;
  int          rready_percent;

  // AXI monitor
  bit          axi_write_open;
  bit          axi_read_open;
  bit          axi_previous_bwait;
  bit          axi_previous_rwait;
  logic [1:0]  axi_previous_bresp;
  logic [1:0]  axi_previous_rresp;
  logic [31:0] axi_previous_rdata;
  bit          axi_previous_bvalid;
  bit          axi_previous_rvalid;
  int          axi_reset_fall_edge;
  bit          axi_reset_exempt;
  int          axi_reset_until;
  bit          s_axi_aresetn_seen;

  // transaction ids
  function automatic void rebuild_txn_pool();
    bit taken [256];
    for (int index = 0; index < txn_space; index++)
      taken[index] = pending_valid[index];
    for (int port = 0; port < 2; port++) begin
      if (presenting[port])
        taken[request_txn(presented[port])] = 1'b1;
      foreach (directed[port][index])
        taken[request_txn(directed[port][index])] = 1'b1;
    end
    txn_free.delete();
    for (int index = 0; index < txn_space; index++)
      if (!taken[index])
        txn_free.push_back(8'(index));
  endfunction

  function automatic logic [7:0] take_txn();
    if (txn_free.size() == 0) begin
      report_error("bench ran out of transaction ids");
      return 8'd0;
    end
    return txn_free.pop_front();
  endfunction

  // traffic generation
  function automatic logic [3:0] pick_opcode(output bit bad_core);
    int total;
    int pick;
    bad_core = 1'b0;
    total = 0;
    foreach (opcode_weight[index])
      total += opcode_weight[index];
    pick = $urandom_range(total - 1);
    for (int index = 0; index < 7; index++) begin
      if (pick < opcode_weight[index]) begin
        if (index == 5)
          return 4'($urandom_range(15, 5));
        if (index == 6) begin
          bad_core = 1'b1;
          return 4'($urandom_range(4));
        end
        return 4'(index);
      end
      pick -= opcode_weight[index];
    end
    return OP_LOOKUP;
  endfunction

  function automatic logic [59:0] random_request(int port, logic [7:0] txn);
    logic [41:0] line;
    logic [3:0]  opcode;
    logic [5:0]  core;
    bit          bad_core;
    if (pool.size() == 0 || (hot_percent[port] > 0 && $urandom_range(99) < hot_percent[port]))
      line = hot_line;
    else
      line = pool[$urandom_range(pool.size() - 1)];
    opcode = pick_opcode(bad_core);
    core = bad_core ? 6'($urandom_range(63, 48)) : 6'($urandom_range(47));
    return make_request(line, opcode, txn, core);
  endfunction

  function automatic logic [41:0] random_line(int bank, int sub, logic [7:0] set);
    return make_line(31'($urandom), 2'(bank), 8'(set), 1'(sub));
  endfunction

  // Small pool: a few sets per bank hold more lines than ways, so victims and same-line
  // collisions are frequent.
  function automatic void build_small_pool(int sets_per_bank, int lines_per_set, int spread);
    int set;
    pool.delete();
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < sets_per_bank; group++) begin
        set = $urandom_range(255);
        for (int index = 0; index < lines_per_set; index++)
          pool.push_back(random_line(bank, group % 2, 8'(set)));
      end
    end
    for (int index = 0; index < spread; index++)
      pool.push_back(42'({$urandom, $urandom}));
  endfunction

  function automatic void build_wide_pool(int size);
    pool.delete();
    for (int index = 0; index < size; index++)
      pool.push_back(42'({$urandom, $urandom}));
  endfunction

  function automatic void set_weights(int lookup, int read_shared, int read_unique, int evict,
                                      int invalidate, int bad_opcode, int bad_core);
    opcode_weight[0] = lookup;
    opcode_weight[1] = read_shared;
    opcode_weight[2] = read_unique;
    opcode_weight[3] = evict;
    opcode_weight[4] = invalidate;
    opcode_weight[5] = bad_opcode;
    opcode_weight[6] = bad_core;
  endfunction

  // request port monitor
  function automatic void accept_request(int port, logic [59:0] request);
    logic [7:0] txn;
    int         bank;
    txn = request_txn(request);
    if (cycle >= req_closed_from && cycle <= req_closed_until)
      report_error($sformatf("port %0d accepted a request while closed (closed from edge %0d): %s",
                             port, req_closed_from, request_text(request)));
    if (pending_valid[txn])
      report_error($sformatf("bench reused outstanding txn %02h", txn));
    pending_valid[txn] = 1'b1;
    pending_request[txn] = request;
    pending_cycle[txn] = cycle;
    pending_port[txn] = port;
    pending_count++;
    accepted_total++;
    txn_used[txn] = 1'b1;
    bank = line_bank(request_line(request));
    txn_ones[bank] |= txn;
    txn_zeros[bank] |= ~txn;
    core_ones[bank] |= request_core(request);
    core_zeros[bank] |= ~request_core(request);
    accepted_since_clear++;
    if (trace)
      $display("%0d: port %0d accepts %s", cycle, port, request_text(request));
    if (window_on)
      window_accepted++;
    presenting[port] = 1'b0;
  endfunction

  function automatic void monitor_requests();
    bit taken [2];
    for (int port = 0; port < 2; port++)
      taken[port] = req_valid[port] && req_ready[port];
    if (taken[0] && taken[1] &&
        line_bank(request_line(req_data[0])) == line_bank(request_line(req_data[1])))
      same_bank_pairs_since_clear++;
    for (int port = 0; port < 2; port++) begin
      if (taken[port])
        accept_request(port, req_data[port]);
      schedule_port_valid[port] = taken[port];
      schedule_port_request[port] = req_data[port];
    end
  endfunction

  // Compares the response port registers and ready with the scheduling model,
  // then steps the model through this cycle.
  function automatic void check_schedule();
    bit credit_pin [2];
    for (int port = 0; port < 2; port++) begin
      if (rsp_valid[port] !== schedule.send[port] || (rsp_valid[port] && rsp_data[port][7:0] !== schedule.send_txn[port]))
        report_error($sformatf("port %0d sends %s where the scheduling rules give %s", port,
                               rsp_valid[port] ? $sformatf("txn %02h", rsp_data[port][7:0]) : "nothing",
                               schedule.send[port] ? $sformatf("txn %02h", schedule.send_txn[port]) : "nothing"));
      credit_pin[port] = rsp_credit[port];
    end
    if (schedule_ready_check && (req_ready[0] !== schedule.ready_next || req_ready[1] !== schedule.ready_next))
      report_error($sformatf("ready %0d%0d with %0d replay entries in use, expected %0d", req_ready[1], req_ready[0],
                             schedule.used(), schedule.ready_next));
    schedule.step(cycle, schedule_port_valid, schedule_port_request, credit_pin);
    schedule_edges++;
    replay_expected += schedule.enqueued_txn.size();
    if (trace && (schedule.granted_txn.size() != 0 || schedule.enqueued_txn.size() != 0))
      $display("%0d: schedule grants %p, enqueues %p, %0d entries in use", cycle, schedule.granted_txn,
               schedule.enqueued_txn, schedule.used());
  endfunction

  // The model starts from the state after a core reset, with the ports open.
  task automatic start_schedule();
    schedule.reset();
    schedule_port_valid[0] = 1'b0;
    schedule_port_valid[1] = 1'b0;
    replay_expected = 0;
    replay_exact = 1'b1;
    schedule_ready_check = 1'b1;
    schedule_on = 1'b1;
  endtask

  task automatic stop_schedule();
    schedule_on = 1'b0;
    schedule_ready_check = 1'b0;
    replay_exact = 1'b0;
  endtask

  // Every bank must have seen every transaction and core id bit at 0 and at 1,
  // and the run must have used all 256 transaction ids.
  function automatic void check_id_coverage();
    int unused;
    unused = 0;
    for (int index = 0; index < txn_space; index++)
      unused += int'(!txn_used[index]);
    if (unused != 0)
      report_error($sformatf("bench: %0d transaction ids never used", unused));
    for (int bank = 0; bank < 4; bank++)
      if (txn_ones[bank] != 8'hFF || txn_zeros[bank] != 8'hFF || core_ones[bank] != 6'h3F || core_zeros[bank] != 6'h3F)
        report_error($sformatf("bench: bank %0d saw transaction id bits %02h at 1 and %02h at 0, core id bits %02h and %02h",
                               bank, txn_ones[bank], txn_zeros[bank], core_ones[bank], core_zeros[bank]));
  endfunction

  // response monitor
  function automatic void handle_response(int port, logic [111:0] response);
    logic [7:0]   txn;
    logic [59:0]  request;
    logic [41:0]  line;
    logic [111:0] expected;
    int           latency;

    credit_owed[port]++;
    if (credit_owed[port] + int'(credit_pin[port]) > 8)
      report_error($sformatf("port %0d sent a response with no credit left", port));

    txn = response[7:0];
    if (!pending_valid[txn]) begin
      report_error($sformatf("response on port %0d for txn %02h, which has no accepted request: %s",
                             port, txn, response_text(response)));
      return;
    end
    request = pending_request[txn];
    line = request_line(request);

    latency = cycle - pending_cycle[txn];
    if (latency < PIPELINE_LATENCY)
      report_error($sformatf("latency %0d below %0d for %s", latency, PIPELINE_LATENCY, request_text(request)));
    if (exact_latency && latency != PIPELINE_LATENCY)
      report_error($sformatf("isolated request took %0d cycles, not %0d: %s", latency, PIPELINE_LATENCY,
                             request_text(request)));
    if (latency > latency_limit)
      report_error($sformatf("latency %0d above the bound %0d for %s", latency, latency_limit, request_text(request)));
    if (latency > max_latency)
      max_latency = latency;

    // same-line order
    for (int index = 0; index < txn_space; index++)
      if (pending_valid[index] && index != int'(txn) && request_line(pending_request[index]) == line &&
          pending_cycle[index] < pending_cycle[txn])
        report_error($sformatf("%s (port %0d, accepted at edge %0d) answered before %s (port %0d, accepted at edge %0d)",
                               request_text(request), pending_port[txn], pending_cycle[txn], request_text(pending_request[index]),
                               pending_port[index], pending_cycle[index]));

    expected = model.lookup(request);
    if (trace)
      $display("%0d: port %0d answers %s, latency %0d, for %s", cycle, port, response_text(response),
               cycle - pending_cycle[txn], request_text(request));
    if (response !== expected)
      report_error($sformatf("response mismatch for %s (port %0d, accepted at edge %0d)\n  expected %s\n  seen     %s",
                             request_text(request), pending_port[txn], pending_cycle[txn],
                             response_text(expected), response_text(response)));

    responses_total++;
    port_responses[port]++;
    lookup_since_clear++;
    if (!request_legal(request)) begin
      illegal_total++;
      illegal_since_clear++;
    end
    if (window_on && line == hot_line)
      window_hot_responses++;

    pending_valid[txn] = 1'b0;
    pending_count--;
    txn_free.push_back(txn);
    txn_answers[txn]++;
    txn_response[txn] = response;

    if (credit_mode[port] == CREDIT_RANDOM)
      credit_due[port].push_back(cycle + $urandom_range(credit_delay_max));
    else
      credit_due[port].push_back(cycle);
  endfunction

  function automatic void monitor_responses();
    if (cycle >= rsp_quiet_from && cycle <= rsp_quiet_until && rsp_valid != 2'b00)
      report_error($sformatf("response valid while the core logic is in reset (quiet from edge %0d)", rsp_quiet_from));
    if (rsp_valid == 2'b11 && pending_valid[rsp_data[0][7:0]] && pending_valid[rsp_data[1][7:0]] &&
        line_bank(request_line(pending_request[rsp_data[0][7:0]])) ==
        line_bank(request_line(pending_request[rsp_data[1][7:0]])))
      report_error("two responses of one bank in one cycle");
    for (int port = 0; port < 2; port++)
      if (rsp_valid[port])
        handle_response(port, rsp_data[port]);
  endfunction

  function automatic void check_stale_requests();
    for (int index = 0; index < txn_space; index++)
      if (pending_valid[index] && cycle - pending_cycle[index] > latency_limit) begin
        report_error($sformatf("no response within %0d cycles for %s", latency_limit, request_text(pending_request[index])));
        pending_cycle[index] = NEVER / 2;
      end
  endfunction

  // AXI monitor
  function automatic void monitor_axi();
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;

    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    ar_taken = s_axi_arvalid && s_axi_arready;
    b_taken = s_axi_bvalid && s_axi_bready;
    r_taken = s_axi_rvalid && s_axi_rready;

    if (core_close_edge != NEVER && axi_close_edge == NEVER && cycle > core_close_edge)
      axi_close_edge = cycle;

    if (aw_taken != w_taken)
      report_error("AW and W not accepted in the same cycle");
    if (aw_taken && ar_taken)
      report_error("a write and a read accepted in the same cycle");
    if ((aw_taken || ar_taken) && (axi_write_open || axi_read_open))
      report_error("an AXI access accepted while another one is open");
    if ((aw_taken || ar_taken) && axi_close_edge != NEVER && cycle > axi_close_edge && cycle <= axi_closed_until)
      report_error($sformatf("AXI access accepted while the core is closed (closed after edge %0d)", axi_close_edge));
    if ((aw_taken || ar_taken) && axi_reset_fall_edge != NEVER && axi_edges >= axi_reset_fall_edge + 4 &&
        axi_edges <= axi_reset_until)
      report_error("AXI access accepted during the AXI reset");

    // responses
    if (s_axi_bvalid && !axi_write_open)
      report_error("BVALID without an open write");
    if (s_axi_rvalid && !axi_read_open)
      report_error("RVALID without an open read");
    if (s_axi_bvalid && s_axi_rvalid)
      report_error("BVALID and RVALID together");
    if (s_axi_rvalid && s_axi_rresp == RESP_SLVERR && s_axi_rdata != 0)
      report_error($sformatf("read SLVERR with data %08h", s_axi_rdata));

    // held responses
    if (!axi_reset_exempt) begin
      if (axi_previous_bwait && (!s_axi_bvalid || s_axi_bresp != axi_previous_bresp))
        report_error("BVALID or BRESP changed before the handshake");
      if (axi_previous_rwait && (!s_axi_rvalid || s_axi_rresp != axi_previous_rresp || s_axi_rdata != axi_previous_rdata))
        report_error("RVALID, RRESP or RDATA changed before the handshake");
    end

    // A response that first shows more than 12 cycles after rst_n fell answers an access
    // that was pending when the port closed, so it must be SLVERR.
    if (s_axi_bvalid && !axi_previous_bvalid) begin
      if (cycle > axi_late_from && cycle <= axi_late_until && s_axi_bresp != RESP_SLVERR)
        report_error("write pending at the core close answered OKAY");
    end
    if (s_axi_rvalid && !axi_previous_rvalid) begin
      if (cycle > axi_late_from && cycle <= axi_late_until && s_axi_rresp != RESP_SLVERR)
        report_error("read pending at the core close answered OKAY");
    end

    axi_previous_bwait = s_axi_bvalid && !s_axi_bready;
    axi_previous_rwait = s_axi_rvalid && !s_axi_rready;
    axi_previous_bresp = s_axi_bresp;
    axi_previous_rresp = s_axi_rresp;
    axi_previous_rdata = s_axi_rdata;
    axi_previous_bvalid = s_axi_bvalid;
    axi_previous_rvalid = s_axi_rvalid;

    if (trace && (aw_taken || ar_taken || b_taken || r_taken))
      $display("%0d: AXI %s %03h resp %0d data %08h", cycle,
               aw_taken ? "write accepted" : ar_taken ? "read accepted" : b_taken ? "write answered" : "read answered",
               aw_taken ? s_axi_awaddr : s_axi_araddr, b_taken ? s_axi_bresp : s_axi_rresp, s_axi_rdata);

    // bookkeeping of the open access and of the bench's job
    if (aw_taken) begin
      axi_write_open = 1'b1;
      axi_write_accepted = 1'b1;
    end
    if (ar_taken) begin
      axi_read_open = 1'b1;
      axi_read_accepted = 1'b1;
      axi_read_accept_edge = axi_edges;
      axi_read_accept_cycle = cycle;
    end
    if (b_taken && axi_write_open) begin
      axi_write_open = 1'b0;
      axi_write_answered = 1'b1;
      axi_job_bresp = s_axi_bresp;
      axi_b_edge = axi_edges;
      if (s_axi_bresp == RESP_SLVERR && core_close_edge != NEVER)
        axi_slverr_seen++;
    end
    if (r_taken && axi_read_open) begin
      axi_read_open = 1'b0;
      axi_read_answered = 1'b1;
      axi_job_rresp = s_axi_rresp;
      axi_job_rdata = s_axi_rdata;
      if (s_axi_rresp == RESP_SLVERR && core_close_edge != NEVER)
        axi_slverr_seen++;
    end

    // The AXI reset clears an open access: the bench's job ends without a response.
    if (axi_reset_exempt && axi_edges >= axi_reset_fall_edge + 4 && axi_edges <= axi_reset_until) begin
      if (axi_write_open || axi_read_open)
        axi_job_dropped = 1'b1;
      axi_write_open = 1'b0;
      axi_read_open = 1'b0;
    end
  endfunction

  // Each process draws from its own generator, so the clocked ones are seeded from +seed too.
  bit sampler_seeded;
  bit driver_seeded;

  // Sampling point of the whole bench: every clk rising edge, with the AXI side on the
  // edges where axi_clk rises too.
  always @(posedge clk) begin
    if (!sampler_seeded) begin
      void'($urandom(seed * 7919 + 1));
      sampler_seeded = 1'b1;
    end
    cycle++;
    if (axi_rising)
      axi_edges++;
    if (checks_on) begin
      if (schedule_on)
        check_schedule();
      monitor_responses();
      monitor_requests();
      if (cycle % 256 == 0)
        check_stale_requests();
      if (window_on)
        window_cycles++;
    end
    if (axi_rising && s_axi_aresetn_seen)
      monitor_axi();
    if (axi_rising && axi_reset_fall_edge != NEVER && axi_edges == axi_reset_fall_edge + 2)
      axi_reset_exempt <= 1'b1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // drivers, half a cycle away from every sampling edge
  function automatic void drive_port(int port);
    logic [7:0] txn;
    if (!presenting[port]) begin
      if (directed[port].size() != 0 && directed_gap[port][0] > 0) begin
        directed_gap[port][0]--;
      end
      else if (directed[port].size() != 0) begin
        presented[port] = directed[port].pop_front();
        void'(directed_gap[port].pop_front());
        presenting[port] = 1'b1;
      end
      else if (traffic_on[port] && txn_free.size() > 0 &&
               (port_every[port] == 0 ? $urandom_range(99) < valid_percent[port] : cycle % port_every[port] == 0)) begin
        txn = take_txn();
        presented[port] = random_request(port, txn);
        presenting[port] = 1'b1;
      end
    end
    req_valid[port] = presenting[port];
    if (presenting[port])
      req_data[port] = presented[port];
    else if (idle_noise)
      req_data[port] = 60'({$urandom, $urandom});
  endfunction

  function automatic void drive_credits();
    int due;
    for (int port = 0; port < 2; port++) begin
      credit_pin[port] = 1'b0;
      case (credit_mode[port])
        CREDIT_HOLD: ;
        CREDIT_NOISE: credit_pin[port] = 1'($urandom_range(1));
        CREDIT_FLOOD: credit_pin[port] = 1'b1;
        default: begin
          due = -1;
          foreach (credit_due[port][index])
            if (due < 0 && credit_due[port][index] <= cycle)
              due = index;
          if (due >= 0) begin
            credit_due[port].delete(due);
            credit_pin[port] = 1'b1;
            credit_owed[port]--;
          end
        end
      endcase
      rsp_credit[port] = credit_pin[port];
    end
  endfunction

  function automatic void drive_axi();
    bit write_part;
    bit read_part;
    write_part = axi_busy && (axi_kind == 1 || axi_kind == 2) && !axi_write_accepted;
    read_part = axi_busy && (axi_kind == 0 || axi_kind == 2) && !axi_read_accepted;
    if (write_part && axi_w_wait > 0)
      axi_w_wait--;
    s_axi_awvalid = write_part;
    s_axi_awaddr = write_part ? axi_job_addr : 12'($urandom);
    s_axi_wvalid = write_part && axi_w_wait == 0;
    s_axi_wdata = write_part ? axi_job_data : $urandom;
    s_axi_wstrb = write_part ? axi_job_strb : 4'($urandom);
    s_axi_arvalid = read_part;
    s_axi_araddr = read_part ? (axi_kind == 2 ? axi_job_raddr : axi_job_addr) : 12'($urandom);
    s_axi_bready = $urandom_range(99) < bready_percent;
    s_axi_rready = $urandom_range(99) < rready_percent;
  endfunction

  // AXI job completion, with a time-out so that a stuck access reports itself
  function automatic void finish_axi_job();
    if (!axi_busy)
      return;
    if (axi_job_dropped || ((axi_kind == 0 || axi_write_answered) && (axi_kind == 1 || axi_read_answered))) begin
      axi_busy = 1'b0;
    end
    else if (cycle - axi_job_start > 4000) begin
      report_error($sformatf("AXI access to %03h not finished after 4000 cycles", axi_job_addr));
      axi_job_dropped = 1'b1;
      axi_job_bresp = 2'bxx;
      axi_job_rresp = 2'bxx;
      axi_job_rdata = 'x;
      axi_busy = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    if (!driver_seeded) begin
      void'($urandom(seed * 7919 + 2));
      driver_seeded = 1'b1;
    end
    finish_axi_job();
    if (checks_on) begin
      drive_port(0);
      drive_port(1);
    end
    drive_credits();
    if (axi_clk)
      drive_axi();
  end

  // assertions on the DUT's interfaces
  assert property (@(posedge axi_clk) disable iff (!s_axi_aresetn_seen || axi_reset_exempt)
                   s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else report_error("assertion: BVALID withdrawn or BRESP changed before the handshake");
  assert property (@(posedge axi_clk) disable iff (!s_axi_aresetn_seen || axi_reset_exempt)
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rresp) && $stable(s_axi_rdata))
    else report_error("assertion: RVALID withdrawn or read data changed before the handshake");
  assert property (@(posedge clk) !tap_trst_n |-> !tap_tdo_en)
    else report_error("assertion: TDO enabled while the TAP is in reset");
  assert property (@(posedge clk) disable iff (!checks_on) rsp_valid[0] |-> !$isunknown(rsp_data[0]))
    else report_error("assertion: port 0 response has unknown bits");
  assert property (@(posedge clk) disable iff (!checks_on) rsp_valid[1] |-> !$isunknown(rsp_data[1]))
    else report_error("assertion: port 1 response has unknown bits");

  // basic waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_axi_edges(int count);
    int target;
    target = axi_edges + count;
    while (axi_edges < target)
      @(negedge clk);
  endtask

  task automatic wait_open(int limit, string where);
    int start;
    start = cycle;
    while (!(req_ready[0] && req_ready[1])) begin
      if (cycle - start > limit) begin
        report_error($sformatf("ports not open %0d cycles after %s", limit, where));
        return;
      end
      @(negedge clk);
    end
  endtask

  task automatic stop_traffic();
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
  endtask

  task automatic start_traffic(int percent0, int percent1);
    valid_percent[0] = percent0;
    valid_percent[1] = percent1;
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
  endtask

  // Stops traffic and waits until every accepted request is answered
  task automatic drain(string where, int limit = 20000);
    int start;
    stop_traffic();
    credit_mode[0] = credit_mode[0] == CREDIT_HOLD ? CREDIT_PROMPT : credit_mode[0];
    credit_mode[1] = credit_mode[1] == CREDIT_HOLD ? CREDIT_PROMPT : credit_mode[1];
    start = cycle;
    while (presenting[0] || presenting[1] || directed[0].size() != 0 || directed[1].size() != 0 || pending_count != 0) begin
      if (cycle - start > limit) begin
        report_error($sformatf("%s: %0d requests still unanswered after %0d cycles", where, pending_count, limit));
        for (int index = 0; index < txn_space; index++)
          if (pending_valid[index])
            $display("  outstanding %s accepted at edge %0d", request_text(pending_request[index]), pending_cycle[index]);
        return;
      end
      @(negedge clk);
    end
    wait_cycles(20);
  endtask

  // directed requests
  task automatic send(int port, logic [41:0] line, logic [3:0] opcode, logic [5:0] core, output logic [7:0] txn,
                      input int gap = 0);
    txn = take_txn();
    directed[port].push_back(make_request(line, opcode, txn, core));
    directed_gap[port].push_back(gap);
  endtask

  task automatic wait_answer(logic [7:0] txn, int previous_answers, output logic [111:0] response);
    int start;
    start = cycle;
    while (txn_answers[txn] == previous_answers) begin
      if (cycle - start > 20000) begin
        report_error($sformatf("no answer for txn %02h", txn));
        response = '0;
        return;
      end
      @(negedge clk);
    end
    response = txn_response[txn];
  endtask

  task automatic send_wait(int port, logic [41:0] line, logic [3:0] opcode, logic [5:0] core,
                           output logic [111:0] response);
    logic [7:0] txn;
    int previous_answers;
    while (presenting[port] || directed[port].size() != 0)
      @(negedge clk);
    send(port, line, opcode, core, txn);
    previous_answers = txn_answers[txn];
    wait_answer(txn, previous_answers, response);
    wait_cycles(6);
  endtask

  // Both requests are put on the pins in the same cycle
  task automatic send_pair(logic [41:0] line0, logic [3:0] opcode0, logic [5:0] core0,
                           logic [41:0] line1, logic [3:0] opcode1, logic [5:0] core1);
    logic [7:0] txn;
    while (presenting[0] || presenting[1] || directed[0].size() != 0 || directed[1].size() != 0)
      @(negedge clk);
    send(0, line0, opcode0, core0, txn);
    send(1, line1, opcode1, core1, txn);
  endtask

  // AXI master
  task automatic axi_run(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int w_delay,
                         logic [11:0] raddr);
    while (axi_busy)
      @(negedge clk);
    axi_kind = kind;
    axi_job_addr = addr;
    axi_job_raddr = raddr;
    axi_job_data = data;
    axi_job_strb = strb;
    axi_w_wait = w_delay;
    axi_write_accepted = 1'b0;
    axi_read_accepted = 1'b0;
    axi_write_answered = 1'b0;
    axi_read_answered = 1'b0;
    axi_job_dropped = 1'b0;
    axi_job_start = cycle;
    axi_busy = 1'b1;
    while (axi_busy)
      @(negedge clk);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strb = 4'hF, input int w_delay = 0);
    axi_run(1, addr, data, strb, w_delay, 12'h0);
    resp = axi_job_dropped ? 2'bxx : axi_job_bresp;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    axi_run(0, addr, 32'h0, 4'h0, 0, 12'h0);
    data = axi_job_rdata;
    resp = axi_job_dropped ? 2'bxx : axi_job_rresp;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== RESP_OKAY)
      report_error($sformatf("write of %03h answered %0d", addr, resp));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY)
      report_error($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic clear_counters();
    for (logic [11:0] addr = REG_CE; addr <= REG_REPLAY; addr += 4)
      reg_write(addr, 32'h0);
    for (logic [11:0] addr = REG_CE; addr <= REG_REPLAY; addr += 4)
      reg_expect(addr, 32'h0, "counter after clear");
    model.clear_counts();
    lookup_since_clear = 0;
    illegal_since_clear = 0;
    accepted_since_clear = 0;
    same_bank_pairs_since_clear = 0;
    payload_ce_expected = 0;
    replay_expected = 0;
    replay_exact = schedule_on;
  endtask

  // Reads every counter while the filter is idle and compares it with the bench's counts
  task automatic check_counters(string where, int replay_min = 0);
    logic [31:0] replay;
    reg_expect(REG_LOOKUP, lookup_since_clear, {where, ": LOOKUP_COUNT"});
    reg_expect(REG_ILLEGAL, illegal_since_clear, {where, ": ILLEGAL_COUNT"});
    reg_expect(REG_CE, model.ce_count, {where, ": CE_COUNT"});
    reg_expect(REG_UE, model.ue_count, {where, ": UE_COUNT"});
    reg_expect(REG_PLRU_ERR, model.plru_count, {where, ": PLRU_ERR_COUNT"});
    reg_expect(REG_PAYLOAD_CE, payload_ce_expected, {where, ": PAYLOAD_CE_COUNT"});
    reg_read(REG_REPLAY, replay);
    if (replay < same_bank_pairs_since_clear || replay < replay_min || replay > accepted_since_clear)
      report_error($sformatf("%s: REPLAY_COUNT %0d outside %0d..%0d", where, replay,
                             replay_min > same_bank_pairs_since_clear ? replay_min : same_bank_pairs_since_clear,
                             accepted_since_clear));
    if (replay_exact && replay != replay_expected)
      report_error($sformatf("%s: REPLAY_COUNT %0d, the scheduling rules give %0d", where, replay, replay_expected));
    $display("%s: %0d accepted, %0d enqueued, %0d same-bank pairs, %0d illegal", where, accepted_since_clear, replay,
             same_bank_pairs_since_clear, illegal_since_clear);
  endtask

  task automatic inject(int bank, logic [1:0] entry_flip, bit plru_flip, bit payload_flip);
    reg_write(REG_ERR_INJECT, {1'b1, 21'd0, 2'(bank), 4'd0, payload_flip, plru_flip, entry_flip});
    model.inject(bank, entry_flip, plru_flip);
    wait_cycles(30);
  endtask

  // TAP
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset_fsm();
    bit tdo;
    repeat (5)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // The scans run in a process of their own, so the tests only post them.
  bit          tap_scan_busy;
  bit          tap_scan_instruction;
  int          tap_scan_count;
  logic [63:0] tap_scan_in;
  logic [63:0] tap_scan_out;

  initial begin
    bit tdo;
    tap_scan_busy = 1'b0;
    forever begin
      while (!tap_scan_busy)
        @(negedge clk);
      tap_scan_out = '0;
      tap_step(1'b1, 1'b0, tdo);
      if (tap_scan_instruction)
        tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      for (int index = 0; index < tap_scan_count; index++) begin
        tap_step(index == tap_scan_count - 1, tap_scan_in[index], tdo);
        tap_scan_out[index] = tdo;
        if (!tap_tdo_en)
          report_error("TDO not enabled during a shift");
      end
      tap_step(1'b1, 1'b0, tdo);
      tap_step(1'b0, 1'b0, tdo);
      @(negedge tap_tck);
      if (tap_tdo_en)
        report_error("TDO enabled outside a shift");
      tap_scan_busy = 1'b0;
    end
  end

  // From Run-Test/Idle through a scan of count bits, back to Run-Test/Idle
  task automatic tap_scan(bit instruction, int count, logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan_instruction = instruction;
    tap_scan_count = count;
    tap_scan_in = data_in;
    tap_scan_busy = 1'b1;
    while (tap_scan_busy)
      @(negedge clk);
    data_out = tap_scan_out;
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'd0, instruction}, captured);
    if (captured[3:0] !== 4'b0101)
      report_error($sformatf("Capture-IR gave %04b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_check_idcode(string where);
    logic [63:0] value;
    tap_scan(1'b0, 32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("%s: IDCODE reads %08h", where, value[31:0]));
  endtask

  task automatic tap_set_run(bit run, output bit previous);
    logic [63:0] value;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, {63'd0, run}, value);
    previous = value[0];
  endtask

  // A scan that passes through Pause after bit pause_after (0 for none) and
  // leaves it through Exit2. A count of 0 goes from Capture to Exit1 at once.
  task automatic tap_scan_paused(bit instruction, int count, int pause_after, logic [63:0] data_in,
                                 output logic [63:0] data_out);
    bit tdo;
    bit last;
    bit pause;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (count == 0)
      tap_step(1'b1, 1'b0, tdo);
    else
      tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < count; index++) begin
      last = index == count - 1;
      pause = index == pause_after - 1;
      tap_step(last || pause, data_in[index], tdo);
      data_out[index] = tdo;
      if (!tap_tdo_en)
        report_error("TDO not enabled during a shift");
      if (pause) begin
        repeat (3)
          tap_step(1'b0, 1'b0, tdo);
        if (tap_tdo_en)
          report_error($sformatf("TDO enabled in Pause-%s", instruction ? "IR" : "DR"));
        tap_step(1'b1, 1'b0, tdo);
        if (!last)
          tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Paused and empty scans. The run bit holds run on entry, and an empty
  // MBIST_CTRL scan must write back the value it captured.
  task automatic tap_pause_states(bit run);
    logic [63:0] value;

    // shifts resumed from Pause
    tap_scan_paused(1'b1, 4, 2, {60'd0, IR_IDCODE}, value);
    if (value[3:0] !== 4'b0101)
      report_error($sformatf("Capture-IR gave %04b in a scan paused after two bits", value[3:0]));
    tap_scan_paused(1'b0, 32, 13, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE paused after 13 bits reads %08h", value[31:0]));

    // Pause left for Update through Exit2
    tap_scan_paused(1'b1, 4, 4, {60'd0, IR_BYPASS}, value);
    if (value[3:0] !== 4'b0101)
      report_error($sformatf("Capture-IR gave %04b in a scan paused at its end", value[3:0]));
    tap_scan_paused(1'b0, 8, 8, 64'hA5, value);
    if (value[7:0] !== 8'h4A)
      report_error($sformatf("BYPASS paused at its end gave %02h, expected 4a", value[7:0]));

    // Update-IR straight after Capture-IR loads 0101, which is BYPASS
    tap_instruction(IR_IDCODE);
    tap_check_idcode("before an empty IR scan");
    tap_scan_paused(1'b1, 0, 0, 64'h0, value);
    tap_scan_paused(1'b0, 8, 0, 64'hC3, value);
    if (value[7:0] !== 8'h86)
      report_error($sformatf("after an empty IR scan the data register gave %02h, expected BYPASS (86)", value[7:0]));

    // empty MBIST_CTRL scan
    tap_instruction(IR_MBIST_CTRL);
    tap_scan_paused(1'b0, 0, 0, 64'h0, value);
    tap_scan(1'b0, 1, {63'd0, run}, value);
    if (value[0] !== run)
      report_error($sformatf("MBIST_CTRL holds %0d after an empty scan, expected %0d", value[0], run));
    tap_instruction(IR_IDCODE);
    tap_check_idcode("after the paused scans");
  endtask

  task automatic tap_mbist_status(output logic [59:0] status);
    logic [63:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 60, 64'h0, value);
    status = value[59:0];
  endtask

  // core reset with the port checks of each reset phase
  int         reset_fall_cycle;
  int         reset_rise_cycle;
  bit         reset_held [2];
  logic [7:0] reset_held_txn [2];

  task automatic core_reset(int hold, bit credit_noise);
    @(negedge clk);
    rst_n = 1'b0;
    stop_schedule();
    reset_fall_cycle = cycle;
    if (trace)
      $display("%0d: rst_n falls", cycle);
    if (req_closed_from > cycle + READY_CLOSE_EDGES)
      req_closed_from = cycle + READY_CLOSE_EDGES;
    if (rsp_quiet_from > cycle + RSP_QUIET_EDGES)
      rsp_quiet_from = cycle + RSP_QUIET_EDGES;
    req_closed_until = NEVER;
    rsp_quiet_until = NEVER;
    core_close_edge = cycle + 2;
    axi_close_edge = NEVER;
    axi_closed_until = NEVER;
    axi_late_from = cycle + 12;
    axi_late_until = NEVER;
    wait_cycles(8);
    if (credit_noise)
      set_credits(CREDIT_NOISE);
    wait_cycles(hold - 8);
    set_credits(CREDIT_HOLD);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    if (trace)
      $display("%0d: rst_n rises", cycle);
    req_closed_until = cycle + REOPEN_MIN_EDGES;
    rsp_quiet_until = cycle + REOPEN_MIN_EDGES;
    axi_closed_until = cycle + 2;
    axi_late_until = cycle + 2;

    // requests accepted before the close and not answered are gone with the reset
    for (int index = 0; index < txn_space; index++)
      pending_valid[index] = 1'b0;
    pending_count = 0;
    rebuild_txn_pool();
    model.clear();
    for (int port = 0; port < 2; port++) begin
      credit_owed[port] = 0;
      credit_due[port].delete();
      reset_held[port] = presenting[port];
      reset_held_txn[port] = request_txn(presented[port]);
    end
    set_credits(CREDIT_PROMPT);
    lookup_since_clear = 0;
    illegal_since_clear = 0;
    accepted_since_clear = 0;
    same_bank_pairs_since_clear = 0;
    payload_ce_expected = 0;

    wait_open(REOPEN_MIN_EDGES + 100, "core reset release");
    if (cycle <= reset_rise_cycle + REOPEN_MIN_EDGES)
      report_error("ports open before the sweep can have finished");
    start_schedule();

    // the requests held on the pins go in on the first open cycle
    wait_cycles(1);
    for (int port = 0; port < 2; port++)
      if (reset_held[port] && presenting[port] && request_txn(presented[port]) == reset_held_txn[port])
        report_error($sformatf("port %0d did not take its waiting request on the first open cycle", port));

    wait_cycles(4);
    req_closed_from = NEVER;
    rsp_quiet_from = NEVER;
    core_close_edge = NEVER;
    axi_close_edge = NEVER;
    axi_closed_until = -1;
    axi_late_from = NEVER;
    axi_late_until = NEVER;
  endtask

  // power-on reset of every domain
  task automatic power_on();
    logic [31:0] capability;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    req_valid = 2'b00;
    req_data[0] = '0;
    req_data[1] = '0;
    rsp_credit = 2'b00;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(20);
    tap_trst_n = 1'b1;
    wait_cycles(20);
    s_axi_aresetn = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(4);
    s_axi_aresetn_seen = 1'b1;
    checks_on = 1'b1;
    wait_open(REOPEN_MIN_EDGES + 200, "power-on reset");
    start_schedule();
    reg_read(REG_CAPABILITY, capability);
    schedule.depth = int'(capability[5:0]);
    tap_reset_fsm();
  endtask

  // per-run state
  task automatic init_state();
    model = new();
    schedule = new();
    schedule.clear_counts();
    schedule_on = 1'b0;
    schedule_ready_check = 1'b0;
    schedule_edges = 0;
    replay_expected = 0;
    replay_exact = 1'b0;
    sampler_seeded = 1'b0;
    driver_seeded = 1'b0;
    error_count = 0;
    cycle = 0;
    parts_done = 0;
    axi_edges = 0;
    checks_on = 1'b0;
    s_axi_aresetn_seen = 1'b0;
    pending_count = 0;
    for (int index = 0; index < txn_space; index++) begin
      pending_valid[index] = 1'b0;
      txn_answers[index] = 0;
      txn_used[index] = 1'b0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      txn_ones[bank] = '0;
      txn_zeros[bank] = '0;
      core_ones[bank] = '0;
      core_zeros[bank] = '0;
    end
    for (int port = 0; port < 2; port++) begin
      presenting[port] = 1'b0;
      traffic_on[port] = 1'b0;
      valid_percent[port] = 0;
      port_every[port] = 0;
      hot_percent[port] = 0;
      credit_mode[port] = CREDIT_PROMPT;
      credit_owed[port] = 0;
      credit_pin[port] = 1'b0;
      port_responses[port] = 0;
    end
    rebuild_txn_pool();
    hot_line = '0;
    set_weights(15, 30, 15, 15, 10, 8, 7);
    idle_noise = 1'b1;
    credit_delay_max = 8;
    accepted_total = 0;
    responses_total = 0;
    illegal_total = 0;
    max_latency = 0;
    latency_limit = 4000;
    exact_latency = 1'b0;
    lookup_since_clear = 0;
    illegal_since_clear = 0;
    accepted_since_clear = 0;
    same_bank_pairs_since_clear = 0;
    payload_ce_expected = 0;
    window_on = 1'b0;
    window_accepted = 0;
    window_cycles = 0;
    window_hot_responses = 0;
    req_closed_from = NEVER;
    req_closed_until = -1;
    rsp_quiet_from = NEVER;
    rsp_quiet_until = -1;
    core_close_edge = NEVER;
    axi_close_edge = NEVER;
    axi_closed_until = -1;
    axi_late_from = NEVER;
    axi_late_until = NEVER;
    axi_slverr_seen = 0;
    axi_busy = 1'b0;
    bready_percent = 100;
    rready_percent = 100;
    axi_write_open = 1'b0;
    axi_read_open = 1'b0;
    axi_previous_bwait = 1'b0;
    axi_previous_rwait = 1'b0;
    axi_previous_bvalid = 1'b0;
    axi_previous_rvalid = 1'b0;
    axi_reset_fall_edge = NEVER;
    axi_reset_exempt = 1'b0;
    axi_reset_until = -1;
    axi_w_wait = 0;
  endtask

  // shared test steps
  function automatic int pick_percent();
    case ($urandom_range(3))
      0: return 25;
      1: return 50;
      2: return 85;
      default: return 100;
    endcase
  endfunction

  task automatic set_random_credits();
    for (int port = 0; port < 2; port++)
      credit_mode[port] = $urandom_range(2) == 0 ? CREDIT_PROMPT : CREDIT_RANDOM;
    credit_delay_max = $urandom_range(40, 1);
  endtask

  task automatic set_credits(int mode);
    credit_mode[0] = mode;
    credit_mode[1] = mode;
  endtask

  task automatic check_status_running(string where);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b001 || status[13:8] > 32 || status[31:14] != 0 || status[7:3] != 0)
      report_error($sformatf("%s: STATUS %08h", where, status));
  endtask

  // Runs for a number of cycles, reading STATUS over AXI now and then when asked to
  task automatic run_for(int cycles, bit poll_status, string where = "traffic");
    int stop_at;
    stop_at = cycle + cycles;
    while (cycle < stop_at) begin
      if (poll_status)
        check_status_running(where);
      wait_cycles($urandom_range(60, 10));
    end
  endtask

  task automatic wait_credits_home();
    int start;
    start = cycle;
    while (credit_owed[0] != 0 || credit_owed[1] != 0) begin
      if (cycle - start > 200) begin
        report_error("credits not returned");
        return;
      end
      @(negedge clk);
    end
  endtask

  // LOOKUP of every pool line, one per cycle on alternating ports
  task automatic lookup_pool();
    logic [7:0] txn;
    for (int index = 0; index < pool.size(); index++) begin
      while (directed[index % 2].size() > 2)
        @(negedge clk);
      send(index % 2, pool[index], OP_LOOKUP, 6'($urandom_range(47)), txn);
    end
  endtask

  task automatic wait_responses(int target, int limit, string where);
    int start;
    start = cycle;
    while (responses_total < target) begin
      if (cycle - start > limit) begin
        report_error($sformatf("%s: %0d of %0d responses after %0d cycles", where, responses_total, target, limit));
        return;
      end
      @(negedge clk);
    end
  endtask

  // random mixed traffic
  task automatic test_random();
    build_small_pool(2, 11, 24);
    set_weights(15, 30, 15, 15, 10, 8, 7);
    for (int phase = 0; phase < 18; phase++) begin
      start_traffic(pick_percent(), pick_percent());
      set_random_credits();
      if (trace)
        $display("%0d: phase %0d, valid %0d%% and %0d%%, credit modes %0d and %0d, delay up to %0d", cycle, phase,
                 valid_percent[0], valid_percent[1], credit_mode[0], credit_mode[1], credit_delay_max);
      if ($urandom_range(3) == 0) begin
        set_credits(CREDIT_HOLD);
        run_for(150, 1, "random traffic, credits held");
        set_random_credits();
      end
      run_for(1100, 1, "random traffic");
    end
    drain("random traffic");
    check_counters("random traffic");
    reg_expect(REG_STATUS, 32'h1, "STATUS when idle");
  endtask

  // one hot line on both ports at full rate
  task automatic hot_window(int cycles, string where);
    real hot_rate;
    window_hot_responses = 0;
    window_accepted = 0;
    window_cycles = 0;
    window_on = 1'b1;
    run_for(cycles, 1, where);
    window_on = 1'b0;
    hot_rate = real'(window_hot_responses) / real'(window_cycles);
    $display("%s: hot line %0d responses in %0d cycles (%0.3f per cycle), %0d requests accepted",
             where, window_hot_responses, window_cycles, hot_rate, window_accepted);
    // A set that blocked until its write was done would serve the line about once in eight
    // cycles, and the replay pick allows once in two; we ask for once in four.
    if (hot_rate < 0.25)
      report_error($sformatf("%s: hot line served %0.3f times per cycle, below 0.25", where, hot_rate));
  endtask

  task automatic test_hotline();
    build_small_pool(4, 6, 64);
    hot_line = random_line(1, 0, 8'h5A);
    set_weights(25, 45, 8, 10, 4, 4, 4);
    set_credits(CREDIT_PROMPT);
    hot_percent[0] = 75;
    hot_percent[1] = 50;
    start_traffic(100, 100);
    run_for(1000, 0);
    hot_window(4000, "hot line mixed with random lines");
    hot_percent[0] = 100;
    hot_percent[1] = 100;
    run_for(300, 0);
    hot_window(2000, "hot line alone");
    drain("hot line");
    check_counters("hot line");
  endtask

  // replay collisions
  task automatic test_collide();
    logic [41:0] line_a;
    logic [41:0] line_b;
    logic [7:0]  txn;
    logic [31:0] status;
    int          answered;

    // Both ports to one bank every cycle: replay issues and double enqueues
    pool.delete();
    for (int set = 0; set < 3; set++)
      for (int index = 0; index < 8; index++)
        pool.push_back(random_line(2, index % 2, 8'(16 + set)));
    set_weights(20, 35, 15, 15, 10, 3, 2);
    set_credits(CREDIT_PROMPT);
    clear_counters();
    start_traffic(100, 100);
    run_for(400, 0);
    drain("double enqueue");
    if (same_bank_pairs_since_clear < 100)
      report_error($sformatf("stimulus gave only %0d same-bank pairs", same_bank_pairs_since_clear));
    check_counters("double enqueue");

    // Failing replay issues with younger entries of the same line queued
    latency_limit = NEVER;
    clear_counters();
    set_credits(CREDIT_HOLD);
    answered = responses_total;
    for (int index = 0; index < 16; index++)
      send(0, random_line(0, index % 2, 8'(index)), OP_LOOKUP, 6'(index), txn);
    wait_responses(answered + 16, 300, "credit use");
    wait_cycles(20);
    answered = responses_total;
    for (int index = 0; index < 8; index++)
      send(0, random_line(3, index % 2, 8'(64 + index)), OP_LOOKUP, 6'(index), txn);
    wait_cycles(40);
    line_a = random_line(3, 0, 8'h77);
    line_b = random_line(3, 1, 8'h77);
    send_pair(line_a, OP_READ_SHARED, 6'd2, line_b, OP_READ_SHARED, 6'd4);
    send_pair(line_a, OP_READ_UNIQUE, 6'd10, line_b, OP_LOOKUP, 6'd5);
    send(0, line_a, OP_EVICT, 6'd10, txn);
    send(1, line_a, OP_READ_SHARED, 6'd12, txn);
    send(0, line_b, OP_INVALIDATE, 6'd3, txn);
    send(1, line_a, OP_LOOKUP, 6'd20, txn);

    // same-line pairs in one cycle, each followed at once by another request of the line
    send_pair(line_a, OP_READ_UNIQUE, 6'd21, line_a, OP_READ_UNIQUE, 6'd22);
    send(1, line_a, OP_READ_UNIQUE, 6'd23, txn);
    send_pair(line_b, OP_READ_SHARED, 6'd24, line_b, OP_READ_UNIQUE, 6'd25);
    send(0, line_b, OP_READ_SHARED, 6'd26, txn);
    send(1, line_b, OP_EVICT, 6'd25, txn);
    wait_cycles(60);
    if (responses_total != answered)
      report_error("responses sent with every credit in use");
    reg_read(REG_STATUS, status);
    if (status[13:8] != 15)
      report_error($sformatf("%0d replay entries in use behind a full response buffer, expected 15", status[13:8]));
    set_credits(CREDIT_PROMPT);
    drain("failing replay issue");
    check_counters("failing replay issue", 15);

    // Starvation: replayed requests against a port stream to one sub-bank, first writes on
    // every other cycle, then lookups on every cycle. With the hold rule an entry waits only
    // for older entries (31 at most), each served within eight cycles (one slot turn or one
    // write-queue pop), so 300 cycles bound every request.
    pool.delete();
    for (int index = 0; index < 64; index++)
      pool.push_back(random_line(1, 0, 8'(index % 16)));
    set_weights(0, 30, 70, 0, 0, 0, 0);
    latency_limit = 300;
    clear_counters();
    max_latency = 0;
    port_every[0] = 2;
    traffic_on[0] = 1'b1;
    for (int episode = 0; episode < 12; episode++) begin
      wait_cycles(150 + episode);
      send(1, random_line(1, 0, 8'($urandom_range(15))), OP_READ_UNIQUE, 6'($urandom_range(47)), txn);
    end
    wait_cycles(300);

    // the same against a stream of lookups that takes every response slot of the bank
    set_weights(100, 0, 0, 0, 0, 0, 0);
    port_every[0] = 1;
    for (int episode = 0; episode < 12; episode++) begin
      wait_cycles(150 + episode);
      send(1, random_line(1, 0, 8'($urandom_range(15))), OP_READ_UNIQUE, 6'($urandom_range(47)), txn);
    end
    wait_cycles(300);
    port_every[0] = 0;
    drain("stream to one sub-bank");
    $display("stream to one sub-bank: longest latency %0d cycles", max_latency);
    latency_limit = 4000;
    check_counters("stream to one sub-bank");
  endtask

  // opcode and core of a mixed stream
  function automatic logic [3:0] stream_opcode(int index, output logic [5:0] core);
    core = 6'(index % 48);
    case (index % 6)
      0: return OP_LOOKUP;
      1, 3: return 4'(1 + index % 4);
      2: return 4'd6;
      4: return 4'd7;
      default: begin
        core = 6'(48 + index % 16);
        return 4'(1 + index % 4);
      end
    endcase
  endfunction

  // Request streams to one sub-bank at a time on an idle block. The write
  // queue copy, the response slots and the port priority decide every grant,
  // and the scheduling model checks the cycle and port of each response.
  task automatic test_streams();
    logic [7:0] txn;
    logic [3:0] opcode;
    logic [5:0] core;
    int         blocked;
    int         enqueued;

    set_credits(CREDIT_PROMPT);
    clear_counters();
    for (int bank = 0; bank < 4; bank++)
      for (int sub = 0; sub < 2; sub++) begin
        blocked = schedule.queue_block_count;
        enqueued = schedule.enqueue_count;

        // write-type requests on every cycle from port 0
        for (int index = 0; index < 16; index++)
          send(0, random_line(bank, sub, 8'(8'hC0 + index)), 4'(1 + index % 4), 6'(index), txn);
        drain("write stream");

        // LOOKUP, write-type and illegal requests from port 1, with short gaps
        for (int index = 0; index < 30; index++) begin
          opcode = stream_opcode(index, core);
          send(1, random_line(bank, sub, 8'(8'hC0 + index)), opcode, core, txn, index % 7 == 6 ? 1 + index % 3 : 0);
        end
        drain("mixed stream");

        // both ports on every cycle, so one request of each pair is queued and replayed
        for (int index = 0; index < 16; index++) begin
          case (index % 3)
            0: opcode = 4'd6;
            1: opcode = 4'd7;
            default: opcode = 4'(1 + index % 4);
          endcase
          send(0, random_line(bank, sub, 8'(8'hD0 + index)), 4'(1 + index % 4), 6'(index), txn);
          send(1, random_line(bank, sub, 8'(8'hC0 + index)), opcode, 6'(index + 16), txn);
        end
        drain("stream on both ports");

        // a single request on each port after the priority has moved
        send(0, random_line(bank, sub, 8'hE0), OP_READ_SHARED, 6'd3, txn);
        drain("single request on port 0");
        send(1, random_line(bank, sub, 8'hE1), OP_READ_UNIQUE, 6'd5, txn);
        drain("single request on port 1");

        if (schedule.queue_block_count == blocked || schedule.enqueue_count == enqueued)
          report_error($sformatf("bench: streams to bank %0d sub-bank %0d met no full write queue or queued nothing",
                                 bank, sub));
      end
    check_counters("request streams");
  endtask

  // credits withheld with both ports valid every cycle
  task automatic credit_stall(int capacity, string where);
    int          start_accepted;
    int          start;
    int          settled;
    logic [31:0] status;
    wait_credits_home();
    latency_limit = NEVER;
    set_credits(CREDIT_HOLD);
    start_accepted = accepted_total;
    start = cycle;
    start_traffic(100, 100);
    while (req_ready[0] || req_ready[1]) begin
      if (cycle - start > 1000) begin
        report_error($sformatf("%s: ready still high %0d cycles after credits were withheld", where, cycle - start));
        break;
      end
      @(negedge clk);
    end
    $display("%s: ready fell after %0d requests", where, accepted_total - start_accepted);
    wait_cycles(300);
    settled = accepted_total;
    reg_read(REG_STATUS, status);
    wait_cycles(100);
    if (accepted_total != settled)
      report_error($sformatf("%s: requests accepted with no way to drain", where));
    if (accepted_total - start_accepted > capacity)
      report_error($sformatf("%s: %0d requests accepted, the filter holds %0d", where,
                             accepted_total - start_accepted, capacity));
    if (status[13:8] < 27 || status[13:8] > 32)
      report_error($sformatf("%s: %0d replay entries in use with ready low, expected 27 to 32", where, status[13:8]));
    $display("%s: %0d accepted, %0d replay entries in use", where, accepted_total - start_accepted, status[13:8]);
    set_credits(CREDIT_PROMPT);
    drain(where);
    latency_limit = 4000;
  endtask

  task automatic test_credits();
    clear_counters();
    set_weights(20, 35, 15, 15, 10, 3, 2);

    // 16 responses on credit, 32 response slots, 32 replay entries
    build_wide_pool(4096);
    credit_stall(16 + 32 + 32, "credits withheld, all banks");

    // one bank: 8 response slots
    pool.delete();
    for (int index = 0; index < 64; index++)
      pool.push_back(random_line(3, index % 2, 8'($urandom)));
    credit_stall(16 + 8 + 32, "credits withheld, one bank");

    build_small_pool(2, 10, 16);
    credit_mode[0] = CREDIT_HOLD;
    credit_mode[1] = CREDIT_PROMPT;
    start_traffic(100, 100);
    run_for(600, 0);
    drain("credits withheld on port 0");
    surplus_credits();
    check_counters("credits");
  endtask

  // Credits returned with none outstanding are dropped, so each port still
  // sends exactly eight responses once the tracker withholds them.
  task automatic surplus_credits();
    logic [7:0] txn;
    int         sent_before [2];
    wait_credits_home();
    set_credits(CREDIT_FLOOD);
    wait_cycles(12);
    set_credits(CREDIT_HOLD);
    wait_cycles(4);
    sent_before[0] = port_responses[0];
    sent_before[1] = port_responses[1];
    for (int index = 0; index < 32; index++)
      send(index % 2, random_line(index % 4, (index / 4) % 2, 8'($urandom)), OP_LOOKUP, 6'($urandom_range(47)), txn);
    wait_cycles(150);
    for (int port = 0; port < 2; port++)
      if (port_responses[port] - sent_before[port] != 8)
        report_error($sformatf("port %0d sent %0d responses after surplus credits, expected 8", port,
                               port_responses[port] - sent_before[port]));
    set_credits(CREDIT_PROMPT);
    drain("surplus credits");
  endtask

  // core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0]  resp;
    int          sent_before [2];

    build_small_pool(2, 10, 16);
    set_weights(15, 30, 15, 15, 10, 8, 7);
    for (int round = 0; round < 8; round++) begin
      start_traffic(100, 100);
      set_credits(CREDIT_RANDOM);
      credit_delay_max = 6;
      run_for(200 + 13 * round, 0);

      reset_fall_cycle = NEVER;
      reset_rise_cycle = NEVER;
      // The access starts from three cycles before rst_n falls to four cycles after, so
      // some rounds catch it pending at the port close.
      fork
        begin
          wait_cycles(round < 3 ? 3 - round : 0);
          core_reset(24, round[0]);
        end
        begin
          wait_cycles(round > 3 ? round - 3 : 0);
          if (round[0]) begin
            axi_write(REG_CE, 32'h0, resp);
            if (resp !== RESP_OKAY && resp !== RESP_SLVERR)
              report_error($sformatf("write at the core close answered %0d", resp));
          end
          else begin
            axi_read(REG_SF_ID, data, resp);
            if (!(resp === RESP_OKAY && data === SF_ID_VALUE) && !(resp === RESP_SLVERR && data === 32'h0))
              report_error($sformatf("read at the core close answered %0d with %08h", resp, data));
          end

          // an access held on the pins while closed is taken as soon as the port reopens
          while (reset_fall_cycle == NEVER || cycle < reset_fall_cycle + 10)
            @(negedge clk);
          if (rst_n == 1'b0) begin
            axi_read(REG_CAPABILITY, data, resp);
            if (resp !== RESP_OKAY || data !== CAPABILITY_VALUE)
              report_error($sformatf("first read after the core reset answered %0d with %08h", resp, data));
            if (axi_read_accept_cycle > reset_rise_cycle + 10)
              report_error($sformatf("AXI read accepted %0d cycles after rst_n rose",
                                     axi_read_accept_cycle - reset_rise_cycle));
          end
        end
      join

      // Credits pulsed during the reset are ignored, so each port sends exactly its eight
      // credits' worth of responses while we hold them back.
      if (round[0]) begin
        set_credits(CREDIT_HOLD);
        sent_before[0] = port_responses[0];
        sent_before[1] = port_responses[1];
        run_for(150, 0);
        for (int port = 0; port < 2; port++)
          if (port_responses[port] - sent_before[port] != 8)
            report_error($sformatf("port %0d sent %0d responses on the credits it has after reset, expected 8",
                                   port, port_responses[port] - sent_before[port]));
        set_credits(CREDIT_PROMPT);
      end
      lookup_pool();
      run_for(300, 0);
    end
    drain("core reset");
    check_counters("after the core resets");
    $display("%0d AXI accesses pending at a core close ended SLVERR", axi_slverr_seen);
    if (axi_slverr_seen == 0)
      report_error("no AXI access was caught pending at a core close");

    plru_across_reset();
  endtask

  // PLRU bytes and waiting injections across a core reset. Before the reset we
  // leave a PLRU byte with bad parity in one set of every sub-bank and arm
  // injections that never land. After it, the sweep must have cleared those
  // bytes and the reset must have dropped the injections.
  task automatic plru_across_reset();
    logic [41:0]  line [4][2];
    logic [41:0]  fill [9];
    logic [111:0] response;

    set_credits(CREDIT_PROMPT);
    clear_counters();
    exact_latency = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      for (int sub = 0; sub < 2; sub++) begin
        line[bank][sub] = random_line(bank, sub, 8'h6C);
        inject(bank, 2'b00, 1'b1, 1'b0);
        send_wait(sub, line[bank][sub], OP_READ_SHARED, 6'(4 * bank + sub), response);
        send_wait(1 - sub, line[bank][sub], OP_LOOKUP, 6'(4 * bank + sub + 2), response);
      end
    if (model.plru_count != 8)
      report_error($sformatf("bench: %0d PLRU flips landed before the core reset, expected 8", model.plru_count));
    check_counters("PLRU flips before the core reset");
    for (int bank = 0; bank < 4; bank++)
      inject(bank, 2'b11, 1'b1, 1'b0);
    exact_latency = 1'b0;

    core_reset(24, 1'b0);

    exact_latency = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      for (int sub = 0; sub < 2; sub++) begin
        send_wait(sub, line[bank][sub], OP_LOOKUP, 6'(4 * bank + sub + 1), response);
        send_wait(1 - sub, line[bank][sub], OP_READ_SHARED, 6'(4 * bank + sub + 3), response);
        send_wait(sub, line[bank][sub], OP_LOOKUP, 6'(4 * bank + sub + 5), response);
      end

    // Nine tags in a set that the traffic used before the reset: the ninth
    // evicts way 0, as in an empty filter, because eight allocations in order
    // leave every tree bit at 0.
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 9; index++) begin
        fill[index] = make_line(31'($urandom), 2'(bank), pool[20 * bank][8:1], pool[20 * bank][0]);
        send_wait(index % 2, fill[index], OP_READ_SHARED, 6'(index + 10), response);
      end
      if (!response[43] || response[85:44] != fill[0])
        report_error($sformatf("bank %0d: ninth tag after the core reset evicted %011h, expected way 0 (%011h)",
                               bank, response[85:44], fill[0]));
    end
    exact_latency = 1'b0;
    check_counters("PLRU and injections after the core reset");
  endtask

  // AXI reset and TAP reset alone
  task automatic axi_drive_point();
    do
      @(negedge clk);
    while (!axi_clk);
  endtask

  task automatic axi_reset_pulse(int hold_edges, output int release_edge);
    axi_drive_point();
    s_axi_aresetn = 1'b0;
    axi_reset_fall_edge = axi_edges;
    axi_reset_until = NEVER;
    wait_axi_edges(3);
    if (s_axi_bvalid || s_axi_rvalid)
      report_error("BVALID or RVALID still high after the AXI reset took effect");
    wait_axi_edges(hold_edges - 3);
    axi_drive_point();
    s_axi_aresetn = 1'b1;
    release_edge = axi_edges;
    axi_reset_until = axi_edges + 2;
    wait_axi_edges(3);
    axi_reset_exempt = 1'b0;
    axi_reset_fall_edge = NEVER;
  endtask

  task automatic axi_reset_case(bit write_case);
    logic [31:0] data;
    logic [1:0]  resp;
    int          release_edge;
    int          accepted_before;
    accepted_before = accepted_total;
    bready_percent = write_case ? 0 : 100;
    rready_percent = write_case ? 100 : 0;
    fork
      begin
        if (write_case)
          axi_write(REG_ERR_INJECT, 32'h0000_0102, resp);
        else
          axi_read(REG_SF_ID, data, resp);
        if (!axi_job_dropped)
          report_error("an access held at the AXI reset was answered");
      end
      begin
        while (!(s_axi_bvalid || s_axi_rvalid))
          @(negedge clk);
        wait_cycles(6);
        fork
          axi_reset_pulse(20, release_edge);
          begin
            wait_axi_edges(8);
            bready_percent = 100;
            rready_percent = 100;
            axi_read(REG_SF_ID, data, resp);
            if (resp !== RESP_OKAY || data !== SF_ID_VALUE)
              report_error($sformatf("first read after the AXI reset answered %0d with %08h", resp, data));
            if (axi_read_accept_edge > release_edge + 5)
              report_error($sformatf("first read after the AXI reset accepted %0d edges after release",
                                     axi_read_accept_edge - release_edge));
          end
        join
      end
    join
    if (accepted_total == accepted_before)
      report_error("core traffic stopped during the AXI reset");
    if (write_case)
      reg_expect(REG_ERR_INJECT, 32'h0000_0102, "ERR_INJECT written before the AXI reset");
  endtask

  // An AXI reset that takes effect while an accepted access waits for the register
  // block's acknowledge. The access gets no response, and the first access after
  // release must be answered by the register block, not by the acknowledge of the
  // access that the reset cut. The reset falls 0 to 3 axi_clk edges after the access
  // is offered, so that one of the leads catches the wait whatever the offer's phase;
  // a cut access is one that got no response with BREADY and RREADY held high.
  task automatic axi_reset_wait_case(bit write_case, int lead, inout int cut_total);
    logic [31:0] data;
    logic [1:0]  resp;
    int          release_edge;
    bit          cut;
    string       kind;
    if (write_case)
      kind = "write";
    else
      kind = "read";
    bready_percent = 100;
    rready_percent = 100;
    fork
      begin
        if (write_case)
          axi_write(REG_ERR_INJECT, 32'h0000_0102, resp);
        else
          axi_read(REG_CAPABILITY, data, resp);
        cut = axi_job_dropped;
      end
      begin
        while (!(s_axi_awvalid || s_axi_arvalid))
          @(negedge clk);
        wait_axi_edges(lead);
        axi_reset_pulse(20, release_edge);
      end
    join
    if (cut)
      cut_total++;
    axi_read(REG_SF_ID, data, resp);
    if (resp !== RESP_OKAY || data !== SF_ID_VALUE)
      report_error($sformatf("first read after an AXI reset %0d edges into a %s answered %0d with %08h",
                             lead, kind, resp, data));
    reg_expect(REG_ERR_INJECT, 32'h0000_0102, "ERR_INJECT after an AXI reset that met an access");
  endtask

  task automatic test_reset_axi_tap();
    logic [63:0] value;
    bit          tdo;
    int          cut;
    string       kinds [2] = '{"read", "write"};

    build_small_pool(2, 10, 16);
    set_weights(15, 30, 15, 15, 10, 8, 7);
    clear_counters();
    reg_write(REG_ERR_INJECT, 32'h0000_0203);
    set_random_credits();
    start_traffic(70, 70);
    run_for(300, 0);

    axi_reset_case(1'b0);
    run_for(200, 1);
    axi_reset_case(1'b1);
    run_for(200, 1);
    for (int write_case = 0; write_case < 2; write_case++) begin
      cut = 0;
      for (int lead = 0; lead < 4; lead++) begin
        axi_reset_wait_case(1'(write_case), lead, cut);
        run_for(50, 1);
      end
      $display("%0d: %0d of 4 AXI resets met a %s waiting for the register block", cycle, cut,
               kinds[write_case]);
      if (cut == 0)
        report_error($sformatf("no AXI reset met a %s waiting for the register block",
                               kinds[write_case]));
    end

    // TAP reset in Shift-DR with BYPASS selected
    tap_instruction(IR_BYPASS);
    tap_scan(1'b0, 16, 64'h0000_0000_0000_A5C3, value);
    if (value[15:0] !== 16'h4B86)
      report_error($sformatf("BYPASS gave %04h, expected 4b86", value[15:0]));
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (5)
      tap_step(1'b0, 1'b1, tdo);
    @(negedge tap_tck);
    #3ns;
    if (!tap_tdo_en)
      report_error("TDO not enabled in Shift-DR");
    tap_trst_n = 1'b0;
    #1ns;
    if (tap_tdo_en)
      report_error("TDO still enabled with tap_trst_n low");
    #100ns;
    tap_trst_n = 1'b1;
    tap_step(1'b0, 1'b0, tdo);
    tap_check_idcode("after tap_trst_n alone");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");
    run_for(400, 1);

    drain("AXI and TAP resets");
    check_counters("AXI and TAP resets");
    reg_expect(REG_ERR_INJECT, 32'h0000_0102, "ERR_INJECT at the end");
  endtask

  // MBIST through the TAP
  task automatic wait_status(logic [2:0] expected, int limit, string where);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
      if (cycle - start > limit) begin
        report_error($sformatf("%s: STATUS %08h, expected bits %03b", where, status, expected));
        return;
      end
    end while (status[2:0] !== expected);
  endtask

  task automatic close_ports_from_now();
    req_closed_from = cycle + 1;
    req_closed_until = NEVER;
    rsp_quiet_from = cycle + 1;
    rsp_quiet_until = NEVER;
  endtask

  task automatic traffic_after_reset(string where);
    lookup_pool();
    start_traffic(80, 80);
    set_random_credits();
    run_for(800, 0);
    drain(where);
    check_counters(where);
  endtask

  // A complete run from the first start, checked against the fail map expected
  task automatic mbist_full_run(logic [40:0] expected_map, bit report_figure);
    logic [59:0] status;
    bit          previous;
    int          start;
    int          cycles;

    set_credits(CREDIT_PROMPT);
    schedule_ready_check = 1'b0;
    tap_set_run(1'b1, previous);
    if (previous)
      report_error("MBIST_CTRL captured run = 1 before the first start");
    wait_status(3'b010, 400, "MBIST start");
    start = cycle;
    do begin
      tap_mbist_status(status);
      if (cycle - start > 60000) begin
        report_error("MBIST not done after 60000 cycles");
        break;
      end
    end while (!status[1]);
    cycles = int'(status[59:44]);
    $display("MBIST status: busy %0d done %0d fail %0d map %011h cycles %0d", status[0], status[1], status[2],
             status[43:3], cycles);
    if (report_figure)
      $display("FIGURE mbist_cycles %0d", cycles);
    if (status[0] || status[2] != (expected_map != 0) || status[43:3] != expected_map)
      report_error($sformatf("MBIST ended busy %0d fail %0d map %011h, expected fail %0d map %011h", status[0],
                             status[2], status[43:3], expected_map != 0, expected_map));
    if (cycles < MARCH_MIN_CYCLES || cycles >= 40000)
      report_error($sformatf("MBIST took %0d cycles, expected %0d to 39999", cycles, MARCH_MIN_CYCLES));
    if (pending_count != 0)
      report_error($sformatf("%0d requests accepted before the MBIST drain left unanswered", pending_count));
    close_ports_from_now();
    reg_expect(REG_STATUS, 32'h4, "STATUS after MBIST");
  endtask

  task automatic test_mbist();
    logic [59:0]  status;
    bit           previous;
    logic [7:0]   txn;

    tap_check_idcode("after power-on");
    build_small_pool(2, 10, 16);
    set_weights(15, 30, 15, 15, 10, 8, 7);
    start_traffic(80, 80);
    set_random_credits();
    run_for(800, 0);

    // We leave valid lines in set 0 of every sub-bank, where each march
    // begins. A BIST read outside the march would find them and fail, which a
    // run over swept, all-zero macros would not show.
    for (int bank = 0; bank < 4; bank++)
      for (int sub = 0; sub < 2; sub++)
        send(sub, random_line(bank, sub, 8'h00), OP_READ_SHARED, 6'(8 * bank + sub), txn);
    run_for(100, 0);

    // full run
    mbist_full_run('0, 1'b1);
    run_for(600, 0);

    // The run bit stays 1 through this reset, and must not start another run.
    core_reset(24, 1'b0);
    wait_status(3'b001, 400, "STATUS after the core reset, run bit still set");
    stop_traffic();
    traffic_after_reset("traffic after MBIST");
    tap_pause_states(1'b1);

    // run stopped mid-march through the TAP
    start_traffic(80, 80);
    tap_set_run(1'b0, previous);
    if (!previous)
      report_error("MBIST_CTRL lost the run bit");
    schedule_ready_check = 1'b0;
    tap_set_run(1'b1, previous);
    wait_status(3'b010, 400, "second MBIST start");
    wait_cycles(1200);
    tap_set_run(1'b0, previous);
    wait_status(3'b100, 400, "MBIST stopped by MBIST_CTRL");
    close_ports_from_now();
    tap_mbist_status(status);
    if (status[0])
      report_error("MBIST status busy after the stop");
    run_for(300, 0);
    core_reset(24, 1'b0);
    stop_traffic();
    traffic_after_reset("traffic after a stopped MBIST");

    // run stopped by the TAP reset
    start_traffic(80, 80);
    schedule_ready_check = 1'b0;
    tap_set_run(1'b1, previous);
    wait_status(3'b010, 400, "third MBIST start");
    wait_cycles(1000);
    @(negedge tap_tck);
    #5ns;
    tap_trst_n = 1'b0;
    #100ns;
    tap_trst_n = 1'b1;
    tap_step(1'b0, 1'b0, previous);
    wait_status(3'b100, 400, "MBIST stopped by tap_trst_n");
    close_ports_from_now();
    tap_check_idcode("after tap_trst_n during MBIST");
    run_for(300, 0);
    core_reset(24, 1'b0);
    stop_traffic();
    traffic_after_reset("traffic after MBIST stopped by the TAP reset");
  endtask

  // MBIST with a stuck read bit in every macro of one type, set by the
  // plusargs of the macro models; no lookups run with these macros
  task automatic test_mbist_fault();
    logic [40:0] expected_map;
    int          stuck_bit;

    expected_map = '0;
    if ($value$plusargs("stuck_entry_bit=%d", stuck_bit))
      for (int bank = 0; bank < 4; bank++)
        expected_map[10 * bank +: 8] = 8'hFF;
    if ($value$plusargs("stuck_plru_bit=%d", stuck_bit))
      for (int bank = 0; bank < 4; bank++)
        expected_map[10 * bank + 8 +: 2] = 2'b11;
    if ($value$plusargs("stuck_payload_bit=%d", stuck_bit))
      expected_map[40] = 1'b1;
    if (expected_map == 0)
      report_error("faulty MBIST run without a stuck bit");

    tap_check_idcode("after power-on");
    mbist_full_run(expected_map, 1'b0);
    run_for(200, 0);
    core_reset(24, 1'b0);
    wait_status(3'b001, 400, "STATUS after the core reset");
  endtask

  // STATUS over AXI, read every 40 cycles or so
  task automatic status_steady(logic [31:0] expected, int cycles, string where);
    logic [31:0] status;
    int          stop_at;
    stop_at = cycle + cycles;
    while (cycle < stop_at) begin
      reg_read(REG_STATUS, status);
      if (status !== expected) begin
        report_error($sformatf("%s: STATUS %08h, expected %08h", where, status, expected));
        return;
      end
      wait_cycles(40);
    end
  endtask

  // Start of a scan-mode MBIST test. Behind another test the TAP may hold any
  // instruction and the run bit may still be 1, which would make the next shift
  // of 1 no edge at all, so we select IDCODE, clear the run bit and reopen the
  // ports that an earlier run left closed.
  task automatic prepare_mbist_test();
    logic [31:0] status;
    bit          previous;

    build_small_pool(2, 10, 16);
    if (parts_done == 0) begin
      tap_check_idcode("after power-on");
      return;
    end

    // TAP and run bit left by the last test
    tap_instruction(IR_IDCODE);
    tap_check_idcode("before the MBIST run");
    tap_set_run(1'b0, previous);

    // reopen after a run
    reg_read(REG_STATUS, status);
    if (status[2:0] !== 3'b001)
      core_reset(24, 1'b0);
    reg_expect(REG_STATUS, 32'h1, "STATUS before the MBIST run");
  endtask

  // MBIST, then a core reset inside scan mode with the run bit left at 1
  task automatic test_mbist_scan_reset();
    logic [59:0] status;
    bit          previous;
    bit          closed;

    prepare_mbist_test();
    mbist_full_run('0, 1'b0);

    // core reset in capture mode
    scan_en = 1'b0;
    scan_mode = 1'b1;
    wait_cycles(20);
    core_reset(24, 1'b0);
    reg_expect(REG_STATUS, 32'h1, "STATUS in scan mode after the core reset");
    while (cycle < reset_rise_cycle + 400)
      @(negedge clk);

    // We watch ready here in place of the scheduling model, so that a run
    // started by the end of scan mode is reported as the ports closing.
    schedule_ready_check = 1'b0;
    scan_mode = 1'b0;
    closed = 1'b0;
    for (int count = 1; count <= 400; count++) begin
      wait_cycles(1);
      if (!closed && req_ready !== 2'b11) begin
        report_error($sformatf("ports closed %0d cycles after scan mode ended, run bit still 1", count));
        closed = 1'b1;
      end
    end

    // no run since the core reset
    tap_mbist_status(status);
    if (status !== '0)
      report_error($sformatf("MBIST_STATUS after scan mode: busy %0d done %0d fail %0d map %011h cycles %0d, expected all 0 after the core reset",
                             status[0], status[1], status[2], status[43:3], status[59:44]));
    reg_expect(REG_STATUS, 32'h1, "STATUS after scan mode ended, run bit still 1");
    tap_set_run(1'b1, previous);
    if (!previous)
      report_error("MBIST_CTRL lost the run bit");

    // Traffic needs open ports, and a closed port has been reported above.
    if (req_ready === 2'b11) begin
      schedule_ready_check = 1'b1;
      traffic_after_reset("traffic after scan mode");
    end
  endtask

  // Scan mode on and off after a finished run, with the run bit left at 1
  task automatic test_mbist_scan_toggle();
    logic [59:0] run_status;
    logic [59:0] status;

    prepare_mbist_test();
    mbist_full_run('0, 1'b0);

    // A capture taken as done rises may mix old and new bits, so we take the
    // reference from a second read.
    tap_mbist_status(run_status);

    // capture mode and back
    scan_en = 1'b0;
    scan_mode = 1'b1;
    status_steady(32'h4, 600, "STATUS in scan mode after MBIST");
    scan_mode = 1'b0;
    status_steady(32'h4, 400, "STATUS after scan mode ended, run bit still 1");

    // status of the last run kept
    tap_mbist_status(status);
    if (status[0] || !status[1] || status !== run_status)
      report_error($sformatf("MBIST_STATUS after scan mode: busy %0d done %0d fail %0d map %011h cycles %0d, after the run: busy %0d done %0d fail %0d map %011h cycles %0d",
                             status[0], status[1], status[2], status[43:3], status[59:44],
                             run_status[0], run_status[1], run_status[2], run_status[43:3], run_status[59:44]));
    reg_expect(REG_STATUS, 32'h4, "STATUS after the MBIST_STATUS read");

    // reopen through a core reset
    core_reset(24, 1'b0);
    wait_status(3'b001, 400, "STATUS after the core reset");
    traffic_after_reset("traffic after scan mode");
  endtask

  // error injection
  task automatic test_errors();
    logic [41:0]  line_a [10];
    logic [41:0]  line_b [10];
    logic [41:0]  line_c [4];
    logic [111:0] response;
    int           way;

    for (int index = 0; index < 10; index++) begin
      line_a[index] = random_line(1, 0, 8'h21);
      line_b[index] = random_line(2, 1, 8'h35);
    end
    for (int index = 0; index < 4; index++)
      line_c[index] = random_line(3, index % 2, 8'(96 + index));
    clear_counters();
    exact_latency = 1'b1;

    // single error, corrected and counted on every read until the word is written
    inject(1, 2'b01, 1'b0, 1'b0);
    send_wait(0, line_a[0], OP_READ_SHARED, 6'd4, response);
    send_wait(1, line_a[0], OP_LOOKUP, 6'd6, response);
    if (response[15:14] != STATUS_OK || !response[16])
      report_error("single entry error not corrected");
    reg_expect(REG_CE, 32'd1, "CE_COUNT after one corrected read");
    send_wait(0, line_a[0], OP_READ_SHARED, 6'd8, response);
    send_wait(1, line_a[0], OP_LOOKUP, 6'd6, response);
    reg_expect(REG_CE, 32'd2, "CE_COUNT after the corrected word was written");

    // The flip lands on the even way of the word written, here the neighbor of the new line.
    inject(1, 2'b01, 1'b0, 1'b0);
    send_wait(0, line_a[1], OP_READ_UNIQUE, 6'd12, response);
    send_wait(1, line_a[0], OP_LOOKUP, 6'd2, response);
    if (response[15:14] != STATUS_OK || !response[16])
      report_error("single error in the neighboring way not corrected");
    send_wait(0, line_a[0], OP_READ_SHARED, 6'd2, response);
    reg_expect(REG_CE, 32'd4, "CE_COUNT after the neighbor's error");

    // double error: the whole set answers UE and nothing changes
    inject(1, 2'b11, 1'b0, 1'b0);
    send_wait(0, line_a[2], OP_READ_SHARED, 6'd14, response);
    send_wait(1, line_a[0], OP_LOOKUP, 6'd2, response);
    if (response[15:14] != STATUS_UE || response[111:16] != 0)
      report_error($sformatf("double error not reported: %s", response_text(response)));
    send_wait(0, line_a[3], OP_READ_SHARED, 6'd16, response);
    send_wait(1, line_a[2], OP_EVICT, 6'd14, response);
    send_wait(0, line_a[1], OP_INVALIDATE, 6'd12, response);
    reg_expect(REG_UE, 32'd4, "UE_COUNT");
    reg_expect(REG_CE, 32'd4, "CE_COUNT after UE lookups");

    // PLRU parity error: the victim comes from an all-zero tree
    for (int index = 0; index < 8; index++)
      send_wait(index % 2, line_b[index], OP_READ_SHARED, 6'(2 * index), response);
    inject(2, 2'b00, 1'b1, 1'b0);
    send_wait(0, line_b[3], OP_READ_SHARED, 6'd30, response);
    way = plru_victim(model.plru[2][1][8'h35][6:0]);
    if (way == 0)
      report_error("bench: the PLRU case does not tell the two victims apart");
    send_wait(1, line_b[5], OP_LOOKUP, 6'd31, response);
    send_wait(0, line_b[8], OP_READ_SHARED, 6'd32, response);
    if (!response[43] || response[85:44] != line_b[0])
      report_error($sformatf("PLRU parity error: victim %011h, expected way 0 (%011h) instead of way %0d",
                             response[85:44], line_b[0], way));
    send_wait(1, line_b[8], OP_LOOKUP, 6'd33, response);
    reg_expect(REG_PLRU_ERR, 32'd2, "PLRU_ERR_COUNT");

    // Payload errors, corrected on the replay issue. The flip hits opcode bit 0, so the
    // lookups afterwards show whether the queued request kept its opcode.
    exact_latency = 1'b0;
    reg_write(REG_ERR_INJECT, 32'h8000_0008);
    wait_cycles(30);
    send_pair(line_c[0], OP_READ_SHARED, 6'd40, line_c[1], OP_READ_SHARED, 6'd41);
    drain("payload error");
    payload_ce_expected = 1;
    send_wait(0, line_c[0], OP_LOOKUP, 6'd44, response);
    send_wait(1, line_c[1], OP_LOOKUP, 6'd45, response);
    reg_write(REG_ERR_INJECT, 32'h8000_0008);
    wait_cycles(30);
    send_pair(line_c[0], OP_INVALIDATE, 6'd40, line_c[1], OP_INVALIDATE, 6'd41);
    drain("payload error on INVALIDATE");
    payload_ce_expected = 2;
    send_wait(0, line_c[0], OP_LOOKUP, 6'd44, response);
    send_wait(1, line_c[1], OP_LOOKUP, 6'd45, response);
    send_pair(line_c[2], OP_READ_UNIQUE, 6'd42, line_c[3], OP_READ_UNIQUE, 6'd43);
    drain("payload after the injections");
    check_counters("error injection", 3);

    // traffic around the damaged set
    build_small_pool(2, 10, 16);
    set_weights(15, 30, 15, 15, 10, 8, 7);
    pool.push_back(line_a[0]);
    pool.push_back(line_a[4]);
    start_traffic(70, 70);
    set_random_credits();
    run_for(1500, 0);
    drain("traffic after errors");
    check_counters("traffic after errors");

    counters_past_32();
  endtask

  // Error counters taken past 32, where the low five bits carry into the rest.
  // A single or double error stays in the macro until the word is written, and
  // a bad PLRU byte until the set is touched, so LOOKUPs count it again and again.
  task automatic counters_past_32();
    logic [41:0]  line_ce;
    logic [41:0]  line_ue;
    logic [41:0]  line_pair [2];
    logic [111:0] response;
    logic [7:0]   txn;

    line_ce = random_line(0, 0, 8'h44);
    line_ue = random_line(2, 1, 8'h45);
    line_pair[0] = random_line(1, 0, 8'h46);
    line_pair[1] = random_line(1, 1, 8'h46);
    set_credits(CREDIT_PROMPT);
    clear_counters();

    inject(0, 2'b01, 1'b0, 1'b0);
    send_wait(0, line_ce, OP_READ_SHARED, 6'd6, response);
    inject(2, 2'b11, 1'b1, 1'b0);
    send_wait(1, line_ue, OP_READ_UNIQUE, 6'd9, response);
    for (int index = 0; index < 40; index++) begin
      send(index % 2, line_ce, OP_LOOKUP, 6'(index), txn);
      send(1 - index % 2, line_ue, OP_LOOKUP, 6'(index + 1), txn);
    end
    drain("repeated error reads");

    for (int index = 0; index < 34; index++) begin
      reg_write(REG_ERR_INJECT, 32'h8000_0008);
      wait_cycles(30);
      send_pair(line_pair[0], OP_LOOKUP, 6'(index), line_pair[1], OP_LOOKUP, 6'(index + 8));
      drain("payload error");
      payload_ce_expected++;
    end

    if (model.ce_count < 33 || model.ue_count < 33 || model.plru_count < 33)
      report_error($sformatf("bench: error counts %0d, %0d and %0d do not pass 32", model.ce_count,
                             model.ue_count, model.plru_count));
    check_counters("counters past 32", 34);
  endtask

  // AXI register access
  task automatic test_axi();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [11:0] unmapped [9];
    logic [111:0] response;

    reg_expect(REG_SF_ID, SF_ID_VALUE, "SF_ID");
    reg_expect(REG_CAPABILITY, CAPABILITY_VALUE, "CAPABILITY");
    reg_expect(REG_STATUS, 32'h1, "STATUS when idle");
    reg_expect(REG_ERR_INJECT, 32'h0, "ERR_INJECT after reset");
    for (logic [11:0] addr = REG_CE; addr <= REG_REPLAY; addr += 4)
      reg_expect(addr, 32'h0, "counter after reset");

    // ERR_INJECT keeps the last value written without the send bit
    reg_write(REG_ERR_INJECT, 32'h0000_0305);
    reg_expect(REG_ERR_INJECT, 32'h0000_0305, "ERR_INJECT");
    reg_write(REG_ERR_INJECT, 32'h8000_0000);
    reg_expect(REG_ERR_INJECT, 32'h0000_0305, "ERR_INJECT after a send");

    // partial strobes
    foreach (unmapped[index])
      unmapped[index] = 12'h0;
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(REG_ERR_INJECT, 32'h0000_0102, resp, 4'(strobe));
      if (resp !== RESP_SLVERR)
        report_error($sformatf("write with strobes %04b answered %0d", strobe[3:0], resp));
    end
    reg_expect(REG_ERR_INJECT, 32'h0000_0305, "ERR_INJECT after partial writes");

    // AW ahead of W
    axi_write(REG_ERR_INJECT, 32'h0000_0201, resp, 4'hF, 3);
    if (resp !== RESP_OKAY)
      report_error("write with W behind AW not OKAY");
    reg_expect(REG_ERR_INJECT, 32'h0000_0201, "ERR_INJECT after W behind AW");

    // write and read offered together: the write goes first
    axi_run(2, REG_ERR_INJECT, 32'h0000_0003, 4'hF, 0, REG_ERR_INJECT);
    if (axi_job_bresp !== RESP_OKAY || axi_job_rresp !== RESP_OKAY || axi_job_rdata !== 32'h3)
      report_error($sformatf("write with read offered together: %0d %0d %08h", axi_job_bresp, axi_job_rresp,
                             axi_job_rdata));
    if (axi_read_accept_edge <= axi_b_edge)
      report_error("read accepted before the write it met was answered");
    reg_write(REG_ERR_INJECT, 32'h0);

    // read-only registers ignore writes
    axi_write(REG_SF_ID, 32'hFFFF_FFFF, resp);
    axi_write(REG_CAPABILITY, 32'hFFFF_FFFF, resp);
    axi_write(REG_STATUS, 32'hFFFF_FFFF, resp);
    reg_expect(REG_SF_ID, SF_ID_VALUE, "SF_ID after a write");
    reg_expect(REG_CAPABILITY, CAPABILITY_VALUE, "CAPABILITY after a write");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a write");

    // unmapped addresses
    unmapped = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], data, resp);
      if (resp !== RESP_SLVERR || data !== 32'h0)
        report_error($sformatf("read of unmapped %03h answered %0d with %08h", unmapped[index], resp, data));
      axi_write(unmapped[index], 32'hFFFF_FFFF, resp);
      if (resp !== RESP_SLVERR)
        report_error($sformatf("write to unmapped %03h answered %0d", unmapped[index], resp));
    end
    reg_expect(REG_ERR_INJECT, 32'h0, "ERR_INJECT after unmapped writes");

    // isolated requests take exactly the pipeline latency
    build_small_pool(2, 10, 16);
    exact_latency = 1'b1;
    for (int index = 0; index < 8; index++)
      send_wait(index % 2, pool[$urandom_range(pool.size() - 1)], 4'($urandom_range(4)),
                6'($urandom_range(47)), response);
    exact_latency = 1'b0;

    // traffic with back-pressure on B and R
    set_weights(15, 30, 15, 15, 10, 8, 7);
    bready_percent = 30;
    rready_percent = 30;
    start_traffic(80, 80);
    set_random_credits();
    run_for(2000, 1, "traffic with AXI back-pressure");
    for (int index = 0; index < 20; index++) begin
      reg_write(REG_ERR_INJECT, 32'(index % 4) << 8 | 32'(index % 16));
      reg_expect(REG_ERR_INJECT, 32'(index % 4) << 8 | 32'(index % 16), "ERR_INJECT under back-pressure");
      reg_expect(REG_CAPABILITY, CAPABILITY_VALUE, "CAPABILITY under back-pressure");
    end
    reg_write(REG_ERR_INJECT, 32'h0);
    drain("AXI traffic");
    check_counters("AXI traffic");

    // counters: a partial write is refused, a full write clears
    axi_write(REG_LOOKUP, 32'h0, resp, 4'h1);
    if (resp !== RESP_SLVERR)
      report_error("partial write to LOOKUP_COUNT not refused");
    reg_expect(REG_LOOKUP, lookup_since_clear, "LOOKUP_COUNT after a refused write");
    if (lookup_since_clear == 0 || illegal_since_clear == 0)
      report_error("bench: no lookups or illegal requests to count");
    for (logic [11:0] addr = REG_CE; addr <= REG_REPLAY; addr += 4) begin
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, 32'h0, "counter after a write");
    end
    bready_percent = 100;
    rready_percent = 100;
  endtask

  // sustained lookup workload
  task automatic test_workload();
    real         rate;
    real         start_ns;
    real         end_ns;
    logic [31:0] capability;

    build_wide_pool(65536);
    set_weights(15, 40, 20, 15, 10, 0, 0);
    idle_noise = 1'b0;
    set_credits(CREDIT_PROMPT);
    clear_counters();
    start_traffic(100, 100);
    wait_cycles(1000);
    window_accepted = 0;
    window_cycles = 0;
    window_on = 1'b1;
    start_ns = $realtime;
    wait_cycles(5000);
    window_on = 1'b0;
    end_ns = $realtime;
    rate = real'(window_accepted) / real'(window_cycles);
    drain("workload");
    reg_read(REG_CAPABILITY, capability);
    $display("workload: %0d requests accepted in %0d cycles", window_accepted, window_cycles);
    $display("FIGURE lookups_per_cycle %0.4f", rate);
    $display("FIGURE replay_depth %0d", capability[5:0]);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    check_counters("workload");
  endtask

  initial begin
    string part;
    int    part_start;

    init_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    watchdog_cycles = 100000;
    $display("test %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    // A run may chain several tests, as in +test=collide-streams-errors.
    power_on();
    part_start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == "-") begin
        part = test_name.substr(part_start, index - 1);
        part_start = index + 1;
        $display("%0d: test %s", cycle, part);
        case (part)
          "random":        test_random();
          "hotline":       test_hotline();
          "collide":       test_collide();
          "streams":       test_streams();
          "credits":       test_credits();
          "reset_core":    test_reset_core();
          "reset_axi_tap": test_reset_axi_tap();
          "mbist":         test_mbist();
          "mbist_fault":   test_mbist_fault();
          "mbist_scan_reset":  test_mbist_scan_reset();
          "mbist_scan_toggle": test_mbist_scan_toggle();
          "errors":        test_errors();
          "axi":           test_axi();
          "workload":      test_workload();
          default:         report_error($sformatf("unknown test %s", part));
        endcase
        parts_done++;
      end
    end
    if (test_name != "mbist_fault")
      check_id_coverage();

    $display("%0d requests accepted, %0d answered (%0d illegal), longest latency %0d, %0d cycles",
             accepted_total, responses_total, illegal_total, max_latency, cycle);
    $display("scheduling model on %0d edges: %0d grants (%0d replays), %0d enqueues, %0d failed issues, %0d holds, %0d guard closures, %0d port requests short of a slot, %0d short of write queue room",
             schedule_edges, schedule.grant_count, schedule.replay_grant_count, schedule.enqueue_count,
             schedule.failed_issue_count, schedule.hold_count, schedule.guard_count, schedule.slot_block_count,
             schedule.queue_block_count);
    end_run();
  end

endmodule
