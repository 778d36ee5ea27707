// Simulation model of the 256x128 single-port SRAM macro (plain write, read holds when idle)
module fakeram_256x128 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input              clk;
  input              ce_in;
  input              we_in;
  input  [7:0]       addr_in;
  input  [127:0]     wd_in;
  output reg [127:0] rd_out;

  reg [127:0] mem [0:255];

  // stuck-at-1 read bit for MBIST runs (+stuck_entry_bit=N)
  reg [127:0] stuck_mask;
  integer     stuck_bit;

  initial begin
    stuck_mask = 128'd0;
    if ($value$plusargs("stuck_entry_bit=%d", stuck_bit))
      stuck_mask[stuck_bit] = 1'b1;
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in] | stuck_mask;
  end

endmodule
