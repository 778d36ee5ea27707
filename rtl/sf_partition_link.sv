// Control pipeline to one bank and the registers that bring its status back
module sf_partition_link (
  input  logic       clk,
  input  logic       core_reset,

  input  logic       bist_mode,
  input  logic       bist_valid,
  input  logic       bist_write,
  input  logic [7:0] bist_addr,
  input  logic       bist_value,
  input  logic       bist_clear,
  input  logic       inject_valid,
  input  logic [1:0] inject_entry,
  input  logic       inject_plru,

  output logic       bank_bist_mode,
  output logic       bank_bist_valid,
  output logic       bank_bist_write,
  output logic [7:0] bank_bist_addr,
  output logic       bank_bist_value,
  output logic       bank_bist_clear,
  output logic       bank_inject_valid,
  output logic [1:0] bank_inject_entry,
  output logic       bank_inject_plru,

  input  logic       bank_init_done,
  input  logic [9:0] bank_bist_fail,
  input  logic       bank_err_ce,
  input  logic       bank_err_ue,
  input  logic       bank_err_plru,

  output logic       init_done,
  output logic [9:0] bist_fail,
  output logic       err_ce,
  output logic       err_ue,
  output logic       err_plru
);

  logic       stage_mode;
  logic       stage_valid;
  logic       stage_write;
  logic [7:0] stage_addr;
  logic       stage_value;
  logic       stage_clear;
  logic       stage_inject_valid;
  logic [1:0] stage_inject_entry;
  logic       stage_inject_plru;

  // two stages toward the bank
  // Every bank has its own copy so that placement can spread the stages along
  // the strip. The keep attribute stops synthesis from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_mode <= 1'b0;
      stage_valid <= 1'b0;
      stage_clear <= 1'b0;
      stage_inject_valid <= 1'b0;
      bank_bist_mode <= 1'b0;
      bank_bist_valid <= 1'b0;
      bank_bist_clear <= 1'b0;
      bank_inject_valid <= 1'b0;
    end else begin
      stage_mode <= bist_mode;
      stage_valid <= bist_valid;
      stage_clear <= bist_clear;
      stage_inject_valid <= inject_valid;
      bank_bist_mode <= stage_mode;
      bank_bist_valid <= stage_valid;
      bank_bist_clear <= stage_clear;
      bank_inject_valid <= stage_inject_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    stage_write <= bist_write;
    stage_addr <= bist_addr;
    stage_value <= bist_value;
    stage_inject_entry <= inject_entry;
    stage_inject_plru <= inject_plru;
    bank_bist_write <= stage_write;
    bank_bist_addr <= stage_addr;
    bank_bist_value <= stage_value;
    bank_inject_entry <= stage_inject_entry;
    bank_inject_plru <= stage_inject_plru;
  end

  // status from the bank
  always_ff @(posedge clk) begin
    if (core_reset) begin
      init_done <= 1'b0;
      bist_fail <= '0;
      err_ce <= 1'b0;
      err_ue <= 1'b0;
      err_plru <= 1'b0;
    end else begin
      init_done <= bank_init_done;
      bist_fail <= bank_bist_fail;
      err_ce <= bank_err_ce;
      err_ue <= bank_err_ue;
      err_plru <= bank_err_plru;
    end
  end

endmodule
