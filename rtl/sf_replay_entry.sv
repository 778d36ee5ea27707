// Replay entry fields, clocked only when the entry is allocated
module sf_replay_entry
  import sf_pkg::*;
#(
  parameter  int REPLAY_DEPTH = 32,
  localparam int INDEX_W      = $clog2(REPLAY_DEPTH)
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    allocate,

  input  logic [ADDR_W-1:0]       addr_in,
  input  logic [1:0]              bank_in,
  input  logic                    writes_in,
  input  logic [INDEX_W-1:0]      word_in,
  input  logic                    half_in,
  input  logic [INDEX_W-1:0]      previous_in,

  output logic [ADDR_W-1:0]       addr,
  output logic [1:0]              bank,
  output logic                    writes,
  output logic [INDEX_W-1:0]      word,
  output logic                    half,
  output logic [INDEX_W-1:0]      previous
);

  logic gated_clk;

  sf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (allocate),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    addr <= addr_in;
    bank <= bank_in;
    writes <= writes_in;
    word <= word_in;
    half <= half_in;
    previous <= previous_in;
  end

endmodule
