// One facing pair of entry macros, sub-bank 0 macro k and sub-bank 1 macro k,
// which hold ways 2k and 2k+1 of every set. In cycle 4 the word read from the
// lookup's sub-bank is corrected, unless a newer word is forwarded from the
// lookup in cycle 6 or the write queue. In cycle 5 the word of the lookup now in
// cycle 6 can replace it, both tags are compared, and the word is rebuilt with
// the update applied to the way that the bank picks as target. In cycle 6 the
// word is encoded into the write queue slot that the sub-bank's queue names.
module sf_bank_slice
  import sf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // macro pins of sub-banks 0 and 1
  input  logic [1:0]                      mem_ce,
  input  logic [1:0]                      mem_we,
  input  logic [1:0][SET_W-1:0]           mem_addr,

  // write queue slots of sub-banks 0 and 1
  input  logic [1:0][WQ_DEPTH-1:0]        slot_load,
  input  logic [1:0]                      slot_head,
  input  logic                            slot_clear,
  input  logic [1:0][1:0]                 slot_flip,

  // MBIST
  input  logic                            bist_mode,
  input  logic                            bist_valid,
  input  logic                            bist_write,
  input  logic [7:0]                      bist_addr,
  input  logic                            bist_value,
  input  logic                            bist_clear,
  output logic [1:0]                      bist_fail,

  // lookup in cycle 3 and 4
  input  logic                            sub_c3,
  input  logic                            valid_c4,
  input  logic                            forward_push_c4,
  input  logic [1:0][WQ_DEPTH-1:0]        forward_slot_c4,

  // lookup in cycle 5
  input  logic                            valid_c5,
  input  logic [TAG_W-1:0]                tag_c5,
  input  logic [PAIRS-1:0]                pair_c5,
  input  logic                            read_shared_c5,
  input  logic                            read_unique_c5,
  input  logic                            evict_c5,
  input  logic                            invalidate_c5,
  input  logic                            forward_word_c5,
  input  logic [1:0]                      target_c5,
  output logic [1:0]                      way_valid_c5,
  output logic [1:0]                      way_hit_c5,
  output logic                            word_ce_c5,
  output logic                            word_ue_c5,
  output logic [DATA_W-1:0]               target_entry_c5
);

  logic [2*DATA_W-1:0] word_c6;

  // write queue slots
  // Every write of this pair's macros keeps its word here, so no word crosses
  // between the macro column and the band below it. The sweep writes zeros, and
  // error injection flips the two low bits of the head's codeword.
  logic [2*ENTRY_W-1:0]                          codeword_c6;
  logic [1:0][WQ_DEPTH-1:0][2*ENTRY_W-1:0]       slot_codeword;
  logic [1:0][2*ENTRY_W-1:0]                     mem_wdata;

  for (genvar way = 0; way < 2; way++) begin : g_encode
    sf_secded_encode u_encode (
      .data     (word_c6[way*DATA_W +: DATA_W]),
      .codeword (codeword_c6[way*ENTRY_W +: ENTRY_W])
    );
  end

  for (genvar sub = 0; sub < 2; sub++) begin : g_queue
    for (genvar slot = 0; slot < WQ_DEPTH; slot++) begin : g_slot
      logic slot_clk;

      sf_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_load[sub][slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_codeword[sub][slot] <= codeword_c6;
      end
    end

    always_comb begin
      if (slot_clear) begin
        mem_wdata[sub] = '0;
      end else if (slot_head[sub]) begin
        mem_wdata[sub] = slot_codeword[sub][1] ^ {{(2*ENTRY_W-2){1'b0}}, slot_flip[sub]};
      end else begin
        mem_wdata[sub] = slot_codeword[sub][0] ^ {{(2*ENTRY_W-2){1'b0}}, slot_flip[sub]};
      end
    end
  end

  // macros
  logic [1:0][2*ENTRY_W-1:0] rdata;

  for (genvar sub = 0; sub < 2; sub++) begin : g_ram
    sf_entry_ram u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .ce         (mem_ce[sub]),
      .we         (mem_we[sub]),
      .addr       (mem_addr[sub]),
      .wdata      (mem_wdata[sub]),
      .rdata      (rdata[sub]),
      .bist_mode  (bist_mode),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_value (bist_value),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[sub])
    );
  end

  // cycle 4: sub-bank select and correction
  logic [2*ENTRY_W-1:0] read_word;
  logic [2*DATA_W-1:0]  corrected;
  logic [1:0]           single_error;
  logic [1:0]           double_error;
  logic                 forwarded_c4;

  // Each slice keeps its own copy of the sub-bank select, because one register
  // driving the read multiplexers of all four columns cost about 200 ps. The keep
  // attribute stops synthesis from merging the four copies again.
  logic read_sub_c4;

  (* keep *) always_ff @(posedge clk) begin
    read_sub_c4 <= sub_c3;
  end

  assign read_word = rdata[read_sub_c4];

  for (genvar way = 0; way < 2; way++) begin : g_correct
    sf_secded_correct u_correct (
      .codeword     (read_word[way*ENTRY_W +: ENTRY_W]),
      .data         (corrected[way*DATA_W +: DATA_W]),
      .single_error (single_error[way]),
      .double_error (double_error[way])
    );
  end

  // forwarding from a write queue slot, data bits only
  logic                forward_queue_c4;
  logic [2*DATA_W-1:0] forward_data_c4;

  always_comb begin
    forward_queue_c4 = 1'b0;
    forward_data_c4  = '0;
    for (int sub = 0; sub < 2; sub++) begin
      for (int slot = 0; slot < WQ_DEPTH; slot++) begin
        if (forward_slot_c4[sub][slot]) begin
          forward_queue_c4 = 1'b1;
          forward_data_c4  = forward_data_c4 | {slot_codeword[sub][slot][ENTRY_W +: DATA_W], slot_codeword[sub][slot][0 +: DATA_W]};
        end
      end
    end
  end

  assign forwarded_c4 = forward_push_c4 || forward_queue_c4;

  logic                clk_c5;
  logic [2*DATA_W-1:0] word_c5;

  sf_clock_gate u_gate_c5 (
    .clk         (clk),
    .enable      (valid_c4),
    .test_enable (scan_en),
    .gated_clk   (clk_c5)
  );

  always_ff @(posedge clk_c5) begin
    if (forward_push_c4) begin
      word_c5 <= word_c6;
    end else if (forward_queue_c4) begin
      word_c5 <= forward_data_c4;
    end else begin
      word_c5 <= corrected;
    end
    word_ce_c5 <= !forwarded_c4 && (single_error != 2'b00);
    word_ue_c5 <= !forwarded_c4 && (double_error != 2'b00);
  end

  // cycle 5: forwarding from cycle 6, compare and update
  logic [2*DATA_W-1:0] word;
  logic [2*DATA_W-1:0] updated;
  logic [2*DATA_W-1:0] word_next;

  assign word = forward_word_c5 ? word_c6 : word_c5;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      logic [TAG_W-1:0] tag;
      logic [1:0]       state;
      logic [PAIRS-1:0] presence;
      logic [PAIRS-1:0] presence_new;
      logic [1:0]       state_new;
      logic             valid;
      logic             hit;

      tag      = word[way*DATA_W +: TAG_W];
      state    = word[way*DATA_W + TAG_W +: 2];
      presence = word[way*DATA_W + TAG_W + 2 +: PAIRS];

      // state 11 reads as invalid
      valid = state[0] ^ state[1];
      hit   = valid && tag == tag_c5;

      // the target is this way either as the hit or as the allocation
      presence_new = presence;
      state_new    = state;
      if (!hit) begin
        presence_new = pair_c5;
        state_new    = read_unique_c5 ? ST_E : ST_S;
      end else if (read_shared_c5) begin
        presence_new = presence | pair_c5;
        state_new    = ST_S;
      end else if (read_unique_c5) begin
        presence_new = pair_c5;
        state_new    = ST_E;
      end else if (evict_c5) begin
        presence_new = presence & ~pair_c5;
        if (presence_new == '0) begin
          state_new = ST_I;
        end
      end else if (invalidate_c5) begin
        presence_new = '0;
        state_new    = ST_I;
      end

      way_valid_c5[way] = valid;
      way_hit_c5[way]   = hit;
      updated[way*DATA_W +: DATA_W] = {presence_new, state_new, tag_c5};
    end
  end

  // apply the update to the target way
  always_comb begin
    target_entry_c5 = '0;
    for (int way = 0; way < 2; way++) begin
      if (target_c5[way]) begin
        word_next[way*DATA_W +: DATA_W] = updated[way*DATA_W +: DATA_W];
        target_entry_c5 = target_entry_c5 | word[way*DATA_W +: DATA_W];
      end else begin
        word_next[way*DATA_W +: DATA_W] = word[way*DATA_W +: DATA_W];
      end
    end
  end

  // cycle 6
  logic clk_c6;

  sf_clock_gate u_gate_c6 (
    .clk         (clk),
    .enable      (valid_c5),
    .test_enable (scan_en),
    .gated_clk   (clk_c6)
  );

  always_ff @(posedge clk_c6) begin
    word_c6 <= word_next;
  end

endmodule
