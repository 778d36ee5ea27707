// Response and error event output registers of the bank
module sf_bank_response
  import sf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        cfg_bank_id,

  // lookup in cycle 6
  input  logic              valid_c6,
  input  logic [1:0]        status_c6,
  input  logic              hit_c6,
  input  logic              victim_valid_c6,
  input  logic [DATA_W-1:0] target_entry_c6,
  input  logic              sub_c6,
  input  logic [SET_W-1:0]  set_c6,
  input  logic [TXN_W-1:0]  txn_id_c6,
  input  logic [CORE_W-1:0] core_id_c6,
  input  logic              error_ce_c6,
  input  logic              error_ue_c6,
  input  logic              error_plru_c6,

  // outputs
  output logic              rsp_valid,
  output logic [RSP_W-1:0]  rsp_data,
  output logic              err_ce,
  output logic              err_ue,
  output logic              err_plru
);

  logic [TAG_W-1:0]  tag;
  logic [1:0]        state;
  logic [PAIRS-1:0]  presence;
  logic [ADDR_W-1:0] victim_line_addr;
  logic [RSP_W-1:0]  data;

  assign tag      = target_entry_c6[TAG_W-1:0];
  assign state    = target_entry_c6[TAG_W +: 2];
  assign presence = target_entry_c6[TAG_W + 2 +: PAIRS];

  // address bits 10:9 come back from the bank number and the tag
  assign victim_line_addr = {tag, cfg_bank_id ^ tag_fold(tag), set_c6, sub_c6};

  // Status 01 and 10 clear hit and victim valid upstream, so every field
  // below the status is zero for them.
  always_comb begin
    data          = '0;
    data[7:0]     = txn_id_c6;
    data[13:8]    = core_id_c6;
    data[15:14]   = status_c6;
    data[16]      = hit_c6;
    data[43]      = victim_valid_c6;
    if (hit_c6) begin
      data[18:17] = state;
      data[42:19] = presence;
    end
    if (victim_valid_c6) begin
      data[85:44]   = victim_line_addr;
      data[109:86]  = presence;
      data[111:110] = state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      err_ce    <= 1'b0;
      err_ue    <= 1'b0;
      err_plru  <= 1'b0;
    end else begin
      rsp_valid <= valid_c6;
      err_ce    <= error_ce_c6;
      err_ue    <= error_ue_c6;
      err_plru  <= error_plru_c6;
    end
  end

  logic clk_response;

  sf_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid_c6),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    rsp_data <= data;
  end

endmodule
