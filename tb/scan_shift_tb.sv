`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int APB_CHAIN = 15;
  localparam int PATTERN_TAIL = 2048; // bits shifted beyond the longest chain
  localparam int MATCH_WINDOW = 64;   // last bits used to measure a chain
  localparam real PERIOD = 40.0;      // shift at 25 MHz on both clocks
  localparam real INPUT_WINDOW = 10.0;
  localparam real STROBE_TIME = 35.0;
  localparam int SHOWN_FAULTS = 10;

  // CLOCKS
  // Both clocks rise together, as the tester pulses them while shifting.
  // Every scan_in bit changes a fixed time after a rising edge, and
  // +bad_input_time moves it on purpose.
  logic clk = 0;
  logic pclk = 0;
  real  input_time = 5.0;

  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) pclk = ~pclk;

  // DEVICE
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;
  logic [1:0]  fe_blank;
  logic [1:0]  fe_gain_step;
  logic        meas_valid;
  logic [95:0] meas_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  raglan_elr dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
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
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // EXPECTED LENGTHS
  int expected[CHAINS];
  int longest = 0;
  int cycles;
  bit missing = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $error("chain %0d: no expected length given", chain);
        missing = 1;
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = longest + PATTERN_TAIL;
  end

  // PATTERN AND RESPONSE
  // Chain 15 is driven and read on pclk, the others on clk: scan_in at the
  // input time after a rising edge, scan_out at the strobe time before the
  // next one.
  bit   pattern[CHAINS][$];
  logic response[CHAINS][$];

  task automatic shift(int chain);
    bit value;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (chain == APB_CHAIN) @(posedge pclk);
      else @(posedge clk);
      #(input_time);
      value = $urandom_range(1);
      pattern[chain].push_back(value);
      scan_in[chain] = value;
      #(STROBE_TIME - input_time);
      response[chain].push_back(scan_out[chain]);
    end
  endtask

  // TESTER TIMING
  realtime edge_time = 0;
  int input_changes = 0;
  int timing_faults = 0;

  always @(posedge clk) edge_time = $realtime;

  always @(scan_in) begin
    realtime since;
    since = $realtime - edge_time;
    input_changes++;
    assert (since >= 0.0 && since <= INPUT_WINDOW)
    else begin
      timing_faults++;
      if (timing_faults <= SHOWN_FAULTS)
        $error("scan_in changed at %0.3f ns, %0.3f ns after the edge at %0.3f ns, outside 0 to %0.1f ns",
               $realtime, since, edge_time, INPUT_WINDOW);
    end
  end

  // CHAIN CHECK

  function automatic bit window_matches(int chain, int source, int delay);
    for (int cycle = cycles - MATCH_WINDOW; cycle < cycles; cycle++)
      if (response[chain][cycle] !== pattern[source][cycle - delay]) return 0;
    return 1;
  endfunction

  // The last bits out of a chain give its length and the scan input it
  // starts from, which differs from its own after a miswired chain.
  function automatic void measure(int chain, output int source, output int length);
    for (int offset = 0; offset < CHAINS; offset++) begin
      source = (chain + offset) % CHAINS;
      for (length = 1; length <= cycles - MATCH_WINDOW; length++)
        if (window_matches(chain, source, length)) return;
    end
    source = -1;
    length = -1;
  endfunction

  int passed = 0;
  int failed = 0;
  longint bits_checked = 0;

  function automatic void check_chain(int chain);
    int length = expected[chain];
    int source;
    int measured;
    int checked = 0;
    int wrong = 0;
    int unknown = 0;
    int first_bad = -1;
    string shown;
    string result;

    for (int cycle = length; cycle < cycles; cycle++) begin
      logic bit_out = response[chain][cycle];
      checked++;
      if ($isunknown(bit_out)) unknown++;
      else if (bit_out !== pattern[chain][cycle - length]) wrong++;
      else continue;
      if (first_bad < 0) first_bad = cycle;
    end

    measure(chain, source, measured);
    if (source < 0) shown = " none";
    else if (source == chain) shown = $sformatf("%5d", measured);
    else shown = $sformatf("%5d from scan_in[%0d]", measured, source);

    if (wrong == 0 && unknown == 0 && source == chain && measured == length) begin
      result = "passed";
      passed++;
    end else begin
      result = $sformatf("FAILED, %0d wrong and %0d unknown bits", wrong, unknown);
      if (first_bad >= 0) result = $sformatf("%s, first at shift %0d", result, first_bad);
      failed++;
    end
    bits_checked += checked;
    $display("chain %2d  %s  expected %5d  length %s  bits checked %5d  %s", chain,
             chain == APB_CHAIN ? "pclk" : "clk ", length, shown, checked, result);
    if (result != "passed") $error("chain %0d failed", chain);
  endfunction

  // RUN
  initial begin
    void'($value$plusargs("bad_input_time=%f", input_time));
    if (input_time < 0.0 || input_time >= STROBE_TIME) $fatal(1, "input time %0.3f ns cannot be run", input_time);
    #1;
    if (missing) begin
      $display("scan_shift: 0 passed, %0d failed", CHAINS);
      $finish;
    end
    $display("shifting %0d cycles of %0.0f ns on %0d chains, inputs %0.3f ns after the edge, outputs read at %0.1f ns",
             cycles, PERIOD, CHAINS, input_time, STROBE_TIME);

    for (int chain = 0; chain < CHAINS; chain++)
      fork
        automatic int index = chain;
        shift(index);
      join_none
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) check_chain(chain);
    $display("%0d bits checked", bits_checked);
    if (input_changes == 0) begin
      timing_faults++;
      $error("no input change was checked");
    end
    $display("tester timing: %0d input changes checked, %0d faults", input_changes, timing_faults);
    if (timing_faults > SHOWN_FAULTS) $error("%0d tester timing faults, the first %0d shown", timing_faults, SHOWN_FAULTS);
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
