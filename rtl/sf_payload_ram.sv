// Replay payload macro with its MBIST multiplexer and comparator. The bist_*
// inputs are registered once and drive the macro pins in the following cycle
// while bist_mode is set. Read data is compared against the background value
// one cycle after the macro read, and a mismatch sets the sticky fail bit.
module sf_payload_ram (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_value,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic       test_mode;
  logic       test_valid;
  logic       test_write;
  logic [7:0] test_addr;
  logic       test_value;
  logic       test_clear;
  logic       test_read_op;
  logic       test_write_op;
  logic       compare_valid;
  logic       compare_value;

  logic        macro_ren;
  logic        macro_wen;
  logic [4:0]  macro_raddr;
  logic [4:0]  macro_waddr;
  logic [45:0] macro_wdata;
  logic [45:0] macro_wmask;

  // BIST request register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      test_mode <= 1'b0;
      test_valid <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_mode <= bist_mode;
      test_valid <= bist_valid;
      test_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    test_write <= bist_write;
    test_addr <= bist_addr;
    test_value <= bist_value;
  end

  // The macro has 32 words, so operations above address 31 are dropped.
  assign test_read_op = test_mode && test_valid && !test_write && (test_addr[7:5] == 3'd0);
  assign test_write_op = test_mode && test_valid && test_write && (test_addr[7:5] == 3'd0);

  // macro pins
  always_comb begin
    if (test_mode) begin
      macro_ren = test_read_op;
      macro_raddr = test_addr[4:0];
      macro_wen = test_write_op;
      macro_waddr = test_addr[4:0];
      macro_wdata = {46{test_value}};
      macro_wmask = '1;
    end else begin
      macro_ren = read_enable;
      macro_raddr = read_addr;
      macro_wen = write_enable;
      macro_waddr = write_addr;
      macro_wdata = write_data;
      macro_wmask = write_mask;
    end
  end

  fakeregfile_32x46 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (macro_ren),
    .wen_in   (macro_wen),
    .raddr_in (macro_raddr),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in (macro_wmask),
    .rdata_out(read_data)
  );

  // compare one cycle after the read
  always_ff @(posedge clk) begin
    if (core_reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= test_read_op;
    end
  end

  always_ff @(posedge clk) begin
    compare_value <= test_value;
  end

  always_ff @(posedge clk) begin
    if (core_reset || test_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_valid && (read_data != {46{compare_value}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
