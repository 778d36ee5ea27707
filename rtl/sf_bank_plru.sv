// Tree PLRU state of both sub-banks, one byte per set. A lookup reads its byte
// in cycle 3. Cycle 4 checks parity (a bad byte counts and reads as zero) and
// takes newer bytes written by the lookups now in cycles 6 and 7; cycle 5 takes
// the byte of the lookup now in cycle 6, gives the tree victim and touches the
// target way. READ_SHARED and READ_UNIQUE write the touched byte in cycle 6.
module sf_bank_plru
  import sf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // read in cycle 3
  input  logic             read_c3,
  input  logic             read_sub_c3,
  input  logic [6:0]       read_row_c3,

  // invalidation sweep
  input  logic             sweep_active,
  input  logic [SET_W-1:0] sweep_addr,

  // lookup in cycle 4
  input  logic             sub_c4,
  input  logic [SET_W-1:0] set_c4,

  // lookup in cycle 5
  input  logic             forward_c5,
  input  logic             write_c5,
  input  logic             sub_c5,
  input  logic [SET_W-1:0] set_c5,
  input  logic [7:0]       target_c5,
  output logic [7:0]       victim_c5,
  output logic             parity_error_c5,

  // error injection
  input  logic             inject_flip,
  output logic             plru_write,

  // MBIST
  input  logic             bist_mode,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_value,
  input  logic             bist_clear,
  output logic [1:0]       bist_fail
);

  logic             write_c6;
  logic             sub_c6;
  logic [SET_W-1:0] set_c6;
  logic [6:0]       bits_c6;
  logic             write_c7;
  logic             sub_c7;
  logic [SET_W-1:0] set_c7;
  logic [6:0]       bits_c7;

  // macros
  logic [7:0]       write_byte;
  logic [1:0][63:0] rdata;

  assign write_byte = {^bits_c6 ^ inject_flip, bits_c6};
  assign plru_write = write_c6;

  for (genvar sub = 0; sub < 2; sub++) begin : g_ram
    logic        ren;
    logic        wen;
    logic [6:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    assign ren = read_c3 && read_sub_c3 == 1'(sub);

    always_comb begin
      if (sweep_active) begin
        wen   = !sweep_addr[7];
        waddr = sweep_addr[6:0];
        wdata = '0;
        wmask = '1;
      end else begin
        wen   = write_c6 && sub_c6 == 1'(sub);
        waddr = set_c6[7:1];
        wdata = {24'd0, write_byte, 24'd0, write_byte};
        wmask = set_c6[0] ? {24'd0, 8'hFF, 32'd0} : {56'd0, 8'hFF};
      end
    end

    sf_plru_ram u_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .ren        (ren),
      .raddr      (read_row_c3),
      .rdata      (rdata[sub]),
      .wen        (wen),
      .waddr      (waddr),
      .wdata      (wdata),
      .wmask      (wmask),
      .bist_mode  (bist_mode),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_value (bist_value),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[sub])
    );
  end

  // cycle 4: parity check and forwarding from cycles 6 and 7
  logic [7:0] read_byte;
  logic       forward_c6;
  logic       forward_c7;
  logic [6:0] bits_c5;
  logic       bad_c5;

  // the other six bytes of each row are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_row;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_row   = rdata[sub_c4];
  assign read_byte  = set_c4[0] ? read_row[39:32] : read_row[7:0];
  assign forward_c6 = write_c6 && sub_c6 == sub_c4 && set_c6 == set_c4;
  assign forward_c7 = write_c7 && sub_c7 == sub_c4 && set_c7 == set_c4;

  always_ff @(posedge clk) begin
    if (forward_c6) begin
      bits_c5 <= bits_c6;
    end else if (forward_c7) begin
      bits_c5 <= bits_c7;
    end else if (^read_byte) begin
      bits_c5 <= 7'd0;
    end else begin
      bits_c5 <= read_byte[6:0];
    end
    bad_c5 <= !forward_c6 && !forward_c7 && ^read_byte;
  end

  // cycle 5: forwarding from cycle 6, victim and touch
  logic       forward_now;
  logic [6:0] bits;
  logic [2:0] victim_way;
  logic [2:0] target_way;
  logic [6:0] touched;

  assign forward_now     = forward_c5 && write_c6;
  assign bits            = forward_now ? bits_c6 : bits_c5;
  assign parity_error_c5 = bad_c5 && !forward_now;

  assign victim_way[2] = bits[0];
  assign victim_way[1] = victim_way[2] ? bits[2] : bits[1];
  assign victim_way[0] = bits[3 + {1'b0, victim_way[2:1]}];

  always_comb begin
    victim_c5 = 8'd0;
    victim_c5[victim_way] = 1'b1;
  end

  always_comb begin
    target_way = 3'd0;
    for (int way = 0; way < 8; way++) begin
      if (target_c5[way]) begin
        target_way = target_way | 3'(way);
      end
    end
  end

  // every node on the target's path points away from it
  always_comb begin
    touched    = bits;
    touched[0] = !target_way[2];
    touched[1 + {1'b0, target_way[2]}] = !target_way[1];
    touched[3 + {1'b0, target_way[2:1]}] = !target_way[0];
  end

  // cycles 6 and 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_c6 <= 1'b0;
      write_c7 <= 1'b0;
    end else begin
      write_c6 <= write_c5;
      write_c7 <= write_c6;
    end
  end

  always_ff @(posedge clk) begin
    sub_c6  <= sub_c5;
    set_c6  <= set_c5;
    bits_c6 <= touched;
    sub_c7  <= sub_c6;
    set_c7  <= set_c6;
    bits_c7 <= bits_c6;
  end

endmodule
