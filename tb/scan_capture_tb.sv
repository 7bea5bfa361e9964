`timescale 1ns / 1ps

module scan_capture_tb;

  `include "scan_sizes.svh"

  localparam real PERIOD = 40.0;        // shift and capture at 25 MHz on both clocks
  localparam real INPUT_WINDOW = 10.0;  // inputs change at most this long after an edge
  localparam real STROBE_TIME = 35.0;   // outputs are read this long after an edge
  localparam int DEFAULT_PATTERNS = 4;
  localparam int RESET_CYCLES = 4;

  // TESTER CYCLE
  // Every tester cycle starts on an ideal rising edge of both clock ports,
  // where the capture and shift constraints place them, whether or not a
  // port is pulsed in that cycle. Every input changes a fixed time after
  // that edge. The +bad_* plusargs break the procedure on purpose and must
  // make the testbench fail.
  real input_time = 5.0;
  int idle_cycles = 1;  // whole cycles between a scan_en change and a capture pulse
  int pclk_lag = 1;     // cycles from clk's capture pulse to pclk's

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

  // DEVICE AND REFERENCE
  // The final netlist is loaded and unloaded through its chains. The
  // synthesized netlist beside it takes the same state by name and the same
  // inputs and capture edges, and its registers give the expected capture.
  // Its clocks rest while the device shifts. The inputs are unknown until
  // the tester's first cycle.
  logic        clk = 0;
  logic        pclk = 0;
  logic        reference_clk = 0;
  logic        reference_pclk = 0;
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
  wire [15:0]  reference_scan_out;
  wire [1:0]   fe_blank [2];
  wire [1:0]   fe_gain_step [2];
  wire         meas_valid [2];
  wire [95:0]  meas_data [2];
  wire [31:0]  apb_prdata [2];
  wire         apb_pready [2];
  wire         apb_pslverr [2];

  raglan_elr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fe_valid    (fe_valid),
    .fe_sample_0 (fe_sample_0),
    .fe_sample_1 (fe_sample_1),
    .fe_blank    (fe_blank[0]),
    .fe_gain_step(fe_gain_step[0]),
    .meas_valid  (meas_valid[0]),
    .meas_data   (meas_data[0]),
    .meas_ready  (meas_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[0]),
    .apb_pready  (apb_pready[0]),
    .apb_pslverr (apb_pslverr[0]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  raglan_elr_reference reference (
    .clk         (reference_clk),
    .rst_n       (rst_n),
    .pclk        (reference_pclk),
    .presetn     (presetn),
    .fe_valid    (fe_valid),
    .fe_sample_0 (fe_sample_0),
    .fe_sample_1 (fe_sample_1),
    .fe_blank    (fe_blank[1]),
    .fe_gain_step(fe_gain_step[1]),
    .meas_valid  (meas_valid[1]),
    .meas_data   (meas_data[1]),
    .meas_ready  (meas_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata[1]),
    .apb_pready  (apb_pready[1]),
    .apb_pslverr (apb_pslverr[1]),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (16'd0),
    .scan_out    (reference_scan_out)
  );

  // STATE
  // Positions count from scan_in, as in the scan chain table.
  bit         state [CHAINS][LONGEST];     // loaded into every register
  bit         loaded [CHAINS][LONGEST];    // state of the pattern being unloaded
  bit         inverted [CHAINS][LONGEST];  // register holds the complement of the bit shifted in
  logic       expected [CHAINS][LONGEST];  // reference after the capture edges
  logic       held [CHAINS][LONGEST];      // device registers, read by name
  logic       observed [CHAINS][LONGEST];  // device registers, unloaded through scan_out
  logic [63:0] macro_word [MACROS];

  `include "scan_access.svh"

  // CYCLES
  // A cycle pulses the chosen clocks on its edge, returns them to 0 at its
  // middle and hands back at the input time.
  task automatic next_cycle(bit core, bit apb, bit reference_too);
    @(posedge tester_clk);
    clk = core;
    pclk = apb;
    reference_clk = core && reference_too;
    reference_pclk = apb && reference_too;
    #(input_time);
  endtask

  always @(negedge tester_clk) begin
    clk = 0;
    pclk = 0;
    reference_clk = 0;
    reference_pclk = 0;
  end

  task automatic wait_strobe();
    #(STROBE_TIME - input_time);
  endtask

  // SETUP
  // scan_mode is raised and both resets are pulsed low, then one idle cycle
  // passes before the first shift pulse.
  task automatic start_test();
    next_cycle(0, 0, 0);
    {scan_mode, scan_en, rst_n, presetn} = 4'b1100;
    scan_in = 0;
    {fe_valid, meas_ready, apb_psel, apb_penable, apb_pwrite} = 0;
    fe_sample_0 = 0;
    fe_sample_1 = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    repeat (RESET_CYCLES) next_cycle(0, 0, 0);
    {rst_n, presetn} = 2'b11;
    next_cycle(0, 0, 0);
  endtask

  // SHIFT
  // One shift cycle on both clocks: scan_in is driven at the input time and
  // scan_out read at the strobe time of the cycle before the shift edge.
  // Cycle k of a load drives the bit for position LONGEST-1-k, and cycle k
  // of an unload reads position LENGTH-1-k.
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
    next_cycle(1, 1, 0);
  endtask

  task automatic shift(bit load, bit unload);
    for (int cycle = 0; cycle < LONGEST; cycle++) shift_cycle(cycle, load, unload);
  endtask

  // CAPTURE
  // scan_en falls at the input time after the last shift pulse and stays low
  // for a whole idle cycle on each side of the capture pulses. The core
  // clock pulses first and the APB clock one cycle later, so that no
  // register that crosses domains is sampled on the edge that changes it.
  // The reference takes its state in the idle cycle, while its clocks rest.
  task automatic capture();
    scan_en = 0;
    load_reference();
    repeat (idle_cycles) next_cycle(0, 0, 0);
    if (pclk_lag == 0) next_cycle(1, 1, 1);
    else begin
      next_cycle(1, 0, 1);
      repeat (pclk_lag - 1) next_cycle(0, 0, 0);
      next_cycle(0, 1, 1);
    end
    repeat (idle_cycles) next_cycle(0, 0, 0);
    scan_en = 1;
    repeat (idle_cycles) next_cycle(0, 0, 0);
  endtask

  // Functional inputs and SRAM outputs are drawn again for each pattern,
  // alike on both netlists, because the SRAMs are not on the chains. The
  // functional inputs change at the input time before the load's first
  // shift pulse and hold through the capture.
  task automatic draw_pattern();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LONGEST; position++) state[chain][position] = $urandom_range(1);
    foreach (macro_word[index]) macro_word[index] = {$urandom, $urandom};
    {fe_valid, meas_ready, apb_psel, apb_penable, apb_pwrite} = $urandom;
    fe_sample_0 = $urandom;
    fe_sample_1 = $urandom;
    apb_paddr = $urandom;
    apb_pwdata = $urandom;
  endtask

  // TESTER TIMING
  // Every input must change inside the window after the last tester edge,
  // scan_en must stay put for a whole period on each side of a capture
  // pulse, and no pulse may come within a period of the other clock's
  // capture pulse. A capture pulse is a clock rise with scan_en not at 1.
  localparam realtime LONG_AGO = -1.0e6;
  localparam int SHOWN_FAULTS = 10;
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
    if (timing_faults <= SHOWN_FAULTS) $error("%s", text);
  endfunction

  function automatic void check_input_time(string name);
    realtime since = $realtime - edge_time;
    input_changes++;
    assert (since >= 0.0 && since <= INPUT_WINDOW)
    else timing_fault($sformatf("%s changed at %0.3f ns, %0.3f ns after the edge at %0.3f ns, outside 0 to %0.1f ns",
                                name, $realtime, since, edge_time, INPUT_WINDOW));
  endfunction

  function automatic void check_apart(string event_name, string earlier_name, realtime earlier);
    assert ($realtime - earlier >= PERIOD)
    else timing_fault($sformatf("%s at %0.3f ns comes %0.3f ns after the last %s, less than a period",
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

  // When both clocks rise on one edge, whichever is seen second finds the
  // other's rise at the same time.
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
  int load_wrong [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int reference_unknown [CHAINS];
  int name_wrong [CHAINS];
  int changed [CHAINS];
  int first_wrong [CHAINS];

  function automatic void check_load(int pattern);
    read_device();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (held[chain][position] !== logic'(state[chain][position])) begin
          if (load_wrong[chain] == 0)
            $display("pattern %0d chain %0d: position %0d loaded %b, expected %b", pattern, chain, position + 1,
                     held[chain][position], state[chain][position]);
          load_wrong[chain]++;
        end
  endfunction

  function automatic void check_unload(int pattern);
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic want = expected[chain][position];
        if ($isunknown(want)) reference_unknown[chain]++;
        else if ($isunknown(observed[chain][position])) unknown[chain]++;
        else if (observed[chain][position] !== want) wrong[chain]++;
        else begin
          if (want !== logic'(loaded[chain][position])) changed[chain]++;
          if (held[chain][position] !== want) name_wrong[chain]++;
          continue;
        end
        if (first_wrong[chain] < 0) begin
          first_wrong[chain] = position + 1;
          $display("pattern %0d chain %0d: position %0d unloaded %b, expected %b", pattern, chain, position + 1,
                   observed[chain][position], want);
        end
      end
  endfunction

  // RUN
  initial begin
    int passed = 0;
    int failed = 0;
    longint bits = 0;
    longint changed_bits = 0;
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("bad_input_time=%f", input_time));
    void'($value$plusargs("bad_idle_cycles=%d", idle_cycles));
    void'($value$plusargs("bad_pclk_lag=%d", pclk_lag));
    if (input_time < 0.0 || input_time >= STROBE_TIME || idle_cycles < 0 || pclk_lag < 0)
      $fatal(1, "input time %0.3f ns, %0d idle cycles and a pclk lag of %0d cannot be run", input_time, idle_cycles,
             pclk_lag);
    mark_inverted();
    foreach (wrong[chain]) begin
      load_wrong[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      reference_unknown[chain] = 0;
      name_wrong[chain] = 0;
      changed[chain] = 0;
      first_wrong[chain] = -1;
    end
    $display("%0d patterns of %0d shift cycles on %0d chains, %0d registers", patterns, LONGEST, CHAINS, REGISTERS);
    $display("tester cycle %0.1f ns, inputs %0.3f ns after the edge, outputs read at %0.1f ns, %0d idle cycles, pclk %0d cycles after clk",
             PERIOD, input_time, STROBE_TIME, idle_cycles, pclk_lag);

    // Each unload shifts the next pattern in.
    start_test();
    draw_pattern();
    shift(1, 0);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      bit more = pattern + 1 < patterns;
      check_load(pattern);
      force_macros();
      capture();
      read_reference();
      read_device();
      loaded = state;
      if (more) draw_pattern();
      shift(more, 1);
      check_unload(pattern);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked = patterns * CHAIN_LENGTH[chain];
      bit good = load_wrong[chain] == 0 && wrong[chain] == 0 && unknown[chain] == 0 &&
                 reference_unknown[chain] == 0 && name_wrong[chain] == 0;
      bits += checked;
      changed_bits += changed[chain];
      $display("chain %2d  length %4d  bits %4d  changed %4d  wrong: load %0d, unload %0d, by name %0d  unknown: %0d, in reference %0d  %s",
               chain, CHAIN_LENGTH[chain], checked, changed[chain], load_wrong[chain], wrong[chain], name_wrong[chain],
               unknown[chain], reference_unknown[chain], good ? "passed" : "FAILED");
      if (good) passed++;
      else begin
        failed++;
        $error("chain %0d failed", chain);
      end
    end
    $display("%0d bits compared, %0d of them changed by the capture", bits, changed_bits);
    if (input_changes == 0 || capture_pulses == 0) timing_fault("no input change or capture pulse was checked");
    $display("tester timing: %0d input changes and %0d capture pulses checked, %0d faults", input_changes,
             capture_pulses, timing_faults);
    if (timing_faults > SHOWN_FAULTS) $error("%0d tester timing faults, the first %0d shown", timing_faults, SHOWN_FAULTS);
    $display("scan_capture: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
