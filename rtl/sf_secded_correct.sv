// SEC-DED (64,57) decoder of one entry: corrects one error, flags two
module sf_secded_correct
  import sf_pkg::*;
(
  input  logic [ENTRY_W-1:0] codeword,
  output logic [DATA_W-1:0]  data,
  output logic               single_error,
  output logic               double_error
);

  // same position map as sf_secded_encode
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

  function automatic logic [5:0] data_position(input int data_bit);
    int index;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == data_bit) begin
          return 6'(position);
        end
        index++;
      end
    end
    return 6'd0;
  endfunction

  logic [DATA_W-1:0] stored;
  logic [5:0]        syndrome;
  logic              parity;

  assign stored = codeword[DATA_W-1:0];
  assign parity = ^codeword;

  for (genvar j = 0; j < 6; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MASK = check_mask(5'(j));
    assign syndrome[j] = ^(stored & MASK) ^ codeword[DATA_W + j];
  end

  // flip the data bit whose position equals the syndrome
  for (genvar i = 0; i < DATA_W; i++) begin : g_correct
    localparam logic [5:0] POSITION = data_position(i);
    assign data[i] = stored[i] ^ (parity && syndrome == POSITION);
  end

  assign single_error = parity;
  assign double_error = !parity && syndrome != 6'd0;

endmodule
