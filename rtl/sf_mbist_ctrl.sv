// MBIST controller for all macros at once, started and stopped by the TAP's
// run bit. A rising edge of run closes the request ports and waits until the
// block has drained, then switches the wrappers to BIST, clears the sticky
// fail bits and runs March C- over addresses 0 to 255, one operation per
// cycle. After the run ends or is stopped, the ports stay closed until a
// core reset.
module sf_mbist_ctrl (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_mode,
  input  logic        mbist_run,
  input  logic        drained,
  input  logic [39:0] bank_bist_fail,
  input  logic        payload_bist_fail,
  output logic        mbist_close,
  output logic        mbist_busy,
  output logic        mbist_closed,
  output logic [59:0] mbist_status,
  output logic        bist_mode,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_value,
  output logic        bist_clear
);

  // Requests accepted just before the close can take a few cycles to show up
  // in drained, so we ignore drained for the first cycles after the close.
  localparam logic [7:0] DRAIN_CYCLES  = 8'd8;
  localparam logic [7:0] SETTLE_CYCLES = 8'd4;
  localparam logic [7:0] FLUSH_CYCLES  = 8'd8;
  localparam logic [2:0] LAST_ELEMENT  = 3'd5;

  typedef enum logic [2:0] {
    MB_IDLE,
    MB_DRAIN,
    MB_SETTLE,
    MB_MARCH,
    MB_FLUSH
  } mbist_phase_t;

  mbist_phase_t phase;
  logic         run_sync;
  logic         run_last;
  logic         run_rise;
  logic         run_fall;
  logic [2:0]   element;
  logic [7:0]   step;
  logic         second;
  logic         done;
  logic         fail;
  logic [40:0]  fail_map;
  logic [15:0]  cycles;

  logic         two_ops;
  logic         down;
  logic         first_value;
  logic         op_write;
  logic         op_value;
  logic [7:0]   op_addr;

  // run bit into the core domain
  sf_sync #(
    .WIDTH(1)
  ) u_run_sync (
    .clk(clk),
    .d  (mbist_run),
    .q  (run_sync)
  );

  // The edge register follows the run bit in scan mode too, and scan_mode
  // masks the edges after it. A run bit that is already high when scan mode
  // ends is then no edge and starts no run.
  assign run_rise = run_sync && !run_last && !scan_mode;
  assign run_fall = !run_sync && run_last && !scan_mode;

  // March C- elements
  //   0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign first_value = (element == 3'd2) || (element == 3'd4);
  assign op_write = second || (element == 3'd0);
  assign op_value = first_value ^ second;
  assign op_addr = down ? ~step : step;

  // sequencer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= MB_IDLE;
      run_last <= 1'b1;
      element <= 3'd0;
      step <= 8'd0;
      second <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_close <= 1'b0;
      mbist_closed <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
      cycles <= '0;
      bist_mode <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_value <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      run_last <= run_sync;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;

      if (mbist_busy && (cycles != 16'hFFFF)) begin
        cycles <= cycles + 16'd1;
      end

      if ((phase == MB_MARCH) || (phase == MB_FLUSH)) begin
        fail_map <= {payload_bist_fail, bank_bist_fail};
      end

      if ((phase != MB_IDLE) && run_fall) begin
        phase <= MB_IDLE;
        mbist_busy <= 1'b0;
        mbist_closed <= 1'b1;
        bist_mode <= 1'b0;
      end else begin
        case (phase)
          MB_IDLE: begin
            if (run_rise) begin
              phase <= MB_DRAIN;
              element <= 3'd0;
              step <= 8'd0;
              second <= 1'b0;
              mbist_busy <= 1'b1;
              mbist_close <= 1'b1;
              done <= 1'b0;
              fail <= 1'b0;
              fail_map <= '0;
              cycles <= '0;
            end
          end

          MB_DRAIN: begin
            if (step != DRAIN_CYCLES - 8'd1) begin
              step <= step + 8'd1;
            end else if (drained) begin
              phase <= MB_SETTLE;
              step <= 8'd0;
              bist_mode <= 1'b1;
            end
          end

          MB_SETTLE: begin
            if (step != SETTLE_CYCLES - 8'd1) begin
              step <= step + 8'd1;
            end else begin
              phase <= MB_MARCH;
              step <= 8'd0;
              bist_clear <= 1'b1;
            end
          end

          MB_MARCH: begin
            bist_valid <= 1'b1;
            bist_write <= op_write;
            bist_value <= op_value;
            bist_addr <= op_addr;
            if (two_ops && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              step <= step + 8'd1;
              if (step == 8'hFF) begin
                element <= element + 3'd1;
                if (element == LAST_ELEMENT) begin
                  phase <= MB_FLUSH;
                end
              end
            end
          end

          // The flush starts in the cycle of the last operation and ends after
          // eight more, which leaves time for the bank pipeline and the
          // registered fail bits.
          default: begin
            if (step != FLUSH_CYCLES) begin
              step <= step + 8'd1;
            end else begin
              phase <= MB_IDLE;
              mbist_busy <= 1'b0;
              mbist_closed <= 1'b1;
              done <= 1'b1;
              fail <= |{payload_bist_fail, bank_bist_fail};
              bist_mode <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  // status for the TAP
  assign mbist_status = {cycles, fail_map, fail, done, mbist_busy};

endmodule
