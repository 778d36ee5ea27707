// Request port register with its registered ready and bank
module sf_req_port
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             ready_next,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,

  output logic             port_valid,
  output logic [REQ_W-1:0] port_data,
  output logic [1:0]       port_bank
);

  logic accept;

  assign accept = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      req_ready <= ready_next;
      port_valid <= accept;
    end
  end

  // The bank hash is done on the way in, so that cycle 1 starts with the bank.
  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= req_data;
      port_bank <= bank_of(req_line_addr(req_data));
    end
  end

endmodule
