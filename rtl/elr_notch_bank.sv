// Adaptive notch sections of both channels, one pipelined multiplier-adder a channel.
module elr_notch_bank
  import elr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 port_valid,
  input  logic [1:0][15:0]                     port_sample,
  input  logic [1:0][NOTCH_SECTIONS-1:0]       notch_enable,
  input  logic [1:0]                           notch_adapt,
  input  logic [3:0]                           notch_mu,
  input  logic [14:0]                          notch_rho,
  input  logic                                 coefficient_request,  // a write, held until done
  input  logic [2:0]                           coefficient_index,    // 4c + k
  input  logic [15:0]                          coefficient_data,
  output logic                                 coefficient_done,
  output logic [1:0][NOTCH_SECTIONS-1:0][15:0] coefficient,
  output logic                                 notch_valid,          // one cycle; notch_sample holds until the next port_valid
  output logic [1:0][15:0]                     notch_sample
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_RADIUS,    // RHO * RHO
    OP_POLE,      // a * RHO
    OP_ZERO,      // a * x1
    OP_SECOND,    // r2 * y2
    OP_FIRST,     // ra * y1, gives y
    OP_GRADIENT   // y * x1
  } notch_op_t;

  localparam logic [4:0] OUTPUT_SLOT = 5'd21;
  localparam logic [4:0] LAST_SLOT = 5'd24;

  // SEQUENCE
  // Slot 0 squares the radius. Section k then takes slots 5k+1 to 5k+4 and
  // its gradient follows in the fifth slot of the next section.
  logic running;
  logic [4:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
    end else if (port_valid) begin
      running <= 1'b1;
      slot <= '0;
    end else if (running) begin
      running <= slot != LAST_SLOT;
      slot <= slot + 5'd1;
    end
  end

  // SETTINGS OF THE SAMPLE
  // Taken when the sample arrives, so that a register write in mid-sample
  // acts from the next sample on.
  logic [1:0][NOTCH_SECTIONS-1:0] enable;
  logic [1:0] adapt;
  logic [3:0] mu;
  logic [14:0] rho;
  logic settings_clk;

  elr_clock_gate u_settings_gate (
    .clk      (clk),
    .enable   (port_valid || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
      adapt <= '0;
      mu <= '0;
      rho <= '0;
    end else begin
      enable <= notch_enable;
      adapt <= notch_adapt;
      mu <= notch_mu;
      rho <= notch_rho;
    end
  end

  // ISSUE
  notch_op_t issue_op;
  logic [1:0] issue_section;

  always_comb begin
    issue_op = OP_NONE;
    if (running) begin
      case (slot)
        5'd0: issue_op = OP_RADIUS;
        5'd1, 5'd6, 5'd11, 5'd16: issue_op = OP_POLE;
        5'd2, 5'd7, 5'd12, 5'd17: issue_op = OP_ZERO;
        5'd3, 5'd8, 5'd13, 5'd18: issue_op = OP_SECOND;
        5'd4, 5'd9, 5'd14, 5'd19: issue_op = OP_FIRST;
        5'd10, 5'd15, 5'd20, 5'd22: issue_op = OP_GRADIENT;
        default: issue_op = OP_NONE;
      endcase
    end
  end

  always_comb begin
    case (slot)
      5'd6, 5'd7, 5'd8, 5'd9, 5'd15: issue_section = 2'd1;
      5'd11, 5'd12, 5'd13, 5'd14, 5'd20: issue_section = 2'd2;
      5'd16, 5'd17, 5'd18, 5'd19, 5'd22: issue_section = 2'd3;
      default: issue_section = 2'd0;
    endcase
  end

  // PIPELINE CONTROL
  notch_op_t multiply_op;
  notch_op_t finish_op;
  logic [1:0] multiply_section;
  logic [1:0] finish_section;
  logic [4:0] finish_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_op <= OP_NONE;
      finish_op <= OP_NONE;
      multiply_section <= '0;
      finish_section <= '0;
      finish_shift <= '0;
    end else begin
      multiply_op <= issue_op;
      finish_op <= multiply_op;
      multiply_section <= issue_section;
      finish_section <= multiply_section;
      case (multiply_op)
        OP_ZERO, OP_FIRST: finish_shift <= 5'd14;
        OP_GRADIENT: finish_shift <= 5'd16 + {1'b0, mu};
        default: finish_shift <= 5'd15;
      endcase
    end
  end

  // COEFFICIENT WRITES
  // Coefficient k is in use from its first read in a sample up to its
  // update by the gradient, and a write waits until that has passed.
  localparam logic [4:0] USE_FIRST [NOTCH_SECTIONS] = '{5'd1, 5'd6, 5'd11, 5'd16};
  localparam logic [4:0] USE_LAST [NOTCH_SECTIONS] = '{5'd12, 5'd17, 5'd22, 5'd24};

  logic [NOTCH_SECTIONS-1:0] in_use;
  logic coefficient_accept;

  for (genvar k = 0; k < NOTCH_SECTIONS; k++) begin : g_use
    assign in_use[k] = running && slot >= USE_FIRST[k] && slot <= USE_LAST[k];
  end

  assign coefficient_accept = coefficient_request && !coefficient_done && !in_use[coefficient_index[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_done <= 1'b0;
    end else begin
      coefficient_done <= coefficient_accept;
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notch_valid <= 1'b0;
    end else begin
      notch_valid <= running && slot == OUTPUT_SLOT;
    end
  end

  // DATAPATH CLOCKS
  // Both channels' operand, product and result registers take a clock only
  // in the slots that load them.
  logic operand_clk;
  logic product_clk;
  logic radius_clk;
  logic pole_clk;
  logic accumulator_clk;

  elr_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (issue_op != OP_NONE),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  elr_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (multiply_op != OP_NONE),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  elr_clock_gate u_radius_gate (
    .clk      (clk),
    .enable   (finish_op == OP_RADIUS),
    .scan_en  (scan_en),
    .gated_clk(radius_clk)
  );

  elr_clock_gate u_pole_gate (
    .clk      (clk),
    .enable   (finish_op == OP_POLE),
    .scan_en  (scan_en),
    .gated_clk(pole_clk)
  );

  elr_clock_gate u_accumulator_gate (
    .clk      (clk),
    .enable   (finish_op == OP_ZERO || finish_op == OP_SECOND),
    .scan_en  (scan_en),
    .gated_clk(accumulator_clk)
  );

  // CHANNELS
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [15:0] x1 [NOTCH_SECTIONS];
    logic signed [15:0] x2 [NOTCH_SECTIONS];
    logic signed [15:0] y1 [NOTCH_SECTIONS];
    logic signed [15:0] y2 [NOTCH_SECTIONS];
    logic [NOTCH_SECTIONS-1:0][15:0] value;
    logic signed [15:0] section_input;
    logic [14:0] radius_square;
    logic signed [15:0] pole_radius;
    logic signed [19:0] accumulator;

    // OPERANDS
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;
    logic signed [15:0] next_a;
    logic signed [15:0] next_b;

    always_comb begin
      next_a = {1'b0, rho};
      next_b = {1'b0, rho};
      case (issue_op)
        OP_POLE: begin
          next_a = coefficient[c][issue_section];
        end
        OP_ZERO: begin
          next_a = coefficient[c][issue_section];
          next_b = x1[issue_section];
        end
        OP_SECOND: begin
          next_a = {1'b0, radius_square};
          next_b = y2[issue_section];
        end
        OP_FIRST: begin
          next_a = pole_radius;
          next_b = y1[issue_section];
        end
        OP_GRADIENT: begin
          next_a = y1[issue_section];
          next_b = x2[issue_section];
        end
        default: begin
        end
      endcase
    end

    always_ff @(posedge operand_clk) begin
      operand_a <= next_a;
      operand_b <= next_b;
    end

    // PRODUCT
    logic signed [31:0] product;

    always_ff @(posedge product_clk) begin
      product <= operand_a * operand_b;
    end

    // ROUNDING
    // The rounding increment enters the adder as its carry, negated with
    // the term for the subtracted products.
    logic signed [17:0] shifted;
    logic [31:0] below_guard;
    logic guard;
    logic sticky;
    logic round_up;
    logic negate;
    logic signed [17:0] term;
    logic carry;

    assign shifted = 18'(product >>> finish_shift);
    assign guard = product[finish_shift - 5'd1];
    assign below_guard = (32'd1 << (finish_shift - 5'd1)) - 32'd1;
    assign sticky = (product & below_guard) != '0;
    assign round_up = guard && (sticky || shifted[0]);
    assign negate = finish_op == OP_ZERO || finish_op == OP_SECOND;
    assign term = negate ? ~shifted[17:0] : shifted[17:0];
    assign carry = negate ? !round_up : round_up;

    // ADDER
    logic signed [19:0] base;
    logic signed [19:0] extra;
    logic signed [19:0] total;
    logic signed [15:0] saturated;

    always_comb begin
      case (finish_op)
        OP_ZERO: base = 20'(x2[finish_section]);
        OP_SECOND, OP_FIRST: base = accumulator;
        OP_GRADIENT: base = 20'(signed'(coefficient[c][finish_section]));
        default: base = '0;
      endcase
    end

    assign extra = finish_op == OP_FIRST ? 20'(section_input) : '0;
    assign total = base + extra + 20'(term) + 20'(carry);

    always_comb begin
      if (total > 20'sd32767) begin
        saturated = 16'sh7FFF;
      end else if (total < -20'sd32768) begin
        saturated = -16'sh8000;
      end else begin
        saturated = total[15:0];
      end
    end

    // RESULTS
    logic input_clk;

    elr_clock_gate u_input_gate (
      .clk      (clk),
      .enable   (port_valid || (finish_op == OP_FIRST && enable[c][finish_section])),
      .scan_en  (scan_en),
      .gated_clk(input_clk)
    );

    always_ff @(posedge input_clk) begin
      if (port_valid) begin
        section_input <= port_sample[c];
      end else begin
        section_input <= saturated;
      end
    end

    always_ff @(posedge radius_clk) begin
      radius_square <= total[14:0];
    end

    always_ff @(posedge pole_clk) begin
      pole_radius <= total[15:0];
    end

    always_ff @(posedge accumulator_clk) begin
      accumulator <= total;
    end

    assign notch_sample[c] = section_input;

    // SECTION STATES
    // The gate is open in reset, so that a simulation which starts in reset
    // also clears the registers behind it.
    for (genvar k = 0; k < NOTCH_SECTIONS; k++) begin : g_section
      logic signed [15:0] input_1;
      logic signed [15:0] input_2;
      logic signed [15:0] output_1;
      logic signed [15:0] output_2;
      logic state_clk;

      elr_clock_gate u_state_gate (
        .clk      (clk),
        .enable   ((finish_op == OP_FIRST && finish_section == k) || !rst_n),
        .scan_en  (scan_en),
        .gated_clk(state_clk)
      );

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          input_1 <= '0;
          input_2 <= '0;
          output_1 <= '0;
          output_2 <= '0;
        end else if (enable[c][k]) begin
          input_1 <= section_input;
          input_2 <= input_1;
          output_1 <= saturated;
          output_2 <= output_1;
        end else begin
          input_1 <= '0;
          input_2 <= '0;
          output_1 <= '0;
          output_2 <= '0;
        end
      end

      assign x1[k] = input_1;
      assign x2[k] = input_2;
      assign y1[k] = output_1;
      assign y2[k] = output_2;
    end

    // COEFFICIENTS
    logic gradient_write;
    logic access_write;
    logic coefficient_clk;

    assign gradient_write = finish_op == OP_GRADIENT && enable[c][finish_section] && adapt[c];
    assign access_write = coefficient_accept && coefficient_index[2] == c;

    elr_clock_gate u_coefficient_gate (
      .clk      (clk),
      .enable   (gradient_write || access_write || !rst_n),
      .scan_en  (scan_en),
      .gated_clk(coefficient_clk)
    );

    always_ff @(posedge coefficient_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        for (int k = 0; k < NOTCH_SECTIONS; k++) begin
          if (gradient_write && finish_section == 2'(k)) begin
            value[k] <= saturated;
          end else if (access_write && coefficient_index[1:0] == 2'(k)) begin
            value[k] <= coefficient_data;
          end
        end
      end
    end

    assign coefficient[c] = value;
  end

endmodule
