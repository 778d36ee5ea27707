// Snoop filter bank: two sub-banks of 256 sets by 8 ways, each in four entry
// macros and a PLRU macro. A request on req_* answers on rsp_* exactly five
// cycles later. The entry macros are grouped into four facing pairs (one slice
// each), and write-type lookups write their macro word later through a
// two-entry write queue per sub-bank, which drains in cycles without a read. The
// queue's words stay in the slices, next to the macros they are written to.
module sf_bank
  import sf_pkg::SET_W, sf_pkg::TAG_W, sf_pkg::OP_W, sf_pkg::TXN_W, sf_pkg::CORE_W, sf_pkg::RSP_W, sf_pkg::BANK_SCAN_CHAINS, sf_pkg::DATA_W, sf_pkg::PAIRS, sf_pkg::WQ_DEPTH;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        req_valid,
  input  logic                        req_sub,
  input  logic [SET_W-1:0]            req_set,
  input  logic [TAG_W-1:0]            req_tag,
  input  logic [OP_W-1:0]             req_opcode,
  input  logic [TXN_W-1:0]            req_txn_id,
  input  logic [CORE_W-1:0]           req_core_id,
  output logic                        rsp_valid,
  output logic [RSP_W-1:0]            rsp_data,
  output logic                        err_ce,
  output logic                        err_ue,
  output logic                        err_plru,
  input  logic [1:0]                  cfg_bank_id,
  input  logic                        cfg_inject_valid,
  input  logic [1:0]                  cfg_inject_entry,
  input  logic                        cfg_inject_plru,
  output logic                        cfg_init_done,
  input  logic                        bist_mode,
  input  logic                        bist_valid,
  input  logic                        bist_write,
  input  logic [7:0]                  bist_addr,
  input  logic                        bist_value,
  input  logic                        bist_clear,
  output logic [9:0]                  bist_fail,
  input  logic                        scan_en,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // input stage
  logic              valid_c3;
  logic              sub_c3;
  logic [SET_W-1:0]  set_c3;
  logic [TAG_W-1:0]  tag_c3;
  logic [OP_W-1:0]   opcode_c3;
  logic [TXN_W-1:0]  txn_id_c3;
  logic [CORE_W-1:0] core_id_c3;
  logic [1:0]        entry_write;
  logic [1:0][1:0]   entry_flip;
  logic              plru_write;
  logic              plru_flip;

  sf_bank_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_sub          (req_sub),
    .req_set          (req_set),
    .req_tag          (req_tag),
    .req_opcode       (req_opcode),
    .req_txn_id       (req_txn_id),
    .req_core_id      (req_core_id),
    .cfg_inject_valid (cfg_inject_valid),
    .cfg_inject_entry (cfg_inject_entry),
    .cfg_inject_plru  (cfg_inject_plru),
    .valid_c3         (valid_c3),
    .sub_c3           (sub_c3),
    .set_c3           (set_c3),
    .tag_c3           (tag_c3),
    .opcode_c3        (opcode_c3),
    .txn_id_c3        (txn_id_c3),
    .core_id_c3       (core_id_c3),
    .entry_write      (entry_write),
    .entry_flip       (entry_flip),
    .plru_write       (plru_write),
    .plru_flip        (plru_flip)
  );

  // sweep after reset
  logic             sweep_active;
  logic [SET_W-1:0] sweep_addr;

  sf_bank_sweep u_sweep (
    .clk          (clk),
    .rst_n        (rst_n),
    .sweep_active (sweep_active),
    .sweep_addr   (sweep_addr),
    .init_done    (cfg_init_done)
  );

  // MBIST input register
  logic       bist_mode_q;
  logic       bist_valid_q;
  logic       bist_write_q;
  logic [7:0] bist_addr_q;
  logic       bist_value_q;
  logic       bist_clear_q;

  sf_bank_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_value (bist_value),
    .bist_clear (bist_clear),
    .mode_q     (bist_mode_q),
    .valid_q    (bist_valid_q),
    .write_q    (bist_write_q),
    .addr_q     (bist_addr_q),
    .value_q    (bist_value_q),
    .clear_q    (bist_clear_q)
  );

  // lookup pipeline
  logic                        valid_c4;
  logic                        sub_c4;
  logic [SET_W-1:0]            set_c4;
  logic [3:0]                  forward_push_c4;
  logic                        valid_c5;
  logic                        sub_c5;
  logic [SET_W-1:0]            set_c5;
  logic [TAG_W-1:0]            tag_c5;
  logic [PAIRS-1:0]            pair_c5;
  logic                        read_shared_c5;
  logic                        read_unique_c5;
  logic                        evict_c5;
  logic                        invalidate_c5;
  logic                        forward_same_c5;
  logic [3:0]                  forward_word_c5;
  logic [7:0]                  target_c5;
  logic                        plru_write_c5;
  logic [7:0]                  way_valid_c5;
  logic [7:0]                  way_hit_c5;
  logic [3:0]                  word_ce_c5;
  logic [3:0]                  word_ue_c5;
  logic [3:0][DATA_W-1:0]      target_entry_c5;
  logic [7:0]                  plru_victim_c5;
  logic                        plru_error_c5;
  logic                        push_c6;
  logic                        push_write_c6;
  logic                        sub_c6;
  logic [SET_W-1:0]            set_c6;
  logic [3:0]                  push_word_c6;
  logic                        valid_c6;
  logic [1:0]                  status_c6;
  logic                        hit_c6;
  logic                        victim_valid_c6;
  logic [DATA_W-1:0]           target_entry_c6;
  logic [TXN_W-1:0]            txn_id_c6;
  logic [CORE_W-1:0]           core_id_c6;
  logic                        error_ce_c6;
  logic                        error_ue_c6;
  logic                        error_plru_c6;

  sf_bank_lookup u_lookup (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .valid_c3        (valid_c3),
    .sub_c3          (sub_c3),
    .set_c3          (set_c3),
    .tag_c3          (tag_c3),
    .opcode_c3       (opcode_c3),
    .txn_id_c3       (txn_id_c3),
    .core_id_c3      (core_id_c3),
    .valid_c4        (valid_c4),
    .sub_c4          (sub_c4),
    .set_c4          (set_c4),
    .forward_push_c4 (forward_push_c4),
    .valid_c5        (valid_c5),
    .sub_c5          (sub_c5),
    .set_c5          (set_c5),
    .tag_c5          (tag_c5),
    .pair_c5         (pair_c5),
    .read_shared_c5  (read_shared_c5),
    .read_unique_c5  (read_unique_c5),
    .evict_c5        (evict_c5),
    .invalidate_c5   (invalidate_c5),
    .forward_same_c5 (forward_same_c5),
    .forward_word_c5 (forward_word_c5),
    .target_c5       (target_c5),
    .plru_write_c5   (plru_write_c5),
    .way_valid_c5    (way_valid_c5),
    .way_hit_c5      (way_hit_c5),
    .word_ce_c5      (word_ce_c5),
    .word_ue_c5      (word_ue_c5),
    .target_entry_c5 (target_entry_c5),
    .plru_victim_c5  (plru_victim_c5),
    .plru_error_c5   (plru_error_c5),
    .push_c6         (push_c6),
    .push_write_c6   (push_write_c6),
    .sub_c6          (sub_c6),
    .set_c6          (set_c6),
    .push_word_c6    (push_word_c6),
    .valid_c6        (valid_c6),
    .status_c6       (status_c6),
    .hit_c6          (hit_c6),
    .victim_valid_c6 (victim_valid_c6),
    .target_entry_c6 (target_entry_c6),
    .txn_id_c6       (txn_id_c6),
    .core_id_c6      (core_id_c6),
    .error_ce_c6     (error_ce_c6),
    .error_ue_c6     (error_ue_c6),
    .error_plru_c6   (error_plru_c6)
  );

  // write queues, one per sub-bank
  logic [1:0][3:0]                 mem_ce;
  logic [1:0][3:0]                 mem_we;
  logic [1:0][SET_W-1:0]           mem_addr;
  logic [1:0][3:0][WQ_DEPTH-1:0]   slot_load;
  logic [1:0]                      slot_head;
  logic [1:0][3:0][WQ_DEPTH-1:0]   forward_slot_c4;

  for (genvar sub = 0; sub < 2; sub++) begin : g_queue
    sf_bank_wq u_wq (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .read_c3         (valid_c3 && sub_c3 == 1'(sub)),
      .read_set_c3     (set_c3),
      .sweep_active    (sweep_active),
      .sweep_addr      (sweep_addr),
      .push_c6         (push_c6 && sub_c6 == 1'(sub)),
      .push_write_c6   (push_write_c6),
      .push_set_c6     (set_c6),
      .push_word_c6    (push_word_c6),
      .entry_write     (entry_write[sub]),
      .mem_ce          (mem_ce[sub]),
      .mem_we          (mem_we[sub]),
      .mem_addr        (mem_addr[sub]),
      .slot_load       (slot_load[sub]),
      .slot_head       (slot_head[sub]),
      .lookup_c4       (valid_c4 && sub_c4 == 1'(sub)),
      .lookup_set_c4   (set_c4),
      .forward_slot_c4 (forward_slot_c4[sub])
    );
  end

  // macro pairs
  for (genvar k = 0; k < 4; k++) begin : g_pair
    sf_bank_slice u_slice (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .mem_ce           ({mem_ce[1][k], mem_ce[0][k]}),
      .mem_we           ({mem_we[1][k], mem_we[0][k]}),
      .mem_addr         (mem_addr),
      .slot_load        ({slot_load[1][k], slot_load[0][k]}),
      .slot_head        (slot_head),
      .slot_clear       (sweep_active),
      .slot_flip        (entry_flip),
      .bist_mode        (bist_mode_q),
      .bist_valid       (bist_valid_q),
      .bist_write       (bist_write_q),
      .bist_addr        (bist_addr_q),
      .bist_value       (bist_value_q),
      .bist_clear       (bist_clear_q),
      .bist_fail        ({bist_fail[4+k], bist_fail[k]}),
      .valid_c4         (valid_c4),
      .sub_c3           (sub_c3),
      .forward_push_c4  (forward_push_c4[k]),
      .forward_slot_c4  ({forward_slot_c4[1][k], forward_slot_c4[0][k]}),
      .valid_c5         (valid_c5),
      .tag_c5           (tag_c5),
      .pair_c5          (pair_c5),
      .read_shared_c5   (read_shared_c5),
      .read_unique_c5   (read_unique_c5),
      .evict_c5         (evict_c5),
      .invalidate_c5    (invalidate_c5),
      .forward_word_c5  (forward_word_c5[k]),
      .target_c5        (target_c5[2*k +: 2]),
      .way_valid_c5     (way_valid_c5[2*k +: 2]),
      .way_hit_c5       (way_hit_c5[2*k +: 2]),
      .word_ce_c5       (word_ce_c5[k]),
      .word_ue_c5       (word_ue_c5[k]),
      .target_entry_c5  (target_entry_c5[k])
    );
  end

  // PLRU
  sf_bank_plru u_plru (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_c3         (valid_c3),
    .read_sub_c3     (sub_c3),
    .read_row_c3     (set_c3[SET_W-1:1]),
    .sweep_active    (sweep_active),
    .sweep_addr      (sweep_addr),
    .sub_c4          (sub_c4),
    .set_c4          (set_c4),
    .forward_c5      (forward_same_c5),
    .write_c5        (plru_write_c5),
    .sub_c5          (sub_c5),
    .set_c5          (set_c5),
    .target_c5       (target_c5),
    .victim_c5       (plru_victim_c5),
    .parity_error_c5 (plru_error_c5),
    .inject_flip     (plru_flip),
    .plru_write      (plru_write),
    .bist_mode       (bist_mode_q),
    .bist_valid      (bist_valid_q),
    .bist_write      (bist_write_q),
    .bist_addr       (bist_addr_q),
    .bist_value      (bist_value_q),
    .bist_clear      (bist_clear_q),
    .bist_fail       (bist_fail[9:8])
  );

  // bank number, tied at the top and registered like every other input
  logic [1:0] bank_id_q;

  always_ff @(posedge clk) begin
    bank_id_q <= cfg_bank_id;
  end

  // response
  sf_bank_response u_response (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_bank_id     (bank_id_q),
    .valid_c6        (valid_c6),
    .status_c6       (status_c6),
    .hit_c6          (hit_c6),
    .victim_valid_c6 (victim_valid_c6),
    .target_entry_c6 (target_entry_c6),
    .sub_c6          (sub_c6),
    .set_c6          (set_c6),
    .txn_id_c6       (txn_id_c6),
    .core_id_c6      (core_id_c6),
    .error_ce_c6     (error_ce_c6),
    .error_ue_c6     (error_ue_c6),
    .error_plru_c6   (error_plru_c6),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .err_ce          (err_ce),
    .err_ue          (err_ue),
    .err_plru        (err_plru)
  );

endmodule
