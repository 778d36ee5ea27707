// MBIST interface input register of the bank
module sf_bank_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       bist_valid,
  input  logic       bist_write,
  input  logic [7:0] bist_addr,
  input  logic       bist_value,
  input  logic       bist_clear,
  output logic       mode_q,
  output logic       valid_q,
  output logic       write_q,
  output logic [7:0] addr_q,
  output logic       value_q,
  output logic       clear_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q  <= 1'b0;
      valid_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      mode_q  <= bist_mode;
      valid_q <= bist_valid;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= bist_write;
    addr_q  <= bist_addr;
    value_q <= bist_value;
  end

endmodule
