// Simulation model of the 32x46 1R1W register file macro with bit mask (read returns old data on a same-edge write)
module fakeregfile_32x46 (rclk, wclk, ren_in, wen_in, raddr_in, waddr_in, wdata_in, wmask_in, rdata_out);
  input             rclk;
  input             wclk;
  input             ren_in;
  input             wen_in;
  input  [4:0]      raddr_in;
  input  [4:0]      waddr_in;
  input  [45:0]     wdata_in;
  input  [45:0]     wmask_in;
  output reg [45:0] rdata_out;

  reg [45:0] mem [0:31];

  // stuck-at-1 read bit for MBIST runs (+stuck_payload_bit=N)
  reg [45:0] stuck_mask;
  integer    stuck_bit;

  initial begin
    stuck_mask = 46'd0;
    if ($value$plusargs("stuck_payload_bit=%d", stuck_bit))
      stuck_mask[stuck_bit] = 1'b1;
  end

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in] | stuck_mask;

endmodule
