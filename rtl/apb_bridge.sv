// APB bridge

module apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  // A transfer starts in its setup phase, so the enable phase needs no decoding
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND
  } apb_state_t;

  apb_state_t  state;
  logic        request;
  logic        ack_apb;
  logic        core_reset_apb;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  logic        request_core;
  logic        ack;
  logic        perform;
  logic [31:0] ack_rdata;
  logic        ack_error;

  // Bring the core side into the APB domain
  bit_sync #(.WIDTH(1)) u_sync_ack (
    .clk(apb_pclk),
    .d(ack),
    .q(ack_apb)
  );

  bit_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk(apb_pclk),
    .d(rst),
    .q(core_reset_apb)
  );

  // Run the APB side of the handshake
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      state <= IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (apb_psel && core_reset_apb) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            state <= RESPOND;
          end else if (apb_psel && !ack_apb) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_apb) begin
            apb_prdata <= ack_rdata;
            apb_pslverr <= ack_error;
            apb_pready <= 1'b1;
            request <= 1'b0;
            state <= RESPOND;
          end else if (core_reset_apb) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b1;
            apb_pready <= 1'b1;
            request <= 1'b0;
            state <= RESPOND;
          end
        end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the transfer for the core
  always_ff @(posedge apb_pclk) begin
    if (state == IDLE && apb_psel && !ack_apb) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // Bring the request into the core domain
  bit_sync #(.WIDTH(1)) u_sync_request (
    .clk(clk),
    .d(request),
    .q(request_core)
  );

  // Perform the access once per request
  assign perform = request_core && !ack && !rst;
  assign reg_access = perform;
  assign reg_write = held_write;
  assign reg_addr = held_addr;
  assign reg_wdata = held_wdata;

  // Keep an acknowledge through a core reset until the request falls, so that a read done just before the
  // reset still completes with its data.
  always_ff @(posedge clk) begin
    if (perform) begin
      ack <= 1'b1;
    end else if (!request_core) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      ack_rdata <= reg_error ? '0 : reg_rdata;
      ack_error <= reg_error;
    end
  end

endmodule
