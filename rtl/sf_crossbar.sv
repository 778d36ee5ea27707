// Three-to-four crossbar and the request register of every bank
module sf_crossbar
  import sf_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset,

  input  logic [NUM_BANKS-1:0]              grant_issue,
  input  logic [NUM_BANKS-1:0]              grant_port0,
  input  logic [NUM_BANKS-1:0]              grant_port1,
  input  logic [REQ_W-3:0]                  source_issue,
  input  logic [REQ_W-3:0]                  source_port0,
  input  logic [REQ_W-3:0]                  source_port1,

  output logic [NUM_BANKS-1:0]              bank_valid,
  output logic [NUM_BANKS-1:0]              bank_sub,
  output logic [NUM_BANKS-1:0][SET_W-1:0]   bank_set,
  output logic [NUM_BANKS-1:0][TAG_W-1:0]   bank_tag,
  output logic [NUM_BANKS-1:0][OP_W-1:0]    bank_opcode,
  output logic [NUM_BANKS-1:0][TXN_W-1:0]   bank_txn_id,
  output logic [NUM_BANKS-1:0][CORE_W-1:0]  bank_core_id
);

  logic [NUM_BANKS-1:0][REQ_W-3:0] selected;

  // source select
  // A source is a request without bits 10:9, which the bank rebuilds from its number.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      selected[bank] = ({(REQ_W - 2){grant_issue[bank]}} & source_issue)
                     | ({(REQ_W - 2){grant_port0[bank]}} & source_port0)
                     | ({(REQ_W - 2){grant_port1[bank]}} & source_port1);
    end
  end

  // bank request registers
  // These drive the bank ports directly, the outer banks across the inner
  // partitions, so nothing may be added between them and the bank.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (core_reset) begin
        bank_valid[bank] <= 1'b0;
      end else begin
        bank_valid[bank] <= grant_issue[bank] || grant_port0[bank] || grant_port1[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (grant_issue[bank] || grant_port0[bank] || grant_port1[bank]) begin
        {bank_core_id[bank], bank_txn_id[bank], bank_opcode[bank], bank_tag[bank], bank_set[bank], bank_sub[bank]} <= selected[bank];
      end
    end
  end

endmodule
