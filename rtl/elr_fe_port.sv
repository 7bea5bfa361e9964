// Front-end port registers and the blank and gain-step flags of each sample.
module elr_fe_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fe_valid,
  input  logic [15:0]      fe_sample_0,
  input  logic [15:0]      fe_sample_1,
  input  logic [15:0]      blank_level,
  input  logic [15:0]      gain_level,
  input  logic             blank_window,   // the sample in the port register lies in a blank window
  output logic [1:0]       fe_blank,
  output logic [1:0]       fe_gain_step,
  output logic             port_valid,
  output logic [1:0][15:0] port_sample
);

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sample <= {fe_sample_1, fe_sample_0};
  end

  // COMPARE
  logic [1:0] over_blank;
  logic [1:0] over_gain;
  logic [1:0] blank_flag;
  logic [1:0] gain_flag;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [16:0] magnitude;

    assign magnitude = port_sample[c][15] ? 17'd0 - {1'b1, port_sample[c]} : {1'b0, port_sample[c]};
    assign over_blank[c] = magnitude > {1'b0, blank_level};
    assign over_gain[c] = magnitude > {1'b0, gain_level};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_flag <= '0;
      gain_flag <= '0;
    end else if (port_valid) begin
      blank_flag <= over_blank | {2{blank_window}};
      gain_flag <= over_gain;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_blank <= '0;
      fe_gain_step <= '0;
    end else begin
      fe_blank <= blank_flag;
      fe_gain_step <= gain_flag;
    end
  end

endmodule
