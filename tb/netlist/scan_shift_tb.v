// Scan shift of a gate netlist, with every scan_in driven from a pattern file and scan_out printed once a cycle
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = `SCAN_CHAINS;
  localparam CYCLES = `SHIFT_CYCLES;

  reg               clk = 1'b0;
  reg               axi_clk = 1'b0;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg  [CHAINS-1:0] pattern [0:CYCLES-1];

`ifdef SF_TOP
  wire        req0_ready, req1_ready, rsp0_valid, rsp1_valid;
  wire [111:0] rsp0_data, rsp1_data;
  wire        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  wire [1:0]  s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire        tap_tdo, tap_tdo_en;

  // Functional inputs are held at 0 and the TAP stays in reset with tap_tck idle.
  sf_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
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
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tap_tck       (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_trst_n    (1'b0),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  wire         rsp_valid;
  wire [111:0] rsp_data;
  wire         err_ce, err_ue, err_plru, cfg_init_done;
  wire [9:0]   bist_fail;

  sf_bank dut (
    .clk              (clk),
    .rst_n            (1'b1),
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
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // shift clocks, both at the 10 ns shift period and in phase
  initial
    forever begin
      #5 clk = 1'b0;
      axi_clk = 1'b0;
      #5 clk = 1'b1;
      axi_clk = 1'b1;
    end

  // Each cycle drives its pattern bit 1 ns after the falling edge and samples 4 ns later,
  // while the lockup latches are open and before the next rising edge.
  integer cycle;
  reg [1023:0] pattern_file;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $display("SHIFT ERROR no +patterns file");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    scan_in = {CHAINS{1'b0}};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #6 scan_in = pattern[cycle];
      #3 $display("SAMPLE %0d %b", cycle, scan_out);
      #1;
    end
    $display("SHIFT DONE %0d", CYCLES);
    $finish;
  end

endmodule
