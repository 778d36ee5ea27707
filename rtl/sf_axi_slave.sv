// AXI4-Lite slave: one access at a time, passed to the core by a four-phase
// level handshake on acc_req and acc_ack. The core clock is synchronous to
// axi_clk, so the handshake signals are sampled directly. A write needs AW and
// W together and a full strobe. If the core closes while we wait for acc_ack,
// the access ends with SLVERR.
module sf_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_close,
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:2] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_WAIT_ACK,
    AXI_RESPOND
  } axi_state_t;

  axi_state_t state;
  logic       accept_open;
  logic       accept_write;
  logic       accept_read;
  logic       response_taken;
  logic [1:0] response;

  // We do not wait for acc_ack to fall before the next access. acc_ack
  // follows acc_req one core cycle later, and a new acc_req rises at least
  // two axi_clk cycles after the old one fell, also after a cut or AXI reset.
  assign accept_open = (state == AXI_IDLE)
                    && !s_axi_awready
                    && !s_axi_arready
                    && !core_close;

  assign accept_write = accept_open && s_axi_awvalid && s_axi_wvalid;
  assign accept_read = accept_open && !(s_axi_awvalid && s_axi_wvalid) && s_axi_arvalid;

  assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  // control
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state <= AXI_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      acc_req <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else begin
      s_axi_awready <= accept_write;
      s_axi_wready <= accept_write;
      s_axi_arready <= accept_read;

      case (state)
        AXI_IDLE: begin
          if (s_axi_awready && (s_axi_wstrb != 4'hF)) begin
            s_axi_bvalid <= 1'b1;
            response <= RESP_SLVERR;
            state <= AXI_RESPOND;
          end else if (s_axi_awready || s_axi_arready) begin
            acc_req <= 1'b1;
            state <= AXI_WAIT_ACK;
          end
        end

        AXI_WAIT_ACK: begin
          if (acc_ack || core_close) begin
            acc_req <= 1'b0;
            s_axi_bvalid <= acc_write;
            s_axi_rvalid <= !acc_write;
            response <= (acc_ack && !acc_error) ? RESP_OKAY : RESP_SLVERR;
            s_axi_rdata <= acc_ack ? acc_rdata : '0;
            state <= AXI_RESPOND;
          end
        end

        // response
        default: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= AXI_IDLE;
          end
        end
      endcase
    end
  end

  // access capture
  always_ff @(posedge axi_clk) begin
    if (s_axi_awready) begin
      acc_write <= 1'b1;
      acc_addr <= s_axi_awaddr[11:2];
      acc_wdata <= s_axi_wdata;
    end else if (s_axi_arready) begin
      acc_write <= 1'b0;
      acc_addr <= s_axi_araddr[11:2];
    end
  end

  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

endmodule
