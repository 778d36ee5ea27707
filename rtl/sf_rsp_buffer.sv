// Response arrival register and 8-entry response buffer of one bank
module sf_rsp_buffer
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic             rsp_valid,
  input  logic [RSP_W-1:0] rsp_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [RSP_W-1:0] head_data,
  output logic [3:0]       level
);

  localparam int POINTER_W = $clog2(RSP_BUF_DEPTH);

  logic                                arrival_valid;
  logic [RSP_W-1:0]                    arrival_data;
  logic [POINTER_W-1:0]                write_pointer;
  logic [POINTER_W-1:0]                read_pointer;
  logic [RSP_BUF_DEPTH-1:0][RSP_W-1:0] entry_data;

  // arrival register
  // It catches the bank output directly, with nothing in between, because the
  // outer banks reach it across the inner partitions.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= rsp_data;
  end

  // buffer entries
  // The scheduler's response slots keep the buffer from overflowing.
  for (genvar entry = 0; entry < RSP_BUF_DEPTH; entry++) begin : g_entry
    logic             gated_clk;
    logic [RSP_W-1:0] data;

    sf_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (arrival_valid && (write_pointer == POINTER_W'(entry))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= arrival_data;
    end

    assign entry_data[entry] = data;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(arrival_valid);
      read_pointer <= read_pointer + POINTER_W'(pop);
      level <= level + 4'(arrival_valid) - 4'(pop);
    end
  end

  assign head_valid = (level != 4'd0);
  assign head_data = entry_data[read_pointer];

endmodule
