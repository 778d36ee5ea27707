// Invalidation sweep after reset: one set of every macro per cycle, then init done
module sf_bank_sweep
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             sweep_active,
  output logic [SET_W-1:0] sweep_addr,
  output logic             init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_addr   <= '0;
      init_done    <= 1'b0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (sweep_addr == '1) begin
        sweep_active <= 1'b0;
        init_done    <= 1'b1;
      end
    end
  end

endmodule
