// Timberline-SF shared sizes, formats and helper functions
package sf_pkg;

  // sizes
  localparam int NUM_BANKS        = 4;
  localparam int RSP_BUF_DEPTH    = 8;
  localparam int RSP_CREDITS      = 8;
  localparam int READY_FREE_MIN   = 6;
  localparam int WQ_DEPTH         = 2;
  localparam int RESET_STAGES     = 3;
  localparam int BANK_SCAN_CHAINS = 10;
  localparam int TOP_SCAN_CHAINS  = 63;

  // identification
  localparam logic [31:0] IDCODE = 32'h1534_6001;
  localparam logic [31:0] SF_ID  = 32'h5346_0100;

  // field widths
  localparam int ADDR_W   = 42;
  localparam int TAG_W    = 31;
  localparam int SET_W    = 8;
  localparam int OP_W     = 4;
  localparam int TXN_W    = 8;
  localparam int CORE_W   = 6;
  localparam int PAIRS    = 24;
  localparam int ENTRY_W  = 64;
  localparam int DATA_W   = 57;
  localparam int REQ_W    = 60;
  localparam int RSP_W    = 112;

  // opcodes
  localparam logic [3:0] OP_LOOKUP      = 4'd0;
  localparam logic [3:0] OP_READ_SHARED = 4'd1;
  localparam logic [3:0] OP_READ_UNIQUE = 4'd2;
  localparam logic [3:0] OP_EVICT       = 4'd3;
  localparam logic [3:0] OP_INVALIDATE  = 4'd4;

  // entry states
  localparam logic [1:0] ST_I = 2'b00;
  localparam logic [1:0] ST_S = 2'b01;
  localparam logic [1:0] ST_E = 2'b10;

  // response status
  localparam logic [1:0] STATUS_OK      = 2'b00;
  localparam logic [1:0] STATUS_UE      = 2'b01;
  localparam logic [1:0] STATUS_ILLEGAL = 2'b10;

  // request fields
  function automatic logic [ADDR_W-1:0] req_line_addr(input logic [REQ_W-1:0] req);
    return req[41:0];
  endfunction

  function automatic logic [OP_W-1:0] req_opcode(input logic [REQ_W-1:0] req);
    return req[45:42];
  endfunction

  function automatic logic [TXN_W-1:0] req_txn_id(input logic [REQ_W-1:0] req);
    return req[53:46];
  endfunction

  function automatic logic [CORE_W-1:0] req_core_id(input logic [REQ_W-1:0] req);
    return req[59:54];
  endfunction

  // bank hash: address bits 10:9 folded with the tag in two-bit groups
  function automatic logic [1:0] tag_fold(input logic [TAG_W-1:0] tag);
    logic [31:0] padded;
    logic [1:0]  fold;
    padded = {1'b0, tag};
    fold = 2'b00;
    for (int group = 0; group < 16; group++) begin
      fold = fold ^ padded[2*group +: 2];
    end
    return fold;
  endfunction

  function automatic logic [1:0] bank_of(input logic [ADDR_W-1:0] line_addr);
    return line_addr[10:9] ^ tag_fold(line_addr[41:11]);
  endfunction

  // request classes
  function automatic logic is_legal(input logic [OP_W-1:0] opcode, input logic [CORE_W-1:0] core_id);
    return (opcode <= OP_INVALIDATE) && (core_id <= 6'd47);
  endfunction

  function automatic logic is_write_type(input logic [OP_W-1:0] opcode, input logic [CORE_W-1:0] core_id);
    return is_legal(opcode, core_id) && (opcode != OP_LOOKUP);
  endfunction

endpackage
