// Cross-rate unit: two interferers, each blanked or subtracted from the notch bank's output.
module elr_cross_rate
  import elr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_mode,
  input  logic                                   scan_en,
  input  logic                                   port_valid,
  output logic                                   blank_window,      // the next sample lies in a blank window
  input  logic                                   notch_valid,
  input  logic [1:0][15:0]                       notch_sample,
  output logic                                   clean_valid,       // one cycle
  output logic [1:0][15:0]                       clean_sample,      // held until the next clean_valid
  input  interferer_settings_t [INTERFERERS-1:0] interferer_shadow,
  input  logic [INTERFERERS-1:0]                 commit_request,
  output logic [INTERFERERS-1:0]                 commit_taken,
  input  logic [INTERFERERS-1:0][1:0][31:0]      replica_scale,     // {AS, AC} of each channel
  input  logic [INTERFERERS-1:0]                 replica_request,   // held until replica_done
  input  logic                                   replica_write,
  input  logic [7:0]                             replica_address,
  input  logic [31:0]                            replica_data,
  output logic                                   replica_done,
  output logic [31:0]                            replica_read_data  // valid with replica_done
);

  // INTERFERERS
  logic [INTERFERERS-1:0] window;
  logic [INTERFERERS-1:0] done;
  logic [INTERFERERS-1:0][31:0] read_data;
  logic [INTERFERERS-1:0] active;
  logic [INTERFERERS-1:0] blank;
  logic [INTERFERERS-1:0] plus;
  logic [INTERFERERS-1:0][1:0][15:0] replica_value;

  for (genvar i = 0; i < INTERFERERS; i++) begin : g_interferer
    elr_interferer u_interferer (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_mode        (scan_mode),
      .scan_en          (scan_en),
      .port_valid       (port_valid),
      .shadow           (interferer_shadow[i]),
      .commit_request   (commit_request[i]),
      .commit_taken     (commit_taken[i]),
      .scale            (replica_scale[i]),
      .replica_request  (replica_request[i]),
      .replica_write    (replica_write),
      .replica_address  (replica_address),
      .replica_data     (replica_data),
      .replica_done     (done[i]),
      .replica_read_data(read_data[i]),
      .blank_window     (window[i]),
      .sample_active    (active[i]),
      .sample_blank     (blank[i]),
      .sample_plus      (plus[i]),
      .replica_value    (replica_value[i])
    );
  end

  assign blank_window = |window;
  assign replica_done = |done;
  assign replica_read_data = done[1] ? read_data[1] : read_data[0];

  // CLEANING
  // Interferer 0 acts on the notch bank's output and interferer 1 on the
  // result.
  logic [INTERFERERS:0][1:0][15:0] stage;

  assign stage[0] = notch_sample;

  for (genvar i = 0; i < INTERFERERS; i++) begin : g_stage
    for (genvar c = 0; c < 2; c++) begin : g_channel
      logic signed [16:0] difference;
      logic signed [15:0] limited;

      assign difference = plus[i] ? 17'(signed'(stage[i][c])) - 17'(signed'(replica_value[i][c]))
                                  : 17'(signed'(stage[i][c])) + 17'(signed'(replica_value[i][c]));

      always_comb begin
        if (difference > 17'sd32767) begin
          limited = 16'sh7FFF;
        end else if (difference < -17'sd32768) begin
          limited = -16'sh8000;
        end else begin
          limited = difference[15:0];
        end
      end

      assign stage[i+1][c] = !active[i] ? stage[i][c] : blank[i] ? 16'd0 : limited;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_valid <= 1'b0;
    end else begin
      clean_valid <= notch_valid;
    end
  end

  logic sample_clk;

  elr_clock_gate u_sample_gate (
    .clk      (clk),
    .enable   (notch_valid),
    .scan_en  (scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    clean_sample <= stage[INTERFERERS];
  end

endmodule
