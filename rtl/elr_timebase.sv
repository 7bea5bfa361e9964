// Sample timebase of one station or interferer, wrapping at the group repetition interval.
module elr_timebase #(
  parameter bit PHASE_STEP = 1'b1  // phase correction in the wrapping step
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step,        // once for each accepted sample
  input  logic        load,        // commit: position from start
  input  logic [18:0] start,
  input  logic [18:0] gri,         // 0 stops the timebase
  input  logic [31:0] rate,        // signed, 2^-32 sample a sample
  input  logic [31:0] phase,       // signed, added when this step wraps
  output logic        wrapping,    // this step wraps
  output logic [18:0] whole_position,  // T
  output logic        boundary     // the next sample is a group boundary
);

  logic [50:0] position;

  assign whole_position = position[50:32];

  // STEP TERMS
  // rate + 2^32 and rate + 2^32 - GRI * 2^32 depend on settings alone, so
  // the loop holds the sum and the difference side by side.
  logic [19:0] advance_high;
  logic [50:0] advance;
  logic [51:0] advance_wrap;

  assign advance_high = rate[31] ? 20'd0 : 20'd1;
  assign advance = {advance_high[18:0], rate};
  assign advance_wrap = {advance_high - {1'b0, gri}, rate};

  // SUM AND DIFFERENCE
  logic [50:0] sum;
  logic [51:0] difference;
  logic [50:0] wrapped;

  assign sum = position + advance;
  assign difference = {1'b0, position} + advance_wrap;

  if (PHASE_STEP) begin : g_phase
    logic [51:0] corrected;
    logic [50:0] unused_difference;

    assign corrected = {1'b0, position} + advance_wrap + {{20{phase[31]}}, phase};
    assign wrapped = corrected[51] ? '0 : corrected[50:0];
    assign unused_difference = difference[50:0];
  end else begin : g_plain
    logic [31:0] unused_phase;

    assign wrapped = difference[50:0];
    assign unused_phase = phase;
  end

  assign wrapping = step && gri != '0 && !difference[51];

  // POSITION
  // The gate is open in reset, so that a simulation which starts in reset
  // also clears the registers behind it.
  logic position_clk;

  elr_clock_gate u_position_gate (
    .clk      (clk),
    .enable   (step || load || !rst_n),
    .scan_en  (scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      boundary <= 1'b0;
    end else if (load) begin
      position <= {start, 32'd0};
      boundary <= start == '0;
    end else if (gri == '0) begin
      boundary <= 1'b0;
    end else begin
      position <= difference[51] ? sum : wrapped;
      boundary <= !difference[51];
    end
  end

endmodule
