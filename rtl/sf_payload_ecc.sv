// Hamming (23,18) code of one replay payload half
package sf_payload_ecc;

  localparam int PAYLOAD_W = 18;
  localparam int CHECK_W   = 5;
  localparam int CODE_W    = PAYLOAD_W + CHECK_W;

  // codeword position of each payload bit, listed from bit 17 down to bit 0
  localparam logic [PAYLOAD_W*CHECK_W-1:0] DATA_POSITION = {
    5'd23, 5'd22, 5'd21, 5'd20, 5'd19, 5'd18, 5'd17, 5'd15, 5'd14,
    5'd13, 5'd12, 5'd11, 5'd10, 5'd9,  5'd7,  5'd6,  5'd5,  5'd3
  };

  function automatic logic [CHECK_W-1:0] payload_check(input logic [PAYLOAD_W-1:0] data);
    logic [CHECK_W-1:0] check;
    check = '0;
    for (int index = 0; index < PAYLOAD_W; index++) begin
      for (int bit_index = 0; bit_index < CHECK_W; bit_index++) begin
        if (DATA_POSITION[CHECK_W * index + bit_index]) begin
          check[bit_index] = check[bit_index] ^ data[index];
        end
      end
    end
    return check;
  endfunction

  // stored layout: payload in [17:0], check bits in [22:18]
  function automatic logic [CODE_W-1:0] payload_encode(input logic [PAYLOAD_W-1:0] data);
    return {payload_check(data), data};
  endfunction

  function automatic logic [CHECK_W-1:0] payload_syndrome(input logic [CODE_W-1:0] code);
    return payload_check(code[PAYLOAD_W-1:0]) ^ code[CODE_W-1:PAYLOAD_W];
  endfunction

  // A syndrome that names a check bit or a position above 23 leaves the payload as it is.
  function automatic logic [PAYLOAD_W-1:0] payload_correct(input logic [PAYLOAD_W-1:0] data,
                                                           input logic [CHECK_W-1:0]   syndrome);
    logic [PAYLOAD_W-1:0] corrected;
    corrected = data;
    for (int index = 0; index < PAYLOAD_W; index++) begin
      if (syndrome == DATA_POSITION[CHECK_W * index +: CHECK_W]) begin
        corrected[index] = !data[index];
      end
    end
    return corrected;
  endfunction

endpackage
