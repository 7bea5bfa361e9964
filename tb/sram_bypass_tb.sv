// Capture test of the SRAM test bypass on the final netlist.
`timescale 1ns / 1ps

module sram_bypass_tb;

  `include "sram_bypass_sizes.svh"

  localparam int EXPECTED_MACROS = 11;
  localparam int EXPECTED_CAPTURES = 608;  // 8 x 64 + 3 x 32
  localparam real PERIOD = 40.0;           // shift and capture at 25 MHz on both clocks
  localparam real INPUT_EARLIEST = 2.5;    // inputs change 2.5 to 10 ns after an edge
  localparam real INPUT_LATEST = 10.0;
  localparam real STROBE_TIME = 35.0;      // outputs are read this long after an edge
  localparam real SAMPLE_TIME = 35.0;      // SRAM pins are read this long after an edge
  localparam int DEFAULT_PATTERNS = 32;
  localparam int RESET_CYCLES = 4;
  localparam int SHOWN = 10;

  // TESTER CYCLE
  // Every tester cycle starts on an ideal rising edge of both clock ports,
  // whether or not a port is pulsed, and every input changes a fixed time
  // after that edge. The +bad_* plusargs break the procedure or the load on
  // purpose and must make the testbench fail.
  real input_time = 5.0;
  int  idle_cycles = 1;   // whole cycles between a scan_en change and the capture pulse
  bit  closed_gates = 0;  // enable registers loaded to shut their gates
  bit  mission_mode = 0;  // scan_mode held at 0, so the SRAMs' own outputs are captured

  logic    tester_clk = 0;
  realtime edge_time = 0;

  initial begin
    #(PERIOD);
    forever begin
      edge_time = $realtime;
      tester_clk = 1;
      #(PERIOD / 2.0);
      tester_clk = 0;
      #(PERIOD / 2.0);
    end
  end

  // DEVICE
  logic        clk = 0;
  logic        pclk = 0;
  logic        scan_mode;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic [15:0] scan_in;
  logic        fe_valid;
  logic [15:0] fe_sample_0;
  logic [15:0] fe_sample_1;
  logic        meas_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;

  wire [15:0]  scan_out;
  wire [1:0]   fe_blank;
  wire [1:0]   fe_gain_step;
  wire         meas_valid;
  wire [95:0]  meas_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  raglan_elr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fe_valid    (fe_valid),
    .fe_sample_0 (fe_sample_0),
    .fe_sample_1 (fe_sample_1),
    .fe_blank    (fe_blank),
    .fe_gain_step(fe_gain_step),
    .meas_valid  (meas_valid),
    .meas_data   (meas_data),
    .meas_ready  (meas_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // STATE
  // Positions count from scan_in, as in the scan chain table.
  bit          state [CHAINS][LONGEST];     // loaded into every register
  bit          inverted [CHAINS][LONGEST];  // register holds the complement of the shifted bit
  logic        observed [CHAINS][LONGEST];  // unloaded through scan_out
  logic [63:0] pin_din [MACRO_SLOTS];
  logic [7:0]  pin_addr [MACRO_SLOTS];
  logic        pin_men [MACRO_SLOTS];
  logic        pin_wen [MACRO_SLOTS];
  logic [63:0] bypass_word [MACRO_SLOTS];
  logic        held [CAPTURE_SLOTS];        // capture registers by name after the capture
  logic        enable_held [ENABLE_SLOTS];  // enable registers by name after the load

  `include "sram_bypass_access.svh"

  // CYCLES
  task automatic next_cycle(bit core, bit apb);
    @(posedge tester_clk);
    clk = core;
    pclk = apb;
    #(input_time);
  endtask

  always @(negedge tester_clk) begin
    clk = 0;
    pclk = 0;
  end

  task automatic wait_strobe();
    #(STROBE_TIME - input_time);
  endtask

  // SETUP
  task automatic start_test();
    next_cycle(0, 0);
    {scan_mode, scan_en, rst_n, presetn} = {~mission_mode, 3'b100};
    scan_in = 0;
    {fe_valid, meas_ready, apb_psel, apb_penable, apb_pwrite} = 0;
    fe_sample_0 = 0;
    fe_sample_1 = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    repeat (RESET_CYCLES) next_cycle(0, 0);
    {rst_n, presetn} = 2'b11;
    next_cycle(0, 0);
  endtask

  // SHIFT
  // Cycle k of a load drives position LONGEST-1-k of every chain and cycle k
  // of an unload reads position CHAIN_LENGTH-1-k. Shorter chains take their
  // filler bits first.
  task automatic shift_cycle(int cycle, bit load, bit unload);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = LONGEST - 1 - cycle;
      if (load && position < CHAIN_LENGTH[chain]) scan_in[chain] = state[chain][position] ^ inverted[chain][position];
      else scan_in[chain] = $urandom_range(1);
    end
    wait_strobe();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int leaving = CHAIN_LENGTH[chain] - 1 - cycle;
      if (unload && leaving >= 0)
        observed[chain][leaving] = scan_out[chain] ^ OUT_INVERTED[chain] ^ inverted[chain][leaving];
    end
    next_cycle(1, 1);
  endtask

  task automatic shift(bit load, bit unload);
    for (int cycle = 0; cycle < LONGEST; cycle++) shift_cycle(cycle, load, unload);
  endtask

  // CAPTURE
  // The capture pulse is on clk alone, which the tester's procedure allows
  // (Integration notes, Scan). Every capture register is clocked from clk.
  // The SRAM pins are read late in the cycle before the capture edge, once
  // every input has settled.
  task automatic capture();
    scan_en = 0;
    repeat (idle_cycles) next_cycle(0, 0);
    #(SAMPLE_TIME - input_time);
    sample_macros();
    next_cycle(1, 0);
    read_captures();
    repeat (idle_cycles) next_cycle(0, 0);
    scan_en = 1;
    repeat (idle_cycles) next_cycle(0, 0);
  endtask

  // PATTERNS
  // The enable registers are loaded to open their clock gates, and every
  // other register and functional input is random. The functional inputs
  // hold from the load through the capture.
  task automatic draw_pattern();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LONGEST; position++) state[chain][position] = $urandom_range(1);
    for (int enable = 0; enable < MAP_ENABLES; enable++)
      state[ENABLE_CHAIN[enable]][ENABLE_POSITION[enable]] = ENABLE_VALUE[enable] ^ closed_gates;
    {fe_valid, meas_ready, apb_psel, apb_penable, apb_pwrite} = $urandom;
    fe_sample_0 = $urandom;
    fe_sample_1 = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  // TESTER TIMING
  // Every input must change inside the window after the last tester edge.
  // scan_en and the other clock must stay still for a whole period on each
  // side of a capture pulse, which is a clock rise with scan_en not at 1.
  localparam realtime LONG_AGO = -1.0e6;
  int input_changes = 0;
  int capture_pulses = 0;
  int timing_faults = 0;
  realtime scan_en_changed = LONG_AGO;
  realtime clk_rise = LONG_AGO;
  realtime pclk_rise = LONG_AGO;
  realtime clk_capture = LONG_AGO;
  realtime pclk_capture = LONG_AGO;

  function automatic void timing_fault(string text);
    timing_faults++;
    if (timing_faults <= SHOWN) $error("tester timing: %s", text);
  endfunction

  function automatic void check_input_time(string name);
    realtime since = $realtime - edge_time;
    input_changes++;
    if (since < INPUT_EARLIEST || since > INPUT_LATEST)
      timing_fault($sformatf("%s changed at %0.3f ns, %0.3f ns after the edge at %0.3f ns, outside %0.1f to %0.1f ns",
                             name, $realtime, since, edge_time, INPUT_EARLIEST, INPUT_LATEST));
  endfunction

  function automatic void check_apart(string event_name, string earlier_name, realtime earlier);
    if ($realtime - earlier < PERIOD)
      timing_fault($sformatf("%s at %0.3f ns comes %0.3f ns after the last %s, less than a period",
                             event_name, $realtime, $realtime - earlier, earlier_name));
  endfunction

  always @(scan_mode) check_input_time("scan_mode");
  always @(rst_n) check_input_time("rst_n");
  always @(presetn) check_input_time("presetn");
  always @(scan_in) check_input_time("scan_in");
  always @(fe_valid) check_input_time("fe_valid");
  always @(fe_sample_0) check_input_time("fe_sample_0");
  always @(fe_sample_1) check_input_time("fe_sample_1");
  always @(meas_ready) check_input_time("meas_ready");
  always @(apb_psel) check_input_time("apb_psel");
  always @(apb_penable) check_input_time("apb_penable");
  always @(apb_pwrite) check_input_time("apb_pwrite");
  always @(apb_paddr) check_input_time("apb_paddr");
  always @(apb_pwdata) check_input_time("apb_pwdata");

  always @(scan_en) begin
    check_input_time("scan_en");
    check_apart("scan_en change", "clk capture pulse", clk_capture);
    check_apart("scan_en change", "pclk capture pulse", pclk_capture);
    scan_en_changed = $realtime;
  end

  always @(posedge clk) begin
    if (scan_en !== 1'b1) begin
      capture_pulses++;
      check_apart("clk capture pulse", "scan_en change", scan_en_changed);
      check_apart("clk capture pulse", "pclk pulse", pclk_rise);
      clk_capture = $realtime;
    end
    check_apart("clk pulse", "pclk capture pulse", pclk_capture);
    clk_rise = $realtime;
  end

  always @(posedge pclk) begin
    if (scan_en !== 1'b1) begin
      capture_pulses++;
      check_apart("pclk capture pulse", "scan_en change", scan_en_changed);
      check_apart("pclk capture pulse", "clk pulse", clk_rise);
      pclk_capture = $realtime;
    end
    check_apart("pclk pulse", "clk capture pulse", clk_capture);
    pclk_rise = $realtime;
  end

  // CHECKS
  int patterns = DEFAULT_PATTERNS;
  int bits_found [MACRO_SLOTS];       // capture registers of the macro in the map
  int bits_checked [MACRO_SLOTS];
  int bits_wrong [MACRO_SLOTS];       // unloaded bit differs from the bypass bit
  int bits_unknown [MACRO_SLOTS];     // unloaded X or Z
  int pins_unknown [MACRO_SLOTS];     // bypass word not known from the pins
  int name_wrong [MACRO_SLOTS];       // register by name differs from the unload
  int enable_wrong = 0;               // enable register not at its value after the load
  int seen [CAPTURE_SLOTS][2];        // patterns in which the bit's bypass value was 0 and 1
  int shown_wrong [MACRO_SLOTS];

  function automatic void compute_bypass();
    for (int macro = 0; macro < MAP_MACROS; macro++)
      bypass_word[macro] = pin_din[macro] ^ {54'd0, pin_wen[macro], pin_men[macro], pin_addr[macro]};
  endfunction

  function automatic void check_enables(int pattern);
    read_enables();
    for (int enable = 0; enable < MAP_ENABLES; enable++)
      if (enable_held[enable] !== logic'(ENABLE_VALUE[enable])) begin
        if (enable_wrong < SHOWN)
          $error("pattern %0d: enable register %s holds %b after the load, not %b", pattern, ENABLE_NAME[enable],
                 enable_held[enable], ENABLE_VALUE[enable]);
        enable_wrong++;
      end
  endfunction

  function automatic void check_unload(int pattern);
    for (int capture = 0; capture < MAP_CAPTURES; capture++) begin
      int macro = CAPTURE_MACRO[capture];
      int bit_index = CAPTURE_BIT[capture];
      logic want = bypass_word[macro][bit_index] ^ CAPTURE_PATH_INVERTED[capture];
      logic got = observed[CAPTURE_CHAIN[capture]][CAPTURE_POSITION[capture]];
      string what;
      bits_checked[macro]++;
      if ($isunknown(want)) begin
        pins_unknown[macro]++;
        what = "bypass word unknown from the pins";
      end else begin
        seen[capture][bypass_word[macro][bit_index]]++;
        if ($isunknown(got)) begin
          bits_unknown[macro]++;
          what = "captured X";
        end else if (got !== want) begin
          bits_wrong[macro]++;
          what = "captured bit differs";
        end else begin
          if (held[capture] !== got) name_wrong[macro]++;
          continue;
        end
      end
      if (shown_wrong[macro] < 3)
        $display("pattern %0d %s.A_DOUT[%0d]: %s: %s (chain %0d position %0d) unloaded %b, expected %b",
                 pattern, MACRO_NAME[macro], bit_index, what, CAPTURE_NAME[capture], CAPTURE_CHAIN[capture],
                 CAPTURE_POSITION[capture] + 1, got, want);
      shown_wrong[macro]++;
    end
  endfunction

  // RUN
  initial begin
    int passed;
    int failed;
    int unseen_total;
    passed = 0;
    failed = 0;
    unseen_total = 0;
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("bad_input_time=%f", input_time));
    void'($value$plusargs("bad_idle_cycles=%d", idle_cycles));
    closed_gates = $test$plusargs("bad_closed_gates");
    mission_mode = $test$plusargs("bad_mission_mode");
    if (input_time < 0.0 || input_time >= STROBE_TIME || input_time >= SAMPLE_TIME || idle_cycles < 0 || patterns < 1)
      $fatal(1, "input time %0.3f ns, %0d idle cycles and %0d patterns cannot be run", input_time, idle_cycles,
             patterns);
    mark_inverted();
    for (int macro = 0; macro < MACRO_SLOTS; macro++) begin
      bits_found[macro] = 0;
      bits_checked[macro] = 0;
      bits_wrong[macro] = 0;
      bits_unknown[macro] = 0;
      pins_unknown[macro] = 0;
      name_wrong[macro] = 0;
      shown_wrong[macro] = 0;
    end
    for (int capture = 0; capture < MAP_CAPTURES; capture++) bits_found[CAPTURE_MACRO[capture]]++;
    foreach (seen[capture]) seen[capture] = '{0, 0};
    $display("%0d patterns of %0d shift cycles on %0d chains, %0d registers", patterns, LONGEST, CHAINS, REGISTERS);
    $display("map: %0d SRAMs, %0d capture registers (%0d through a mux, %0d behind a clock gate), %0d enable registers",
             MAP_MACROS, MAP_CAPTURES, MAP_MUXED, MAP_GATED, MAP_ENABLES);
    $display("tester cycle %0.1f ns, inputs %0.3f ns after the edge, outputs read at %0.1f ns, SRAM pins at %0.1f ns, %0d idle cycles, capture on clk alone",
             PERIOD, input_time, STROBE_TIME, SAMPLE_TIME, idle_cycles);

    // Each unload shifts the next pattern in.
    start_test();
    draw_pattern();
    shift(1, 0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      bit more;
      more = pattern + 1 < patterns;
      check_enables(pattern);
      capture();
      compute_bypass();
      if (more) draw_pattern();
      shift(more, 1);
      check_unload(pattern);
    end

    // RESULTS
    for (int macro = 0; macro < MAP_MACROS; macro++) begin
      int unseen;
      string reason;
      unseen = 0;
      reason = "";
      for (int capture = 0; capture < MAP_CAPTURES; capture++)
        if (CAPTURE_MACRO[capture] == macro && (seen[capture][0] == 0 || seen[capture][1] == 0)) begin
          if (unseen < 3)
            $display("%s.A_DOUT[%0d]: %s saw the bypass bit at 0 in %0d and at 1 in %0d of %0d patterns",
                     MACRO_NAME[macro], CAPTURE_BIT[capture], CAPTURE_NAME[capture], seen[capture][0],
                     seen[capture][1], patterns);
          unseen++;
        end
      unseen_total += unseen;
      if (bits_found[macro] != MACRO_WIDTH[macro])
        reason = {reason, $sformatf(", %0d of %0d capture registers found", bits_found[macro], MACRO_WIDTH[macro])};
      if (bits_wrong[macro]) reason = {reason, $sformatf(", %0d captured bits differ", bits_wrong[macro])};
      if (bits_unknown[macro]) reason = {reason, $sformatf(", %0d captured bits unknown", bits_unknown[macro])};
      if (pins_unknown[macro]) reason = {reason, $sformatf(", %0d bypass bits unknown from the pins", pins_unknown[macro])};
      if (name_wrong[macro]) reason = {reason, $sformatf(", %0d registers differ by name", name_wrong[macro])};
      if (unseen) reason = {reason, $sformatf(", %0d bits not seen both at 0 and at 1", unseen)};
      $display("sram %2d  width %2d  bits checked %5d  %s  %s", macro, MACRO_WIDTH[macro], bits_checked[macro],
               MACRO_NAME[macro], reason == "" ? "passed" : {"FAILED", reason});
      if (reason == "") passed++;
      else begin
        failed++;
        $error("sram %0d %s failed%s", macro, MACRO_NAME[macro], reason);
      end
    end
    if (MAP_MACROS != EXPECTED_MACROS) begin
      $error("the map holds %0d SRAMs, not %0d", MAP_MACROS, EXPECTED_MACROS);
      failed += MAP_MACROS < EXPECTED_MACROS ? EXPECTED_MACROS - MAP_MACROS : 1;
    end
    if (MAP_CAPTURES != EXPECTED_CAPTURES) begin
      $error("the map holds %0d capture registers, not %0d", MAP_CAPTURES, EXPECTED_CAPTURES);
      if (failed == 0) failed++;
    end
    if (enable_wrong) begin
      $error("%0d enable registers held the wrong value after a load", enable_wrong);
      if (failed == 0) failed++;
    end
    $display("%0d capture bits checked over %0d patterns, %0d bits not seen both at 0 and at 1", MAP_CAPTURES * patterns,
             patterns, unseen_total);
    if (input_changes == 0 || capture_pulses == 0) timing_fault("no input change or capture pulse was checked");
    if (capture_pulses != patterns) timing_fault($sformatf("%0d capture pulses for %0d patterns", capture_pulses, patterns));
    $display("tester timing: %0d input changes and %0d capture pulses checked, %0d faults", input_changes,
             capture_pulses, timing_faults);
    if (timing_faults) begin
      $error("%0d tester timing faults", timing_faults);
      if (failed == 0) failed++;
    end
    $display("sram_bypass: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
