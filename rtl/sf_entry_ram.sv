// Entry macro wrapper: MBIST takes the macro pins while bist_mode is high, and
// a read is compared against the background value in the cycle its data comes
// out. A mismatch sets the sticky fail bit, which only bist_clear or reset clears.
module sf_entry_ram (
  input  logic         clk,
  input  logic         rst_n,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // MBIST
  input  logic         bist_mode,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_value,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic         compare_q;
  logic         expect_q;

  // pin multiplexer
  always_comb begin
    if (bist_mode) begin
      macro_ce    = bist_valid;
      macro_we    = bist_write;
      macro_addr  = bist_addr;
      macro_wdata = {128{bist_value}};
    end else begin
      macro_ce    = ce;
      macro_we    = we;
      macro_addr  = addr;
      macro_wdata = wdata;
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // read compare
  always_ff @(posedge clk) begin
    expect_q <= bist_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      compare_q <= bist_mode && bist_valid && !bist_write;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_q && rdata != {128{expect_q}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
