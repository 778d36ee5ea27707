// Four-state reset check of a gate netlist, one reset at a time from an all-X start
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam CLOCK_EDGES = 0;
  localparam AXI_EDGES   = 1;
  localparam AT_ONCE     = 2;

  // Clocks start at 0 by declaration, because an assignment at time 0 is a falling edge from X.
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg tap_tck = 1'b0;
  reg rst_n;
  reg s_axi_aresetn;
  reg tap_trst_n;

  // checked outputs, with the edges each reset is allowed before they must be known
  localparam MAX_OUTPUTS = 16;
  reg [8*16-1:0] output_name [0:MAX_OUTPUTS-1];
  integer        output_count;
  integer        allowance   [0:MAX_OUTPUTS-1];
  integer        counted_in  [0:MAX_OUTPUTS-1];
  reg            after_release [0:MAX_OUTPUTS-1];
  integer        samples     [0:MAX_OUTPUTS-1];
  integer        unknown_samples [0:MAX_OUTPUTS-1];
  real           first_unknown [0:MAX_OUTPUTS-1];
  wire [MAX_OUTPUTS-1:0] unknown;

  task set_output(input integer slot, input [8*16-1:0] name, input integer edges, input integer clock,
                  input release_too);
    begin
      output_name[slot] = name;
      allowance[slot] = edges;
      counted_in[slot] = clock;
      after_release[slot] = release_too;
    end
  endtask

