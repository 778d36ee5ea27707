// PLRU macro wrapper: MBIST takes the macro pins while bist_mode is high and
// compares each read in the cycle its data comes out, setting a sticky fail
// bit. The macro has 128 rows, so MBIST operations at addresses 128 to 255 are
// neither applied nor compared.
module sf_plru_ram (
  input  logic        clk,
  input  logic        rst_n,

  // functional port
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // MBIST
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_apply;
  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        compare_q;
  logic        expect_q;

  assign bist_apply = bist_valid && !bist_addr[7];

  // pin multiplexer
  always_comb begin
    if (bist_mode) begin
      macro_ren   = bist_apply && !bist_write;
      macro_wen   = bist_apply && bist_write;
      macro_raddr = bist_addr[6:0];
      macro_waddr = bist_addr[6:0];
      macro_wdata = {64{bist_value}};
      macro_wmask = '1;
    end else begin
      macro_ren   = ren;
      macro_wen   = wen;
      macro_raddr = raddr;
      macro_waddr = waddr;
      macro_wdata = wdata;
      macro_wmask = wmask;
    end
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .wen_in    (macro_wen),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rdata_out (rdata)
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
      compare_q <= bist_mode && bist_apply && !bist_write;
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (compare_q && rdata != {64{expect_q}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
