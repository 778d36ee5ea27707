// SEC-DED (64,57) encoder of one entry
module sf_secded_encode
  import sf_pkg::*;
(
  input  logic [DATA_W-1:0]  data,
  output logic [ENTRY_W-1:0] codeword
);

  // Data bit i sits at the i-th codeword position (1..63) that is not a power
  // of two, and check bit j covers every position with bit j set.
  function automatic logic [DATA_W-1:0] check_mask(input logic [4:0] check_bit);
    logic [DATA_W-1:0] mask;
    int index;
    mask = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = position[check_bit];
        index++;
      end
    end
    return mask;
  endfunction

  logic [5:0] check;

  for (genvar j = 0; j < 6; j++) begin : g_check
    localparam logic [DATA_W-1:0] MASK = check_mask(5'(j));
    assign check[j] = ^(data & MASK);
  end

  // overall parity over data and check bits
  assign codeword = {^{check, data}, check, data};

endmodule