`ifdef SF_TOP
  wire         req0_ready, req1_ready, rsp0_valid, rsp1_valid;
  wire [111:0] rsp0_data, rsp1_data;
  wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0]   s_axi_bresp, s_axi_rresp;
  wire [31:0]  s_axi_rdata;
  wire         tap_tdo, tap_tdo_en;
  wire [`SCAN_WIDTH-1:0] scan_out;

  // No traffic: valids low, AXI masters ready for responses, the TAP idle in Test-Logic-Reset.
  sf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req0_valid    (1'b0),
    .req1_valid    (1'b0),
    .req0_ready    (req0_ready),
    .req1_ready    (req1_ready),
    .req0_data     (60'd0),
    .req1_data     (60'd0),
    .rsp0_valid    (rsp0_valid),
    .rsp1_valid    (rsp1_valid),
    .rsp0_data     (rsp0_data),
    .rsp1_data     (rsp1_data),
    .rsp0_credit   (1'b0),
    .rsp1_credit   (1'b0),
    .axi_clk       (axi_clk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tap_tck       (tap_tck),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({`SCAN_WIDTH{1'b0}}),
    .scan_out      (scan_out)
  );

  assign unknown = {
    3'b000,
    $isunknown(tap_tdo_en),
    $isunknown(s_axi_rresp),
    $isunknown(s_axi_rvalid),
    $isunknown(s_axi_arready),
    $isunknown(s_axi_bresp),
    $isunknown(s_axi_bvalid),
    $isunknown(s_axi_wready),
    $isunknown(s_axi_awready),
    $isunknown(rsp1_valid),
    $isunknown(rsp0_valid),
    $isunknown(req1_ready),
    $isunknown(req0_ready)
  };

  // Edges allowed, from the Interfaces document, section Resets. Ready is low from the third clk
  // edge after rst_n falls, or the fourth if the fall is close to an edge, and responses stop
  // RESET_STAGES (3) cycles after that. The AXI readies follow on the first axi_clk edge that sees
  // the close, at most two clk edges later. s_axi_aresetn clears the AXI valids, readies and
  // responses from the third axi_clk edge, or the fourth. tap_tdo_en is low while tap_trst_n is low.
  task setup_outputs(input core, input axi, input tap, input release_too);
    begin
      output_count = 12;
      if (core) begin
        set_output(0, "req0_ready", 4, CLOCK_EDGES, release_too);
        set_output(1, "req1_ready", 4, CLOCK_EDGES, release_too);
        set_output(2, "rsp0_valid", 7, CLOCK_EDGES, release_too);
        set_output(3, "rsp1_valid", 7, CLOCK_EDGES, release_too);
        set_output(4, "s_axi_awready", 6, CLOCK_EDGES, release_too);
        set_output(5, "s_axi_wready", 6, CLOCK_EDGES, release_too);
        set_output(8, "s_axi_arready", 6, CLOCK_EDGES, release_too);
      end
      if (axi) begin
        set_output(4, "s_axi_awready", 4, AXI_EDGES, release_too);
        set_output(5, "s_axi_wready", 4, AXI_EDGES, release_too);
        set_output(6, "s_axi_bvalid", 4, AXI_EDGES, release_too);
        set_output(7, "s_axi_bresp", 4, AXI_EDGES, release_too);
        set_output(8, "s_axi_arready", 4, AXI_EDGES, release_too);
        set_output(9, "s_axi_rvalid", 4, AXI_EDGES, release_too);
        set_output(10, "s_axi_rresp", 4, AXI_EDGES, release_too);
      end
      if (tap)
        set_output(11, "tap_tdo_en", 0, AT_ONCE, 1'b1);
    end
  endtask
`else
  wire         rsp_valid;
  wire [111:0] rsp_data;
  wire         err_ce, err_ue, err_plru, cfg_init_done;
  wire [9:0]   bist_fail;
  wire [`SCAN_WIDTH-1:0] scan_out;

  sf_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (1'b0),
    .req_sub          (1'b0),
    .req_set          (8'd0),
    .req_tag          (31'd0),
    .req_opcode       (4'd0),
    .req_txn_id       (8'd0),
    .req_core_id      (6'd0),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .err_ce           (err_ce),
    .err_ue           (err_ue),
    .err_plru         (err_plru),
    .cfg_bank_id      (2'd0),
    .cfg_inject_valid (1'b0),
    .cfg_inject_entry (2'd0),
    .cfg_inject_plru  (1'b0),
    .cfg_init_done    (cfg_init_done),
    .bist_mode        (1'b0),
    .bist_valid       (1'b0),
    .bist_write       (1'b0),
    .bist_addr        (8'd0),
    .bist_value       (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail),
    .scan_en          (1'b0),
    .scan_in          ({`SCAN_WIDTH{1'b0}}),
    .scan_out         (scan_out)
  );

  assign unknown = {
    10'd0,
    $isunknown(bist_fail),
    $isunknown(cfg_init_done),
    $isunknown(err_plru),
    $isunknown(err_ue),
    $isunknown(err_ce),
    $isunknown(rsp_valid)
  };

  // The partition's rst_n is synchronous and every control output is registered, so one edge.
  task setup_outputs(input core, input axi, input tap, input release_too);
    begin
      output_count = 6;
      set_output(0, "rsp_valid", 1, CLOCK_EDGES, release_too);
      set_output(1, "err_ce", 1, CLOCK_EDGES, release_too);
      set_output(2, "err_ue", 1, CLOCK_EDGES, release_too);
      set_output(3, "err_plru", 1, CLOCK_EDGES, release_too);
      set_output(4, "cfg_init_done", 1, CLOCK_EDGES, release_too);
      set_output(5, "bist_fail", 1, CLOCK_EDGES, release_too);
    end
  endtask
`endif

  // clocks: clk at 1.111 ns, axi_clk rising on every second clk edge, tap_tck at 40 ns off the grid
  initial
    forever begin
      #0.555 clk = 1'b1;
      axi_clk = !axi_clk;
      #0.556 clk = 1'b0;
    end

  initial begin
    #7.3;
    forever begin
      #20 tap_tck = 1'b1;
      #20 tap_tck = 1'b0;
    end
  end

  // edges since the reset fell, and whether the check window is open
  reg     fallen;
  reg     released;
  integer clock_edges;
  integer axi_edges;
  integer edges_after_release;
  integer index;

  always @(posedge clk)
    if (fallen) begin
      clock_edges = clock_edges + 1;
      if (released)
        edges_after_release = edges_after_release + 1;
    end

  always @(posedge axi_clk)
    if (fallen)
      axi_edges = axi_edges + 1;

  // Samples are taken at the falling edge of clk, half a cycle after the registers moved.
  always @(negedge clk)
    if (fallen)
      for (index = 0; index < output_count; index = index + 1)
        if (output_name[index] != 0
            && (counted_in[index] == AT_ONCE
                || (counted_in[index] == CLOCK_EDGES && clock_edges >= allowance[index])
                || (counted_in[index] == AXI_EDGES && axi_edges >= allowance[index]))
            && (!released || after_release[index])) begin
          samples[index] = samples[index] + 1;
          if (unknown[index]) begin
            if (unknown_samples[index] == 0)
              first_unknown[index] = $realtime;
            unknown_samples[index] = unknown_samples[index] + 1;
          end
        end

  reg [8*16-1:0]        case_name;
  reg [MAX_OUTPUTS-1:0] unknown_at_fall;
  integer        hold_edges;
  integer        release_edges;
  integer        failures;
  real           fall_time;
  real           release_time;

  initial begin
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    fallen = 1'b0;
    released = 1'b0;
    clock_edges = 0;
    axi_edges = 0;
    edges_after_release = 0;
    for (index = 0; index < MAX_OUTPUTS; index = index + 1) begin
      output_name[index] = 0;
      samples[index] = 0;
      unknown_samples[index] = 0;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("XCHECK ERROR no +case");
      $finish;
    end

    // A reset stays low for 24 clk cycles, more than the 16 of the system rules, or 40 (20 axi_clk
    // cycles) with s_axi_aresetn. With a single reset the other domains stay at X, and the outputs
    // that read them may be X after release, so only a case that applies every reset the outputs
    // depend on is checked after release too, through the sweep of 256 cycles.
    case (case_name)
`ifdef SF_TOP
      "core": begin
        setup_outputs(1'b1, 1'b0, 1'b0, 1'b0);
        hold_edges = 24;
        release_edges = 8;
      end
      "axi": begin
        setup_outputs(1'b0, 1'b1, 1'b0, 1'b0);
        hold_edges = 40;
        release_edges = 8;
      end
      "tap": begin
        setup_outputs(1'b0, 1'b0, 1'b1, 1'b1);
        hold_edges = 24;
        release_edges = 400;
      end
      "all": begin
        setup_outputs(1'b1, 1'b1, 1'b1, 1'b1);
        hold_edges = 40;
        release_edges = 300;
      end
`else
      // rst_n is the partition's only reset, so its outputs are checked after release as well.
      "core": begin
        setup_outputs(1'b1, 1'b0, 1'b0, 1'b1);
        hold_edges = 24;
        release_edges = 300;
      end
`endif
      default: begin
        $display("XCHECK ERROR unknown case %0s", case_name);
        $finish;
      end
    endcase

    // The clocks run with every register at X before the reset falls, just after a clk edge.
    repeat (2) @(posedge clk);
    #0.2;
    fall_time = $realtime;
    unknown_at_fall = unknown;
    fallen = 1'b1;
    if (case_name == "core" || case_name == "all")
      rst_n = 1'b0;
    if (case_name == "axi" || case_name == "all")
      s_axi_aresetn = 1'b0;
    if (case_name == "tap" || case_name == "all")
      tap_trst_n = 1'b0;
    repeat (hold_edges) @(posedge clk);
    #0.2;
    release_time = $realtime;
    released = 1'b1;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    repeat (release_edges) @(posedge clk);
    #0.3;

    failures = 0;
    for (index = 0; index < output_count; index = index + 1)
      if (output_name[index] != 0) begin
        if (samples[index] == 0 || unknown_samples[index] != 0)
          failures = failures + 1;
        $display("BEFORE %0s %0s", output_name[index], unknown_at_fall[index] ? "X or Z" : "known");
        if (unknown_samples[index] != 0)
          $display("OUTPUT %0s %0s allowed %0d %0s, %0d of %0d samples X or Z, first at %0.3f ns (reset fell at %0.3f ns, released at %0.3f ns)",
                   case_name, output_name[index], allowance[index],
                   counted_in[index] == AXI_EDGES ? "axi_clk edges" : counted_in[index] == CLOCK_EDGES ? "clk edges" : "at once",
                   unknown_samples[index], samples[index], first_unknown[index], fall_time, release_time);
        else
          $display("OUTPUT %0s %0s allowed %0d %0s, %0d samples known%0s",
                   case_name, output_name[index], allowance[index],
                   counted_in[index] == AXI_EDGES ? "axi_clk edges" : counted_in[index] == CLOCK_EDGES ? "clk edges" : "at once",
                   samples[index], after_release[index] ? ", also after release" : "");
      end
`ifdef SF_TOP
    $display("STATE req0_ready %b rsp0_valid %b s_axi_bvalid %b tap_tdo_en %b", req0_ready, rsp0_valid, s_axi_bvalid, tap_tdo_en);
`else
    $display("STATE rsp_valid %b cfg_init_done %b bist_fail %b", rsp_valid, cfg_init_done, bist_fail);
`endif
    $display("CASE %0s %0s", case_name, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // the end of the sweep, for the record
  reg open_seen = 1'b0;
  always @(negedge clk)
`ifdef SF_TOP
    if (released && req0_ready === 1'b1 && !open_seen) begin
      open_seen = 1'b1;
      $display("INIT req0_ready high %0d clk edges after release", edges_after_release);
    end
`else
    if (released && cfg_init_done === 1'b1 && !open_seen) begin
      open_seen = 1'b1;
      $display("INIT cfg_init_done high %0d clk edges after release", edges_after_release);
    end
`endif

endmodule
