`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 6.666;
  localparam real PCLK_PERIOD = 20.0;
  localparam int IDLE_CYCLES = 2;     // pclk cycles from an all-X start before the resets
  localparam int RESET_CYCLES = 8;    // pclk cycles with both resets low
  localparam int SETTLE_EDGES = 4;    // rising edges of a clock in reset before its outputs are checked
  localparam int RUN_CYCLES = 400;    // clk cycles after the release
  localparam int CONTROLS = 5;

  // CLOCKS
  logic clk = 0;
  logic pclk = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // Started off the core clock's grid, so the two never line up
  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // DEVICE
  logic        rst_n = 1;
  logic        presetn = 1;
  logic [1:0]  fe_blank;
  logic [1:0]  fe_gain_step;
  logic        meas_valid;
  logic [95:0] meas_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  raglan_elr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fe_valid    (1'b0),
    .fe_sample_0 (16'd0),
    .fe_sample_1 (16'd0),
    .fe_blank    (fe_blank),
    .fe_gain_step(fe_gain_step),
    .meas_valid  (meas_valid),
    .meas_data   (meas_data),
    .meas_ready  (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  string names[CONTROLS] = '{"fe_blank", "fe_gain_step", "meas_valid", "apb_pready", "apb_pslverr"};
  bit on_pclk[CONTROLS] = '{0, 0, 0, 1, 1};
  int samples[CONTROLS];
  int unknown[CONTROLS];
  realtime first_unknown[CONTROLS];
  bit core_checking = 0;
  bit apb_checking = 0;

  function automatic logic [1:0] control(int index);
    case (index)
      0: return fe_blank;
      1: return fe_gain_step;
      2: return {1'b0, meas_valid};
      3: return {1'b0, apb_pready};
      default: return {1'b0, apb_pslverr};
    endcase
  endfunction

  function automatic void sample(bit apb_side);
    for (int index = 0; index < CONTROLS; index++) begin
      if (on_pclk[index] != apb_side) continue;
      samples[index]++;
      if ($isunknown(control(index))) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endfunction

  // Outputs are sampled on the falling edge of their own clock
  always @(negedge clk) if (core_checking) sample(0);
  always @(negedge pclk) if (apb_checking) sample(1);

  // Checks start once each clock has had SETTLE_EDGES rising edges in reset
  initial begin
    wait (rst_n === 0 && presetn === 0);
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge clk);
        core_checking = 1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge pclk);
        apb_checking = 1;
      end
    join
  end

  // OTHER OUTPUTS

  function automatic int unknown_bits(logic [95:0] value, int width);
    int bits = 0;
    for (int index = 0; index < width; index++)
      if ($isunknown(value[index])) bits++;
    return bits;
  endfunction

  function automatic int all_unknown_bits();
    return unknown_bits(96'({fe_blank, fe_gain_step, meas_valid, apb_pready, apb_pslverr}), 7) +
           unknown_bits(meas_data, 96) + unknown_bits(96'(apb_prdata), 32);
  endfunction

  // RUN
  string view = "design";
  int start_unknown;
  int passed = 0;
  int failed = 0;

  initial begin
    void'($value$plusargs("view=%s", view));

    // A start with every output known would make the check meaningless
    repeat (IDLE_CYCLES) @(posedge pclk);
    start_unknown = all_unknown_bits();
    #2.0;
    rst_n = 0;
    presetn = 0;
    repeat (RESET_CYCLES) @(posedge pclk);

    // Released between edges, the core reset first
    #5.0;
    rst_n = 1;
    #4.0;
    presetn = 1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge pclk);

    $display("%s: both resets low for %0d pclk cycles, %0d clk cycles after the release", view,
             RESET_CYCLES, RUN_CYCLES);
    $display("before the resets: %0d of 135 output bits unknown", start_unknown);
    for (int index = 0; index < CONTROLS; index++) begin
      string result;
      result = "passed";
      if (samples[index] == 0) result = "FAILED, never sampled";
      else if (unknown[index] > 0)
        result = $sformatf("FAILED, %0d unknown from %0.1f ns", unknown[index], first_unknown[index]);
      else if (start_unknown == 0) result = "FAILED, the start was known";
      $display("%s: %0d samples, %s", names[index], samples[index], result);
      if (result == "passed") passed++;
      else begin
        failed++;
        $error("%s: %s", names[index], result);
      end
    end
    $display("information: meas_data has %0d of 96 bits unknown at the end", unknown_bits(meas_data, 96));
    $display("information: apb_prdata has %0d of 32 bits unknown at the end", unknown_bits(96'(apb_prdata), 32));
    $display("reset_x: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
