// Reset synchronisers and the core reset pipeline
module sf_reset_ctrl
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 axi_clk,
  input  logic                 s_axi_aresetn,
  output logic                 core_close,
  output logic                 core_reset,
  output logic [NUM_BANKS-1:0] bank_rst_n,
  output logic                 axi_reset
);

  logic core_released;
  logic axi_released;

  // core reset synchroniser
  sf_sync #(
    .WIDTH(1)
  ) u_core_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (core_released)
  );

  // core logic reset pipeline
  logic [RESET_STAGES-1:0] core_stage;

  always_ff @(posedge clk) begin
    core_stage <= {core_stage[RESET_STAGES-2:0], !core_released};
  end

  assign core_reset = core_stage[RESET_STAGES-1];

  // The ports close with the synchronised reset and reopen only once the logic
  // behind them has left reset.
  assign core_close = !core_released || core_reset;

  // Each bank gets its own copy of the pipeline so that placement can spread
  // the stages along the strip. The keep attribute stops synthesis from
  // merging the four identical copies.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [RESET_STAGES-1:0] bank_stage;

    (* keep *) always_ff @(posedge clk) begin
      bank_stage <= {bank_stage[RESET_STAGES-2:0], core_released};
    end

    assign bank_rst_n[bank] = bank_stage[RESET_STAGES-1];
  end

  // AXI reset synchroniser
  sf_sync #(
    .WIDTH(1)
  ) u_axi_sync (
    .clk(axi_clk),
    .d  (s_axi_aresetn),
    .q  (axi_released)
  );

  assign axi_reset = !axi_released;

endmodule
