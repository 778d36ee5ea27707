// Timberline-SF snoop filter top level. Requests from the two ports are
// hashed to one of four banks and either granted through a three-to-four
// crossbar or queued for replay, and responses return through per-bank
// buffers and a four-to-two arbiter with credits. The control blocks (reset,
// AXI registers, TAP and MBIST) sit beside the datapath.
module sf_top
  import sf_pkg::*;
#(
  parameter int REPLAY_DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       req0_valid,
  input  logic                       req1_valid,
  output logic                       req0_ready,
  output logic                       req1_ready,
  input  logic [REQ_W-1:0]           req0_data,
  input  logic [REQ_W-1:0]           req1_data,

  output logic                       rsp0_valid,
  output logic                       rsp1_valid,
  output logic [RSP_W-1:0]           rsp0_data,
  output logic [RSP_W-1:0]           rsp1_data,
  input  logic                       rsp0_credit,
  input  logic                       rsp1_credit,

  input  logic                       axi_clk,
  input  logic                       s_axi_aresetn,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  output logic [1:0]                 s_axi_bresp,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  input  logic [11:0]                s_axi_araddr,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,

  input  logic                       tap_tck,
  input  logic                       tap_tms,
  input  logic                       tap_tdi,
  input  logic                       tap_trst_n,
  output logic                       tap_tdo,
  output logic                       tap_tdo_en,

  input  logic                       scan_mode,
  input  logic                       scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic                 core_close;
  logic                 core_reset;
  logic [NUM_BANKS-1:0] bank_rst_n;
  logic                 axi_reset;

  // register access
  logic        acc_req;
  logic        acc_write;
  logic [11:2] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        acc_error;

  // MBIST
  logic        mbist_run;
  logic        mbist_close;
  logic        mbist_busy;
  logic        mbist_closed;
  logic [59:0] mbist_status;
  logic        bist_mode;
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_value;
  logic        bist_clear;
  logic [39:0] bank_bist_fail;
  logic        payload_bist_fail;

  // error injection and events
  logic [NUM_BANKS-1:0] inject_valid;
  logic [1:0]           inject_entry;
  logic                 inject_plru;
  logic                 inject_payload;
  logic [NUM_BANKS-1:0] err_ce;
  logic [NUM_BANKS-1:0] err_ue;
  logic [NUM_BANKS-1:0] err_plru;
  logic                 payload_ce;
  logic [1:0]           illegal_count;
  logic [1:0]           lookup_count;
  logic [1:0]           replay_count;
  logic [5:0]           replay_used;
  logic [NUM_BANKS-1:0] init_done;
  logic                 open;
  logic                 drained;

  // request side
  logic                   ready_next;
  logic [1:0]             port_valid;
  logic [1:0][REQ_W-1:0]  port_data;
  logic [1:0]             port_match;
  logic [1:0][1:0]        port_bank;
  logic [1:0]             port_writes;
  logic [1:0]             enqueue;
  logic                   issue_valid;
  logic [1:0]             issue_bank;
  logic                   issue_sub;
  logic                   issue_writes;
  logic [REQ_W-3:0]       issue_request;
  logic                   issue_granted;
  logic [NUM_BANKS-1:0]   slot_spare;
  logic [NUM_BANKS-1:0]   candidate_bank;
  logic [NUM_BANKS-1:0]   held;
  logic                   replay_room;
  logic                   replay_empty;
  logic [NUM_BANKS-1:0]   grant_issue;
  logic [NUM_BANKS-1:0]   grant_port0;
  logic [NUM_BANKS-1:0]   grant_port1;

  // bank ports
  logic [NUM_BANKS-1:0]             bank_req_valid;
  logic [NUM_BANKS-1:0]             bank_req_sub;
  logic [NUM_BANKS-1:0][SET_W-1:0]  bank_req_set;
  logic [NUM_BANKS-1:0][TAG_W-1:0]  bank_req_tag;
  logic [NUM_BANKS-1:0][OP_W-1:0]   bank_req_opcode;
  logic [NUM_BANKS-1:0][TXN_W-1:0]  bank_req_txn_id;
  logic [NUM_BANKS-1:0][CORE_W-1:0] bank_req_core_id;
  logic [NUM_BANKS-1:0]             bank_rsp_valid;
  logic [NUM_BANKS-1:0][RSP_W-1:0]  bank_rsp_data;
  logic [NUM_BANKS-1:0]             bank_err_ce;
  logic [NUM_BANKS-1:0]             bank_err_ue;
  logic [NUM_BANKS-1:0]             bank_err_plru;
  logic [NUM_BANKS-1:0]             bank_init_done;
  logic [NUM_BANKS-1:0][9:0]        bank_bist_fail_raw;
  logic [NUM_BANKS-1:0]             bank_inject_valid;
  logic [NUM_BANKS-1:0][1:0]        bank_inject_entry;
  logic [NUM_BANKS-1:0]             bank_inject_plru;
  logic [NUM_BANKS-1:0]             bank_bist_mode;
  logic [NUM_BANKS-1:0]             bank_bist_valid;
  logic [NUM_BANKS-1:0]             bank_bist_write;
  logic [NUM_BANKS-1:0][7:0]        bank_bist_addr;
  logic [NUM_BANKS-1:0]             bank_bist_value;
  logic [NUM_BANKS-1:0]             bank_bist_clear;

  // bank scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // response side
  logic [NUM_BANKS-1:0]            head_valid;
  logic [NUM_BANKS-1:0][RSP_W-1:0] head_data;
  logic [NUM_BANKS-1:0]            rsp_sent;
  logic [NUM_BANKS-1:0][3:0]       rsp_level;
  logic [1:0]                      rsp_valid;
  logic [1:0][RSP_W-1:0]           rsp_data;

  // reset control
  sf_reset_ctrl u_reset_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_clk      (axi_clk),
    .s_axi_aresetn(s_axi_aresetn),
    .core_close   (core_close),
    .core_reset   (core_reset),
    .bank_rst_n   (bank_rst_n),
    .axi_reset    (axi_reset)
  );

  // AXI slave and registers
  sf_axi_slave u_axi_slave (
    .axi_clk      (axi_clk),
    .axi_reset    (axi_reset),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .core_close   (core_close),
    .acc_req      (acc_req),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_ack      (acc_ack),
    .acc_rdata    (acc_rdata),
    .acc_error    (acc_error)
  );

  sf_regs #(
    .REPLAY_DEPTH(REPLAY_DEPTH)
  ) u_regs (
    .clk           (clk),
    .core_reset    (core_reset),
    .acc_req       (acc_req),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error),
    .err_ce        (err_ce),
    .err_ue        (err_ue),
    .err_plru      (err_plru),
    .payload_ce    ({1'b0, payload_ce}),
    .illegal       (illegal_count),
    .lookup        (lookup_count),
    .replay        (replay_count),
    .open          (open),
    .mbist_busy    (mbist_busy),
    .mbist_closed  (mbist_closed),
    .replay_used   (replay_used),
    .inject_valid  (inject_valid),
    .inject_entry  (inject_entry),
    .inject_plru   (inject_plru),
    .inject_payload(inject_payload)
  );

  // TAP and MBIST
  sf_tap u_tap (
    .tap_tck     (tap_tck),
    .tap_trst_n  (tap_trst_n),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .mbist_run   (mbist_run),
    .mbist_status(mbist_status)
  );

  sf_mbist_ctrl u_mbist_ctrl (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_mode        (scan_mode),
    .mbist_run        (mbist_run),
    .drained          (drained),
    .bank_bist_fail   (bank_bist_fail),
    .payload_bist_fail(payload_bist_fail),
    .mbist_close      (mbist_close),
    .mbist_busy       (mbist_busy),
    .mbist_closed     (mbist_closed),
    .mbist_status     (mbist_status),
    .bist_mode        (bist_mode),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_clear       (bist_clear)
  );

  // port state
  assign open = !core_close && !core_reset && (&init_done) && !mbist_close;

  // request ports
  sf_req_port u_req_port0 (
    .clk       (clk),
    .core_reset(core_reset),
    .ready_next(ready_next),
    .req_valid (req0_valid),
    .req_ready (req0_ready),
    .req_data  (req0_data),
    .port_valid(port_valid[0]),
    .port_data (port_data[0]),
    .port_bank (port_bank[0])
  );

  sf_req_port u_req_port1 (
    .clk       (clk),
    .core_reset(core_reset),
    .ready_next(ready_next),
    .req_valid (req1_valid),
    .req_ready (req1_ready),
    .req_data  (req1_data),
    .port_valid(port_valid[1]),
    .port_data (port_data[1]),
    .port_bank (port_bank[1])
  );

  // replay queue
  sf_replay_queue #(
    .REPLAY_DEPTH(REPLAY_DEPTH)
  ) u_replay_queue (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .port_valid       (port_valid),
    .port_data        (port_data),
    .port_bank        (port_bank),
    .port_writes      (port_writes),
    .port_match       (port_match),
    .enqueue          (enqueue),
    .issue_granted    (issue_granted),
    .slot_spare       (slot_spare),
    .candidate_bank   (candidate_bank),
    .held             (held),
    .issue_valid      (issue_valid),
    .issue_bank       (issue_bank),
    .issue_sub        (issue_sub),
    .issue_writes     (issue_writes),
    .issue_request    (issue_request),
    .replay_room      (replay_room),
    .replay_empty     (replay_empty),
    .replay_used      (replay_used),
    .replay_count     (replay_count),
    .payload_ce       (payload_ce),
    .inject_payload   (inject_payload),
    .bist_mode        (bist_mode),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_value       (bist_value),
    .bist_clear       (bist_clear),
    .payload_bist_fail(payload_bist_fail)
  );

  // scheduler
  sf_scheduler u_scheduler (
    .clk           (clk),
    .core_reset    (core_reset),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .port_bank     (port_bank),
    .port_match    (port_match),
    .port_writes   (port_writes),
    .issue_valid   (issue_valid),
    .issue_bank    (issue_bank),
    .issue_sub     (issue_sub),
    .issue_writes  (issue_writes),
    .issue_granted (issue_granted),
    .slot_spare    (slot_spare),
    .candidate_bank(candidate_bank),
    .held          (held),
    .grant_issue   (grant_issue),
    .grant_port0   (grant_port0),
    .grant_port1   (grant_port1),
    .enqueue       (enqueue),
    .rsp_sent      (rsp_sent),
    .open          (open),
    .replay_room   (replay_room),
    .replay_empty  (replay_empty),
    .ready_next    (ready_next),
    .drained       (drained)
  );

  // crossbar

  sf_crossbar u_crossbar (
    .clk         (clk),
    .core_reset  (core_reset),
    .grant_issue (grant_issue),
    .grant_port0 (grant_port0),
    .grant_port1 (grant_port1),
    .source_issue(issue_request),
    .source_port0({port_data[0][REQ_W-1:11], port_data[0][8:0]}),
    .source_port1({port_data[1][REQ_W-1:11], port_data[1][8:0]}),
    .bank_valid  (bank_req_valid),
    .bank_sub    (bank_req_sub),
    .bank_set    (bank_req_set),
    .bank_tag    (bank_req_tag),
    .bank_opcode (bank_req_opcode),
    .bank_txn_id (bank_req_txn_id),
    .bank_core_id(bank_req_core_id)
  );

  // banks
  sf_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .req_valid       (bank_req_valid[0]),
    .req_sub         (bank_req_sub[0]),
    .req_set         (bank_req_set[0]),
    .req_tag         (bank_req_tag[0]),
    .req_opcode      (bank_req_opcode[0]),
    .req_txn_id      (bank_req_txn_id[0]),
    .req_core_id     (bank_req_core_id[0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_data        (bank_rsp_data[0]),
    .err_ce          (bank_err_ce[0]),
    .err_ue          (bank_err_ue[0]),
    .err_plru        (bank_err_plru[0]),
    .cfg_bank_id     (2'd0),
    .cfg_inject_valid(bank_inject_valid[0]),
    .cfg_inject_entry(bank_inject_entry[0]),
    .cfg_inject_plru (bank_inject_plru[0]),
    .cfg_init_done   (bank_init_done[0]),
    .bist_mode       (bank_bist_mode[0]),
    .bist_valid      (bank_bist_valid[0]),
    .bist_write      (bank_bist_write[0]),
    .bist_addr       (bank_bist_addr[0]),
    .bist_value      (bank_bist_value[0]),
    .bist_clear      (bank_bist_clear[0]),
    .bist_fail       (bank_bist_fail_raw[0]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (bank_scan_out[0])
  );

  sf_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .req_valid       (bank_req_valid[1]),
    .req_sub         (bank_req_sub[1]),
    .req_set         (bank_req_set[1]),
    .req_tag         (bank_req_tag[1]),
    .req_opcode      (bank_req_opcode[1]),
    .req_txn_id      (bank_req_txn_id[1]),
    .req_core_id     (bank_req_core_id[1]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_data        (bank_rsp_data[1]),
    .err_ce          (bank_err_ce[1]),
    .err_ue          (bank_err_ue[1]),
    .err_plru        (bank_err_plru[1]),
    .cfg_bank_id     (2'd1),
    .cfg_inject_valid(bank_inject_valid[1]),
    .cfg_inject_entry(bank_inject_entry[1]),
    .cfg_inject_plru (bank_inject_plru[1]),
    .cfg_init_done   (bank_init_done[1]),
    .bist_mode       (bank_bist_mode[1]),
    .bist_valid      (bank_bist_valid[1]),
    .bist_write      (bank_bist_write[1]),
    .bist_addr       (bank_bist_addr[1]),
    .bist_value      (bank_bist_value[1]),
    .bist_clear      (bank_bist_clear[1]),
    .bist_fail       (bank_bist_fail_raw[1]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (bank_scan_out[1])
  );

  sf_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .req_valid       (bank_req_valid[2]),
    .req_sub         (bank_req_sub[2]),
    .req_set         (bank_req_set[2]),
    .req_tag         (bank_req_tag[2]),
    .req_opcode      (bank_req_opcode[2]),
    .req_txn_id      (bank_req_txn_id[2]),
    .req_core_id     (bank_req_core_id[2]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_data        (bank_rsp_data[2]),
    .err_ce          (bank_err_ce[2]),
    .err_ue          (bank_err_ue[2]),
    .err_plru        (bank_err_plru[2]),
    .cfg_bank_id     (2'd2),
    .cfg_inject_valid(bank_inject_valid[2]),
    .cfg_inject_entry(bank_inject_entry[2]),
    .cfg_inject_plru (bank_inject_plru[2]),
    .cfg_init_done   (bank_init_done[2]),
    .bist_mode       (bank_bist_mode[2]),
    .bist_valid      (bank_bist_valid[2]),
    .bist_write      (bank_bist_write[2]),
    .bist_addr       (bank_bist_addr[2]),
    .bist_value      (bank_bist_value[2]),
    .bist_clear      (bank_bist_clear[2]),
    .bist_fail       (bank_bist_fail_raw[2]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (bank_scan_out[2])
  );

  sf_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .req_valid       (bank_req_valid[3]),
    .req_sub         (bank_req_sub[3]),
    .req_set         (bank_req_set[3]),
    .req_tag         (bank_req_tag[3]),
    .req_opcode      (bank_req_opcode[3]),
    .req_txn_id      (bank_req_txn_id[3]),
    .req_core_id     (bank_req_core_id[3]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_data        (bank_rsp_data[3]),
    .err_ce          (bank_err_ce[3]),
    .err_ue          (bank_err_ue[3]),
    .err_plru        (bank_err_plru[3]),
    .cfg_bank_id     (2'd3),
    .cfg_inject_valid(bank_inject_valid[3]),
    .cfg_inject_entry(bank_inject_entry[3]),
    .cfg_inject_plru (bank_inject_plru[3]),
    .cfg_init_done   (bank_init_done[3]),
    .bist_mode       (bank_bist_mode[3]),
    .bist_valid      (bank_bist_valid[3]),
    .bist_write      (bank_bist_write[3]),
    .bist_addr       (bank_bist_addr[3]),
    .bist_value      (bank_bist_value[3]),
    .bist_clear      (bank_bist_clear[3]),
    .bist_fail       (bank_bist_fail_raw[3]),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        (bank_scan_out[3])
  );

  // bank control pipelines and response buffers
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    sf_partition_link u_link (
      .clk              (clk),
      .core_reset       (core_reset),
      .bist_mode        (bist_mode),
      .bist_valid       (bist_valid),
      .bist_write       (bist_write),
      .bist_addr        (bist_addr),
      .bist_value       (bist_value),
      .bist_clear       (bist_clear),
      .inject_valid     (inject_valid[bank]),
      .inject_entry     (inject_entry),
      .inject_plru      (inject_plru),
      .bank_bist_mode   (bank_bist_mode[bank]),
      .bank_bist_valid  (bank_bist_valid[bank]),
      .bank_bist_write  (bank_bist_write[bank]),
      .bank_bist_addr   (bank_bist_addr[bank]),
      .bank_bist_value  (bank_bist_value[bank]),
      .bank_bist_clear  (bank_bist_clear[bank]),
      .bank_inject_valid(bank_inject_valid[bank]),
      .bank_inject_entry(bank_inject_entry[bank]),
      .bank_inject_plru (bank_inject_plru[bank]),
      .bank_init_done   (bank_init_done[bank]),
      .bank_bist_fail   (bank_bist_fail_raw[bank]),
      .bank_err_ce      (bank_err_ce[bank]),
      .bank_err_ue      (bank_err_ue[bank]),
      .bank_err_plru    (bank_err_plru[bank]),
      .init_done        (init_done[bank]),
      .bist_fail        (bank_bist_fail[10 * bank +: 10]),
      .err_ce           (err_ce[bank]),
      .err_ue           (err_ue[bank]),
      .err_plru         (err_plru[bank])
    );

    sf_rsp_buffer u_rsp_buffer (
      .clk       (clk),
      .core_reset(core_reset),
      .scan_en   (scan_en),
      .rsp_valid (bank_rsp_valid[bank]),
      .rsp_data  (bank_rsp_data[bank]),
      .pop       (rsp_sent[bank]),
      .head_valid(head_valid[bank]),
      .head_data (head_data[bank]),
      .level     (rsp_level[bank])
    );
  end

  // response arbiter
  sf_rsp_arbiter u_rsp_arbiter (
    .clk          (clk),
    .core_reset   (core_reset),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .level        (rsp_level),
    .pop          (rsp_sent),
    .rsp_credit   ({rsp1_credit, rsp0_credit}),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .lookup_count (lookup_count),
    .illegal_count(illegal_count)
  );

  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp0_data = rsp_data[0];
  assign rsp1_data = rsp_data[1];

  assign scan_out = '0;

endmodule
