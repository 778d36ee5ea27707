// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST data registers. The
// controller runs on the rising edge of tap_tck, while the instruction, the
// run bit and TDO change on the falling edge as the standard asks. The TAP is
// kept off the scan chains, so it alone uses an asynchronous reset (tap_trst_n).
// MBIST status comes from the core domain and passes one synchroniser per bit.
module sf_tap
  import sf_pkg::*;
(
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,
  output logic        mbist_run,
  input  logic [59:0] mbist_status
);

  // state codes as in the standard's example controller
  localparam logic [3:0] TAP_EXIT2_DR   = 4'h0;
  localparam logic [3:0] TAP_EXIT1_DR   = 4'h1;
  localparam logic [3:0] TAP_SHIFT_DR   = 4'h2;
  localparam logic [3:0] TAP_PAUSE_DR   = 4'h3;
  localparam logic [3:0] TAP_SELECT_IR  = 4'h4;
  localparam logic [3:0] TAP_UPDATE_DR  = 4'h5;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'h6;
  localparam logic [3:0] TAP_SELECT_DR  = 4'h7;
  localparam logic [3:0] TAP_EXIT2_IR   = 4'h8;
  localparam logic [3:0] TAP_EXIT1_IR   = 4'h9;
  localparam logic [3:0] TAP_SHIFT_IR   = 4'hA;
  localparam logic [3:0] TAP_PAUSE_IR   = 4'hB;
  localparam logic [3:0] TAP_IDLE       = 4'hC;
  localparam logic [3:0] TAP_UPDATE_IR  = 4'hD;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'hE;
  localparam logic [3:0] TAP_RESET      = 4'hF;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0101;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [59:0] dr_shift;
  logic [59:0] dr_shifted;
  logic [59:0] dr_capture;
  logic [59:0] status_sync;

  // status from the core domain
  sf_sync #(
    .WIDTH(60)
  ) u_status_sync (
    .clk(tap_tck),
    .d  (mbist_status),
    .q  (status_sync)
  );

  // state machine
  always_comb begin
    case (state)
      TAP_RESET:      state_next = tap_tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       state_next = tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  state_next = tap_tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: state_next = tap_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   state_next = tap_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   state_next = tap_tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   state_next = tap_tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   state_next = tap_tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  state_next = tap_tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  state_next = tap_tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: state_next = tap_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   state_next = tap_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   state_next = tap_tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   state_next = tap_tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   state_next = tap_tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        state_next = tap_tms ? TAP_SELECT_DR : TAP_IDLE;  // Update-IR
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TAP_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction shift register
  always_ff @(posedge tap_tck) begin
    if (state == TAP_CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == TAP_SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  // data registers
  always_comb begin
    case (ir)
      IR_IDCODE:       dr_capture = {28'd0, IDCODE};
      IR_MBIST_CTRL:   dr_capture = {59'd0, mbist_run};
      IR_MBIST_STATUS: dr_capture = status_sync;
      default:         dr_capture = '0;
    endcase
  end

  // TDI enters at the top bit of the selected register
  always_comb begin
    dr_shifted = {tap_tdi, dr_shift[59:1]};
    if (ir == IR_IDCODE) begin
      dr_shifted[31] = tap_tdi;
    end else if (ir != IR_MBIST_STATUS) begin
      dr_shifted[0] = tap_tdi;
    end
  end

  always_ff @(posedge tap_tck) begin
    if (state == TAP_CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == TAP_SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // falling-edge updates
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      ir <= IR_IDCODE;
      mbist_run <= 1'b0;
      tap_tdo <= 1'b0;
      tap_tdo_en <= 1'b0;
    end else begin
      if (state == TAP_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == TAP_UPDATE_IR) begin
        ir <= ir_shift;
      end

      if (state == TAP_RESET) begin
        mbist_run <= 1'b0;
      end else if ((state == TAP_UPDATE_DR) && (ir == IR_MBIST_CTRL)) begin
        mbist_run <= dr_shift[0];
      end

      if (state == TAP_SHIFT_IR) begin
        tap_tdo <= ir_shift[0];
      end else if (state == TAP_SHIFT_DR) begin
        tap_tdo <= dr_shift[0];
      end

      tap_tdo_en <= (state == TAP_SHIFT_IR) || (state == TAP_SHIFT_DR);
    end
  end

endmodule
