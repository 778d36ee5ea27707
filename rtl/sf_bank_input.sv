// Bank input registers and pending error injections. An injection request is
// held until it is applied: the entry flip goes to the next queue pop that
// writes a macro (sub-bank 0 first when both write), and the parity flip goes
// to the next PLRU write of a lookup.
module sf_bank_input
  import sf_pkg::SET_W, sf_pkg::TAG_W, sf_pkg::OP_W, sf_pkg::TXN_W, sf_pkg::CORE_W;
(
  input  logic              clk,
  input  logic              rst_n,

  // request port
  input  logic              req_valid,
  input  logic              req_sub,
  input  logic [SET_W-1:0]  req_set,
  input  logic [TAG_W-1:0]  req_tag,
  input  logic [OP_W-1:0]   req_opcode,
  input  logic [TXN_W-1:0]  req_txn_id,
  input  logic [CORE_W-1:0] req_core_id,

  // injection port
  input  logic              cfg_inject_valid,
  input  logic [1:0]        cfg_inject_entry,
  input  logic              cfg_inject_plru,

  // request in cycle 3
  output logic              valid_c3,
  output logic              sub_c3,
  output logic [SET_W-1:0]  set_c3,
  output logic [TAG_W-1:0]  tag_c3,
  output logic [OP_W-1:0]   opcode_c3,
  output logic [TXN_W-1:0]  txn_id_c3,
  output logic [CORE_W-1:0] core_id_c3,

  // injection into macro writes
  input  logic [1:0]        entry_write,
  output logic [1:0][1:0]   entry_flip,
  input  logic              plru_write,
  output logic              plru_flip
);

  logic       inject_valid_q;
  logic [1:0] inject_entry_q;
  logic       inject_plru_q;
  logic [1:0] pending_entry;
  logic       pending_plru;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_c3 <= 1'b0;
    end else begin
      valid_c3 <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    sub_c3     <= req_sub;
    set_c3     <= req_set;
    tag_c3     <= req_tag;
    opcode_c3  <= req_opcode;
    txn_id_c3  <= req_txn_id;
    core_id_c3 <= req_core_id;
  end

  // injection register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid_q <= 1'b0;
    end else begin
      inject_valid_q <= cfg_inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    inject_entry_q <= cfg_inject_entry;
    inject_plru_q  <= cfg_inject_plru;
  end

  // apply to sub-bank 0 first
  assign entry_flip[0] = entry_write[0] ? pending_entry : 2'b00;
  assign entry_flip[1] = (entry_write[1] && !entry_write[0]) ? pending_entry : 2'b00;
  assign plru_flip     = plru_write && pending_plru;

  // pending injections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_entry <= 2'b00;
      pending_plru  <= 1'b0;
    end else begin
      pending_entry <= ((entry_write != 2'b00) ? 2'b00 : pending_entry) | (inject_valid_q ? inject_entry_q : 2'b00);
      pending_plru  <= (pending_plru && !plru_write) || (inject_valid_q && inject_plru_q);
    end
  end

endmodule
