// Write queue and macro port control of one sub-bank. Every lookup pushes
// {set, macro, do_write} at the end of its cycle 6, and the head is popped in
// every cycle without a read of this sub-bank; a pop with do_write writes the
// word to its macro. The words themselves are held in the slice of their macro,
// so they never leave the macro column: this queue only tells each slice which
// slot to load, which slot is the head and which slot to forward to the lookup
// in cycle 4, the tail ahead of the head.
module sf_bank_wq
  import sf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // read of this sub-bank in cycle 3
  input  logic                           read_c3,
  input  logic [SET_W-1:0]               read_set_c3,

  // invalidation sweep
  input  logic                           sweep_active,
  input  logic [SET_W-1:0]               sweep_addr,

  // push in cycle 6
  input  logic                           push_c6,
  input  logic                           push_write_c6,
  input  logic [SET_W-1:0]               push_set_c6,
  input  logic [3:0]                     push_word_c6,

  // head write, for error injection
  output logic                           entry_write,

  // pins of the four macros
  output logic [3:0]                     mem_ce,
  output logic [3:0]                     mem_we,
  output logic [SET_W-1:0]               mem_addr,

  // word slots in the four slices
  output logic [3:0][WQ_DEPTH-1:0]       slot_load,
  output logic                           slot_head,

  // forwarding to the lookup in cycle 4
  input  logic                           lookup_c4,
  input  logic [SET_W-1:0]               lookup_set_c4,
  output logic [3:0][WQ_DEPTH-1:0]       forward_slot_c4
);

  logic                               head;
  logic [1:0]                         count;
  logic                               push_slot;
  logic                               pop;
  logic [WQ_DEPTH-1:0][SET_W-1:0]     slot_set;
  logic [WQ_DEPTH-1:0][3:0]           slot_word;
  logic [WQ_DEPTH-1:0]                slot_write;

  // The top admits a read only while the queue stays within its two entries, so
  // a push into a full queue always meets a pop and reuses the head slot.
  assign push_slot = head ^ count[0];
  assign pop       = !read_c3 && count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 1'b0;
      count <= 2'd0;
    end else begin
      head  <= head ^ pop;
      count <= count + {1'b0, push_c6} - {1'b0, pop};
    end
  end

  // slot storage
  for (genvar slot = 0; slot < WQ_DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic [SET_W-1:0] set_q;
    logic [3:0]       word_q;
    logic             write_q;

    sf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_c6 && push_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      set_q   <= push_set_c6;
      word_q  <= push_word_c6;
      write_q <= push_write_c6;
    end

    assign slot_set[slot]   = set_q;
    assign slot_word[slot]  = word_q;
    assign slot_write[slot] = write_q;

    // only the target macro's slice keeps the word of a write
    for (genvar k = 0; k < 4; k++) begin : g_load
      assign slot_load[k][slot] = push_c6 && push_write_c6 && push_slot == 1'(slot) && push_word_c6[k];
    end
  end

  // head and tail of the two slots
  logic [SET_W-1:0] head_set;
  logic [3:0]       head_word;
  logic             head_write;
  logic [SET_W-1:0] tail_set;
  logic [3:0]       tail_word;
  logic             tail_write;

  assign head_set   = head ? slot_set[1] : slot_set[0];
  assign head_word  = head ? slot_word[1] : slot_word[0];
  assign head_write = head ? slot_write[1] : slot_write[0];
  assign tail_set   = head ? slot_set[0] : slot_set[1];
  assign tail_word  = head ? slot_word[0] : slot_word[1];
  assign tail_write = head ? slot_write[0] : slot_write[1];

  // head write
  assign entry_write = pop && head_write;

  // macro pins
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      mem_ce[k] = read_c3 || sweep_active || (entry_write && head_word[k]);
      mem_we[k] = sweep_active || (entry_write && head_word[k]);
    end
  end

  always_comb begin
    if (read_c3) begin
      mem_addr = read_set_c3;
    end else if (sweep_active) begin
      mem_addr = sweep_addr;
    end else begin
      mem_addr = head_set;
    end
  end

  // head slot for the slices
  assign slot_head = head;

  // forwarding, tail first
  logic head_match;
  logic tail_match;

  assign head_match = lookup_c4 && count != 2'd0 && head_write && head_set == lookup_set_c4;
  assign tail_match = lookup_c4 && count == 2'd2 && tail_write && tail_set == lookup_set_c4;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      forward_slot_c4[k] = '0;
      if (tail_match && tail_word[k]) begin
        forward_slot_c4[k][!head] = 1'b1;
      end else if (head_match && head_word[k]) begin
        forward_slot_c4[k][head] = 1'b1;
      end
    end
  end

endmodule
