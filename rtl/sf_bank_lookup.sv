// Lookup pipeline of the bank from the input register to the write queue push.
// Cycle 3 reads the macros (in the slices and the PLRU block), cycle 4 decodes
// the request and matches its set against the lookups ahead of it, and cycle 5
// takes the hit way from the slices, or else an invalid way or the tree victim,
// and decides the write, the PLRU update and the response. A lookup of the same
// sub-bank and set in the cycle ahead is forwarded here in cycle 5, since its
// word is only known at the end of that cycle.
module sf_bank_lookup
  import sf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // request in cycle 3
  input  logic                       valid_c3,
  input  logic                       sub_c3,
  input  logic [SET_W-1:0]           set_c3,
  input  logic [TAG_W-1:0]           tag_c3,
  input  logic [OP_W-1:0]            opcode_c3,
  input  logic [TXN_W-1:0]           txn_id_c3,
  input  logic [CORE_W-1:0]          core_id_c3,

  // cycle 4
  output logic                       valid_c4,
  output logic                       sub_c4,
  output logic [SET_W-1:0]           set_c4,
  output logic [3:0]                 forward_push_c4,

  // cycle 5
  output logic                       valid_c5,
  output logic                       sub_c5,
  output logic [SET_W-1:0]           set_c5,
  output logic [TAG_W-1:0]           tag_c5,
  output logic [PAIRS-1:0]           pair_c5,
  output logic                       read_shared_c5,
  output logic                       read_unique_c5,
  output logic                       evict_c5,
  output logic                       invalidate_c5,
  output logic                       forward_same_c5,
  output logic [3:0]                 forward_word_c5,
  output logic [7:0]                 target_c5,
  output logic                       plru_write_c5,
  input  logic [7:0]                 way_valid_c5,
  input  logic [7:0]                 way_hit_c5,
  input  logic [3:0]                 word_ce_c5,
  input  logic [3:0]                 word_ue_c5,
  input  logic [3:0][DATA_W-1:0]     target_entry_c5,
  input  logic [7:0]                 plru_victim_c5,
  input  logic                       plru_error_c5,

  // write queue push in cycle 6
  output logic                       push_c6,
  output logic                       push_write_c6,
  output logic                       sub_c6,
  output logic [SET_W-1:0]           set_c6,
  output logic [3:0]                 push_word_c6,

  // response in cycle 6
  output logic                       valid_c6,
  output logic [1:0]                 status_c6,
  output logic                       hit_c6,
  output logic                       victim_valid_c6,
  output logic [DATA_W-1:0]          target_entry_c6,
  output logic [TXN_W-1:0]           txn_id_c6,
  output logic [CORE_W-1:0]          core_id_c6,
  output logic                       error_ce_c6,
  output logic                       error_ue_c6,
  output logic                       error_plru_c6
);

  // cycle 3 to 4
  logic              clk_c4;
  logic              legal_c4;
  logic [TAG_W-1:0]  tag_c4;
  logic [OP_W-1:0]   opcode_c4;
  logic [TXN_W-1:0]  txn_id_c4;
  logic [CORE_W-1:0] core_id_c4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c4 <= 1'b0;
    end else begin
      valid_c4 <= valid_c3;
    end
  end

  sf_clock_gate u_gate_c4 (
    .clk         (clk),
    .enable      (valid_c3),
    .test_enable (scan_en),
    .gated_clk   (clk_c4)
  );

  always_ff @(posedge clk_c4) begin
    legal_c4   <= is_legal(opcode_c3, core_id_c3);
    sub_c4     <= sub_c3;
    set_c4     <= set_c3;
    tag_c4     <= tag_c3;
    opcode_c4  <= opcode_c3;
    txn_id_c4  <= txn_id_c3;
    core_id_c4 <= core_id_c3;
  end

  // cycle 4: match against the lookup in cycle 6, whose push lands at the end of this cycle
  logic [3:0] word_c6_sel;
  logic       same_set_c6;

  assign same_set_c6 = valid_c4 && push_write_c6 && sub_c6 == sub_c4 && set_c6 == set_c4;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      forward_push_c4[k] = same_set_c6 && word_c6_sel[k];
    end
  end

  // cycle 4 to 5
  logic              clk_c5;
  logic              legal_c5;
  logic              write_type_c5;
  logic [TXN_W-1:0]  txn_id_c5;
  logic [CORE_W-1:0] core_id_c5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c5        <= 1'b0;
      forward_same_c5 <= 1'b0;
    end else begin
      valid_c5        <= valid_c4;
      forward_same_c5 <= valid_c4 && valid_c5 && sub_c5 == sub_c4 && set_c5 == set_c4;
    end
  end

  sf_clock_gate u_gate_c5 (
    .clk         (clk),
    .enable      (valid_c4),
    .test_enable (scan_en),
    .gated_clk   (clk_c5)
  );

  always_ff @(posedge clk_c5) begin
    legal_c5       <= legal_c4;
    sub_c5         <= sub_c4;
    set_c5         <= set_c4;
    tag_c5         <= tag_c4;
    txn_id_c5      <= txn_id_c4;
    core_id_c5     <= core_id_c4;
    read_shared_c5 <= legal_c4 && opcode_c4 == OP_READ_SHARED;
    read_unique_c5 <= legal_c4 && opcode_c4 == OP_READ_UNIQUE;
    evict_c5       <= legal_c4 && opcode_c4 == OP_EVICT;
    invalidate_c5  <= legal_c4 && opcode_c4 == OP_INVALIDATE;
    write_type_c5  <= is_write_type(opcode_c4, core_id_c4);
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_c5[pair] <= core_id_c4[CORE_W-1:1] == 5'(pair);
    end
  end

  // cycle 5: forwarding from the lookup in cycle 6
  logic ue;
  logic ce;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      forward_word_c5[k] = forward_same_c5 && push_write_c6 && word_c6_sel[k];
    end
  end

  assign ue = (word_ue_c5 & ~forward_word_c5) != 4'd0;
  assign ce = (word_ce_c5 & ~forward_word_c5) != 4'd0;

  // cycle 5: hit, allocation and target
  logic       hit;
  logic [7:0] hit_way;
  logic [7:0] invalid_way;
  logic [7:0] allocate_way;
  logic       allocate;
  logic       ok;
  logic       do_write;

  // lowest-numbered hit and lowest-numbered invalid way
  always_comb begin
    hit_way     = 8'd0;
    invalid_way = 8'd0;
    for (int way = 7; way >= 0; way--) begin
      if (way_hit_c5[way]) begin
        hit_way = 8'd1 << way;
      end
      if (!way_valid_c5[way]) begin
        invalid_way = 8'd1 << way;
      end
    end
  end

  assign hit          = way_hit_c5 != 8'd0;
  assign allocate_way = (way_valid_c5 != 8'hFF) ? invalid_way : plru_victim_c5;
  assign target_c5    = hit ? hit_way : allocate_way;

  assign allocate      = read_shared_c5 || read_unique_c5;
  assign ok            = legal_c5 && !ue;
  assign do_write      = ok && write_type_c5 && (hit || allocate);
  assign plru_write_c5 = valid_c5 && ok && allocate;

  // cycle 5 to 6
  logic                          clk_c6;
  logic [DATA_W-1:0]             target_entry;

  always_comb begin
    target_entry = '0;
    for (int k = 0; k < 4; k++) begin
      target_entry = target_entry | target_entry_c5[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c6      <= 1'b0;
      push_c6       <= 1'b0;
      push_write_c6 <= 1'b0;
      error_ce_c6   <= 1'b0;
      error_ue_c6   <= 1'b0;
      error_plru_c6 <= 1'b0;
    end else begin
      valid_c6      <= valid_c5;
      push_c6       <= valid_c5 && write_type_c5;
      push_write_c6 <= valid_c5 && do_write;
      error_ce_c6   <= valid_c5 && legal_c5 && ce;
      error_ue_c6   <= valid_c5 && legal_c5 && ue;
      error_plru_c6 <= valid_c5 && legal_c5 && plru_error_c5;
    end
  end

  sf_clock_gate u_gate_c6 (
    .clk         (clk),
    .enable      (valid_c5),
    .test_enable (scan_en),
    .gated_clk   (clk_c6)
  );

  always_ff @(posedge clk_c6) begin
    sub_c6          <= sub_c5;
    set_c6          <= set_c5;
    txn_id_c6       <= txn_id_c5;
    core_id_c6      <= core_id_c5;
    target_entry_c6 <= target_entry;
    hit_c6          <= ok && hit;
    victim_valid_c6 <= ok && allocate && !hit && way_valid_c5 == 8'hFF;
    for (int k = 0; k < 4; k++) begin
      word_c6_sel[k] <= target_c5[2*k] || target_c5[2*k+1];
    end
    if (!legal_c5) begin
      status_c6 <= STATUS_ILLEGAL;
    end else if (ue) begin
      status_c6 <= STATUS_UE;
    end else begin
      status_c6 <= STATUS_OK;
    end
  end

  assign push_word_c6 = word_c6_sel;

endmodule
