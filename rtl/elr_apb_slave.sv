// APB3 slave that hands each access to the core by request and acknowledge.
module elr_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic        apb_reset_n,      // synchronized presetn

  // APB3
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,      // the state tells a transfer in progress
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,        // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE HANDSHAKE
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,  // word address
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        core_running      // core out of reset, synchronized to pclk
);

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_WAIT,
    SLAVE_END
  } slave_state_t;

  slave_state_t state;
  logic acknowledge_seen;
  logic start;
  logic holding_clk;
  logic transfer_clk;

  // RESET AND ACKNOWLEDGE
  elr_reset_sync u_reset_sync (
    .clk      (pclk),
    .rst_in_n (presetn),
    .scan_mode(scan_mode),
    .rst_out_n(apb_reset_n)
  );

  // The acknowledge reads as high from reset, so a request is raised only
  // after the core's acknowledge has really been seen low.
  elr_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(apb_reset_n),
    .in   (acknowledge),
    .out  (acknowledge_seen)
  );

  // A transfer starts on a setup phase, or on an access phase whose setup
  // phase fell in the reset.
  assign start = apb_psel && (state == SLAVE_IDLE);

  // HOLDING REGISTERS
  elr_clock_gate u_holding_gate (
    .clk      (pclk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr[15:2];
    request_data <= apb_pwdata;
  end

  // TRANSFER CONTROL
  // The reset leaves the slave in SLAVE_END, so the holding registers never
  // load in the reset while the core may still take the last request. The
  // registers hold while the slave is idle and unselected, and their gate is
  // open in reset, so that a simulation which starts in reset also clears
  // them.
  elr_clock_gate u_transfer_gate (
    .clk      (pclk),
    .enable   (apb_psel || state != SLAVE_IDLE || !apb_reset_n),
    .scan_en  (scan_en),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      state <= SLAVE_END;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        // The gate passes an edge in this state only with apb_psel, which
        // starts a transfer.
        SLAVE_IDLE: begin
          if (!core_running) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= SLAVE_END;
          end else begin
            request <= !acknowledge_seen;
            state <= SLAVE_WAIT;
          end
        end

        SLAVE_WAIT: begin
          if (!core_running) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= SLAVE_END;
          end else if (request && acknowledge_seen) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
            state <= SLAVE_END;
          end else if (!request && !acknowledge_seen) begin
            request <= 1'b1;
          end
        end

        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= SLAVE_IDLE;
        end
      endcase
    end
  end

endmodule
